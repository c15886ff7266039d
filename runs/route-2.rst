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

Estimator root wire
-------------------

The estimator clock gate ``u_est_cg/u_icg`` stands at the domain boundary
and drives the estimator tree's root buffers 140 to 165 um east of it with
one wire. On run15's clock tree database (placement parasitics) the stage
from the gate's output through ``clkbuf_0_clk_est`` takes 152.3 ps at FF
(late), and in run13 the root buffers' inputs saw 408 and 417 ps of slew at
SS after global routing, against the 320 ps limit (``runs/route-1.rst``).

Commit c719dbd cuts that wire into pieces of at most 40 um with repeaters
(``BUFx12f``, in PD_EST) before the branch balance, reports the branch
means at both corners (late at SS, early at FF), and takes single-fanout
delay buffers off the always-on trunk one at a time while the larger of the
two corners' differences shrinks. On run15's placement (run16, 4 threads):

- as built: always-on 763.1 ps and estimator 769.8 ps at SS, 397.0 and
  387.0 ps at FF;
- the wire (152.8 um) cut by three repeaters: estimator 713.4 ps at SS and
  365.2 ps at FF;
- two trunk buffers taken off (an earlier form of the trim, which chose
  both at once): always-on 739.3 ps at SS and 383.9 ps at FF, the estimator
  25.9 ps and 18.7 ps earlier;
- repair at both corners: setup -4.3 ps (-11.5 ps total), hold -42.9 ps,
  area +3.9% (run15: -8.8 ps, -38.3 ps, +4.0%).

The committed trim measures again after each buffer. Run on run16's
repaired database it found the branch means 741.9 and 763.7 ps at SS,
moved the gate's tap one level up, and left -10.7 ps at SS and +8.5 ps at
FF with no buffer taken off. Run16 then went on into global routing.
