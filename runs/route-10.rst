Route 10: run27, one make signoff from an empty build without swap
==================================================================

Run27 is one ``make signoff`` call, with no arguments, from an empty build
at commit 871bef3: a clean clone, ``build`` linked to an empty folder, the
lock copied in, ``signoff/pending`` empty. Against run26's 4174a3f it adds
the supply-off bench and its own check, the vector generator's fix, the
present reason of the setup repair setting (a comment in the REPAIR
section of ``flow/config.mk``, no setting changed) and the empty pending
list. The swap file was switched off before the call, so the machine had
47 GiB of memory and no swap. The call started at 14:32. For its first
four hours it shared the machine with run26's second call, the release
run, ``make views`` and a CI dry run; during the detailed route nothing
else of size ran until its third pass, when a second CI dry run started
at the lowest priority.

Stages
------

=======================  ==========  ========  ===================================
step                     time        peak      result
=======================  ==========  ========  ===================================
synthesis (flow part)    2 min 41 s  1.0 GiB   synthesis and floorplan databases
                                               equal to run25's and run26's
floorplan, bumps         1 min 34 s  1.4 GiB
global placement         13 min 46s  2.5 GiB
resize, detailed place   5 min 22 s  1.8 GiB
clock tree               ~14 min     -
global route             1 h 26 min  5.6 GiB   repair ends at setup +42.7 ps, hold
                                               +6.5 ps, as in run25 and run26
detailed route           2 h 11 min  42.7 GiB  38,882, 5,033, 4,074, 209, 81, 37,
                                               27, 27, 0 violations after each pass
fill, ECO, final report  ~11 min     5.0 GiB   flow extraction: setup +8.22 ps,
                                               hold +2.22 ps
=======================  ==========  ========  ===================================

The flow's steps add up to 4 h 25 min. The detailed route peaked at
42.7 GiB (44,787,432 KiB), in its second pass (43,738 MB in the router's
log, against 43,315 MB after the first). The memory sampler of the run
read at most 42.9 GiB in use on the whole machine, at 17:51, and no swap
was present. So the whole call runs within 47 GiB without swap, but not
under the goal of about 40 GB (``runs/route-9.rst``, "Detailed route
memory", has the cause).

Sign-off
--------

The sign-off command, in the same call, started at about 18:59 and gave:

    SIGNOFF PASS iqc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

=====================  ===============================================  =========
worst, func            path                                             slack
=====================  ===============================================  =========
setup, SS              ``u_cfg/cfg_sqrt_lambda[15]_reg/QN`` to          +8.2 ps
                       ``u_est/u_qr/u_rstore/high_re[24]_reg/D``
setup, TT              same start, ``high_re[26]_reg/D``                +230.9 ps
setup, FF              ``lb_iq[19]`` to ``lb_iq_q[19]_reg/D``           +303.6 ps
hold, SS               ``u_est/u_qr/u_bnd/cy[10][7]_reg/QN`` to         +14.3 ps
                       ``u_est/u_qr/u_rot0/buffer[4][17]_reg/SI``
hold, TT               ``u_est/u_qr/u_bnd/cx[9][0]_reg/QN`` to          +7.4 ps
                       ``u_est/u_qr/u_rot0/buffer[1][41]_reg/SI``
hold, FF               same path as at TT                               +2.2 ps
slew, SS (320 ps)      ``u_est/u_qr/u_rot1/_35792_/B``                  290.0 ps
slew, TT               ``u_est/u_align/_17145_/B2``                     259.0 ps
slew, FF               ``u_est/u_align/_17145_/B2``                     273.9 ps
=====================  ===============================================  =========

The worst paths are those of run26. ``func_estoff`` reads the same figures,
and ``shift`` has setup +610.9, +732.3 and +800.2 ps. Port skew is 41.2 ps
against 50.9 ps, clock slew 54.1 ps against 60 ps, capacitance 13.8 fF at
worst against 23.0 fF, IR drop 0.79% (``VDD``), 1.82% (``VDD_EST``) and
1.52% (``VSS``) against 2.4%, power 83.4 mW at TT on the workload run, wire
length 794,232 um. ``runs/signoff.csv`` stays run26's, the release run's
record, and run27's ``--record`` is not committed.

The project's own checks then ran in the same call, all passed, and the
call exited with 0 after 5 h 16 min 13 s, with a peak of 42.7 GiB
(44,787,432 KiB, the detailed route):

- scan shift: 32 of 32 chains shift as listed;
- clamp simulation: TX outputs identical over 1,404 cycles, no unknown
  output;
- supply-off bench on the final netlist (``power`` run, clamp inputs
  opposite, then random): passes;
- reset simulation: no unknown output;
- SLVT 22.6% of cells (limit 32%);
- floorplan clean, utilization 54.24% (plan 54.19%);
- branch skew 11.5, 11.2 and 10.3 ps at SS, TT and FF (limit 40 ps), worst
  port register 22.9, 19.1 and 16.6 ps from the mean (limit 50.9 ps);
- IR maps pass.

Repeatability
-------------

Run27's global placement again wrote a file of its own, while the
databases up to the pin placement equal run25's and run26's. The global
route's repair ended with the same figures in all three runs. The spread
of the sign-off figures over the three runs on the same netlist:

=================  ===========  ===========  ===========  ===========
worst, func        run25        run26        run27        spread
=================  ===========  ===========  ===========  ===========
setup SS           +11.9 ps     +18.9 ps     +8.2 ps      10.7 ps
setup TT           +236.9 ps    +243.6 ps    +230.9 ps    12.7 ps
setup FF           +304.6 ps    +305.3 ps    +303.6 ps    1.7 ps
hold SS            +14.2 ps     +13.4 ps     +14.3 ps     0.9 ps
hold TT            +9.0 ps      +7.5 ps      +7.4 ps      1.6 ps
hold FF            +2.9 ps      +2.6 ps      +2.2 ps      0.7 ps
slew SS            283.4 ps     284.5 ps     290.0 ps     6.6 ps
=================  ===========  ===========  ===========  ===========

Setup at SS thus moves by about 11 ps from run to run on the same netlist
and settings, which is more than the margin that a single run's slack
suggests. Every run so far has met setup and hold.

Not done
--------

- The detailed route peaks at 42.7 GiB, above the goal of about 40 GB.
- The flow does not repeat bit for bit from global placement on.
- The release (``runs/release-1.0.rst``) stays on run26's results: run27
  ended too late in the session for ``--release`` and ``make views`` on
  it.
- Hold at FF is +2.2 ps in the block alone; the chip-level flat check of
  ``doc/integration.rst`` has not been run.
