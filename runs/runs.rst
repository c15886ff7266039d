Runs
====

One row per flow run that decided something. Timing is at the slow corner in
``func`` unless a row says otherwise, and "-" means that the stage was not
reached or the figure not measured. Run8 failed in the stage given; run9
and run10 were stopped after it. Overflow is the placer's density overflow,
or the global router's at the global route stage. Run9 read ``iqc_func.sdc``,
later runs the flow's ``iqc_flow.sdc`` (scan enable free); figures after the
clock tree are the repair's own, at the worse of SS and FF. The cell count is that of synthesis.

========  ========  =============  =========  =========  ==========  =========  =====  ========  ============
run       commit    stage          WNS (ps)   TNS (ns)   hold (ps)   overflow   DRC    cells     record
========  ========  =============  =========  =========  ==========  =========  =====  ========  ============
synth-1   f727586   synthesis      -          -          -           -          -      138,127   synth-1.rst
place-1   d49d872   global place   -1727.3    -647.8     -           0.249      -      150,357   place-1.rst
place-2   9f1b4f1   detail place   -1879      -604       -           -          -      151,501   place-2.rst
abc-d     b55d442*  synthesis      -          -          -           -          -      151,647   place-3.rst
stages    b55d442*  global place   -1523.5    -537.8     -           -          -      169,557   place-3.rst
run5      b55d442*  global place   -582.4     -86.7      -           -          -      151,647   place-3.rst
run6      33f5e4d   clock tree     -675.7     -115.3     -           -          -      151,647   cts-1.rst
abc1      ee83ecb*  global place   -42.7      -0.071     -           -          -      140,851   place-4.rst
run8      ee83ecb   detail place   -          -          -           -          -      140,851   place-4.rst
run9      4c9d50c   clock tree     +0.95      0.0        +9.8        -          -      140,851   cts-2.rst
run10     9caba6a   detail place   -3896.5    -29840     -           -          -      140,851   cts-2.rst
run11     eef96bc   global route   -149.2     -36.3      -17.0       0          -      140,851   cts-2.rst
run13     e390b20   clock tree     -3.6       -0.007     -36.8       -          -      140,851   cts-2.rst
run13     e390b20   global route   -22.8      -0.023     -5.8        0          -      140,851   cts-2.rst
run13     e390b20   detail route   -          -          -           -          stop   140,851   route-1.rst
run13t    e390b20*  detail route   -          -          -           0          4.0k   140,851   route-1.rst
run14     6a594f6   clock tree     -8.8       -0.027     -38.3       -          -      140,851   route-1.rst
run15     56f0265   clock tree     -8.8       -0.027     -38.3       -          -      140,851   route-2.rst
run15     d90ba8d   global route   +0.5       0.0        -17.0       0          -      140,851   route-2.rst
run15     d90ba8d   detail route   -          -          -           -          39.3k  140,851   route-2.rst
run15     d90ba8d   detail route   -          -          -           -          0      140,851   route-2.rst
run15     b0378f1   sign-off       -81.3      -2.21      -20.4       -          0      140,842   route-2.rst
run16     aa58c40   clock tree     -14.5      -0.101     +6.3        -          -      140,851   route-2.rst
run16     aa58c40   global route   +1.0       0.0        +1.3        0          -      140,851   route-2.rst
run17     d6b7606   clock tree     0.0        0.0        +7.2        -          -      140,851   route-2.rst
run17     d6b7606   global route   +2.9       0.0        -11.4       0          -      140,851   route-2.rst
run18     5682f83   clock tree     -5.2       -0.010     +7.1        -          -      140,851   route-3.rst
run18     5682f83   global route   +1.5       0.0        -3.8        0          -      140,851   route-3.rst
run18     5682f83   detail route   -          -          -           -          38.2k  140,851   route-3.rst
run18     5682f83   detail route   -          -          -           -          0      140,851   route-3.rst
run18     8a3ce54   sign-off       +0.3       0.0        -2.8        -          0      140,842   route-3.rst
run19     65a5df2   clock tree     -3.6       -0.004     -26.3       -          -      140,131   route-3.rst
run19     15faa4f   global route   +1.6       0.0        +6.7        0          -      140,131   route-4.rst
run19     8597557   sign-off       -30.7      -0.122     -0.3        -          0      140,131   route-4.rst
run20     45e4269   global route   +40.0      0.0        +6.7        0          -      140,131   route-4.rst
run21     8275e42   global route   +40.0      0.0        +6.7        0          -      140,131   route-5.rst
run21     8275e42   detail route   -          -          -           -          38.2k  140,131   route-5.rst
run21     8275e42   detail route   -          -          -           -          0      140,131   route-5.rst
run21     8275e42   sign-off       +14.1      0.0        -0.04       -          0      140,122   route-5.rst
run22     0afa6e6   global route   +40.0      0.0        +6.5        0          -      140,131   route-5.rst
run22     7dc730a   detail route   -          -          -           -          39.0k  140,131   route-6.rst
run22     7dc730a   detail route   -          -          -           -          0      140,131   route-6.rst
run22     7dc730a   sign-off       +14.5      0.0        +2.1        -          0      140,122   route-6.rst
run24     86824bc   global route   +40.0      0.0        +6.5        0          -      140,131   route-7.rst
run24     86824bc   detail route   -          -          -           -          38.6k  140,131   route-7.rst
run24     86824bc   detail route   -          -          -           -          0      140,131   route-7.rst
run24     86824bc   sign-off       +12.1      0.0        +1.6        -          0      140,122   route-7.rst
run25     6f13d30   global route   +42.7      0.0        +6.5        0          -      140,131   route-8.rst
run25     6f13d30   detail route   -          -          -           -          38.6k  140,131   route-8.rst
run25     6f13d30   detail route   -          -          -           -          0      140,131   route-8.rst
run25     f4b81e2   sign-off       +11.9      0.0        +2.9        -          0      140,122   route-8.rst
run26     4174a3f   global route   +42.7      0.0        +6.5        0          -      140,131   route-9.rst
run26     4174a3f   detail route   -          -          -           -          38.8k  140,131   route-9.rst
run26     4174a3f   detail route   -          -          -           -          0      140,131   route-9.rst
run26     d20a96b   sign-off       +18.9      0.0        +2.6        -          0      140,122   route-9.rst
run27     871bef3   global route   +42.7      0.0        +6.5        0          -      140,131   route-10.rst
run27     871bef3   detail route   -          -          -           -          38.9k  140,131   route-10.rst
run27     871bef3   detail route   -          -          -           -          0      140,131   route-10.rst
run27     871bef3   sign-off       +8.2       0.0        +2.2        -          0      140,122   route-10.rst
run28     6468911   global route   -4.5       -0.007     +3.3        0          -      141,457   route-11.rst
run28     6468911   detail route   -          -          -           -          37.2k  141,457   route-11.rst
run28     6468911   detail route   -          -          -           -          0      141,457   route-11.rst
run28     9c427bf   sign-off       +0.05      0.0        +0.6        -          0      141,457   route-11.rst
run29     e1b19e7   clock tree     0.0        0.0        +8.1        -          -      141,457   route-12.rst
run29     e1b19e7   global route   +40.5      0.0        -0.27       0          -      141,457   route-12.rst
run29     e1b19e7   detail route   -          -          -           -          37.5k  141,457   route-12.rst
run29     e1b19e7   detail route   -          -          -           -          0      141,457   route-12.rst
run29     e1b19e7   sign-off       +26.1      0.0        -0.8        -          0      141,457   route-12.rst
run29e    f4d3133   sign-off       +26.1      0.0        +6.7        -          0      141,457   route-12.rst
========  ========  =============  =========  =========  ==========  =========  =====  ========  ============

Commits marked * ran with flow scripts or RTL of the working tree; the
record says which. Run13 stopped in detailed routing with DRT-0255 (twice);
run13t is its global route database with the M4 tracks of commit 5ef49f8,
laid by ``runs/scripts/run13_tracks.tcl``, and its DRC figure is the
router's count after its third pass (it later reached 0, and its database
was lost with the machine). Run15's detail route rows give the router's count after the first pass
and at its end; its sign-off row is the whole sign-off run's own figures
(worst of every mode and corner, hold at FF, DRC from the kit's deck,
cells as it counts them), on a database finished without the ECO stage.
Run16 is run15's placement with the clock tree stage of commit aa58c40
(``runs/route-2.rst``). Run18's sign-off row is read the same way, on a database
finished with the ECO stage. Run19's sign-off row is read the same way; its ECO stage made Vt swaps only (hold buffers off). Run20 is run19's clock tree with the global route of commit 45e4269 (``runs/route-4.rst``). Run21 is one ``make signoff`` call from an empty build; its sign-off row is read as run19's, and its ECO stage made no swap. Run22 is run20's clock tree with the global route of commits 8b97ab6 and 0afa6e6 (``runs/route-5.rst``). Its detailed route, ECO, finish and sign-off ran at 7dc730a, which reran no earlier stage; its sign-off row is read as run19's, from the run in the project folder that gave SIGNOFF PASS (``runs/route-6.rst``). Run23, one ``make signoff`` call from an empty build at 7dc730a, was stopped at the clock tree for memory and has no row. Run24 is one ``make signoff`` call from an empty build at 86824bc; its sign-off row is read as run19's, and it failed on the slew of one net (``runs/route-7.rst``). Run25 is one ``make signoff`` call from an empty build at 6f13d30; its sign-off row is read as run19's, from the sign-off command run whole again on the same results at f4b81e2, once the pending slew row that no longer failed was removed (``runs/route-8.rst``). Run26 is one ``make signoff`` call from an empty build at 4174a3f, cut by the machine's stop during its sign-off part; its sign-off row is read as run19's, from ``make signoff`` called again at d20a96b on the same build, which reran no stage (``runs/route-9.rst``). Run27 is one uninterrupted ``make signoff`` call from an empty build at 871bef3, without swap; its sign-off row is read as run19's (``runs/route-10.rst``). Run29 is ``make finish`` from an empty build at e1b19e7 with the sign-off command run directly on it; run29e is run29's routed database with the ECO and finish stages of 2aeb31e run on a copy, signed off at f4d3133; both sign-off rows are read as run19's (``runs/route-12.rst``).
