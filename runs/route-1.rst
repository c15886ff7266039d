Route 1: run13 through detailed routing
=======================================

Run13 (commit e390b20, 12 threads) had reached global routing in the last
record (runs/cts-2.rst). Its global route database was written after the
repair: setup -22.8 ps on ``u_est_cg/u_icg/SE`` (the flow's scan enable
budget, free in sign-off's modes), hold -5.8 ps and -31.1 ps total after
3,281 hold buffers, no overflow, 25.3% usage. The hold phase took 2,592 s.

Detailed routing, first and second try
--------------------------------------

Both tries stopped in the first pass, at about 20% of the workers, after
12 minutes of pin access::

    [ERROR DRT-0255] Maze Route cannot find path of net u_est/u_hist0/u_bank0.rd_out\[4\] in worker of routeBox ( 95760 0 ) ( 99750 3990 ).
    ...
    Error: detail_route.tcl, 54 DRT-0255

The 18 failing nets were pins of three history macros of ``u_hist0``
(data, address and clock pins) and the clock nets of the SRAM clock
buffers beside them. Peak memory was 35 GB.

The first guess was the region's M5 strap pairs, whose M2 to M5 via stacks
block an M4 track at every rail: the failing pins of ``u_bank0`` stood
1.65 um from such a pair and those of ``u_bank2`` 2.19 um, while the pins of
``u_bank1``, 5.96 um away, routed. The grid was built again on the global
route database with a pair in the middle of every pin channel (3.7 um from
the pins). The second try failed on exactly the same 18 pins, so that guess
was wrong and the change was reverted.

The maze grid that the router dumped for ``clknet_macro_3`` showed the
cause. The pin ``u_bank3.u_ram/clk`` (24 x 24 nm on M4 at y 41.694 to
41.718 um) had one edge only, a via up to M5 at its centre, and no M4 edge,
because no M4 track runs through it: the platform's tracks lie at 0.012 um
plus multiples of 0.048 um, and every history pin's centre is 30 nm off
them (the macros stand on the first row, at y 0.27 um). The R store's pins,
at y 34.56 um, are on track, and none of them failed.

Fix
---

``flow/tracks.tcl`` lays the M4 tracks through the history pins (from
0.042 um), and ``floorplan.tcl`` puts the R store one row higher (34.83 um),
where its pins lie on the same tracks. The west ports on M4 follow, as
``pins.tcl`` places them on the tracks. A floorplan run of commit 5ef49f8
put every history, R store and port pin on track.

For run13, ``runs/scripts/run13_tracks.tcl`` made the same change on the
global route database (tracks, R store, the 90 west M4 ports moved by
30 nm), built the grid again and ran global routing again without repair
(52 s, no overflow, 25.57% usage, 1,056,709 um).

Detailed routing, third try
---------------------------

Started on that database with 11 threads (``make orfs-do-5_2_route``). It
passed the point where the first two tries stopped, and no DRT-0255 was
reported. The first pass ended with 38,048 violations::

    [INFO DRT-0199]   Number of violations = 38048.

The router held 40 to 46 GB of the machine's 47, so a 24 GB swap file was
added while it ran; a parallel CI dry run pushed about 2 GB into swap, and
up to 11 GB were swapped out later. The first three passes:

=====  ================  ==============================
pass   violations after  elapsed (router's figure)
=====  ================  ==============================
0      38,048            54 min 19 s, peak 44.7 GB
1      5,589             88 min 56 s, peak 46.9 GB
2      4,038             61 min 39 s
=====  ================  ==============================

The route then went on to its end: the router reported 0 violations after
its last pass, in 4 h 47 min 45 s in all (peak 46.9 GB, 11 threads), and
wrote ``5_2_route.odb``. The fill step that followed left no
``5_3_fillcell.odb`` before that session ended, so run13 has no finished
database, no GDS and no whole sign-off run. The pass count and the figures
of the passes after the third were in the router's log, which was lost
with the build folder when the machine was replaced; only the figures
above were copied out of it.

Run14
-----

Run14 is ``make signoff`` (3 threads) in a clean clone of commit 6a594f6,
with the synthesis stage taken from run13 (same netlist hash), so it
carries the M4 tracks, the isolation rule and the checks of this session
from the floorplan on. It was started at 06:08 and ran beside run13's
detailed route at lower priority:

- floorplan, global placement (20 min 34 s), resize (3 min 7 s) and
  detailed placement (3 min 58 s), without failure;
- clock tree: branch means 763.1 ps (always-on) and 769.8 ps (estimator) at
  SS after balancing; repair at both corners took setup from -188.0 ps (163
  endpoints, the worst ``u_est/u_ctrl/_2621_/ENA``) to -8.8 ps (-27.2 ps
  total), and left hold at -38.3 ps after 13,005 hold buffers;
- on the clock tree database, ``check_floorplan.py`` reported ``82 clamp
  inputs read PD_EST nets, 0 other always-on readers`` (run13: 75 and 9),
  utilization 54.34%, SLVT 24.1%, no cell on the wrong supply, and passed;
  on a netlist written from it the clamp simulation forced 82 crossing nets,
  reached all 82 clamps directly and passed, and all 32 chains shifted as
  listed;
- global routing passed pin access and went into its hold repair (-37.9 ps,
  -11.2 ns total at its start);
  its hold repair was at -17.0 ps after 740 iterations, and the run had
  gone on into detailed routing when that session ended. Its databases
  were lost with the build folder, so run14 has no routed result.

Own checks on the global route netlist
--------------------------------------

A netlist written from run13's global route database (before the grid and
track changes, 162,117 cells) was run through the project's own checks,
which found three faults of the checks themselves and one of the design:

- ``scan_shift_sim.sh`` rejected every flop with a bracket in its name,
  because the chain listing has the database's escaped names. Fixed in
  ``tests/scan/scan_chains.py``; then all 32 chains shifted as listed
  (chain lengths 235 to 596, 660 cycles, 35,908 cells in the shift cone,
  13 s to compile and 102 s to shift), ``SCAN PASS``.
- ``clamp_sim.sh`` found the estimator's outputs by the ``u_est/`` prefix,
  which after placement forces 6,227 nets, most of them inside the domain,
  and reaches only 35 of the 82 clamps directly. It now takes the list of
  ``PD_EST`` cells from the database (``scripts/estimator_cells.tcl``): 84
  crossing nets forced, 75 clamps reached directly, ``CLAMP PASS`` with TX
  outputs identical over 1,404 cycles.
- Both four-state benches saw ``scan_out[3:0]`` unknown in every run: each
  scan output now shows the last flop of its chain, which may have no
  reset. The benches now judge ``scan_out[31:9]`` (the clamped ``PD_EST``
  chain ends) while the estimator is off, and ``doc/interface.rst`` says
  that scan outputs are undefined outside ``shift``. Then ``XPROP PASS``
  and ``CLAMP PASS``.
- ``slvt_share.py``: 23.5% of 156,599 standard cells, ``SLVT PASS``.

The design fault: nine always-on cells read nets driven from ``PD_EST``
without a clamp, and would have a floating input while ``VDD_EST`` is off.
Seven are hold buffers that repair put in front of clamps of the
coefficient write bus (``u_iso/hold13498`` on ``est_coef_wr_data[0]`` and
six more), two are the root buffers of gated clocks of ``u_bs``
(``clkbuf_0_u_est/u_bs/_10645_``, ``_10650_``), which the legalizer had
kept west of the gap, with four buffers below them. ``check_floorplan.py``
now fails on any such reader (it passed run13's global placement and failed
its clock tree database on the nine), ``region.tcl`` now puts every new
buffer driven from ``PD_EST`` into the domain wherever it stands, and the
ECO stage (``flow/eco.tcl``) moves such cells into the region on a routed
database. On run13's database the new rule joined 15 cells to ``PD_EST``,
but they stay where they stand until the ECO stage moves them.

With placement parasitics, the global route database also showed two
clock pins over the 320 ps slew limit at SS, the inputs of the estimator branch's root buffers
(``delaybuf_24_clk_core/A`` 417 ps, ``clkbuf_0_clk_est/A`` 408 ps). Both hang
on the estimator clock gate (``ICGx2``) at the boundary, 140 to 165 um west
of them. The ECO stage sizes the gate up to ``ICGx5``.
