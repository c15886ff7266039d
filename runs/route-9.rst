Route 9: run26, make signoff from an empty build at 10 threads
==============================================================

Run26 is one ``make signoff`` call, with no arguments, from an empty build
at commit 4174a3f: a clean clone, ``build`` linked to an empty folder, the
lock copied in. That commit pinned the thread count (``NUM_CORES`` 10 by
default, and part of the stage hash from global placement on) and loaded
jemalloc with background purging into the detailed route. Other jobs
shared the machine during its first four hours, and a 24 GB swap file was
on. The flow ran from 09:00 to 13:35 and the sign-off command had passed
25 of its 28 checks, none failed, when the machine stopped at about 14:02, which ended
the call.

``make signoff`` was then called again in the same clone and build at
d20a96b, which differs from 4174a3f only in the testbench, the sign-off
configuration's extra bench, the own checks and the vector generator's
README; every stage hash was equal, so no stage ran again, and the call
ran the sign-off command whole and the own checks (14:34 to 15:33). So the
results below come from a clean build, but not from one uninterrupted
call.

Stages
------

Times and peak resident memory of each step, from the flow's logs
(``runs/scripts/stage_table.py``). Steps marked ~ are the project's own
scripts, timed from their logs' dates, whose peak is not printed.

=======================  ==========  ========  ===================================
step                     time        peak      result
=======================  ==========  ========  ===================================
synthesis (flow part)    4 min 6 s   1.0 GiB
floorplan, bumps         1 min 52 s  1.4 GiB
global placement         16 min 14s  2.5 GiB
resize, detailed place   7 min 6 s   1.8 GiB
clock tree               ~20 min     -         post-tree repair: worst -3.56 ps,
                                               total -3.77 ps at SS
global route             1 h 29 min  5.6 GiB   repair_timing 4,172 s of it; no
                                               overflow
detailed route           2 h 6 min   41.7 GiB  38,775, 5,241, 3,989, 280, 85, 75,
                                               75, 0 violations after each pass
fill, ECO, final report  ~10 min     5.0 GiB   flow extraction: setup +18.89 ps,
                                               hold +2.55 ps
=======================  ==========  ========  ===================================

The flow's steps add up to 4 h 36 min. The second call took 58 min 30 s
(41 minutes of sign-off command, then the own checks) and peaked at
17.9 GiB (18,731,096 KiB).

Detailed route memory
---------------------

Run25's detailed route peaked at 46.6 GiB (48,882,736 KiB) on a machine of
47 GiB and went into swap. The router's log of run26 prints its resident
memory at every tenth of a pass:

::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 0 violations.
      elapsed time = 00:01:35, memory = 15434.53 (MB).
      Completing 20% with 0 violations.
      elapsed time = 00:03:12, memory = 27727.41 (MB).
      Completing 30% with 7454 violations.
      elapsed time = 00:05:18, memory = 12414.15 (MB).
      ...
      Completing 50% with 7454 violations.
      elapsed time = 00:10:08, memory = 35544.38 (MB).
      Completing 60% with 14881 violations.
      elapsed time = 00:13:45, memory = 19007.89 (MB).

Pin access (2.0 GiB), the guides and track assignment (3.7 GiB) are small.
The memory rises within each batch of workers and falls when the batch
ends. Memory is given in GiB here; the router prints MiB as MB. The gcell
grid is 716 by 179 gcells of 0.57 um, so a pass of 7-gcell workers has
about 2,650 of them. The four falls in each of the first passes fit four
checkerboard batches of about 660 workers, whose finished workers keep
what they hold until the batch is committed. The peak is then about 660
workers' worth, roughly 60 MB each, over a base of 3.4 GiB. The first two
passes peak (41.6 and 41.7 GiB, 42,574 and 42,749 MB in the log), the later
ones are lower (at most 25.3 GiB at the tenth-pass marks from the third
pass on).

What we measured on run25's global-route database, each at the first pass,
in the units that each tool printed:

==============================================  ==================================
change                                          result
==============================================  ==================================
5 threads instead of 10                         about 15,200 MB at 10% against
                                                16,300 MB at 10 threads:
                                                the memory follows the workers
                                                done, not the threads
glibc with two arenas                           pin access on about 5 cores (lock
                                                contention), stopped
glibc trim and mmap thresholds at 128 KiB       no change (about 16,300 and
                                                29,100 MB at 10 and 20%)
no ``-output_maze``                             no change
glibc arenas at 20% (``malloc_stats``)          each of 9 worker arenas held 2.6 to
                                                3.1 GB with 0.25 to 0.43 GB in use
jemalloc, background purging                    memory returned at each batch end
                                                (resident size about 31 GB before,
                                                8 GB after, by ps)
==============================================  ==================================

The thread count therefore does not bound the peak, and OpenROAD 26Q2
offers no setting for the batch size (``detailed_route`` has none).
Loading jemalloc with background purging returns the freed memory that
glibc's per-thread arenas kept, and run26's peak is 41.7 GiB (43,774,568
KiB) against run25's 46.6 GiB. The goal of about 40 GB for the whole
``make signoff`` is not met: the live memory of one batch is the floor
that this route has at this gcell size and routing layer count. The
memory sampler of the run read at most 42.5 GiB in use on the machine
(with the other jobs) and 1.0 GiB of swap, first touched at 11:56 while
the route was at a peak beside them.

The region queries of the fixed shapes are large on the lower layers
(3.29 million on M1 and 4.12 million on V1, the followpin rails and their
via rows) and were left as they are.

Sign-off
--------

The second call's verdict:

    SIGNOFF PASS iqc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

=====================  ===============================================  =========
worst, func            path                                             slack
=====================  ===============================================  =========
setup, SS              ``u_cfg/cfg_sqrt_lambda[15]_reg/QN`` to          +18.9 ps
                       ``u_est/u_qr/u_rstore/high_re[24]_reg/D``
setup, TT              same start, ``high_re[26]_reg/D``                +243.6 ps
setup, FF              ``lb_iq[19]`` to ``lb_iq_q[19]_reg/D``           +305.3 ps
hold, SS               ``u_est/u_qr/u_bnd/cy[10][7]_reg/QN`` to         +13.4 ps
                       ``u_est/u_qr/u_rot0/buffer[4][17]_reg/SI``
hold, TT               ``u_est/u_qr/u_bnd/cx[9][0]_reg/QN`` to          +7.5 ps
                       ``u_est/u_qr/u_rot0/buffer[1][41]_reg/SI``
hold, FF               same path as at TT                               +2.6 ps
slew, SS (320 ps)      ``u_est/u_qr/u_rot1/_35792_/B``                  284.5 ps
slew, TT               ``u_est/u_align/_17143_/B``                      251.9 ps
slew, FF               ``u_est/u_align/_17143_/B``                      266.2 ps
=====================  ===============================================  =========

``func_estoff`` reads the same figures, and ``shift`` has setup +615.4,
+735.4 and +802.2 ps. Port skew is 41.4 ps against 50.9 ps, clock slew
53.6 ps against 60 ps, IR drop 0.79% (``VDD``), 1.82% (``VDD_EST``) and
1.52% (``VSS``) against 2.4%, power 83.4 mW at TT on the workload run, wire
length 794,134 um. ``runs/signoff.csv`` is this call's ``--record``.

The project's own checks on the final netlist and database, from the same
call, all passed and the call exited with 0:

- scan shift: 32 of 32 chains shift as listed, 658 cycles;
- clamp simulation: 82 PD_EST outputs forced unknown, TX outputs
  identical over 1,404 cycles, no unknown output;
- supply-off bench on the final netlist (``power`` run): 82 of 82 clamp
  inputs at the opposite of their clamp values, then random, for 31,308
  core cycles over 4 supply removals, bench passes both times;
- reset simulation: no unknown output;
- SLVT 22.6% of 159,780 cells (limit 32%);
- floorplan clean, utilization 54.24% (plan 54.19%);
- branch skew 11.0, 10.8 and 9.9 ps at SS, TT and FF (limit 40 ps), worst
  port register 21.9, 18.3 and 15.9 ps from the mean (limit 50.9 ps);
- IR maps 0.79%, 1.82% and 1.52%, as sign-off.

The layout picture is ``route-9.png`` and the IR maps
``route-9-ir-VDD.png``, ``route-9-ir-VDD_EST.png`` and
``route-9-ir-VSS.png`` (``make views-ir`` on this run's ``ir`` folder).

Repeatability
-------------

Run25 and run26 were made from equal inputs at 10 threads. Their
databases are equal byte for byte through the pin placement
(``3_2_place_iop.odb``). Global placement then writes a different file on
every run: three more runs of that step from run26's input gave three
more files, one of them with address randomisation off, while every
instance's master, location and orientation, every net's connections and
the order of every object were equal in all of them. Two files of the
step differ in 609 bytes of 80 MB, spread over the whole file in runs of
linked object numbers, which reads as the order of the tables' free slots:
timing-driven placement removes 8,210 buffers for its estimate and puts
them back. Resizing then gives its new cells (tie cells, scan-enable
buffers) other numbers, and run26's resize step, run twice more from
run26's placement, gave run26's file exactly each time. The object numbers
order the work of the global route's repair, whose logs first differ (a
long net's slew, 52.6 against 59.8 ps), and the routes diverge from there.

This was not pinned: the free-slot order is internal to the database, and
a step that reorders it would change every later result. The spread over
the two runs on the same netlist:

=================  ===========  ===========
worst, func        run25        run26
=================  ===========  ===========
setup SS           +11.9 ps     +18.9 ps
setup TT           +236.9 ps    +243.6 ps
setup FF           +304.6 ps    +305.3 ps
hold SS            +14.2 ps     +13.4 ps
hold TT            +9.0 ps      +7.5 ps
hold FF            +2.9 ps      +2.6 ps
slew SS            283.4 ps     284.5 ps
=================  ===========  ===========

Not done
--------

- The call was cut by the machine's stop and its sign-off part repeated at
  d20a96b on the same build; a single uninterrupted call is run27.
- The detailed route peaks at 41.7 GiB, above the goal of about 40 GB,
  and the run had a swap file on.
- The flow does not repeat bit for bit from global placement on.
- Hold at FF is +2.6 ps in the block alone; the chip-level flat check of
  ``doc/integration.rst`` has not been run.
