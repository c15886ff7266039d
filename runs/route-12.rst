Route 12: run29, clock sinks beyond a macro on buffers of their own
====================================================================

Run29 lays out the RTL of run28 (commit 6468911, the four design faults
mended) again, with one flow change: ``flow/clock_reach.tcl`` gives a clock
sink that has an SRAM between it and its leaf buffer a buffer of its own
beside it (commit e1b19e7). In run28 four leaf buffers of ``u_rot1``'s
gated clocks stood east of the R store macro with 12 or 13 of their 16
flops west of it, within the 45 um reach of the script, and the router
took the wires round the macro: 43 clock pins read 109.5 ps of slew at TT
against 60 ps at sign-off (``runs/route-11.rst``).

A macro counts as between two points when its span in one axis lies
between theirs and one of the points lies within its span in the other
axis. Such a sink shares its new buffer only with sinks of the same net
within half the reach that the same kind of cut leaves behind. Applied to
run28's tree database in a scratch session, the rule found 43 groups, the
four leaves of the failure among them.

The flow ran as ``make finish`` (10 threads) in a clean clone at e1b19e7,
with ``build`` linked to an empty folder, from 10:00 to 13:51 (13,826 s); a
CI dry run of the same commit shared the machine for the first 19 minutes,
and scratch timing sessions of 4 threads or fewer at times after that.
The sign-off command ran there directly
(``signoff run signoff/iqc.toml -j 10 --record``) at the same commit. Its
one real failure, a hold miss of 0.8 ps at FF, was mended by a new step of
the ECO stage (commit 2aeb31e); that ECO and the finish stage ran on a copy
of run29's results, called run29e below, and the sign-off command ran again
there.

Clock tree and global route
---------------------------

The script added 47 buffers, 45 of them for sinks beyond a macro (run28: 2,
both for distance)::

    [INFO FLW-1010] clkbuf_reach_25 drives 13 sinks of clknet_2_1__leaf_u_est\/u_qr\/u_rot1\/_20196_
      beside u_est/u_qr/u_rot1/buffer\[9\]\[15\]_reg (beyond a macro).
    [INFO FLW-1011] Far clock sinks: 47 buffers added.

The same rule, run again on the stage's result (``4_1_cts.odb``) in a
scratch session, still found three groups of two or three sinks that the
legalizer and the repair had moved across a macro from their buffer.

==================================  ==============  ==============
after                               run28           run29
==================================  ==============  ==============
clock tree repair, setup (SS)       -6.0 ps         0.0 ps
clock tree repair, hold             +9.15 ps        +8.06 ps
global route repair, setup (SS)     -4.5 ps         +40.5 ps
global route repair, hold           +3.3 ps         -0.27 ps
==================================  ==============  ==============

The setup figures after global route are from a timing session on
``5_1_grt.odb`` with the global router's parasitics (slow corner, the
stage's SDC); the hold figures are the repair's own last line. The global
route's hold repair left ``u_est/u_qr/update_x[334]_reg/SI``, a scan shift
path, 0.27 ps short.

Clock pin slew at TT with the global router's parasitics, in a scratch
session with sign-off's TT libraries and run28's ``func`` constraints:

=========  ==========================  ============================
run        worst clock pin slew         pins over 45 ps
=========  ==========================  ============================
run28      114.7 ps (u_rot1 leaf)       74 (64 over 60 ps)
run29      44.0 ps                      0
=========  ==========================  ============================

Run28's estimate (114.7 ps) came within 5 ps of its sign-off figure
(109.5 ps), so the estimate was taken as the go-ahead for detailed
routing.

Detailed route and finish
-------------------------

=======================  ============  ========  ===================================
step                     time          peak      result
=======================  ============  ========  ===================================
synthesis (flow part)    3 min 35 s    1.0 GiB   141,450 cells
floorplan, bumps         1 min 42 s    1.4 GiB
global placement         10 min 55 s    2.5 GiB
resize, detailed place   3 min 34 s    1.9 GiB
clock tree               ~9 min        -         47 buffers for far sinks
global route             1 h 5 min     5.5 GiB   repair ends at setup +40.5 ps,
                                                 hold -0.27 ps (margins 40, 15 ps)
detailed route           1 h 57 min    43.0 GiB  37,507, 5,157, 3,471, 151, 32, 22,
                                                 20, 20, 0 violations
fill, ECO, final report  ~11 min       4.9 GiB   ECO: no swap; hold -0.80 ps at FF
=======================  ============  ========  ===================================

The times of synthesis to detailed placement are those that the stage
table (``runs/scripts/stage_table.py``) read at 12:50; the logs of the
placement stages were overwritten later (see "Stage stamps" below). The
machine's memory sampler read at most 44.2 GB in use, at 12:49, during
the detailed route.

The flow's own timing of the finished database (its extraction, both
corners) read setup +17.13 ps and hold -0.80 ps. The ECO stage made no
setup swap, and listed eight endpoints under its hold margin of 5 ps, the
worst::

    [INFO FLW-1018] ECO hold: repair off, u_est/u_qr/update_x[302]_reg/SI at -0.8 ps.

Sign-off of run29
-----------------

::

    SIGNOFF FAIL iqc (not signed off): 26 passed; failed: slack, clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

- clocks: the clock slew passes, 43.1 ps at TT at worst
  (``u_est/u_hist0/read_bank[0]_reg/CLK``; run28 109.5 ps), and the check
  fails only because ``signoff/pending`` still held the row of the slew,
  under which nothing failed any more.
- slack: hold at FF misses by 0.797 ps in each mode, on one endpoint::

    fail hold/shift/FF: -0.000797 ns (at least 0), u_est/u_qr/u_bnd/in_y[0]_reg/QN to u_est/u_qr/update_x[302]_reg/SI; 1 of 36123 endpoints miss

The path is a scan shift path: the launch flop's QN, one RVT hold buffer
(``hold24083``, BUFx2) and the capture flop's SI. Its capture clock runs
through ``clkbuf_reach_42``, which the new rule put in front of the clock
gate ``u_est/u_qr/_1390_``, and through that gate (ICGx1, RVT); the new
buffer adds 29 ps to the capture clock at FF, and the hold repair of the
global route stage left the path 0.27 ps short, which routing made 0.8. Setup at SS is +26.1 ps
(``u_cfg/cfg_sqrt_lambda[4]_reg`` to the R store), at TT +258.1 ps and at
FF +312.3 ps; hold +16.9 ps at SS and +4.6 ps at TT on the same scan path.
The slew limit of 320 ps is met by 1.2 ps at SS
(``u_est/u_qr/u_bnd/_34447_/B``, 318.8 ps).

Hold ECO on the capture clock (run29e)
--------------------------------------

The path has no cell that a slower flavour could slow: the flops are LVT
by the flow's rules and the hold buffer is RVT already. New hold buffers
need new routes, which on this database restart the detailed router on
the whole die (``runs/route-4.rst``, ``runs/route-11.rst``). The ECO stage
therefore got a second step (``flow/eco.tcl``, commit 2aeb31e): for an
endpoint under the hold margin, a clock buffer, inverter or gate on the
capture clock path that the launch clock path does not share takes its
faster flavour, the one nearest the endpoint first, and the swap is kept
only if the endpoint's hold slack improves, the worst hold slack does not
fall, the worst setup slack stays above the setup margin or no lower, and
the total negative setup slack does not grow. A swap keeps footprint,
pins and wires. In a scratch session on run29's ECO database, swapping the
gate alone to LVT took the endpoint from -0.80 to +2.38 ps with setup
unchanged.

Run29e is a copy of run29's build in a clone at 2aeb31e, in which the
Makefile's recipes of the ECO and finish stages ran directly (through
``make orfs-run`` and ``make orfs-do-finish``/``orfs-do-gds``, 583 s),
because the stage stamps of the copy no longer matched (below). The
step kept five swaps::

    [INFO FLW-0988] ECO hold: clkbuf_leaf_10_u_est\/u_qr\/_0694_ BUFx8_ASAP7_75t_L
      to BUFx8_ASAP7_75t_SL for u_est/u_qr/update_x[302]_reg/SI, -0.8 to 1.8 ps; worst hold 1.8 ps, worst setup 17.1 ps.
    [INFO FLW-0988] ECO hold: clkbuf_2_1__f_u_est\/u_qr\/_0694_ BUFx24_ASAP7_75t_L
      to BUFx24_ASAP7_75t_SL for u_est/u_qr/update_x[302]_reg/SI, 1.8 to 3.2 ps; worst hold 3.2 ps, worst setup 17.1 ps.
    [INFO FLW-0988] ECO hold: clkbuf_0_u_est\/u_qr\/_0694_ BUFx24_ASAP7_75t_L
      to BUFx24_ASAP7_75t_SL for u_est/u_qr/update_x[302]_reg/SI, 3.2 to 4.4 ps; worst hold 4.0 ps, worst setup 17.1 ps.
    [INFO FLW-0988] ECO hold: clkbuf_leaf_59_clk_core_regs BUFx8_ASAP7_75t_L
      to BUFx8_ASAP7_75t_SL for u_corr1/est_wr_index_q[0]_reg/D, 4.0 to 6.7 ps; worst hold 4.4 ps, worst setup 17.1 ps.
    [INFO FLW-0988] ECO hold: u_est/u_qr/_1390_ ICGx1_ASAP7_75t_R
      to ICGx1_ASAP7_75t_L for u_est/u_qr/update_x[302]_reg/SI, 4.4 to 7.5 ps; worst hold 6.7 ps, worst setup 17.1 ps.
    [INFO FLW-0989] ECO hold: 5 clock cell swaps kept, 0 undone, 0 endpoints under the margin without a swap left.

The worst hold slack of the flow's own timing went from -0.80 to +6.66 ps
and its worst setup slack stayed at +17.13 ps. Four of the five swaps are
on the capture clock of ``update_x[302]_reg`` (its leaf, the two buffers
above it and the gate), one on a leaf of ``u_corr1``.

Sign-off of run29e
------------------

The sign-off command ran in the run29e clone at f4d3133, which removes the
clock slew row from ``signoff/pending`` and changes nothing else that the
flow or the command reads (``signoff run signoff/iqc.toml -j 8 --record``,
2,446 s, beside the own checks)::

    SIGNOFF PASS iqc: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

=====================  ===============================================  =========
worst, func            path                                             slack
=====================  ===============================================  =========
setup, SS              ``u_cfg/cfg_sqrt_lambda[4]_reg/QN`` to           +26.1 ps
                       ``u_est/u_qr/u_rstore/low_im[29]_reg/D``
setup, TT              ``lb_iq[25]`` to ``lb_iq_q[25]_reg/D``           +259.4 ps
setup, FF              same path                                        +313.1 ps
hold, SS               ``u_est/u_qr/u_bnd/g_micro[6]...`` to            +22.2 ps
                       ``u_est/u_lb/window[15]_reg/SI``
hold, TT               ``u_est/u_qr/u_bnd/rii[0][143]_reg/QN`` to       +16.4 ps
                       ``u_est/u_qr/u_bnd/rii[1][169]_reg/SI``
hold, FF (and shift)   ``u_est/u_bs/coef_wr_index[0]_reg/QN`` to        +6.7 ps
                       ``u_corr1/est_wr_index_q[0]_reg/D``
clock slew, TT         ``u_est/u_hist0/read_bank[0]_reg/CLK``           43.1 ps
                       (limit 60 ps)
slew, SS (320 ps)      ``u_est/u_qr/u_bnd/_34447_/B``                   318.8 ps
=====================  ===============================================  =========

Other figures: port skew 31.2 ps against 50.9 ps; capacitance 15.7 fF at
worst against 23.0 fF; IR drop over the workload's peak window VDD 1.08%,
VDD_EST 2.14%, VSS 1.89% (limit 2.4%), 113.1 mW at TT; coverage 98.2% of
lines and 97.7% of branches; mutants 28 of 30, control 20 of 20; gate-level
bench 24 of 24; crossings 9 of 9; rtl 7 of 7, equiv 6 of 6; DRC, LVS and
routing pass. Maps: ``route-12-ir-VDD.png``, ``route-12-ir-VDD_EST.png``,
``route-12-ir-VSS.png`` (``make views-ir`` on run29e's results).
``runs/signoff.csv`` holds this run's figures
(``--record``).

The slew limit is met by 1.2 ps at SS on one pin of ``u_bnd``, and setup at
SS by 26.1 ps, on the path from the always-on configuration register to the
R store that bound run28 as well.

Own checks
----------

Run on run29e's final database and netlist, the commands of ``make
own-checks`` one by one: the first eight beside the sign-off run, the
clock branch skew and the IR maps after it, since they read its
parasitics and drop results. Scan shift 32 of 32 chains (17,831 scan
flops); clamp simulation; supply-off bench, both runs; reset simulation;
SLVT 21.6% of cells; ``reset_loads.tcl``, one registered copy after each
core reset synchronizer; floorplan clean, utilization 54.60% (plan
54.55%); clock branches +19.2, +16.0 and +14.3 ps apart at SS, TT and FF (estimator later; limit 40 ps), worst port register 19.9 ps from the mean; IR maps. The same first eight also passed on
run29's own final database.

Stage stamps
------------

While run29's sign-off ran, ``make views NUM_CORES=3`` was started in its
clone. The thread count is part of the stage hashes from global placement
on, so make found the placement stages changed, deleted run29's placement
results and logs and reran placement at 3 threads, and had deleted the
clock tree results when it was stopped, 13 minutes in. The routed and
final databases, which both sign-off runs read, were not touched. The
copy for run29e was taken during that time, so it holds run29's clock tree
databases but not its placement databases, and its stamps no longer match
its results; that is why the ECO and finish recipes ran there directly and
not through ``make finish``. The scan chain listing
(``scan_chains.txt``) of both builds was written again by the 3-thread
placement; the scan shift check passed with it on both final netlists.
``make views`` has to be run with the flow's thread count (10, the
default).

Not done
--------

- ``make views`` was not run on run29e, for the reason above and for time;
  the views of the hand-off list were last written on run26.
- No single ``make signoff`` call made these results: run29's flow ran at
  e1b19e7, its ECO step and finish at 2aeb31e on a copy, and the sign-off
  at f4d3133, as above.
- The detailed route peaked at 43.0 GiB, above the goal of about 40 GB.
- A release run was not made.
