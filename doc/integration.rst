Integration notes
=================

``iqc`` is delivered as one flat hard block of 408.24 x 102.06 um with nine
SRAM macros inside. These notes cover what the chip level needs to place,
power, clock and time it. Ports and their protocols are in
``doc/interface.rst``, the pins, grid and bumps in ``doc/floorplan.rst``.

Views
-----

``make views`` writes the views of the final database into
``build/views``:

=========================  =====================================================
file                       content
=========================  =====================================================
``iqc.lef``                abstract: pins, obstructions on M1 to M7, and the M8
                           and M9 straps as the shapes of the supply pins
``iqc_slow.lib``           timing model at SS, ``func`` mode
``iqc_typical.lib``        timing model at TT, ``func`` mode
``iqc_fast.lib``           timing model at FF, ``func`` mode
``iqc_func.sdc``,          constraints of each mode, resolved on the final
``iqc_func_estoff.sdc``,   database
``iqc_shift.sdc``
``iqc.spef``               routed parasitics (the flow's extraction)
``iqc.v``                  netlist with scan and hold buffers
``iqc.def``, ``iqc.gds``   layout
``iqc.upf``                power intent: ``PD_EST`` on ``VDD_EST``, the rest on
                           ``VDD``, one ``VSS``
=========================  =====================================================

Each timing model is written in a session with only its own corner
loaded. With the slow corner loaded beside the fast one, the fast model
takes the slow clock-to-output times and hides hold misses at the top.
The models are written from constraints without ``set_driving_cell``,
because the model would otherwise count the driving buffer into every
arc. They carry no power data.

Supplies
--------

- ``VDD`` feeds the correctors, the ring, the clamps and the control, and
  must stay on whenever ``clk_core`` runs.
- ``VDD_EST`` feeds the estimator region, nine SRAMs included. The SoC
  may switch it off only after ``pwr_ack`` has fallen, and must raise it
  before ``pwr_req`` rises (``doc/interface.rst``, power handshake).
- ``VSS`` is one net for both.

The chip grid lands on the block's M9 straps (1.6 um wide, 5.2 um pitch).
Sign-off read the static drop with sources on the straps under a 40 um
bump array, centred on the die (``doc/floorplan.rst``). A chip grid that
feeds the block differently must read the drop again.

Clocks and budgets
------------------

``clk_core`` (1017.2 ps) and ``clk_ring`` (10 ns) enter on the west edge.
The port budgets count from the mean clock arrival at the block's
registers, so the resolved SDCs give each input and output delay with
``-reference_pin`` on one register whose arrival is nearest that mean. The
chip's clock tree should deliver ``clk_core`` to the block's pin so that
the chip's own port registers see the same latency as that register. Port
registers stand within 50.9 ps of the mean.

Every input is assumed driven by a ``BUFx2_ASAP7_75t_R`` and every output
loaded with 5 fF. In the functional modes the SoC holds ``scan_en`` and
``test_mode`` low; in ``shift`` it holds both high.

Caveats
-------

- The SRAMs have typical timing views only. Paths that touch them carry a
  10% derate at every corner and are estimates.
- The SRAMs are black boxes in the GDS (LEF pins only), as the kit
  supplies them.
- Hold inside the block has little margin: the worst path at FF in
  ``func`` has +2.9 ps in run25's sign-off (``runs/route-8.rst``). A
  chip-level run that times the block flat, with the chip's own clock
  arrival at ``clk_core`` and its own parasitics, should check hold inside
  the block again; that has not been run here.
