Floorplan and physical flow
===========================

``iqc`` is laid out as a strip four times as long as it is tall. Data enters
at the north edge, leaves at the south edge, and flows west to east along the
strip: the register ring and power control at the far west, the two
correctors side by side, the clamps at the domain boundary, and then the
switched estimator (``PD_EST``), which holds the history macros, the
alignment and loopback intake, the QR-RLS array around its R store, and the
back-substitution at the east end. The floorplan, pins, power grid, scan
swap and domain fence are made by the scripts in ``flow/`` as hooks of
OpenROAD-flow-scripts, and every size below is derived by
``flow/floorplan.tcl`` from the synthesized netlist.

The figures in this note are from the run place-2 (``make place`` on the RTL
of commit 9f1b4f1 with the flow scripts of this note), unless a table says
otherwise.

Die size
--------

The specification defines utilization as the scan-inserted standard-cell
area over the area left after macros, halos and keep-outs, and sets it to
54% at the start. The die is solved from it:

    0.54 * (4 H^2 - F) = A

where H is the die height and the width is 4 H. A is the cell area of the
synthesized netlist with every flop counted at the area of its scan twin
(SDFH for DFFHQN). F is the fixed area: the history macro band (macros,
halos and pin channels), the R store with its halo, the 2 um domain gap over
the core height, and two margin strips of one row height along the north and
south edges. The gap and the strips grow with H, so the equation is a
quadratic in H. The core height is then rounded to an even number of rows
(0.27 um each), and the width to the 0.054 um site.

===========================================  ====================  ====================
quantity                                     place-2               abc1 (ee83ecb)
===========================================  ====================  ====================
flops swapped to scan twins                  16,993                17,818
scan area added                              1,238.8 um2           1,298.9 um2
A, scan-inserted cell area                   20,082.5 um2          19,705.4 um2
F, total                                     5,372.7 um2           5,368.2 um2
die                                          412.560 x 103.140 um  408.240 x 102.060 um
core                                         412.560 x 102.600 um  408.240 x 101.520 um
planned utilization                          54.02%                54.29%
===========================================  ====================  ====================

Of F in place-2, the history band (4 pairs, 106.4 x 43.0 um) took
4,575.9 um2, the R store with its halo 368.8 um2, the domain gap 205.2 um2
and the edge margins 222.8 um2.

The margin strips exist because follow-pins on the die edge lose their vias
to M5 (PDN-0195), which leaves the outer rails floating.

Slices
------

Each unit gets a slice across the full core height, sized from its own cell
area over 0.54. The units are found by instance path, and the last slice of
each domain takes the cells that no pattern names (the loopback port
registers and other top-level cells fall into the clamp band, as planned).
The history slice is at least as long as its macro band, and the R store
adds its fixed area to the array slice. The free widths are then scaled so
that the slices and the gap fill the die.

=========  ========  ===============================================  ======  =========  ==================
slice      domain    units                                            cells   area um2   x (um)
=========  ========  ===============================================  ======  =========  ==================
ctrl       PD_AON    ``u_ring``, ``u_cfg``, ``u_pwr``, ``u_rst*``     6,120   847.3      0.000 to 14.742
corr0      PD_AON    ``u_corr0``                                      16,433  2,105.9    14.742 to 51.408
corr1      PD_AON    ``u_corr1``                                      16,835  2,157.5    51.408 to 88.938
boundary   PD_AON    ``u_iso``, ``u_est_cg``, top-level cells         322     45.0       88.938 to 89.748
gap                                                                                      89.748 to 91.800
hist       PD_EST    ``u_est/u_hist*``, ``u_align``, ``u_lb``,        19,633  2,698.5    91.800 to 198.234
                     ``u_ctrl``
array      PD_EST    ``u_est/u_qr`` (sequencer, boundary processor,   80,694  10,693.5   198.234 to 387.828
                     rotation units, R store)
backsub    PD_EST    ``u_est/u_bs`` and the rest of ``u_est``         11,455  1,534.8    387.828 to 412.560
=========  ========  ===============================================  ======  =========  ==================

The history slice is held to the length of its macro band after the widths
are scaled, and the back-substitution slice gives up the difference (in
place-1 the slice ended 1.2 um short of the band).

Only ``PD_EST`` is a fence. It is an exclusive region over the full core
height from the east edge of the gap to the east edge of the die, made by
``create_voltage_domain``, so that ``initialize_floorplan`` cuts the rows at
its edge. Every instance under ``u_est`` is placed in its group. The
always-on slices are not fenced: the pins at the north and south edges pull
each corrector into its column, and the floorplan check reports how many of
each unit's cells lie in their slice.

Cells that the tools add later (ties, buffers, timing-driven resizing) join
no group. ``flow/region.tcl`` runs after global placement and before
detailed placement. It puts a new cell into ``PD_EST`` when its name lies
under ``u_est`` or when its nets reach only estimator cells. It then moves
each cell that the legalizer could not reach a row from just past the
nearest edge: new members of ``PD_EST`` into the region, other cells out of
the region and the gap, and cells over a macro or its halo above the
history band or beside the R store. Without this, detailed placement failed
in place-1 with DPL-0017 on a cell at the region's west edge, over the halo
of the first history macro and 42 um below the nearest free row.

Legalization itself runs one domain at a time (``flow/legalize.tcl``, which
wraps ``detailed_placement`` and ``improve_placement`` wherever the flow
calls them). The legalizer places the cells of a voltage-domain group by a
search of its own that took about 40 minutes on this design and failed with
DPL-0017 on the pipelined netlist, and the region's rows refuse every other
cell. So the wrapper first gives new cells their domain (``region.tcl``),
takes the region and group down, legalizes the estimator with the always-on
cells held FIRM under a temporary hard blockage over their side, then the
always-on cells with the estimator held and its side blocked, and puts the
region, group and statuses back (runs/place-4.rst, run8).

Macros
------

The eight ``fakeram7_256x32`` history banks stand along the south edge of
the estimator, next to the TX outputs that feed them, in four facing pairs.
In each pair the west macro is MY and the east macro R0, so both pin edges
(M4) face a shared channel. The ``fakeregfile_128x64`` R store stands in the
middle of the array slice, vertically centred, in R0 with its pins towards
the boundary processor. Every macro is found by master name and instance
path, placed on the site grid, and fixed.

The SRAM pins are 24 nm squares on M4 at the macro edge, and the router
reaches them along an M4 track. The platform's M4 tracks (from y = 0.012 um
at a 0.048 um pitch) run 30 nm from the centres of the pins of a history
macro on the first row. In run13 the detailed router stopped in its first
pass with
DRT-0255 on 18 such pins of ``u_hist0`` (no path found), while the R store,
whose pins were on track, was not among them. ``flow/tracks.tcl`` therefore
lays the M4 tracks through the history pins (from y = 0.042 um), and the R
store's y lies a common multiple of the row height and the M4 pitch
(2.16 um) above the first row, which keeps its pins on the same tracks. The
west ports on M4 follow the tracks, since ``pins.tcl`` runs after them.

========================================  ======  ===================================
macro                                     orient  box (um)
========================================  ======  ===================================
``u_est/u_hist0/u_bank0.u_ram``           MY      87.804, 0.270 to 96.164, 42.270
``u_est/u_hist0/u_bank1.u_ram``           R0      103.896, 0.270 to 112.256, 42.270
``u_est/u_hist0/u_bank2.u_ram``           MY      114.264, 0.270 to 122.624, 42.270
``u_est/u_hist0/u_bank3.u_ram``           R0      130.356, 0.270 to 138.716, 42.270
``u_est/u_hist1/u_bank0.u_ram``           MY      140.724, 0.270 to 149.084, 42.270
``u_est/u_hist1/u_bank1.u_ram``           R0      156.816, 0.270 to 165.176, 42.270
``u_est/u_hist1/u_bank2.u_ram``           MY      167.184, 0.270 to 175.544, 42.270
``u_est/u_hist1/u_bank3.u_ram``           R0      183.276, 0.270 to 191.636, 42.270
``u_est/u_qr/u_rstore/u_sram.u_macro``    R0      284.040, 34.830 to 292.400, 68.430
========================================  ======  ===================================

Keep-outs:

- A halo of 1.0 um around every macro, made by cutting the rows
  (``MACRO_ROWS_HALO_X/Y``), so no cell can be legalized there.
- The domain gap, 2.052 um wide over the core height, a hard placement
  blockage with the rows cut on both sides.
- The pin channels, 7.722 um between facing macros, with a soft blockage
  over their rows, so that global placement leaves them to hold and repair
  buffers. The blockages are added after the tap cells
  (``flow/channels.tcl``), because ``initialize_floorplan`` removes the rows
  under any blockage that exists when it runs. Each history macro has 42
  signal inputs, and five hold buffers for each input of both macros (420
  BUFx2, 56.7 um2 at 54%) need a channel of 1.35 um. The channel is wider because an M5 strap pair of the region's
  grid must land in every channel: the channel rows are cut off from the
  follow-pins on either side, and pdngen cannot reach them otherwise
  (PDN-0179). The channel is therefore 2 halos plus one M5 pitch (5.4 um)
  plus the strap pair (0.312 um), rounded to the site.

Pins
----

``flow/pins.tcl`` places every port by name on the tracks of its layer, from
the slice boundaries of the plan. Buses run from the most significant bit
(I[15] first) from west to east on the north and south edges, and from south
to north on the west edge.

=======  =====  ===========================================================
edge     layer  ports, in order
=======  =====  ===========================================================
north    M5     ``tx0_in_stb``, ``tx0_in_iq[31:0]`` over ``corr0``;
                ``tx1_in_stb``, ``tx1_in_iq[31:0]`` over ``corr1``
south    M5     ``tx0_out_stb``, ``tx0_out_iq[31:0]`` under ``corr0``;
                ``tx1_out_stb``, ``tx1_out_iq[31:0]`` under ``corr1``;
                ``lb_chain``, ``lb_stb``, ``lb_iq[31:0]`` centred on the clamp
                band, spread west into ``corr1`` because the band is
                narrower than 34 pins
west     M4     from the south: ``scan_out``, ``scan_in``, ``test_mode``,
                ``scan_en``; at mid-height ``rst_ring_n``, ``clk_ring``,
                ``clk_core``, ``rst_core_n``; to the north ``pwr_ack``,
                ``pwr_req``, ``ring_out_*``, ``ring_in_*``
=======  =====  ===========================================================

Pins are 0.192 um long and as wide as the layer's minimum width. Nothing is
placed on the east edge.

Power grid
----------

The always-on grid (``VDD``, ``VSS``) covers the core west of the gap, and
the region has its own grid (``VDD_EST``, ``VSS``). Both have the same
straps, so that the VSS straps of the two grids meet at the same heights.

=====  =========  ===========  ===========  ==========  ============================
layer  direction  width (um)   pitch (um)   offset      use
=====  =========  ===========  ===========  ==========  ============================
M1     horiz.     0.018        row          rails       follow-pins of each domain
M2     horiz.     0.018        row          rails       follow-pins of each domain
M5     vertical   0.120        5.4          0.300       straps (1.08 over the macros)
M6     horiz.     0.288        5.4          0.513       straps
M7     vertical   0.544        10.8         1.000       straps, 10% of M7
M8     horiz.     1.600        5.2          1.000       power only
M9     vertical   1.600        5.2          1.000       power only, bump landing
=====  =========  ===========  ===========  ==========  ============================

- Spacing within a pair is 0.072 (M5), 0.096 (M6), 0.16 (M7) and 1.0 um
  (M8, M9, the kit's spacing for wide metal).
- Vias: M6 to M7 with a cut pitch of 0.34 x 0.08 um and M8 to M9 with
  0.114 um, because the default arrays break the kit's via spacing.
- The SRAMs' supply pins run across each macro on M4. The region's M5
  straps cross every macro at least once, and a macro grid places the M4 to
  M5 vias. ``flow/macro_straps.tcl`` then adds a strap of each net every
  1.08 um across every macro, with the same vias to M4 and M6, because the
  macros draw half of the region's power.
- With M8 and M9 at a 10.8 um pitch and one M5 strap pair over each macro
  (run15), the static drop was 5.08% on ``VDD_EST`` and 4.11% on ``VSS``,
  most of it across M8 from the nearest bumps to the history SRAMs. The
  same database with the present grid drawn in by a trial script read 2.00% and 1.76%
  (runs/route-3.rst).
- VSS is one net in metal: ``flow/vss_bridge.tcl`` continues each M8 VSS
  strap of the always-on grid across the gap to the region's strap at the
  same height (10 bridges in place-2).
- Cells are put on their domain's supply by group and by place
  (``flow/region.tcl``), because ``add_global_connection -region`` leaves
  them on the first rule's net without an error.
- Taps are the platform's ``TAPCELL_ASAP7_75t_L`` at 25 um, with endcaps at
  every row end, the domain edges included.
- M8 and M9 get a resistance of 8.4e-3 and 8.9e-3 (set_layer_rc), kept in
  the database, because the platform gives them none (PSM-0021).

Supply enters through a 40 um bump array on M9, centred on the die, with VSS
and supply in a checkerboard. A supply bump whose centre lies over the region
is ``VDD_EST``, any other ``VDD``. ``flow/bumps.tcl`` reads the placed grid
and writes ``build/flow/bumps.toml`` with one source point on the centre line
of every M9 strap of the bump's net under its 16 um pad. Its ``[power]``
table goes into the sign-off configuration as it is:

.. code-block:: toml

   [power]
   sources.VDD = [
     ["M9", 71.200, 31.030],
     ...
   ]

=========  =====  =============
net        bumps  source points
=========  =====  =============
VDD        2      6
VDD_EST    8      25
VSS        10     31
=========  =====  =============

Clock plan
----------

``clk_core`` enters at mid-height on the west edge. The plan is a trunk to
the domain boundary, where the tree splits: the always-on branch serves the
port registers, correctors and control, and the estimator's branch starts at
its own clock gate ``u_est_cg`` (an ICGx2 kit cell in the clamp band) and is
built of PD_EST buffers. The two branches are to be balanced within 40 ps at
SS, TT and FF. ``clk_ring`` has a small tree in the west.

The tree is built by ``flow/cts.tcl``, which runs in place of the flow's own
clock tree step:

* The nine SRAM clock pins are taken off their nets first, because the tree
  builder would give them a macro tree of their own and clock them well
  before the registers.
* Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``) instead
  of the platform's average, and the tree is built of LVT BUFx8 and
  BUFx12f with a BUFx24 root, leaf clusters of 16 sinks within 20 um. The
  tree builder treats every clock gate as a sink with the insertion delay
  of its own subtree and balances the two branches through it.
* ``flow/clock_reach.tcl`` gives a register or clock gate that stands more
  than 45 um from its leaf buffer a BUFx8 of its own beside it, with the
  other sinks of that net near it. The tree builder had hung
  ``u_est/u_ctrl/upd_chain_reg`` on a cluster 75 um away, and its clock pin
  read 77.4 ps (run15) and 66.6 ps (run18) of slew at TT against 60 ps.
  On run18's clock tree database the script added 9 such buffers.
  A sink with an SRAM between it and its leaf buffer counts as far as well,
  and shares its new buffer only with nearby sinks of the net that the same
  kind of cut leaves behind: in run28 four leaf buffers of ``u_rot1``
  stood east of the R store macro with most of their flops west of it,
  within the 45 um, and the wires round the macro gave 109.5 ps of slew at
  TT. A macro counts as between two points when its span in one axis lies
  between theirs and one of the points lies within its span in the other
  axis. In run29 the script added 47 buffers, 45 of them for such sinks.
* ``flow/region.tcl`` then puts each new buffer in the domain that it drives
  (a buffer joins PD_EST when everything that it drives is in PD_EST and it
  stands east of the always-on cells) and moves strays across the fence.
* Each SRAM clock pin gets a buffer of its own beside the macro, driven from
  the net above the leaf buffer of the nearest register of the same clock.
  The SRAM then sees the latency of a register leaf, and its 25 fF pin loads
  no leaf net.
* The constraints are read again with ``::clock_tree_built`` set, so that
  the port budgets count from the tree's mean arrival, and setup and hold are
  repaired with both corners loaded.

Synthesis adds 221 clock gates (``ICGx1_ASAP7_75t_R``, enable groups of four
flops or more) before the flops are mapped. Their SE pin is tied low until
the chains are stitched. A gate whose enable synthesis later tied high
passes no edge in OpenSTA, so ``flow/icg_bypass.tcl`` removes it and moves
its loads to its input clock (one in place-2).

Vt plan
-------

=========  ==========================================================
flavour    cells
=========  ==========================================================
LVT        flops and scan flops, ties, taps, fill, port buffers; first
           choice of synthesis and repair
RVT        clock gates, the clamps of the RTL, combinational cells
SLVT       combinational cells only, at most 32% of all cells
=========  ==========================================================

Flops and latches of RVT and SLVT, SLVT clock gates, DFFHQx4 (no scan twin)
and the platform's ``*x1p*`` and ``*xp*`` cells are in ``DONT_USE_CELLS``.
The Makefile passes that list on the command line, because the platform
assigns the variable itself. The SLVT share is checked on the placed
database.

Scan
----

``flow/scan.tcl`` runs after the floorplan and replaces every plain flop
that has a scan twin (DFFHQN to SDFH, DFFLQN to SDFL, same drive and
flavour) by a new instance of the twin under the same name, in the same
group, on the same nets, because ``swapMaster`` refuses masters with other
pins and ``scan_replace`` crashes on this platform. The reset synchronizers
(DFFASRHQNx1, asynchronous reset) have no twin and stay as they are. Until
the chains are stitched, SE follows ``scan_en`` and SI reads the flop's own
output. SE is tied low, one tie cell to every 32 flops in name order (532
tie cells in place-2), so that each tie net stays within one unit. SE on
``scan_en`` made one net of 17,000 loads, on which the timing-driven global
placement rebuilt a Steiner tree for each repair and had not finished its
first repair pass after 40 minutes (a trial before place-1).

Chains are stitched by ``flow/scan_stitch.tcl`` at the end of global
placement, once every flop has a place. Flops are sorted into three domains
by the clock port behind them (through clock gates) and by the PD_EST
group: the ``clk_ring`` flops, the always-on ``clk_core`` flops and those of
PD_EST. Each domain has fixed ports:

=========  ================  ==========================================
chains     domain            scan output
=========  ================  ==========================================
0          ``clk_ring``      the port itself
1 to 8     always-on         the port itself
9 to 31    PD_EST            an AND clamp in ``u_iso`` (``iso_en`` low
                             in shift, because ``test_mode`` holds it)
=========  ================  ==========================================

Each domain is cut into as many slices across the strip as it has chains,
with an equal share of flops in each, and inside a slice the chain runs
east and west in turn in bands of 10 um. SI of each flop reads the QN net
of the flop before it, so the chains invert at every flop (SDFH has QN
only). A synchronizer's first stage is moved to stand just before its
second stage, so that no chain ends on it and it drives no other flop's SI.
Every scan flop and every clock gate then takes ``scan_en`` on SE, and the
tie cells that held SE low and the constant drivers of the scan outputs
are removed. The script writes the chain listing ``scan_chains.txt`` to the
flow's reports, which ``scripts/scan_shift_sim.sh`` reads.

Flow
----

``make`` builds everything from a clean checkout. A stage reruns only when
the hash of its inputs changes: the contents of its scripts, the sections of
``flow/config.mk`` that it reads (named by their capital headings), the tool
versions and dont-use list for synthesis, and the upstream stage's hash.
File dates play no part. Each
stage keeps ORFS's numbered databases under ``build/flow/results``. Runs use
``NUM_CORES=8`` unless it is given on the command line.

================  =========================================  =================================
target            ORFS steps                                 hooks and scripts
================  =========================================  =================================
``synth``         1_1 canonicalize, 1_2 yosys, 1_synth       ``flow/synth.tcl``
``floorplan``     2_1 floorplan, 2_2 macro (skipped, all     ``floorplan.tcl`` (before
                  fixed), 2_3 tapcell, 2_4 pdn; bump map     ``initialize_floorplan``),
                                                             ``pins.tcl``, ``icg_bypass.tcl``,
                                                             ``scan.tcl``, ``channels.tcl``,
                                                             ``pdn.tcl``, ``vss_bridge.tcl``,
                                                             ``bumps.tcl``
``global_place``  3_1, 3_2 (skipped, pins fixed), 3_3        ``region.tcl`` after 3_3
``place``         3_4 resize, 3_5 detailed placement         ``region.tcl`` before 3_5,
                                                             ``legalize.tcl``
``cts``           4_1 clock tree, 4_cts                      ``flow/cts.tcl``,
                                                             ``cts_balance.tcl``, ``region.tcl``
``global_route``  5_1 global route with repair               ``route_pre.tcl``, ``region.tcl``
``route``         5_2 detailed route, 5_3 fill, 5_route      settings only
``eco``           repair on the routed database: 5_4_eco     ``flow/eco.tcl``,
                  (Vt swaps), 5_4_eco_hold (hold buffers),   ``eco_hold.tcl``
                  then in place of 5_route
``finish``        6_1 fill, 6_report (final database,        ``final_pre.tcl``
                  netlist, DEF), GDS
``signoff``       everything above, ``signoff run`` whole,
                  then ``own-checks``
``ci-place``      through 3_3, then the checks below
``timing-place``  slow-corner timing by unit of 3_3 and 3_5  ``report_place_timing.tcl``
``clean``         removes ``build/flow``
================  =========================================  =================================

Settings by stage:

- Synthesis: ``CORNER = WC``; the slang front end, because the RTL's
  packages use functions that Yosys's own reader refuses; the ABC speed
  script with an empty adder map and ``-noabc`` in ``synth``; units kept as
  modules (every ``u_*`` at the top, in ``u_est`` and in ``u_est/u_qr``), so
  that cells are found by instance path; register names kept
  (``rename -wire``); kit cells of the RTL kept; clock gating ahead of
  ``dfflibmap``; ``SYNTH_MEMORY_MAX_BITS = 8192`` for the array's flop
  buffers.
- Floorplan and later: ``CORNERS = slow fast`` with the macros' views in
  both, ``SKIP_PIN_SWAP = 1`` so that the clamp enables stay on the pins
  that the ``func_estoff`` constraints name.
- Placement: ``PLACE_DENSITY = 0.62``, timing- and routability-driven.
- Routing layers: signals on M2 to M7 (M1 for pin access), clocks from M4.
- Detailed routing is a stage of its own, so that a route that was cut off
  starts again from the saved global route; it writes a violation report
  after every pass.
- ECO: the routed and filled database is read with its parasitics,
  which ``flow/extract.tcl`` extracts in a session of its own (one rule
  set, read for each corner), because extraction drops the router's
  patches from the database in memory. Setup is then repaired by swaps
  between Vt flavours of a cell (R to L to SL), which keep its footprint,
  pins and wires, so the database needs no new routes and its parasitics
  still hold. A swap is kept only if the total negative slack improves,
  the worst slack loses no more than 0.5 ps and hold keeps its margin, and
  the SLVT share stays under 31%. The resizer's own repair stopped with
  RSZ-0074 with an incremental global route open, timed the nets it
  touched from global routes that a database read from disk does not hold,
  and without that crashed in the router's callback.
- ECO hold (``flow/eco_hold.tcl``, a session of its own after the swaps):
  each endpoint under the 5 ps hold margin at the fast corner, with the
  same parasitics, gets a ``BUFx2_ASAP7_75t_R`` in front of its pin by
  ``insert_buffer`` (at most 3 a pin, at most 300 endpoints), unless the
  endpoint's setup slack would fall under the setup margin. The fill is
  taken out, the new cells join their domain (``region.tcl``) and are
  legalized with every other cell locked, the nets whose pins changed lose
  their wires, and an incremental global route and the detailed router
  connect them; the fill then goes back. With no endpoint under the margin
  the database is written unchanged. On run18's routed database the
  insertion gave 93 buffers for 93 endpoints (worst hold -2.8 to +3.7 ps,
  worst setup unchanged at +0.3 ps). On run19's, the detailed router
  visited the whole die in every pass and reported about 1,000 spacing
  violations against the rails in nets it had not touched, so the repair
  is off by default (``IQC_ECO_HOLD_REPAIR = 0``) and the step lists the
  endpoints under the margin (``runs/route-4.rst``).

Checks
------

``make ci-place`` runs the flow through global placement and then two
checks on ``3_3_place_gp.odb``. Both can be run on any database with
``CHECKED_ODB``, for instance on ``3_5_place_dp.odb`` after ``make place``.

``scripts/check_place.tcl`` runs once for each mode (``func``,
``func_estoff``, ``shift``) and fails on:

- a name in the mode's SDC that matches nothing;
- anything that ``check_setup`` reports in ``func`` and ``func_estoff``
  (unconstrained endpoints, unclocked registers, loops, multiple clocks).
  In ``shift``, ``scan_en`` holds the SE pin of the estimator's clock gate
  high, and OpenSTA passes no edge through a gate held so. Constrained
  endpoints in ``shift`` are therefore judged by ``signoff run --early``
  alone;
- a macro that is not fixed, not R0 or MY, off the site grid, outside the
  core, or over another macro;
- a supply pin that is not on a supply net, or a cell on the other domain's
  supply;
- a grid that ``check_power_grid`` finds open (only the grid before
  legalization, every cell after).

``scripts/check_floorplan.py`` holds the database and the flow's settings
to the floorplan and scan targets. It fails on: a utilization outside
54 +/- 1% (the scan-inserted cell area over the core less macros with
halos, channels and gap); a slice denser than 70%; a row that enters a halo or the
gap, and, once the placement is legal, a cell in a halo or the gap; a
channel with less free row area than its hold buffers need; a missing or non-exclusive ``PD_EST`` region, an
estimator cell outside its group, more than 1% of the group outside the
region before legalization (any after); a macro not R0 or MY, off the grid,
or a history pair that does not face its channel; a port on the wrong edge,
above M7, outside its corrector's slice or out of bit order; routing layers
other than M2 to M7 in the settings, or a signal wire above M7; an SLVT
share over 32%; a flop with a scan twin that was not swapped; and, once the
chains are stitched, a chain longer than 600 flops, mixing clocks or
domains, or ending on a synchronizer's first stage; a cell on the
supply of the other domain; and an always-on cell other than a clamp of
``u_iso``, or a port, that reads a net driven from ``PD_EST``. It counts the cells that the tools added after
the floorplan in each domain. It fails with exit code 2 when it cannot read
the database, the plan or a setting.

On run11's detailed placement it reported ``cells added by the tools: 4060
in PD_EST, 1388 always-on; 0 cells on the wrong supply`` and passed. On a
copy of that database written by ``tests/checks_bad/wrong_supply.tcl``
(``IQC_ODB``, ``IQC_BAD_ODB``), with one estimator cell moved to ``VDD``, it
failed: ``FAIL: cell u_iso/wire9605 is on VDD, not VDD_EST`` (a PD_EST
repeater of a chain end)
(exit 2 from make).

The isolation rule was added after run13's global route, where it found
nine always-on readers of ``PD_EST`` nets besides the 75 clamp inputs:
seven hold buffers that repair had put in front of clamps of the
coefficient write bus, and the root buffers of two gated clocks of
``u_bs``, which the legalizer had kept west of the gap. Each would have a
floating input while ``VDD_EST`` is off. ``flow/region.tcl`` now puts every
new buffer or inverter that is driven from ``PD_EST`` into the domain,
wherever it stands, and moves it into the region.

On run13's global placement the rule reported ``82 clamp inputs read PD_EST
nets, 0 other always-on readers`` and passed, and on its clock tree
database it failed on the nine cells above. On a copy of the global
placement written by ``tests/checks_bad/unclamped_reader.tcl``, which puts
an always-on buffer in front of one clamp, it failed with ``FAIL:
bad_isolation_buffer (BUFx2_ASAP7_75t_R) reads PD_EST net
est_coef_rd_index\[0\] without a clamp``.

In place-2 the checks gave these figures:

============================  ==================  ==================
figure                        global placement    detailed placement
============================  ==================  ==================
utilization (limit 54 +/- 1)  53.81%              55.10% (fails)
densest slice                 corr0, 61.6%        corr0, 61.8%
free room, fullest channel    222.4 um2           178.8 um2
cells of ``u_bs`` in slice    0 of 11,075         0 of 11,105
SLVT share                    15.5%               15.3%
flops with an unswapped twin  0                   0
============================  ==================  ==================

Until place-2 the check took the area of every placed cell, which
repair and legalization raise by 2.4% (mostly buffers), so the detailed
placement read 55.10%. The specification counts the scan-inserted cell
area, the area at which the floorplan starts. Placement removes the
netlist's buffers and adds its own, so that area can no longer be summed
from a placed database: ``flow/region.tcl`` stores it with the database at
the floorplan, after the scan swap, and the check divides it by the free
area that it measures itself. The area of all cells now placed is
reported beside it (56.19% of the free area after global placement of
commit 33f5e4d, with 19,394 cells added by the tools). The always-on slices and the estimator's units are not fenced, and
the picture of place-2 shows what follows: ``u_corr1`` wraps around
``u_corr0``, and ``u_bs`` sits at the west end of the region above the
history band, 200 um from its slice.

