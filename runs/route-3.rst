Route 3: the grid at the history SRAMs, the ECO stage and run18
================================================================

Run15's sign-off left the static drop at 5.08% on ``VDD_EST`` and 4.11% on
``VSS`` (limit 2.4% at the peak workload), setup at -81.3 ps after routing
with an ECO stage that stopped with RSZ-0074, and the rtl check with 3,436
registers unmatched (``runs/route-2.rst``). This record covers the fixes and
run18, the first run with the new grid and the new ECO stage.

Power grid
----------

The drop was not local to the macros. On run15's ``VDD_EST`` the cells
beside the history SRAMs read 31 to 33 mV, the SRAMs 35.5 mV and cells next
to the bumps about 8 mV, so most of it builds up across M8 between the
bumps and the SRAM band, which draws 41.2 of 81.9 mW. The register file of
``u_rstore`` read 24.1 mV against 12 mV for the cells around it: one M5
strap pair crosses each 8.4 um wide macro, and that strap carries the
macro's whole current to M6.

A trial script redrew the grid on run15's final database (M8 and M9 straps
added midway between the existing ones, M5 straps and their vias added
every 1.08 um across each macro, signal wires removed) and ran sign-off's
own drop script on it with source points on the new M9 straps:

==================================  =========  =========  =========
grid                                VDD_EST    VSS        worst at
==================================  =========  =========  =========
run15 (M8, M9 at 10.8 um)           5.08%      4.11%      history SRAMs
M8 and M9 at 5.4 um                 2.50%      2.33%      register file
and M5 every 1.08 um over macros    2.00%      1.76%      history SRAM
==================================  =========  =========  =========

Commit 5682f83 builds that grid: M8 and M9 straps of 1.6 um at a 5.2 um
pitch (the layers' 1.0 um wide-metal spacing), and ``flow/macro_straps.tcl``
adds the macro straps after pdngen, which made no shapes for stripes in a
macro grid (PDN-0232). ``flow/bumps.tcl`` then finds 25 ``VDD_EST`` and 31
``VSS`` source points (12 and 14 before), and ``signoff/bumps.toml`` was
written again from the new floorplan. ``check_power_grid`` passes on the
floorplan with the same warnings as run15's.

ECO stage
---------

On run15's routed database the resizer's repair, with an incremental
global route open, stopped with RSZ-0074. A database read from disk holds
no global routes for the nets the router has not routed itself (GRT-0001
reports no net degree), and the resizer times the nets it touches from
those routes: in a trial, one size step then read the worst slack as
-821.6 ps where the same step alone, with the extracted parasitics, read
-60.3 ps. Without the incremental route the resizer crashed in the
router's callback::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

``flow/eco.tcl`` (commit 8a3ce54) now swaps cells on the failing paths to
a faster Vt flavour of the same footprint with ``swapMaster``, timed with
the extracted parasitics, and keeps a swap only if the total negative
slack improves. The wires stay as routed, so the SPEF still holds. On
run15's routed database, in about 8 minutes:

=====================  =========  ==========
run15, SS, func        before     after
=====================  =========  ==========
worst setup            -81.3 ps   -57.3 ps
total setup            -2,210 ps  -234 ps
worst hold (FF)        -28.7 ps   -28.7 ps
swaps kept, undone     -          123, 44
SLVT share             23.5%      23.5%
=====================  =========  ==========

The worst path (the clock gate enable ``u_est/u_ctrl/_2621_/ENA``) runs out
of cells to swap at -57.3 ps; a size step on it (``place6331`` to BUFx3)
gains 22 ps but changes the cell's pins and needs new routes, and so do
hold buffers and buffers for clock pins. None of these is made by the
stage yet.

Register names
--------------

``runs/rtl-1.rst`` traces the rtl check's failure to three synthesis steps
that renamed or merged flops, and commit fad6e37 changes synthesis. The
change comes after run18's netlist, so run18 still has run15's synthesis.

Run18
-----

A clean clone of commit 5682f83 took run15's synthesis by content hash
(its inputs are unchanged) and ran ``make global_route`` with 8 threads,
then ``make route`` with 10; the clone then took commit 8a3ce54 (the ECO
stage) and ran ``make signoff`` with 12, which ran the ECO and finish
stages, the sign-off command whole and the project's own checks. The
flow's own figures:

==========================  ===========  ==========================================
step                        elapsed      figures
==========================  ===========  ==========================================
floorplan                   28 s         408.24 x 102.06 um, 54.29%; 101 M5 straps over the macros
global placement            7 min 53 s
resize, detailed placement  3 min 0 s
clock tree                  about 8 min  branches 3.7 ps apart at SS, -2.0 ps at FF; setup -5.2 ps, hold +7.1 ps after 13,917 hold buffers
global route                24 min 8 s   no overflow, 25.44% usage; setup +1.5 ps, hold -3.8 ps after 1,183 hold buffers
detailed route              2 h 6 min    38,229 violations after the first pass, 0 after the 13th; peak 47.2 GB
ECO                         3 min 1 s    setup -16.5 to +0.3 ps (5 swaps), hold -2.8 ps unchanged
==========================  ===========  ==========================================

The detailed route ran beside other work (up to 16 GB of swap in use), and
its passes took 26, 38, 28 and 16 minutes, against 23 minutes for run15's
first pass alone. Setup after routing read -16.5 ps with the flow's
extraction, against -81.3 ps in run15, with the clock tree of commit
aa58c40 and a new placement; the always-on branch still carries its delay
buffers (101, against 107), and we have not traced the difference path by
path.

Sign-off of run18
-----------------

``make signoff`` ran the ECO and finish stages, then ``signoff run
signoff/iqc.toml -j 12 --record`` whole in run18's clone on its final
database, netlist and GDS, then the project's own checks (48 minutes in
all). The clone lies
outside the project's folder, so the lock was not compared (``N/A
lock``). The verdict line::

    SIGNOFF FAIL iqc (not signed off): 20 passed; failed: equiv, structure, ir; open: rtl, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Passed: size, placement, bench (16 of 16), design, grid, coverage,
crossings (9 of 9), mutants, lvs, power (81.9 mW), gatesim (24 of 24), drc,
parasitics, macros, corners, exceptions, constrained, sdc, routing and
goals. The ``ir`` check failed only on its pending row, which no longer
matched a miss:

========  ===========  ==========
rail      run15        run18
========  ===========  ==========
VDD       1.51%        0.72%
VDD_EST   5.08%        1.82%
VSS       4.11%        1.50%
========  ===========  ==========

The other misses, figure for figure:

- slack: setup met in every mode and corner (+0.3 ps at SS, +224.5 ps at
  TT, +288.2 ps at FF in ``func``); hold -2.8 ps at FF in every mode
  (``u_est/u_ctrl/update_window[197]_reg`` to
  ``u_est/u_qr/update_x[319]_reg/D``, 5 of 36,144 endpoints, -7.1 ps in
  all), +4.6 ps at SS and +5.2 ps at TT.
- clocks: 66.6 ps of slew at TT on ``u_est/u_ctrl/upd_chain_reg/CLK``
  (limit 60 ps), the same pin as in run15. The register stands about 75 um
  from the leaf buffer of its clock gate's other registers.
- electrical: 65 pins over the 320 ps slew limit at SS (92 at FF), up to
  372 ps, all loads of one net of 128 loads in ``u_align``
  (``place8915``, the buffered ``tap[0]``, beside the history SRAMs).
  Global route repair had found one slew violation in the whole design.
  Commit a62a534 gives ``repair_design`` a 20% slew margin.
- structure and equiv: 23 combinational loops and 23 nets with two drivers
  at the PD_EST scan outputs. Each clamp output net kept the port's name
  when the scan output buffer went in on a new net, and the netlist writer
  joined the two into one wire (``assign scan_out[10] =
  scan_out_port_10`` beside a clamp driving ``scan_out[10]``). Commit
  7aa76b0 renames the net; on a floorplan the written netlist then has no
  such assign.
- rtl: 917 of 17,703 registers differ (run15's synthesis, see
  ``runs/rtl-1.rst``) and the same 23 loops.

The project's own checks on the same database: SLVT 23.4% ``SLVT PASS``;
the floorplan check ``clean`` (54.34%); branch skew ``SKEW PASS``; IR maps
``IR PASS`` (below). The scan shift, clamp and reset X-propagation
simulations failed to elaborate, because Icarus finds 24 drivers on
``scan_out`` (the same defect), so they did not run on this netlist.

=======  =========  =========  ==========  ================
corner   always-on  estimator  difference  worst port reg.
=======  =========  =========  ==========  ================
SS       733.7      752.8      19.1        16.3
TT       542.6      561.1      18.5        15.5
FF       436.3      454.0      17.7        15.0
=======  =========  =========  ==========  ================

.. image:: route-3.png

.. image:: route-3-ir-VDD.png

.. image:: route-3-ir-VDD_EST.png

.. image:: route-3-ir-VSS.png

Layout of run18's final database by unit, and the static drop on VDD,
VDD_EST and VSS (top to bottom), drawn by ``scripts/ir_maps.py`` from the
sign-off run's per-node results.

After run18
-----------

Commits after run18's netlist and placement, none of them through layout
yet: fad6e37 (synthesis for the rtl check), 72a42a6 and 7aa76b0 (scan
output nets; the CI dry run of 72a42a6 stopped in global placement with
ODB-0440, because the always-on chains' old port nets still held the
name, and 7aa76b0 renames whichever net holds it), a62a534 (slew margin).

Run19
-----

Run19 started from an empty build in a clean clone of commit c5a7b20 (the
synthesis of fad6e37, the scan output fix of 7aa76b0, the slew margin)
with ``make place`` at 8 threads, and took commit 65a5df2 for the clock
tree. Synthesis and placement took 15 min 39 s; the floorplan log gives
54.19% in the fixed outline (54.29% with run15's synthesis). At the clock
tree ``flow/clock_reach.tcl`` added 6 buffers, one of them beside
``u_est/u_ctrl/upd_chain_reg`` and one beside the estimator's own clock
gate; the branches ended 6.6 ps apart at SS and 0.0 ps at FF, and the
tree's repair left setup at -3.6 ps and hold at -26.3 ps after 13,344 hold
buffers (run18: +7.1 ps). Global route ended without overflow (25.46%
usage), and its repair took setup to +1.6 ps; its hold repair, starting
from 2,076 endpoints (run18: 1,321), was still running when this record
was written.

Not done
--------

- Hold buffers and clock pin buffers on the routed database. A script
  that gives a far clock pin a buffer of its own was tried on run15's
  database (3 pins over 60 ps at SS, each given a buffer) but needs new
  routes, which the ECO stage cannot yet make, so it is not committed.
- The ECO stage's size steps (22 ps on run15's worst path) for the same
  reason.
- A full run with the synthesis of fad6e37 and the scan fix of 7aa76b0,
  which starts from synthesis.

Next
----

- The far clock pin at the clock tree stage, where new buffers are still
  legalized and routed with the rest: commit 65a5df2 (9 buffers on run18's
  clock tree database), not yet through a whole clock tree stage.
- Hold and size repair on the routed database with new routes, or hold
  margin before the route so that the routed database needs none.
- Run19 from an empty build with ``make signoff`` in one go.
