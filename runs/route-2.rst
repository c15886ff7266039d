Route 2: run15 from an empty build, and the estimator root wire
================================================================

The machine was replaced between sessions and the build folder with it, so
run13's routed database and run14's databases were lost
(``runs/route-1.rst``). Run15 starts from an empty build.

Run15
-----

A clean clone of commit 56f0265 ran ``make place`` with 12 threads; the
clone then took commit d90ba8d (global and detailed routing as stages of
their own, a violation report after every detailed routing pass) and ran
``make route`` with 12 threads. The flow's own elapsed times:

==========================  ===========  ==========================================
step                        elapsed      figures
==========================  ===========  ==========================================
synthesis (1_2_yosys)       2 min 17 s   netlist of 140,851 cells as before
floorplan                   31 s         408.24 x 102.06 um, 54.29% (FLW-0912)
global placement            7 min 55 s
resize, detailed placement  2 min 49 s
clock tree                  about 8 min  as run14, below
global route                33 min 21 s  no overflow, 25.44% usage, 1,050,130 um
==========================  ===========  ==========================================

The netlist, placement and clock tree came out as run14's, figure for figure
(the flow runs with one seed and a pinned thread count): branch means
763.1 ps (always-on) and 769.8 ps (estimator) at SS before repair, setup
-188.0 ps on 163 endpoints repaired to -8.8 ps (-27.2 ps total), hold -38.3 ps
after 13,005 hold buffers.

Global route repair fixed the 7 setup endpoints (worst +0.5 ps after it)
and inserted 1,440 hold buffers in 1,508 s; hold stayed at -17.0 ps
(-691 ps total) on ``u_est/u_bs/c_tap[12]_reg/D``. That path runs from
``u_cfg/cfg_c_tap[48]_reg`` (always-on, clock at 396 ps early at FF) to a
register behind the back-substitution unit's own clock gate, whose clock
arrives at 542.8 ps late at FF on the clock tree database.

Detailed route, first pass (12 threads, nothing else of size running)::

    [INFO DRT-0199]   Number of violations = 39285.
    [INFO DRT-0267] cpu time = 04:11:15, elapsed time = 00:22:49, memory = 40714.39 (MB), peak = 44336.89 (MB)

against 54 min 19 s for run13's first pass with 11 threads while a CI run
shared the machine and the router had been pushed into swap. By type
and layer, most of the first pass's violations are on M2:

================  ======  ======  ======  ======
type              M2      M3      M4      others
================  ======  ======  ======  ======
eolKeepOut        11,622  1,290   1,204   127
Recheck           7,388   4,646   1,366   296
Short             2,519   645     585     308
Metal Spacing     876     2,273   586     413
EOL               1,763   396     255     27
CutSpcTbl         -       -       -       699 (V3 444, V4 228)
================  ======  ======  ======  ======

The passes after the first (the router's figures):

=====  ===========  ===========  ==========
pass   violations   elapsed      peak (GB)
=====  ===========  ===========  ==========
0      39,285       22 min 49 s  44.3
1      5,760        31 min 35 s  46.3
2      4,029        23 min 39 s  47.0
3      307          12 min 35 s
4      168          2 min 24 s
5      48           51 s
6, 7   47           about 1 min
8      3            3 min 0 s
9-13   3            3 s to 12 s
14     0            11 s
=====  ===========  ===========  ==========

Detailed routing took 1 h 46 min in all (1 h 39 min 50 s in the router,
48.1 GB peak, up to 11 GB of it in swap while run16's clock tree and global
route ran beside it), and the antenna check after it found no violation.
The three last violations were M4 shorts at the west edge (x 0 to 5 um,
y 45 to 55 um, where the west ports stand). Against run13t (4 h 48 min
with 11 threads) the difference lies in the first three passes (78 min
against 205 min); run13t's ran while the machine was swapping.

Fill (16 s), the final report (2 min 50 s) and the GDS merge (19 s) then
ran as separate make targets (``make orfs-do-finish orfs-do-gds``), on the routed database
without the ECO stage, so that a whole sign-off run could start within
this session: ``6_final.gds`` (216 MB), ``6_final.odb``, ``.def``, ``.v``
and ``.spef``. The final report gives no timing, because the flow's metrics
are off (``SKIP_REPORT_METRICS``); timing is the sign-off run's.

.. image:: route-2.png

Placed instances of ``6_final.odb`` by unit (``make picture``): correctors in
blue and green, the QR array in red, back-substitution in yellow, the rest
of the estimator (history, alignment, intake, control) in purple, SRAMs in
black, and in grey every other cell: the always-on control units and the
clock, hold and repair buffers that the tools named at the top level.

Estimator root wire
-------------------

The estimator clock gate ``u_est_cg/u_icg`` stands at the domain boundary
and drives the estimator tree's root buffers 140 to 165 um east of it with
one wire. On run15's clock tree database (placement parasitics) the stage
from the gate's output through ``clkbuf_0_clk_est`` takes 152.3 ps at FF
(late), and in run13 the root buffers' inputs saw 408 and 417 ps of slew at
SS after global routing, against the 320 ps limit (``runs/route-1.rst``).

Commit c719dbd cut that wire into pieces of at most 40 um with repeaters
(``BUFx12f``, in PD_EST) before the branch balance, reported the branch
means at both corners (late arrivals at SS, early ones at FF), and took
single-fanout delay buffers off the always-on trunk while the larger of the
two corners' differences shrank. Run16 is run15's placement with the clock
tree stage of the later commits (4 threads):

- as built: always-on 763.1 ps and estimator 769.8 ps at SS, 397.0 and
  387.0 ps at FF;
- the wire (152.8 um) cut by three repeaters: estimator 713.4 ps at SS and
  365.2 ps at FF, 49.7 ps and 31.8 ps early;
- with the trunk trim (four buffers off, one at a time): 2.2 ps and 5.8 ps
  between the means, but repair then started from -158.0 ps of hold at FF
  (run15: -119.1 ps) and stopped at -81.2 ps. The worst paths ran from
  always-on registers on the register tree to always-on registers behind
  the correctors' own clock gates, which hang on the top tree through a
  delay chain of their own (``delaybuf_71`` to ``_86``): the trim had
  found buffers common to every always-on register only because a gated
  register's path, which ends at its gate, was read as empty, and it took
  them off the register tree alone;
- commit aa58c40 leaves the always-on side alone and puts delay buffers
  (the repeater cell) at the head of the estimator's root wire while the
  estimator arrives earlier at both corners: three went in, leaving
  +0.6 ps at SS and -4.8 ps at FF between the branch means;
- repair at both corners then left hold at +6.3 ps after 13,491 hold
  buffers (run15: -38.3 ps after 13,005) and setup at -14.5 ps (-101.3 ps
  total, 14 endpoints, the worst ``u_est/u_qr/u_rstore/high_im[30]_reg/D``;
  run15: -8.8 ps), area +4.2%.

Run16 then went on into global routing with 3 threads, beside run15's
detailed route (37 min 21 s): no overflow, 25.43% usage, 1,050,128 um;
repair took setup to +1.0 ps (34 endpoints, the worst again
``u_est/u_ctrl/_2621_/ENA``) and hold to +1.3 ps with 1,636 hold buffers
(run15: -17.0 ps after 1,440). Its global route database is kept for the
next detailed route; run15 shows that such a figure can fall to -81 ps
once routed.

Whole sign-off run on run15
---------------------------

``signoff run signoff/iqc.toml -j 4 --record`` ran whole in run15's clone
on its final database, netlist and GDS, from 17:08 to 17:59 (51 min), with
the sign-off configuration of commit b0378f1 (before the crossing
entries). The clone lies outside the project's folder, so the lock was not
compared there (``N/A lock``). Its verdict line::

    SIGNOFF FAIL iqc (not signed off): 21 passed; failed: rtl, crossings; open: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Passed: placement, size, structure, design, grid, bench (16 of 16), equiv,
coverage (98.4% of lines, 98.3% of branches), lvs (the GDS's metal and
vias traced to the cells' pins; asap7 has no device-level deck), macros,
parasitics, corners, power (81.9 mW on the peak workload, of which
41.2 mW in the SRAMs' Liberty figures), exceptions, constrained, sdc,
routing, gatesim (24 of 24), drc (0 violations), mutants and goals. The
misses, figure for figure:

- slack: setup -81.3 ps at SS in ``func`` and ``func_estoff``
  (``u_cfg/cfg_e_min[13]_reg`` to the clock gate enable
  ``u_est/u_ctrl/_2621_/ENA``; 134 endpoints, -2.21 ns in all); setup at TT
  +193.2 ps and at FF +321.4 ps; hold -1.8 ps at SS, -17.4 ps at TT and
  -20.4 ps at FF in every mode (``scan_in[1]`` to
  ``u_corr0/qi_high[24]_reg/SI``; 1, 4 and 32 endpoints). Global route had
  left setup at +0.5 ps with global route parasitics; the flow's own
  extraction of the routed database read the same -81.3 ps.
- clocks: clock slew 77.4 ps at TT against 60 ps on
  ``u_est/u_ctrl/upd_chain_reg/CLK`` (one pin of 17,824) in every mode; port
  skew 26.0 ps.
- electrical: 26 scan outputs meet logic with no buffer between: the
  stitching joined each port to its chain's last net or clamp after the
  flow had buffered the ports. Commit d6b7606 buffers them (on a placement
  only, so far); a CI dry run of that commit then failed ``check_place``
  on the 32 buffers' unconnected supply pins, because the domain and supply
  script ran before the stitching, and commit 74fd2ee runs it again after (on
  that database ``check_place`` is then clean in every mode).
- ir: VDD 1.51% (10.6 mV), VDD_EST 5.08% (35.5 mV at
  ``u_est/u_hist0/u_bank0.u_ram``), VSS 4.11% (28.7 mV at
  ``u_est/u_hist0/u_bank3.u_ram``), against 2.4% at the peak workload.
  Both misses lie at the history SRAMs, which draw half of the block's
  power (41.2 of 81.9 mW, from their Liberty figures); the maps below have
  no node over the SRAM band.
- crossings: 123 crossings with no entry. Commit 7527d1d lists them (two
  resets, four handshake synchronizers, data held by either side of the
  ring access); ``--only crossings`` on the same netlist then passed 9 of
  9 items.
- rtl: 3,436 of 17,541 registers' next states differ from the RTL, and 12
  of 490 SRAM inputs (``u_rstore`` write data bits 26 to 31 and 58 to 63).
  Of the points: 3,216 registers unmatched, 220 differ, 424 undecided; 595
  registers of the RTL and 481 of the netlist have no partner, among them
  flops that synthesis renamed or merged (``u_cfg._7790_``). Not diagnosed
  further in this session. The equiv check, which compares the synthesized
  and final netlists, passed.

The project's own checks then ran on the same final database and netlist
(``make own-checks``, 17:59 to 18:08): scan shift through all 32 chains,
``SCAN PASS``; the clamp simulation with the PD_EST cell list from the
database, ``CLAMP PASS``; the reset X-propagation run, ``XPROP PASS``; SLVT
23.5% of cells, ``SLVT PASS``; the floorplan check ``clean`` (utilization
54.34% of scan-inserted cell area, 82 clamp inputs read PD_EST nets and no
other always-on cell, no cell on the wrong supply); branch skew with the
sign-off run's SPEF files:

=======  =========  =========  ==========  ================
corner   always-on  estimator  difference  worst port reg.
=======  =========  =========  ==========  ================
SS       741.2      729.2      -12.0       16.6
TT       548.4      535.0      -13.4       16.0
FF       441.3      431.4      -9.9        12.1
=======  =========  =========  ==========  ================

(ps; limits 40 and 50.9 ps), ``SKEW PASS``; and the IR maps, ``IR FAIL``
with the sign-off run's figures.

.. image:: route-2-ir-VDD.png

.. image:: route-2-ir-VDD_EST.png

.. image:: route-2-ir-VSS.png

Static drop on VDD, VDD_EST and VSS (top to bottom), drawn by ``scripts/ir_maps.py``
from the sign-off run's per-node results: green is least, red most. The
white area is the history SRAM band, where the rails have no node.

ECO stage
---------

``make eco`` on run15's routed database (12 threads) extracted parasitics
(4 min) and read setup -81.3 ps and hold -28.7 ps with them, then stopped in
setup repair after 230 iterations, at -6.9 ps::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_est/u_qr/u_rstore/_08832_/Y' and net 'u_est/u_qr/u_rstore/_01676_' at grid (360525, 51015): found route to 1 pins, expected 3

The net joins four standard-cell pins. A full global route ahead of
``global_route -start_incremental`` stopped on the same net; estimating
the changed nets from placement instead made ``repair_timing`` crash
(exit 139). The stage is therefore not working yet, and run15's GDS was
made without it. ``flow/eco.tcl`` says so at its head.

Run17
-----

Run17 is run15's floorplan with commit d6b7606 (scan output buffers) from
global placement on, and the clock tree of aa58c40 (6 threads, beside the
sign-off work): three estimator delay buffers left +8.8 ps at SS and
-0.3 ps at FF between the branch means; after the tree's repair setup was
met and hold +7.2 ps (13,359 hold buffers); global route repair left setup
at +2.9 ps and hold at -11.4 ps (-250 ps in all) after 821 hold buffers.
Its global placement predates commit 74fd2ee, so the next full run starts
again from global placement.

Next
----

- The ECO stage: a repair that does not read global routes, or the setup
  misses met before the route (the clock gate enable paths of ``u_ctrl``
  from the always-on ``u_cfg``).
- The grid over and beside the history SRAMs, for VDD_EST and VSS.
- The clock pin of ``u_est/u_ctrl/upd_chain_reg``.
- The register matching of the rtl check.
- Run16 (commit aa58c40's clock tree, global route saved) and the scan
  output buffers of d6b7606 reach routing in the next full run.
