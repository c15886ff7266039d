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
ran by hand (``make orfs-do-finish orfs-do-gds``), on the routed database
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
detailed route.
