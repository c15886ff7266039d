Route 6: run22 routed and signed off, and the hand-off views
=============================================================

Run21 failed sign-off on hold alone: -0.037 ps at FF on the register file
input ``wdata_in[14]`` of the R store (``runs/route-5.rst``). Run22 carries
the global route of commits 8b97ab6 and 0afa6e6 (hold repair aimed at
15 ps, a second slew repair of nets with 40 or more loads) through detailed
routing, the ECO and finish stages and the whole sign-off.

Run22 is a clean clone with run20's results through the clock tree, taken
by content hash, and its own global route (``runs/route-5.rst``). At commit
7dc730a, ``make route NUM_CORES=10`` and then ``make signoff NUM_CORES=10``
reran no earlier stage, so the inputs of every stage equal those of that
commit by content. It is not one ``make signoff`` call from an empty build,
as run21 was.

Detailed route, ECO and finish
------------------------------

===============  ==========================================================
stage            result
===============  ==========================================================
detailed route   violations after each pass 38,967, 5,349, 4,048, 439, 221,
                 176, 131, 61, 61, 0; 1 h 44 min 58 s at 10 threads, peak
                 48.9 GB
ECO              flow's extraction: setup +14.5 ps, hold +2.08 ps, no
                 negative slack, so no Vt swap; SLVT 22.6% of 159,597
                 cells; 6 endpoints under the 5 ps hold margin listed
                 (repair off), the worst ``u_corr0/est_wr_data_q[20]_reg/D``
                 at +2.1 ps
finish           GDS, final database, netlist and DEF; ECO, finish,
                 sign-off and own checks together 46 min 15 s
===============  ==========================================================

The router's first pass left 38,967 violations against run21's 38,152 and
needed two passes more. The final database has 159,597 cells against
run21's 156,120; the global route's 5,380 hold buffers, 2,487 more than
run21's, are most of the difference.

Sign-off
--------

``make signoff`` in the clone failed only on its stale pending row
(``nothing fails under the pending row iqc:slack: remove the row``), with
the lock not applicable outside the project folder. The row was removed,
and ``signoff run signoff/iqc.toml -j 10 --record`` was run again from the
project folder on the same results (34 min 24 s):

    SIGNOFF PASS iqc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

=====================  ===========  ===========  ===========
worst slack, func      SS           TT           FF
=====================  ===========  ===========  ===========
setup                  +14.5 ps     +237.1 ps    +304.2 ps
hold                   +16.0 ps     +9.5 ps      +2.1 ps
worst slew (320 ps)    307.6 ps     288.5 ps     295.1 ps
=====================  ===========  ===========  ===========

func_estoff has the same setup and slew and +2.6 ps of hold at FF; shift
has setup +618.7, +737.5 and +803.9 ps and the same hold as func. The
worst setup path is still ``u_cfg/cfg_sqrt_lambda[15]_reg`` to
``u_est/u_qr/u_rstore/high_re[24]_reg``. The worst hold at FF is
``u_est/u_bs/coef_wr_data[20]_reg`` to ``u_corr0/est_wr_data_q[20]_reg``
(+2.1 ps); the register file input that failed in run21 passes. The worst
slew moved from ``u_est/u_align/_19996_/A2`` (313.5 ps in run21) to
``u_est/u_qr/u_rot1/_35772_/B`` (307.6 ps at SS), 12.4 ps under the limit.
Port skew is 42.9, 36.3 and 32.4 ps at SS, TT and FF against 50.9 ps, and
the worst clock slew 46.3 ps against 60 ps.

Other figures (``runs/signoff.csv``): cell area 21,647.6 um2 (run21
21,389.3), wire length 793,433 um (787,958), power 83.4 mW at TT on the
workload run (83.2), worst IR drop 1.82% on VDD_EST.

The sign-off's own notes stand as in run21: paths through the two memory
models are estimates (typical views only), power and IR drop of the
memories are estimates, the DRC deck ran on 91 of the die's 451 windows
(the command draws them), and nets with a non-default rule were held to
the LEF's spacing.

The project's own checks (``make own-checks`` from the project folder on
the same results, 8 min 53 s, every one passed):

==================  ===========================================================
scan shift          32 of 32 chains shift as listed (233 to 594 flops, 658
                    cycles): SCAN PASS
clamp simulation    82 PD_EST outputs forced unknown, TX outputs identical to
                    the idle run over 1,404 cycles: CLAMP PASS
reset simulation    XPROP PASS
SLVT share          22.6% of cells: SLVT PASS
floorplan           54.24% utilization (plan 54.19%), 82 clamp inputs read
                    PD_EST and no other always-on cell: clean
branch skew         differences 11.1, 11.0, 9.9 ps at SS, TT, FF (limit 40);
                    worst port register 22.5, 18.7, 16.0 ps from the mean
                    (limit 50.9): SKEW PASS
IR maps             VDD 0.79%, VDD_EST 1.82%, VSS 1.52% (limit 2.4%): IR PASS
==================  ===========================================================

The layout picture is ``runs/route-6.png`` (``make picture`` on the final
database).

Hand-off views
--------------

``make views`` (commit 492c3d8, part of ``make``) writes the integrator's
views of the final database into ``build/views``. On run22's database it
took 13 min 5 s at 4 threads:

=====================================  ==========================================
view                                   content
=====================================  ==========================================
``iqc.lef``                            abstract, 259 pins; the M8 and M9 straps
                                       and the vias under them are the supply
                                       pins' shapes (VDD 491, VDD_EST 1,809,
                                       VSS 2,458 shapes)
``iqc_slow.lib``, ``iqc_typical.lib``  timing models in func, one corner a
``iqc_fast.lib``                       session, from the constraints without
                                       ``set_driving_cell``
``iqc_func.sdc``, ``iqc_func_estoff``  constraints resolved on the final
``.sdc``, ``iqc_shift.sdc``            database
``iqc.spef``, ``iqc.v``, ``iqc.def``,  the flow's final extraction, netlist,
``iqc.gds``, ``iqc.upf``               DEF, GDS and power intent
=====================================  ==========================================

The target reads the LEF and the three Liberty files back in a new session
and fails when a view is missing or empty; it failed as it should with the
final SPEF moved away (``cp: cannot stat ... 6_final.spef``). The models
carry no power data, and the LEF keeps the implant-layer obstructions that
``write_abstract_lef`` writes. The resolved SDCs give the port budgets with
``-reference_pin`` on registers of the design, which an integrator must
read with the block's netlist.

Not done
--------

- One ``make signoff`` call from an empty build at this commit, which the
  block needs to count as signed off (``signoff/pending``, key
  ``clean_signoff``). Run23, such a call at 7dc730a, reached detailed
  placement in 18 minutes and was stopped at the clock tree, because
  run22's detailed route held 46 GB of the 47 GB.
- Hold buffers on the routed database: the incremental detailed route is
  still off (``runs/route-4.rst``). Run22 needed none.

Detailed route on a database read from disk
-------------------------------------------

To find why the ECO's incremental detailed route did not converge, the
router was started on run21's routed database in a session of its own
(an analysis script, not committed) with no edit at all: the database read
from disk, the fill removed as the ECO removes it, and ``detailed_route``
with one pass. It stopped 4 min 37 s into its first pass with

    [ERROR DRT-1231] Pin u_est/u_qr/u_rot1/buffer\[17\]\[7\]_reg/D does not have access point

on a net that nothing had touched. Before that it had laid track
assignment for every net from the guides kept in the database (698,759
vertical wires), so a restarted router treats the whole design as its
work. The ECO's edits are therefore not the cause of run19's violations:
the router's restart on a database read from disk is.

A second analysis session on the same database destroyed the wire of
every signal net (156,018) and kept the guides (156,018 nets with
guides), removed the fill and ran ``detailed_route`` with the flow's
arguments at 10 threads. It routed clean, and its count after each pass
was run21's own: 38,152, 4,985, 3,843, 190, 68, 27, 27, 0. It took
1 h 49 min 29 s, about 2 minutes of it paused while a CI run needed the
memory. So a hold ECO can route its buffers by a full reroute from the
guides, at the price of a whole detailed route; the step is not yet
written that way, and a partial reroute that destroys only the wires of
nets that report DRT-1231 was not tried.
