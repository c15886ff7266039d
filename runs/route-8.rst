Route 8: run25, one make signoff from an empty build after the long-net change
===============================================================================

Run25 is one ``make signoff NUM_CORES=10`` call from an empty build at
commit 6f13d30, which changed only the global route's second slew repair
of long high-fanout nets (``flow/config.mk``): a net of 40 loads or more is
now taken when its worst estimated load slew exceeds 150 ps (200 ps
before) and repaired with 50% slew margin (40% before). The reason is
run24's failing net (``runs/route-7.rst``): 222.6 ps at this stage's
estimate against 363.0 ps routed. The run was a clean clone with ``build``
linked to an empty folder and the lock copied in; a CI dry run (4 threads)
shared the machine for its first 23 minutes. It ran from 01:20 to 06:20
for the sign-off command, whose verdict was SIGNOFF FAIL on one item only:
the pending slew row, under which nothing failed any more. With that row
removed (commit f4b81e2), the sign-off command run whole again on the same
results gave SIGNOFF PASS (see below).

Stages
------

==============  ===============  ==========================================
stage           time             result
==============  ===============  ==========================================
synthesis to    19 min           (CI dry run beside it)
detailed
placement
clock tree      10 min 12 s      6 far-sink buffers; hold -26.3 ps before
                                 the global route's repair, as in run24
global route    1 h 12 min 23 s  long-net repair: 166 nets taken, 219
                                 cells added (run24: 18 nets); end of
                                 stage setup +42.7 ps, hold +6.5 ps, no
                                 overflow (run24: +40.0 and +6.5)
detailed route  2 h 23 min 28 s  38,614, 5,120, 4,160, 262, 108, 53, 25,
                                 25, 0 violations after each pass; peak
                                 48.9 GB
ECO             about 8 min      flow's extraction: setup +11.88 ps, hold
                                 +2.86 ps, no swap; 5 endpoints under the
                                 5 ps hold margin listed (repair off); no
                                 slew or capacitance violator listed
finish, sign-   about 50 min     see below
off, own
checks
==============  ===============  ==========================================

The run24 net ``u_est/u_qr/u_rot1/_11943_`` was taken this time at an
estimate of 193.2 ps and left at 75.4 ps at its former loads (FLW-1019,
FLW-1020 in the global route log). Of the 166 nets, the worst estimate
after repair is 164.0 ps. The detailed route took 21 minutes longer than
run24's, with the machine in swap during its first passes.

Sign-off
--------

The ``make signoff`` call's own verdict:

    SIGNOFF FAIL iqc (not signed off): 27 passed; failed: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

    fail pending/slew/*: nothing fails under the pending row
    iqc:electrical:slew/*: remove the row

Every electrical item passed. The row was removed (f4b81e2) and
``signoff run signoff/iqc.toml -j 10 --record`` was run whole again from a
clone of that commit with ``build`` linked to run25's results; no stage was
rebuilt. It ran from 06:14 to 07:00 beside the project's own checks and a
CI dry run, and its verdict was

    SIGNOFF PASS iqc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with the same figures as the first run (``runs/signoff.csv``, written by
its ``--record``).

=====================  ===========  ===========  ===========
worst, func            SS           TT           FF
=====================  ===========  ===========  ===========
setup                  +11.9 ps     +236.9 ps    +304.6 ps
hold                   +14.2 ps     +9.0 ps      +2.9 ps
slew (320 ps)          283.4 ps     266.0 ps     281.5 ps
=====================  ===========  ===========  ===========

The worst slew at SS is at ``u_est/u_qr/u_rot1/_35792_/B``, at TT and FF
at ``u_est/u_align/_17145_/B2``. ``func_estoff`` reads the same but for
hold at FF (+3.7 ps). Shift has setup +613.0, +734.0 and +801.8 ps. Port
skew 41.7 ps against 50.9 ps at SS, clock slew 49.2 ps against 60 ps, IR
drop 0.79% (VDD), 1.82% (VDD_EST) and 1.52% (VSS) against 2.4%, 0 DRC
markers over 258 rules, 0 router violations, cell area 21,706 um2, wire
length 794,187 um, power 83.4 mW at TT on the workload run.

Against run24, setup at SS is 0.2 ps lower and hold at FF 1.3 ps higher;
both differences lie within the spread between run21, run22 and run24 on
the same netlist (setup +14.1, +14.5 and +12.1 ps; hold -0.04, +2.1 and
+1.6 ps), so the 219 repair cells show no timing cost here.

The project's own checks on run25's final netlist and database, from the
same ``make signoff`` call: scan shift through 32 of 32 chains (658
cycles), clamp simulation (82 PD_EST outputs forced unknown, TX outputs
identical over 1,404 cycles, no unknown output), reset simulation (no
unknown output), SLVT 22.6% of cells, floorplan clean (utilization 54.24%,
82 clamp inputs read PD_EST nets and no other always-on cell), branch skew
11.5, 11.2 and 10.2 ps at SS, TT and FF (worst port register 22.8, 19.0 and
16.5 ps from the mean), IR maps 0.79%, 1.82% and 1.52%. The ``make``
call exited with an error for the sign-off verdict alone.

Not done
--------

- No single ``make signoff`` call from an empty build has ended in
  SIGNOFF PASS: run25's failed on the stale pending row alone, and one
  at f4b81e2 or later has not been run (``signoff/pending``). The flow is
  not shown to repeat bit for bit: run22's and run24's global routes wrote
  different guides from equal logs (``runs/route-7.rst``).

- Hold at FF is +2.9 ps in the block alone; the chip-level flat check
  that `doc/integration.rst` asks for has not been run.
- The hold buffers of the ECO stage stay off (``runs/route-6.rst``).
