Route 5: run21 (make signoff from an empty build) and run22's global route
==========================================================================

Run19's sign-off failed on setup (-30.7 ps at SS), slew (322.2 ps at TT and
345.4 ps at FF) on one 74-load net, and hold (-0.3 ps at FF) at one
register file input (``runs/route-4.rst``). Commit 45e4269 made the global
route's repair aim at 40 ps of setup. This record covers run21, a whole
``make signoff`` from an empty build at the commit after that change, the
analysis of the 74-load net, and run22's global route with a hold margin
of 15 ps and a second slew repair of long high-fanout nets.

Run21: make signoff from an empty build
---------------------------------------

A clean clone of commit 8275e42 with ``build`` linked to an empty folder,
then one call, ``make signoff NUM_CORES=10``: every stage from synthesis to
the final database, ``signoff run signoff/iqc.toml -j 10 --record`` and the
project's own checks. It took 3 h 41 min (221 min 6 s). The synthesis
netlist and the floorplan database have the same SHA-1 as run19's; from
global placement on the files differ (run19 placed with 8 threads, run21
with 10), while the logged figures are the same: the global placement's
final HPWL, 13,344 hold buffers and -26.33 ps of hold after the clock tree,
and at global route 280 resized cells, 10 buffers, 1 clone and 2,893 hold
buffers, as in run20.

===============  ==========================================================
stage            result
===============  ==========================================================
global route     setup -27.2 to +40.0 ps; hold +6.7 ps (2,893 hold
                 buffers); 33 min 44 s at 10 threads, 5.5 GB
detailed route   violations after each pass 38,152, 4,985, 3,843, 190, 68,
                 27, 27, 0; 1 h 49 min 30 s at 10 threads, peak 48.7 GB
ECO              no setup violation, so no Vt swap (0 kept, 0 undone); SLVT
                 23.0% of 156,120 cells; 20 endpoints under the 5 ps hold
                 margin listed (repair off), the worst two the register
                 file's ``wdata_in[14]`` and ``wdata_in[9]`` at -0.0 ps
===============  ==========================================================

The sign-off verdict:

    SIGNOFF FAIL iqc (not signed off): 25 passed; failed: electrical;
    open: slack; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

electrical failed only on its pending row ("nothing fails under the
pending row iqc:electrical: remove the row"); the row is removed. The lock
is N/A because the run was made in a clone outside the project folder.

=====================  ===========  ===========  ===========
worst slack, func      SS           TT           FF
=====================  ===========  ===========  ===========
setup                  +14.1 ps     +236.6 ps    +302.2 ps
hold                   +7.7 ps      +6.8 ps      -0.037 ps
worst slew (320 ps)    313.5 ps     304.3 ps     311.6 ps
=====================  ===========  ===========  ===========

func_estoff has the same figures; shift has setup +612.3, +734.6 and
+802.9 ps and the same hold. The worst setup path is
``u_cfg/cfg_sqrt_lambda[15]_reg`` to ``u_est/u_qr/u_rstore/high_re[24]_reg``,
the path family of run19's miss. The hold miss is
``u_est/u_qr/u_rstore/u_sram.wdata_in[14]_reg`` to the register file's
``wdata_in[14]``: 2 of 36,022 endpoints in func, -0.065 ps in all. The
worst slew is at ``u_est/u_align/_19996_/A2``, 6.5 ps under the limit at
SS. The sign-off notes that paths through the two memory models are
estimates (typical views only). rtl passed 7 of 7 with 95 of 54,468
compare points resting on 20,000 random cycles rather than a proof.

Other figures (``runs/signoff.csv``): cell area 21,389.3 um2, wire length
787,958 um, power 83.2 mW, 140,122 cells in synthesis as the check counts
them.

The project's own checks, on the final netlist and database:

==================  ===========================================================
scan shift          32 of 32 chains shift as listed (233 to 594 flops, 658
                    cycles, 53 s): SCAN PASS
clamp simulation    82 PD_EST outputs forced unknown: 0 unknown output samples,
                    TX outputs identical to the idle run over 1,404 cycles:
                    CLAMP PASS
reset simulation    0 unknown output samples: XPROP PASS
SLVT share          23.0% of cells: SLVT PASS
floorplan           54.24% utilization (plan 54.19%), 0 cells in halos or the
                    gap, 0 cells on the wrong supply, 82 clamp inputs read
                    PD_EST and no other always-on cell: clean
branch skew         differences 14.5, 13.6, 12.3 ps at SS, TT, FF (limit 40);
                    worst port register 25.4, 21.0, 18.2 ps from the mean
                    (limit 50.9): SKEW PASS
IR maps             VDD 0.78%, VDD_EST 1.82%, VSS 1.51% (limit 2.4%): IR PASS
==================  ===========================================================

The layout picture is ``runs/route-5.png`` (``make picture`` on the final
database).

Slew of the 74-load net: estimate and routed extraction
-------------------------------------------------------

Run19's setup and slew misses sat on ``u_est/u_qr/net8570``: a ``BUFx10``
at (322, 59) um driving 74 loads in ``u_bnd`` and ``u_rstore`` between
x = 321 and 346 um, most of them 15 to 24 um from the driver. Figures read
in analysis sessions on run19's databases (OpenROAD scripts, not
committed):

================================  ==========  ==========  ==========
worst load slew                   slow / SS   TT          fast / FF
================================  ==========  ==========  ==========
global route estimate (run19's    236.7 ps    -           254.3 ps
global route database, routed
again globally)
routed, flow's extraction         305 ps      322.2 ps    345.4 ps
routed, sign-off's extraction     under 320   322.2 ps    345.4 ps
================================  ==========  ==========  ==========

The routed net has 14.0 fF of wire and 7.0 kOhm of wire resistance in
222 resistors; its pins add 31.0 to 44.7 fF at SS and more at FF, which is
why FF reads worse than SS on this resistive net. The repair at global
route aims at 256 ps (320 ps less the 20% margin) and the estimate was
under it, so nothing split the net; after routing its slew was 29% higher
at SS and 36% higher at FF. In run21 the setup repair's larger margin
changed that path and the net passed, but the worst slew of the design is
still 313.5 ps.

On run20's global route database 466 signal nets have 32 or more loads;
29 of them read over 200 ps at some load, 11 over 220 ps and 4 over
240 ps (worst of both corners).

Run22: hold margin and long nets at global route
------------------------------------------------

Commits 8b97ab6 and 0afa6e6 change only the global route stage
(``flow/route_pre.tcl``, ``ROUTING`` section of ``flow/config.mk``):

- The hold repair aims at ``IQC_ROUTE_HOLD_MARGIN`` = 15 ps instead of
  10 ps: run19's and run21's register file input passed 10 ps at this
  stage and read -0.3 and -0.04 ps in sign-off, and hold buffers cannot
  be added after routing here (``runs/route-4.rst``).
- After the flow's ``repair_design``, each signal net with at least 40
  loads whose worst load slew exceeds 200 ps is repaired again with a 40%
  slew margin (target 192 ps). With the 36% rise of the 74-load net, an
  estimate under 235 ps stays under 320 ps after routing; 200 ps leaves
  room for nets that rise more. The nets and figures are logged as
  FLW-1019 to FLW-1021.

Run22 is a clean clone of those commits with run20's results through the
clock tree, taken by content hash. Its global route (4 threads, 2 h 30 min,
of which about 90 minutes paused by SIGSTOP while run21's detailed route
needed the memory):

====================  ========================================================
long nets             18 nets repaired, 20 cells added; the 74-load net from
                      243.5 to 107.3 ps at its former loads, the others from
                      200.5 to 253.9 ps before and 59.8 to 183.7 ps after
setup repair          -27.2 to +40.0 ps (354 resized cells, 9 buffers,
                      1 clone)
hold repair           5,256 endpoints under the 15 ps margin; 5,380 hold
                      buffers (+1.9% area), worst +6.5 ps at
                      ``u_est/u_qr/u_bnd/in_y[25]_reg/SI`` (RSZ-0064: not
                      every endpoint reached the margin); 40 min 20 s
overflow              none (25.46% of the resources at the first pass)
====================  ========================================================

It has not been routed.

Not done
--------

- Run22's detailed route, ECO and sign-off: whether the 15 ps hold margin
  clears the register file input after routing, and what the extra hold
  buffers cost in setup after routing, is not known.
- Hold buffers on the routed database: the incremental detailed route did
  not converge (``runs/route-4.rst``). The rails' special wires were
  compared in run19's route, fill and ECO databases: the same counts of
  shapes on every layer and the same 14 block vias, so the spacing
  violations that the incremental route read against the rails do not come
  from a change of the rails. The cause is still not found.
