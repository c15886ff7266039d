Route 11: run28, the four design faults laid out, and IR drop over the peak window
==================================================================================

Run28 lays out the RTL of commit 6468911, which mends four design faults
found after the freeze:

- a ring swap taken in the first cycles of an estimator load changed the
  active bank under the load, so the loaded bank mixed two bases
  (``corrector``, ``backsub``);
- back-substitution stayed on a waiting snapshot request after a change of
  the calibrated chain, so the new chain was never loaded (``backsub``,
  ``qr_seq``);
- the DC target -d cancelled the leakage only if the transmitter did not
  image the DC term (``backsub``, index 7);
- the core reset, asserted between clk_ring edges by its synchronizer, was
  used as data by the ring hop and the power handshake flops, which could
  take it on different edges (``iqc``).

Each mend is in the commit message of 6468911. The outline, slice edges and
flow settings are those of run27.

The flow ran as ``make finish`` (10 threads) in a clean clone at 6468911,
with ``build`` linked to an empty folder, from 04:06 to 07:39. The clone
was then moved to 9c427bf, which adds the testbench's new tests, the
specification, the model, the narrowed reset crossing entry, the own check
``scripts/reset_loads.tcl`` and the power window, and changes no input of
the flow apart from the bench list in ``design.json``. The sign-off
command and the own checks were run directly there
(``signoff run signoff/iqc.toml -j 10 --record``, then
``make own-checks``), because ``make signoff`` would have rebuilt from
synthesis on the changed ``design.json``. A CI dry run and the fault
benches shared the machine during the first two hours.

Stages
------

=======================  ==========  ========  ===================================
step                     time        peak      result
=======================  ==========  ========  ===================================
synthesis (flow part)    2 min 51 s  1.0 GiB   141,450 cells
floorplan, bumps         1 min 25 s  1.4 GiB
global placement         9 min 15 s  2.5 GiB
resize, detailed place   3 min 0 s   1.9 GiB
clock tree               ~8 min      -
global route             50 min      5.5 GiB   repair ends at setup -4.5 ps, hold
                                               +3.3 ps (margins 40 and 15 ps)
detailed route           2 h 8 min   42.8 GiB  37,164, 4,839, 3,320, 96, 40, 30,
                                               30, 5, 5, 5, 5, 0 violations
fill, ECO, final report  ~11 min     4.9 GiB   ECO: setup -24.85 to +0.05 ps, 12
                                               Vt swaps kept
=======================  ==========  ========  ===================================

The flow's steps add up to 3 h 33 min (``runs/scripts/stage_table.py``).
The machine's memory sampler read at most 46.5 GB in use, at 06:21, with a
CI dry run beside the detailed route, and 1 GB of the swap file was used.

The global route's repair ended 47 ps below run27's (+42.7 ps), on the same
kind of path, ``u_cfg/cfg_sqrt_lambda[15]_reg`` to the R store's forgetting
multiply, about 200 um east of it. A timing session on ``5_1_grt.odb``
read::

    -4.5   slack (VIOLATED)   u_est/u_qr/u_rstore/high_im[31]_reg/D
    685.5  launch clock (always-on branch), 588.9 capture clock (estimator)

After routing the flow's extraction read -24.85 ps. The ECO's Vt swaps
(ten RVT to LVT cells in ``u_rstore``, one in ``u_cfg``, one LVT to SLVT
buffer) brought it to +0.05 ps, and six endpoints had no cell left to swap::

    [INFO FLW-0986] ECO: 12 swaps kept, 8 undone, 6 endpoints without a swap left, SLVT 21.8% of 158972 cells.

Sign-off
--------

::

    SIGNOFF FAIL iqc (not signed off): 27 passed; failed: clocks; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

The one failure is the clock slew at TT, in each mode::

    fail slew/func/TT: 109.46 ps (at most 60), u_est/u_qr/u_rot1/buffer[9][30]_reg/CLK; 43 of 17837 pins over

All 43 pins are flops of ``u_rot1`` on four leaf nets of its gated clocks
(``clknet_2_1__leaf`` of ``u_est/u_qr/u_rot1/_20190_``, ``_20192_``,
``_20195_`` and ``_20196_``). Each leaf buffer (BUFx24) stands east of the
R store macro, which covers x 284.0 to 292.4 um and y 34.8 to 68.4 um,
while most of its 16 flops sit west of it, at x 270 to 281 um. The router
took the wires around the macro, mostly on M2 and M3. The buffer's own
output slew is 10.6 ps and the slew at its farthest flop 109.5 ps, so the
cause is the wire, not the drive. The item stands in ``signoff/pending``.
Run27's clock slew was 54.1 ps. A repair needs the clock tree to keep a
leaf's flops on one side of a macro (``flow/cts.tcl``) and a new run from
the tree on; it has not been made.

=====================  ===============================================  =========
worst, func            path                                             slack
=====================  ===============================================  =========
setup, SS              ``u_cfg/cfg_sqrt_lambda[15]_reg/QN`` to          +0.05 ps
                       ``u_est/u_qr/u_rstore/high_im[30]_reg/D``
setup, TT              same path                                        +242.3 ps
setup, FF              ``lb_iq[0]`` to ``lb_iq_q[0]_reg/D``             +324.3 ps
hold, SS               ``u_est/u_bs/coef_wr_data[30]_reg/QN`` to        +19.8 ps
                       ``u_corr1/est_wr_data_q[30]_reg/D``
hold, TT               same path                                        +9.2 ps
hold, FF               ``coef_wr_data[0]`` to ``est_wr_data_q[0]``      +0.6 ps
slew, SS (320 ps)      ``u_est/u_qr/u_rot0/_37423_/A2``                 264.4 ps
=====================  ===============================================  =========

Setup at SS is met by 0.05 ps and hold at FF by 0.6 ps, both far thinner
than run27's +8.2 and +2.2 ps. The run-to-run spread on one netlist was
10.7 ps of setup at SS (``runs/route-10.rst``), so another run of the same
inputs can miss.

Other figures: port skew 33.2 ps against 50.9 ps; capacitance 15.7 fF at
worst against 23.0 fF; crossings 9 of 9 with the narrowed ``rst_core_n``
entry; rtl 7 of 7 (93 of 54,621 compare points by random cycles), equiv
6 of 6; gate-level bench 24 of 24; coverage 98.2% of lines and 97.7% of
branches; mutants 28 of 30 and control 20 of 20, with the two survivors of
earlier runs; 0 router violations, DRC and LVS pass.

A repair on the routed database was tried and stopped. A script found
seven leaf nets with flops beyond the R store macro from their buffer and
over 50 ps of slew at SS (the four above, 62.8 to 110.1 ps, and three more
of 53.3 to 65.9 ps), and put a buffer of the leaf's cell at the centre of
those flops on each (12 or 13 flops of a ``u_rot1`` leaf, one on a leaf of
``u_est/u_qr/_0694_``). The detailed route that followed, on the whole
database, reached 425 violations at 30% of its first pass after 7 minutes,
with the machine's 47 GB in use, as the hold ECO of run19 did
(``runs/route-4.rst``). It was stopped there, and nothing of it is in the
results above or in the flow.

Static IR drop over the peak window
-----------------------------------

The power check now takes the activity of the workload run from 19,501 to
32,508 ns of its 33,773 ns: from the first load that reaches chain 0 to the
end of chain 0's vectors, with both chains at full scale, an array update
every frame and back-substitution running. Before, it averaged the whole
run, bring-up and the estimator's power-up included.

===========  ============  ===============  ==============  ==============
rail         power (mW)    worst drop       at (um)         instance
===========  ============  ===============  ==============  ==============
``VDD``      16.8          7.61 mV, 1.09%   30.56, 20.52    clock buffer
``VDD_EST``  96.2          15.0 mV, 2.14%   91.98, 21.44    history SRAM
``VSS``      113.0         13.2 mV, 1.89%   288.22, 51.39   R store SRAM
===========  ============  ===============  ==============  ==============

The limit is 2.4% at the peak. Run25 to run27 read 0.79%, 1.82% and 1.52%
over the whole run, at 83.4 mW; the window raises the total to 113.0 mW.
Maps: ``route-11-ir-VDD.png``, ``route-11-ir-VDD_EST.png``,
``route-11-ir-VSS.png``. The figures rest on the macros' specified power
and are estimates in that respect.

Own checks
----------

All passed (``make own-checks``, 45 minutes): scan shift 32 of 32 chains;
clamp simulation, TX outputs identical over 1,404 cycles with 83 PD_EST
outputs forced unknown; supply-off bench, both runs; reset simulation;
SLVT 21.8%; floorplan clean, utilization 54.60% (plan 54.55%); branch skew
-14.8, -4.2 and +2.7 ps at SS, TT and FF, worst port register 23.9 ps from
the mean; ``reset_loads.tcl``, one registered copy after each core reset
synchronizer; IR maps.

The reset crossing check
------------------------

The ``rst_core_n`` entry names the synchronizers' own flops (``to``). Run
with ``--only crossings`` on the floorplan databases, it passed on
a4e588d, before the mend, as well as on 6468911: the crossing search stops
at the synchronizers and lists the same four endpoints in both, so it does
not see how their outputs are used. ``scripts/reset_loads.tcl`` stands in
for that part. On a4e588d's floorplan database it failed::

    FAIL u_rst_core_ring/rst_reg: 70 loads other than registered copies, for example {u_ring/_1326_/D (OR4x1_ASAP7_75t_L)} ...

and on 6468911's, and on run28's final database, it passed with one
registered copy after each synchronizer.

Not done
--------

- The clock slew item is open; the design is not signed off. A leaf split on
  the routed database was stopped in its detailed route (above).
- Setup at SS (+0.05 ps) and hold at FF (+0.6 ps) have almost no margin.
- No single ``make signoff`` call made these results: the flow ran at
  6468911 and the sign-off at 9c427bf, as above.
- ``make views`` and a release run were not made on run28.
- Coverage does not reach the saturation arms of the new tap-target clip
  in ``backsub`` (lines 533 and 534) in the top-level bench.
