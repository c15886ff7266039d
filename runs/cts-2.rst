CTS 2: the pipelined netlist through the clock tree
===================================================

Run9 (commit 4c9d50c, 12 threads) was the first run of the pipelined
netlist past detailed placement, with ``flow/legalize.tcl``. Run10 repeats it
with the scan enable buffered (commit 9caba6a).

Run9
----

Placement, at SS in ``func`` with placement parasitics
(``scripts/report_place_timing.tcl`` on ``3_5_place_dp.odb``)::

    wns max 0.00
    tns max 0.00
    worst slack max 50.3

Detailed placement took 3 min 22 s (against about 40 minutes and a failure
before, runs/place-4.rst) with no placement failure and no violation.

Clock tree (``flow/cts.tcl``)::

    [INFO FLW-0970] 10 SRAM clock pins taken off the clock nets.
    [INFO FLW-0951] PD_EST: 1643 new cells joined, ...
    [INFO FLW-0975] Branch means before balance: always-on 709.8 ps, estimator 727.8 ps.
    [INFO FLW-0976] Estimator clock gate on clknet_1_1__leaf_clk_core; branch means always-on 709.9 ps, estimator 697.3 ps (expected difference -16.0 ps).

Repair at both corners after the tree: setup from -13.0 ps (165 endpoints)
to +0.95 ps; hold from -95.8 ps and -70.2 ns over 7,291 endpoints to
+9.8 ps, with 13,507 hold buffers (+4.2% area). Of the cells that those
buffers drive, 5,734 are other hold buffers and about 5,800 are scan
inputs (SI), so most of the hold repair is on the scan chains' flop-to-flop
links; the worst endpoints before repair were port registers
(``u_corr1/in_iq_q[26]_reg/D``, -95.8 ps).

Two faults showed after the tree:

- ``scan_en`` had never been buffered: one net from the port to 18,038 SE
  pins. The flow read ``iqc_func.sdc``, whose case analysis makes the net
  constant, so ``repair_design`` saw no slew on it. Timed free, the SE pins
  read up to 328 ns of slew (limit 320 ps).
- Repeaters of the PD_EST chain ends on their way to the clamps of
  ``u_iso`` were always-on cells (they drive the clamps), so ``region.tcl``
  moved them out of the region and left the wires inside it unbuffered:
  330 to 544 ps of slew at their inputs after detailed placement.

Global routing then ran for 25 minutes in its extra overflow iterations,
at 2 of 30, and was stopped. A profile of a second global route on the
same database showed 95% of the time in
``grt::FastRouteCore::setTreeNodesVariables``, the per-net tree update,
and the design's largest net had 18,039 pins (``GRT-0002 Maximum degree``):
the unbuffered scan enable.

Fixes for run10 (commit 9caba6a): the flow reads
``constraints/iqc_flow.sdc``, the func constraints with ``test_mode`` held
low and ``scan_en`` free with a nominal 100 ps budget, so that placement
buffers the net and repair covers the shift paths; and a new buffer or
inverter east of the gap that is driven from PD_EST joins PD_EST
(``region.tcl``; on run9's resized database 102 cells joined instead of 52).

Run10
-----

Run10 (commit 9caba6a, three threads to detailed placement) took the
global placement and resize of that commit. ``repair_design`` now saw the
scan enable's slew and buffered it, ``Inserted 1846 buffers in 50 nets``,
but as a daisy chain of ``load_slew`` buffers, each driving about ten SE
pins and the next buffer. After detailed placement, at SS with the flow's
constraints::

    Timing of 3_5_place_dp.odb at the slow corner, iqc_flow.sdc
    wns max -3896.54
    tns max -29840086.00

and every failing path ran from ``scan_en`` to an SE pin, 4.8 ns deep into
the estimator (``u_est/u_qr``: -3896.5 ps over 9,998 endpoints). Run10 was
stopped in its clock tree step.

Fix (commit eef96bc): ``flow/scan_enable_tree.tcl`` builds a buffer tree
before ``repair_design``, per domain by recursive bisection (24 pins to a
leaf buffer, 12 buffers to a node). On run10's global placement, before any
repair, the scan enable paths then met with 177 ps to spare (arrival 747 ps
at the farthest clock gate's SE pin).

Run11
-----

Run11 (commit eef96bc, 14 threads from the resize step) took run10's
global placement, which that commit leaves unchanged::

    [INFO FLW-0982] scan_en tree: 1464 buffers, PD_EST 5 levels, AON 4 levels; the port drives 2 roots.
    [INFO RSZ-0038] Inserted 146 buffers in 50 nets.

After detailed placement (``report_place_timing.tcl``, flow constraints)::

    wns max 0.00
    tns max 0.00
    worst slack max 60.9

``check_floorplan`` on that database: utilization 54.34% as specified
(53.99% with every placed cell), every PD_EST cell in the region and no
other cell in it, SLVT 26.2%, 32 chains. 110 pins were over the 320 ps slew
limit, all on three constant nets: a TIELO cell with 53 loads
(``u_est/u_qr/u_seq/_1997__330``) and two INVx1 cells driven by tie cells
with 52 and 53 loads (``u_est/u_qr/u_rot0/_34811_``,
``u_est/u_qr/u_rstore/_15304_``). They come from constants that cross the
kept module boundaries of ``u_qr``; repair leaves them alone.

Clock tree::

    [INFO FLW-0975] Branch means before balance: always-on 755.6 ps, estimator 771.0 ps.
    [INFO FLW-0976] Estimator clock gate on clknet_leaf_17_clk_core; branch means always-on 755.6 ps, estimator 771.0 ps (expected difference 13.2 ps).

Repair at both corners: setup from -160.2 to -80.0 ps (358 endpoints, the
worst on ``scan_en`` to clk_ring SE pins, which the flow times against the
1000 ps core-to-ring bound); hold from 7,707 endpoints to none below the
10 ps margin, with 12,767 hold buffers.

With ``iqc_func.sdc`` (scan enable held) on ``4_cts.odb``, at SS with
placement parasitics and propagated clocks, in a session of its own::

    worst slack max -71.7
    tns max -1553.4
    u_corr0/_27385_/ENA (ICGx1_ASAP7_75t_R) 1507.22 1578.89  -71.67 (VIOLATED)

The failing functional endpoints are 18 clock gate enables, 11 of them in
``u_corr0``. The worst path starts at ``rst_cfg_reg`` (clock at 762.3 ps)
and runs through ten gates of the corrector's enable logic, 816.6 ps, to a
gate whose clock pin sees 580.9 ps: the gate stands near the root of its
subtree, so its enable has 181 ps less time than a register's data. Not
repaired here; the enable logic or the gates' place in the tree has to
change.

Global route: no overflow on any layer (usage 25.4%), 1,050,532 um of wire
on 152,810 nets, two minutes of routing after ten of pin access. The
largest net now has 115 pins. Repair at global route: setup stayed at
-149.2 ps (the same ``scan_en`` to clk_ring paths); hold went from -52.1 ps
(-10,980 ps total, 2,896 endpoints) to -17.0 ps within 280 iterations and to
-290 ps total within 1,000, then added 339 buffers over 320 iterations with
the total at -284.2 ps. It was stopped there as not converging.

Commit b74ccc6 bounds the repair at global route to 1,100 iterations
(``IQC_ROUTE_REPAIR_ITERATIONS``); a rerun of run11's route stage with it
(run12) was stopped during pin access in favour of run13.

Fixes from these runs, in commit 3a4a239: under the flow's constraints the
scan enable to the clk_ring flops gets the 4000 ps shift budget instead of
the 1000 ps handshake bound (sign-off never times it). On run11's clock
tree database the worst path with the flow's constraints is then the
correctors' clock gate enable, -71.7 ps, as with the func constraints.
The three constant nets get one tie cell a load (``flow/constants.tcl``).
Still open: the clock gate enables of the correctors (clock gates nearer
their registers in the tree, or enables one stage earlier).

Run13
-----

Run13 (commit e390b20, 12 threads; the first attempt, on 3a4a239, stopped at
the resize step because the flow clears the tie cell settings before
placement) carries every fix above from the floorplan on::

    [INFO FLW-0985] Constant nets: 2 inverters or buffers of tie cells replaced by tie cells, 1 tie cells left without loads removed.
    [INFO FLW-0982] scan_en tree: 1464 buffers, PD_EST 5 levels, AON 4 levels; the port drives 2 roots.

After detailed placement (flow constraints, SS): worst slack +64.8 ps, no
failing endpoint, and 3 pins over the slew limit (110 in run11), the worst
339.6 ps at a repeater input in ``u_hist0``.

Clock tree::

    [INFO FLW-0975] Branch means before balance: always-on 755.6 ps, estimator 770.5 ps.
    [INFO FLW-0976] Estimator clock gate on clknet_leaf_17_clk_core; branch means always-on 755.6 ps, estimator 770.5 ps (expected difference 12.8 ps).

Repair at both corners: setup from -83.3 ps (122 endpoints, the worst a
clock gate enable in ``u_ctrl``) to -3.6 ps on 3 endpoints
(``u_est/u_qr/u_rstore/low_re[23]_reg/D``), since the scan enable no longer
takes the repair's share of endpoints; hold from -83.2 ps to -36.8 ps
(-3.72 ns total) with 12,953 hold buffers (+4.0% area), the worst on the scan
input of ``u_corr1/out_iq[12]_reg``, which stayed at its figure through the
last 2,300 iterations.

Run13's global route: no overflow on any layer (usage 25.3%), 1,046,889 um
of wire on 153,122 nets, after 650 s of pin access. Repair at global
route: setup from 24 endpoints to one, -22.8 ps on the SE pin of the
estimator's clock gate (``u_est_cg/u_icg/SE``, the scan enable under the
flow's nominal 100 ps budget); hold from 2,417 endpoints to -5.8 ps and
-36.2 ps total after 1,480 iterations and 2,399 buffers, still improving
when this record was written. The ``-max_iterations`` bound of commit
b74ccc6 did not stop the hold phase. When this record was written the
stage had not yet written its database, and detailed routing had not
started.
