Integration notes
=================

``iqc`` is delivered as one flat hard block of 408.24 x 102.06 um with nine
SRAM macros inside. The correctors, the ring hop, the clamps and the power
controller sit on ``VDD``, which stays on. The estimator sits in its own
region on ``VDD_EST``, which the SoC switches off the die. ``VSS`` is shared.
Ports and their protocols are in the Interface specification, and the pins,
grid and bumps in Floorplan and physical flow (sections "Pins" and "Power
grid").

Hand-off views
--------------

``make views`` writes the views of the final database into ``build/views``.
It removes only its own files before it writes them again, so the IR maps
that ``make views-ir`` writes into ``build/views/ir`` stay.

===========================  ==============================  =================  =======================================
file                         content                         target             check
===========================  ==============================  =================  =======================================
``iqc.lef``                  abstract, with the M8 and M9    ``make views``     read back with the technology LEF, each
                             straps as supply pin shapes                        supply pin has shapes on M9 (run22:
                                                                                259 pins)
``iqc_<mode>_<corner>.lib``  timing models of ``func`` at    ``make views``     see "Timing models"
                             slow, typical and fast, and of
                             ``func_estoff`` and ``shift``
                             at slow and fast
``iqc_<mode>.sdc``           constraints of each mode,       ``make views``     written from the constraints that
                             resolved on the final database                     passed the sign-off sdc check (run25
                                                                                sign-off), then checked to be non-empty
``iqc.spef``                 the flow's extraction           ``make views``     non-empty (sign-off extracts its own)
``iqc.v``                    netlist with scan and hold      ``make views``     scan shift, clamp and reset simulations
                             buffers                                            on this netlist (run25)
``iqc.def``                  layout                          ``make views``     non-empty
``iqc.gds``                  layout, SRAMs as black boxes    ``make views``     sign-off DRC and LVS on this file
                                                                                (run25 sign-off)
``iqc.upf``                  power intent                    ``make views``     read by no tool here. Its domains and
                                                                                clamps are checked on the final
                                                                                database by ``check_floorplan.py``
                                                                                and the clamp simulation (run25)
``iqc_pins.csv``             pin order                       ``make views``     see "Pin list"
``ir/NET.*``                 IR map, node table and bump     ``make views-ir``  see "Static IR drop"
                             sources of each rail
===========================  ==============================  =================  =======================================

The LEF carries the M8 and M9 straps and the vias under them as the shapes
of the supply pins, so that the chip grid and the bumps can reach them.
The resolved SDCs name the reference registers of the port budgets, so they
must be read with the block's netlist.

``make views`` on run25's database took 41 minutes at 3 threads (run
record "Views 1"), most of it in the seven model and comparison sessions,
and on run26's, the release database, 36 min 39 s at 10 threads with a
peak of 4.1 GiB (run record "Release 1.0").

Timing models
~~~~~~~~~~~~~

Each model ``iqc_<mode>_<corner>.lib`` has the library name
``iqc_<mode>_<corner>`` and one cell ``iqc`` with the 256 signal pins of
the LEF. It is written by ``write_timing_model`` in a session of its own,
with only its corner loaded, the routed parasitics and the mode's
constraints. With the slow corner loaded beside the fast one, the fast model
takes the slow clock-to-output times and hides hold misses at the top. The
models carry no power data.

The tool needs four corrections, all made in ``flow/view_model.tcl`` or
the ``views`` target:

- ``set_driving_cell`` is left out of the constraints of every mode,
  because the model would otherwise count the driving buffer into every
  arc.
- ``set_load`` is left out as well. The tool adds the constraints' 5 fF to
  every point of the output tables, so ``tx1_out_iq[7]`` at SS read
  978.7 ps at 5.76 fF against the block's own 962.2 ps without derates.
- The clock-to-output tables are moved to meet the block's own arrival at
  each output with no load, measured before the tool runs. The tool
  changes the port loads to fill its tables, and a port load changed in a
  session leaves the routed port net stale in OpenSTA here: lowering the
  load of ``tx1_out_iq[7]`` left its arrival at 961.3 ps from 0 to 5 fF,
  and at TT ``tx0_out_iq[26]`` lost its port wire, so its table came out
  7.4 ps under the block. The tool's slope over the load is kept.
- The tool builds the model without ``set_timing_derate``. Every setup and
  hold arc is therefore written again with the margin of the block's own
  worst path from that pin, derates included. Without this the setup arc
  of ``tx0_in_iq[5]`` at SS was -438.2 ps against -398.5 ps in the block,
  which would let the chip place the data 40 ps too late.

The tool also writes the supply ports as plain input pins. They are
rewritten as ``pg_pin`` groups on a voltage map at the corner's voltage, so
that the chip does not see them as signal inputs.

The check arcs thus hold the block's 5% OCV and must not be derated again
(``set_timing_derate -cell_check`` stays at 1.0 on ``iqc``). The delay arcs
(clock to output, clock tree insertion) are nominal, and the chip's own
cell derate on them gives the block's arrival times, since the block's
derate is the same 5% on every cell and net. Clock uncertainty is in no
arc.

In ``func_estoff`` every ``PD_EST`` cell (121,063 of them: the group's
members and the SRAMs and taps in its region) is taken out of timing before
the model is written, because the model stands for ``VDD_EST`` down. The
sign-off constraints of that mode keep the estimator clock running instead,
so that its registers stay constrained. The check arcs are then taken from
the block as sign-off times it, since the port budgets may refer to a
register in ``PD_EST``. The model has no arc at ``scan_in[31:9]`` and
``scan_out[31:9]``, and its other arcs equal those of ``func``.

Comparison with the block
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/view_compare.tcl`` reads each model in a new session with the final
database, ``6_final.spef``, the model's corner and the mode's constraints
without ``set_driving_cell``. It picks the TX input with the largest setup
and the TX output with the latest arrival in the block, and in ``shift``
the same for the scan ports. For each edge it prints the model's figure,
the block's and the difference. A check arc is compared as it stands, and a
clock-to-output arc after the late derate of ``constraints/iqc_common.sdc``
(1.05), at the port's own load. Any difference above 2 ps fails the target.

In ``func_estoff`` the script also fails when the block's path of a compared
arc, or the capture clock path of an input, passes a ``PD_EST`` cell. It
then lists every port whose timing cone in the block reaches a ``PD_EST``
cell, with case analysis ignored (``get_fanout`` or ``get_fanin``,
``-trace_arcs all``), and fails when the model has an arc at any of them.
On run25's and on run26's databases it found 48 such ports at SS and at
FF, none with an arc in either model. The script names only the first (``scan_en``), but
the count is that of ``scan_en``, ``test_mode`` and the 23 scan inputs and
outputs of the ``PD_EST`` chains. No compared path passed a ``PD_EST``
cell.

On run26's database, the release database, every model met the 2 ps
tolerance (the table is made by ``runs/scripts/view_table.py`` from the
comparison logs). Only clock-to-output arcs differ at all, by less than a
picosecond. The check arcs agree to the hundredth, as they must, since
they are written from the block's own paths (see "Timing models"), so
their comparison shows the rewrite and the readback, not an independent
model.

=========================  =====  ================================================  ==========
model                      arcs   largest difference (arc)                          verdict
=========================  =====  ================================================  ==========
``iqc_func_estoff_fast``       6  -0.92 ps (tx0_out_iq[26] clock to output, rise)   within 2.0
``iqc_func_estoff_slow``       6  -0.26 ps (tx1_out_iq[7] clock to output, rise)    within 2.0
``iqc_func_fast``              6  -0.92 ps (tx0_out_iq[26] clock to output, rise)   within 2.0
``iqc_func_slow``              6  -0.26 ps (tx1_out_iq[7] clock to output, rise)    within 2.0
``iqc_func_typical``           6  -0.18 ps (tx1_out_iq[9] clock to output, rise)    within 2.0
``iqc_shift_fast``            12  -0.92 ps (tx0_out_iq[26] clock to output, rise)   within 2.0
``iqc_shift_slow``            12  -0.26 ps (tx1_out_iq[7] clock to output, rise)    within 2.0
=========================  =====  ================================================  ==========

The arc-by-arc figures of run25's database are in ``runs/views-1.rst``.

Pin list
~~~~~~~~

``flow/view_pins.tcl`` finds every pin of the final database and writes one
row per pin shape: name, direction, edge, layer, the centre in um and the
order along the edge. North and south count from west to east, west and
east from south to north, and supply shapes are counted with the signal
pins. A shape that touches no die edge, or two, stops the script.
``flow/view_check.tcl`` then requires that every row has a shape of that
pin in ``iqc.lef`` on the same layer with its centre within 5 nm, that
every LEF shape is in the list, and that the direction and the nearest edge
agree. The LEF's supply pins also hold the M8 and M9 straps, which are
wires in the database, so supply shapes on those layers that the list
lacks are counted, not failed.

The run on run25's database listed 1,918 shapes: 256 signal pins of one
shape each and 1,662 supply shapes. Buses run from bit 31, at the west end
of the north and south edges and at the south end of the west edge. Nothing
but supply shapes is on the east edge.

====  =======  ===============  ===============================================  ===================
edge  layer    interface        pins, in order                                   span (um)
====  =======  ===============  ===============================================  ===================
N     M5       TX in, chain 0   ``tx0_in_stb``, ``tx0_in_iq[31:0]``              x 15.756 to 48.012
N     M5       TX in, chain 1   ``tx1_in_stb``, ``tx1_in_iq[31:0]``              x 50.412 to 82.668
S     M5       TX out, chain 0  ``tx0_out_stb``, ``tx0_out_iq[31:0]``            x 15.756 to 48.012
S     M5       TX out, chain 1  ``tx1_out_stb``, ``tx1_out_iq[31:0]``            x 50.412 to 82.668
S     M5       loopback         ``lb_chain``, ``lb_stb``, ``lb_iq[31:0]``        x 82.908 to 84.492
W     M4       scan             ``scan_out[31:0]``, ``scan_in[31:0]``,           y 1.914 to 73.674
                                ``test_mode``, ``scan_en``
W     M4       clocks, resets   ``rst_ring_n``, ``clk_ring``, ``clk_core``,      y 74.778 to 78.090
                                ``rst_core_n``
W     M4       power handshake  ``pwr_ack``, ``pwr_req``                         y 79.194 to 80.298
W     M4       ring             ``ring_out_valid``, ``ring_out_data[7:0]``,      y 81.402 to 100.170
                                ``ring_in_valid``, ``ring_in_data[7:0]``
W     M1, M2,  supply           ``VDD``, ``VSS``: rail ends on M1 and M2         whole edge
      M6, M8                    (188 ``VDD``, 189 ``VSS`` each), strap ends
                                on M6 (19 each) and M8 (19 ``VDD``, 20 ``VSS``)
E     M1, M2,  supply           ``VDD_EST`` and ``VSS``, as on the west edge     whole edge
      M6, M8
====  =======  ===============  ===============================================  ===================

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

The generators in ``tests/checks_bad/`` were run on copies of run25's
views, and the script on each copy:

.. list-table::
   :header-rows: 1

   * - bad input
     - script
     - result
   * - ``iqc_func_slow.lib`` with the setup arc of ``tx0_in_iq[26]`` moved by 10 ps (``model_arc_shifted.py``)
     - view_compare.tcl
     - ``iqc_func_slow: 2 differences with the block`` (both edges 10.00 ps over), exit 2
   * - ``iqc_pins.csv`` with ``tx1_in_iq[3]`` moved by 0.1 um (``pin_moved.py``)
     - view_check.tcl
     - ``iqc_pins.csv and iqc.lef differ in 2 places``, exit 2
   * - ``iqc_shift_fast.lib`` empty (``model_damaged.py --empty``)
     - view_check.tcl
     - ``iqc_shift_fast.lib is missing or empty``, exit 2
   * - ``iqc_func_typical.lib`` removed
     - view_check.tcl
     - ``iqc_func_typical.lib is missing or empty``, exit 2
   * - cell renamed in ``iqc_func_estoff_slow.lib`` (``model_damaged.py --cell``)
     - view_check.tcl
     - ``no cell iqc in iqc_func_estoff_slow.lib``, exit 2
   * - pin ``pwr_ack`` left out of ``iqc_func_fast.lib`` (``model_damaged.py --drop-pin``)
     - view_check.tcl
     - ``iqc_func_fast.lib has 255 pins, iqc.lef 256 signal pins``, exit 2

Supplies
--------

- ``VDD`` feeds the correctors, the ring hop, the clamps and the control.
  It must stay on whenever ``clk_core`` runs.
- ``VDD_EST`` feeds the estimator region with its nine SRAMs. The SoC may
  switch it off only after ``pwr_ack`` has fallen, and must raise it before
  ``pwr_req`` rises. It must also be on whenever ``test_mode`` is high,
  because test mode opens the clamps.
- ``VSS`` is one net for both domains.

Both rails are 0.7 V. The chip grid lands on the block's M9 straps (1.6 um
wide, 5.2 um pitch). The block has no power switch and no supply detector,
so ``VDD_EST`` must have settled before ``pwr_req`` rises.

Power-up and power-down
~~~~~~~~~~~~~~~~~~~~~~~

The estimator is switched by the four-phase handshake on ``pwr_req`` and
``pwr_ack`` (Interface specification, section "Power handshake").
``pwr_req`` passes the port register and a second flop in ``clk_ring``,
then a two-flop synchronizer into ``clk_core``. The sequencer in
``pwr_ctrl`` counts ``clk_core`` cycles from the output of that
synchronizer:

=====  ======================================  ======================================
cycle  power-up, after ``pwr_req`` rose        power-down, after ``pwr_req`` fell
=====  ======================================  ======================================
0      estimator clock on, its reset held      loopback intake stopped, coefficient
                                               load abandoned
4                                              clamps on
8                                              estimator clock stopped
10                                             estimator reset asserted
12                                             ``pwr_ack`` lowered
16     estimator reset released, then the
       R store is cleared
176    clamps released
180    ``pwr_ack`` raised
=====  ======================================  ======================================

``pwr_ack`` then passes a two-flop synchronizer in ``clk_ring`` whose
second flop is the output register. The testbench measured 210 ns from the
rise of ``pwr_req`` to the rise of ``pwr_ack``, and 40 ns from fall to fall,
to the nearest ring cycle (run25 sign-off, ``test=power`` on the RTL and on
the final netlist, ``clk_core`` at 1017.2 ps and ``clk_ring`` at 10 ns).

The SoC must therefore:

- raise ``VDD_EST``, wait until it has settled, then raise ``pwr_req``;
- start calibration over the ring only after ``pwr_ack`` is high;
- lower ``pwr_req``, and remove ``VDD_EST`` only after ``pwr_ack`` has
  fallen.

A change of ``pwr_req`` during a sequence is acted on when the sequence
ends. A core reset puts the clamps on at once, without a clock edge, and
stops the estimator. The estimator has no retention and restarts from
reset, while the correctors keep their coefficients.

Static IR drop
--------------

The specification allows 3% on each rail at 1.25 times the peak workload.
Static drop is linear in current, so at the peak workload the bar is
3% / 1.25 = 2.4% of 0.7 V (16.8 mV). That is the locked limit
``ir_drop_pct`` that sign-off applies.

Sign-off takes the power of the final netlist with its extracted
parasitics at the typical corner in ``func`` mode, with the activity of the
testbench run ``test=workload`` at the signed-off period, counted only over
the window that the run prints (``peak_from_ns`` to ``peak_to_ns``). The
window starts when the first coefficient load reaches chain 0 and ends with
chain 0's vectors, so both chains run at full scale with multi-carrier
signals, the array updates every 56 cycles and back-substitution loads the
correctors every 32 updates throughout it, while bring-up and the
estimator's power-up stay out. On run28 it ran from 19,501 to 32,508 ns of
the run's 33,773 ns, and its activity covered all 554,295 pins. The SRAMs
get the power of the kit Liberty plus the specified 2.0 mW for each 256x32
and 4.0 mW for the 128x64, which sign-off adds to each instance. The total
was 113.0 mW at TT, 47.6 mW of it in the macros (run28 sign-off).

Each rail is solved with ideal sources at its bumps. ``flow/bumps.tcl``
puts one source on the centre line of every M9 strap of the bump's net
under each 16 um pad of the 40 um bump array, and the list goes to
sign-off through ``signoff/bumps.toml``. A supply bump over the region is
``VDD_EST``, any other ``VDD``.

===========  ==========  =====  =======  ===============  ==============  ==============
rail         power (mW)  bumps  sources  worst drop       at (um)         instance
===========  ==========  =====  =======  ===============  ==============  ==============
``VDD``      16.8        2      6        7.61 mV, 1.09%   30.56, 20.52    clock buffer
``VDD_EST``  96.2        8      25       14.97 mV, 2.14%  91.98, 21.44    history SRAM
``VSS``      113.0       10     31       13.23 mV, 1.89%  288.22, 51.39   R store SRAM
===========  ==========  =====  =======  ===============  ==============  ==============

The figures are from run28 sign-off, and ``make views-ir`` on that run's
results gives the same worst drops. The target reads the sign-off run's
``ir`` folder (by default ``build/signoff/iqc/ir``, or ``IQC_IR_DIR=...``)
and the die from its ``layout/final.def``, and writes three files for
each rail into ``build/views/ir``:

- ``NET.png`` shows the drop over the die, from blue at no drop through
  green and yellow to red at 16.8 mV, white above it and grey where the
  rail has no node. The bump sources are black, and the strip underneath
  is the scale with a tick every 1 mV.
- ``NET.nodes.csv`` has one row per node (instance, terminal, layer, x and
  y in um, voltage, drop in mV and in % of 0.7 V), worst first.
- ``NET.sources.csv`` has the source boxes that sign-off fed the rail from,
  in um, as its own script for that rail gives them.

The target fails, and writes nothing, when a rail's voltages, its sources
or the DEF are missing, empty or not understood. It also fails above the
limit, after writing the files.

The drops rest on the macros' specified power, so they are estimates in
that respect. ``VDD_EST`` keeps 0.26 percentage points, 1.8 mV, below the
limit at the peak window.

A chip grid that feeds the block other than through these bumps must solve
the drop again. The drop of the chip grid adds to the block's, so the chip
must share the 3% between the two.

Clocks and port budgets
-----------------------

``clk_core`` (1017.2 ps) and ``clk_ring`` (10 ns) enter on the west edge.
Every port on either clock is registered inside the block. The budgets
count from the clock edge as it arrives at one reference register, the
register whose arrival is nearest the mean over all registers of that
clock. The constraints pick it with ``at_mean_arrival`` each time they are
read, so it can differ between corners and between extractions. The
resolved SDCs give it with ``-reference_pin``.

=========================================  =========  ==========  ===========  ===================
ports                                      clock      input (ps)  output (ps)  modes
=========================================  =========  ==========  ===========  ===================
``tx0_in_*``, ``tx1_in_*``                 clk_core   410                      func, func_estoff
``lb_iq``, ``lb_stb``, ``lb_chain``        clk_core   510                      func, func_estoff
``tx0_out_*``, ``tx1_out_*``               clk_core               460          func, func_estoff
``scan_in[31:1]``, ``scan_out[31:1]``      clk_core   100         100          func, func_estoff
``scan_in[0]``, ``scan_out[0]``            clk_ring   100         100          func, func_estoff
TX, loopback and scan ports                as above   4000        4000         shift
``ring_in_*``, ``pwr_req``                 clk_ring   4000                     every mode
``ring_out_*``, ``pwr_ack``                clk_ring               4000         every mode
=========================================  =========  ==========  ===========  ===================

These are the largest external delays, and every minimum is 0. An input
budget is the time after the reference edge at which the SoC's data may
arrive at the pin. An output budget is the time that the SoC needs after
the pin. The scan ports carry test data only in ``shift``, so the 100 ps
in the functional modes only keeps the stitched paths timed. ``scan_en``
and ``test_mode`` are held low outside ``shift`` and high in it.
``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released
through synchronizers, so they have only a 1 ns bound to the synchronizers
and no hold check. Every input is assumed driven by a ``BUFx2_ASAP7_75t_R``
and every output loaded with 5 fF.

In run25 sign-off the reference registers and their clock arrival from the
block's pin were:

======  ===================================  ========  =============================  ========
corner  ``clk_core`` reference               arrival   ``clk_ring`` reference         arrival
======  ===================================  ========  =============================  ========
SS      ``u_est/u_align/r_window[193]_reg``  709.0 ps  ``u_ring/packet[6][4]_reg``    205.8 ps
TT      ``u_est/u_qr/u_rot1/cy[6][21]_reg``  526.7 ps  ``u_ring/packet[1][5]_reg``    146.9 ps
FF      ``u_est/u_bs/mul_b[19]_reg``         425.0 ps  ``u_ring/packet[2][7]_reg``    114.6 ps
======  ===================================  ========  =============================  ========

The constraints pick the reference register on each run, so the resolved
SDCs of a run name its own. Those of run26, the release run, are
``u_corr0/coef_i[1][58]_reg``, ``u_est/u_qr/u_rot0/buffer[6][4]_reg`` and
``u_est/u_qr/u_bnd/cx[9][20]_reg`` for ``clk_core`` at SS, TT and FF, and
``u_ring/packet[5][4]_reg``, ``u_ring/packet[1][0]_reg`` and
``u_ring/packet[2][7]_reg`` for ``clk_ring``. Their arrivals were not
tabulated here.

The chip's clock tree should deliver ``clk_core`` to the block's pin so
that the chip's own port registers see the same latency as this register.
The block's port registers lie within 50.9 ps of the mean (41.7 ps at SS
at worst, run25 sign-off). The worst port slacks in ``func`` were (run25
sign-off):

============================  ===========  ==========
ports                         setup at SS  hold at FF
============================  ===========  ==========
TX inputs                     +237.3 ps    +15.7 ps
loopback inputs               +141.7 ps    +17.7 ps
ring inputs                   +5793.9 ps   +17.9 ps
``pwr_req``                   +5785.5 ps   +24.7 ps
TX outputs                    +199.3 ps    +58.9 ps
ring outputs and ``pwr_ack``  +5791.0 ps   +59.1 ps
============================  ===========  ==========

Hold at the fast corner
-----------------------

Hold inside the block has little margin. In run29e sign-off the worst path
at FF in ``func`` and ``shift`` had +6.7 ps, from
``u_est/u_bs/coef_wr_index[0]_reg`` to ``u_corr1/est_wr_index_q[0]_reg``,
and in ``func_estoff`` +7.0 ps, from ``u_corr0/out_iq[10]_reg`` to
``u_est/u_hist0/u_bank0.wd_in[10]_reg``. The ECO stage made five Vt swaps
of capture clock cells for it (one on a leaf of ``u_corr1``); its hold
buffers are off, so this is the margin of the routed design.

The chip level must still check hold flat across the block's boundary:

- time the block flat, with its netlist and parasitics, together with the
  chip's port registers, the chip's own clock arrival at ``clk_core`` and
  ``clk_ring`` and the chip's parasitics on the wires to the pins;
- check hold at FF on every path between a chip register and a block port
  register, because the budgets assume a minimum delay of 0 from the
  reference register and the inputs keep only 15.7 ps (TX) to 24.7 ps
  (``pwr_req``) over it;
- check hold inside the block again in that run, at the chip's derates.

No such run has been made here.

Caveats
-------

- The SRAMs have typical timing views only. Paths that touch them carry a
  10% derate at every corner and are estimates.
- The SRAMs are black boxes in the GDS (LEF pins only), as the kit
  supplies them.
- SRAM power is what the kit Liberty and the specified figures give, so the
  power and the IR drop are estimates.
- No single ``make signoff`` call from an empty build has ended in SIGNOFF
  PASS yet. Run25's call failed only on a stale pending row, and the
  sign-off command run whole again on its results gave SIGNOFF PASS (run
  record "Route 8").
