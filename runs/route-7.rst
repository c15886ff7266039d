Route 7: run24, one make signoff from an empty build
=====================================================

Run24 is the first ``make signoff`` call from an empty build since the
global route's hold margin was raised: a clean clone of commit 86824bc,
``build`` linked to an empty folder, the lock copied in, and
``make signoff NUM_CORES=10`` alone on the machine. It ran from 18:44 to
23:26 (4 h 41 min) and ended with SIGNOFF FAIL on one check,
``electrical``: the slew of one net in the second rotation unit.

Stages
------

==============  ===============  ==========================================
stage           time             result
==============  ===============  ==========================================
synthesis to    15 min           same logs as run20's, which run22 reused
detailed
placement
clock tree      9 min 30 s       log equal to run22's line for line but for
                                 paths and times
global route    1 h 18 min 41 s  log equal to run22's (run22 ran it at 4
                                 threads); the guide file differs
detailed route  2 h 2 min 53 s   38,634, 5,141, 4,068, 351, 79, 32, 26, 26,
                                 0 violations after each pass; peak 49.0 GB
ECO             a few min        flow's extraction: setup +12.13 ps, hold
                                 +1.60 ps, no swap; 9 endpoints under the
                                 5 ps hold margin listed (repair off); 40
                                 slew violators listed, none repaired
finish, sign-   about 55 min     see below
off, own
checks
==============  ===============  ==========================================

The global route's log matches run22's in every repair line, yet the
guides it wrote differ from run22's, so the detailed route is not run22's:
its first pass left 38,634 violations against 38,967, and it ended clean
one pass earlier.

Sign-off
--------

The lock check ran and passed.
The verdict:

    SIGNOFF FAIL iqc (not signed off): 27 passed; failed: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

    fail slew/func/SS: 40 pins over; worst u_est/u_qr/u_rot1/_34932_/B
    0.363 ns (at most 0.32)
    fail slew/func/TT: 27 pins over; worst ... 0.3559 ns
    fail slew/func/FF: 33 pins over; worst ... 0.3677 ns

and the same in ``func_estoff`` and ``shift``. Everything else passed:

=====================  ===========  ===========  ===========
worst slack, func      SS           TT           FF
=====================  ===========  ===========  ===========
setup                  +12.1 ps     +235.0 ps    +305.3 ps
hold                   +15.1 ps     +6.5 ps      +1.6 ps
worst slew (320 ps)    363.0 ps     355.9 ps     367.7 ps
=====================  ===========  ===========  ===========

Shift has setup +614.7, +735.1 and +802.5 ps and the same hold. Port skew
43.1 ps against 50.9 ps, clock slew 47.7 ps against 60 ps, worst IR drop
1.82% (VDD_EST), 159,588 cells, cell area 21,647.6 um2, wire length
793,246 um, power 83.4 mW at TT on the workload run. ``runs/signoff.csv``
holds this run's figures, written by ``--record``.

The project's own checks all passed on run24's final netlist and
database: scan shift through 32 chains, clamp and reset simulations, SLVT
22.6% of cells, utilization 54.24%, branch skew 10.8, 10.7 and 9.6 ps at
SS, TT and FF (worst port register 22.2, 18.5 and 15.9 ps from the mean),
IR drop 0.79%, 1.82% and 1.52% on VDD, VDD_EST and VSS.

The failing net
---------------

All 40 pins over the limit at SS are B inputs of cells on one net,
``u_est/u_qr/u_rot1/_11943_``: 58 loads spread over 35 x 19 um, driven by
one ``INVx8_ASAP7_75t_L`` (``_33457_``, input ``u_est/u_qr/feed_sel[6]``)
at one end of them. The flow's ECO stage read 367.7 ps at its farthest
load with its own extraction and left it, since the stage swaps flavours
for setup only.

An analysis session (not committed) on run24's final database swapped the
driver to ``INVx8_ASAP7_75t_SL``, the only change that keeps every wire:
the worst slew fell by 2.9 ps, to 364.9 ps. The slew is made by the wire's
resistance to the far loads, not by the driver, so the net must be split,
which needs new wires. The routed net has 168.9 um of wire (69.2 um on M3,
67.0 on M4, 16.8 on M2, 14.1 on M5, 1.9 on M6) and 296 vias for its 58
loads.

The global route's second slew repair (``flow/route_pre.tcl``) takes nets
of 40 loads or more whose estimated load slew exceeds 200 ps; it took 18
nets in this run, and this net was not among them, so its estimate at
that point was 200 ps or less. An analysis session (not committed) that
routed run24's global route database afresh and read the global route's
estimate gave 222.6 ps at its worst load, against 363.0 ps after the
detailed route: the routed slew is 1.6 times the estimate. That session
also counted 236 signal nets of 40 loads or more. Run22's final netlist
has the same driver on the same net, and run22's worst slew anywhere was
307.6 ps (at ``u_est/u_qr/u_rot1/_35772_/B``, on another net), so the net
passed there: the difference lies in how the detailed router laid it.

Not done
--------

- The block is not signed off: the clean run fails ``electrical`` on this
  net (``signoff/pending``).
- No slew repair on the routed database: splitting the net needs a
  detailed route on the routed database, which on this design either
  stops with DRT-1231 or needs a whole reroute (``runs/route-6.rst``).
