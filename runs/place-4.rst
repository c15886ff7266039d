Place 4: pipelined array and one ABC pass
=========================================

Two changes closed the estimator's placed timing.

* The array (commit 38a1d53) got one more stage in the gain compensation
  of the boundary and rotation units and in the forgetting multiply of the
  boundary unit and the R store. The pass latency grew from 21 to 22
  cycles, and at U = 56 pass B now waits three cycles on the unit's delay
  line, because no slot pattern with a spacing of 23 tiles the frame.
* Synthesis maps with one ABC pass (commit ee83ecb). The flow's speed
  script repeats restructuring and mapping five times, and each round left
  large modules slower. On modules made only of 30-bit CORDIC stages, timed
  alone at SS without wires:

  ===========================  ==============  ============
  module                       five rounds     one round
  ===========================  ==============  ============
  2 stages                     398 ps          -
  14 stages                    740 ps          363 ps
  ``rot_unit`` (pipelined)     680 ps          461 ps
  ``cordic_bnd`` (pipelined)   733 ps          518 ps
  ``r_store`` (pipelined)      702 ps          565 ps
  ===========================  ==============  ============

Trial abc1 took the two to global placement with four threads (the RTL of
38a1d53 and the synthesis script of ee83ecb, which differs only by a
comment):

=============================  ================  ==================
figure                         run5 (place-3)    abc1
=============================  ================  ==================
cells after synthesis          151,647           140,851
cell area after synthesis      21,890 um2        21,433 um2
die                            412.56 x 103.14   408.24 x 102.06
utilization as specified       -                 54.34%
all placed cells / free area   56.19%            53.32%
SLVT share                     14.7%             26.5%
WNS, SS, ``func``              -582.4 ps         -42.7 ps
TNS                            -86.7 ns          -0.071 ns
failing endpoints              529               3
=============================  ================  ==================

The three failing endpoints are ``scan_out`` ports, reached from the last
flop of a PD_EST chain through its clamp on a wire that repair has not yet
buffered (global placement comes before repair)::

    u_est/u_qr/u_rot0/cy[10][28]_reg/QN (SDFHx1)   337.2   slew 884.7
    u_iso/u_scan.g_bit[22].u_clamp/Y (AND2x2)      661.5   998.7
    scan_out[31] (out)                               31.1  1029.9   slack -42.7

No functional path fails. ``check_place`` is clean in ``func``,
``func_estoff`` and ``shift``, ``check_floorplan`` is clean, and
``signoff run --early`` passed placement.

Run8 (commit ee83ecb, seven threads) repeated the flow from synthesis. Its
global placement matched abc1 (the same chains: 32 of 235 to 596 flops,
18,037 SE pins on ``scan_en``), but detailed placement failed::

    [INFO FLW-0951] PD_EST: 52 new cells joined, 103285 members, 82 cells moved to the right side of a boundary
    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [ERROR DPL-0017] cannot place instance u_est/u_qr/u_rot1/_22457_.

The cell stood at (363.4, 93.0) um, inside the region, where placement
density is near 60% in every 10 um bin, so the cause is not a local pile
of cells as in run5. A second try with a 60 um window
(``DETAIL_PLACEMENT_ARGS``) ran for over an hour without finishing.

Diagnosis, on run8's resized database (``3_4_place_resized.odb``):

- With a 20 x 5 um window the legalizer stopped in 5 s with DPL-0017 on
  another rotation-unit cell (``u_rot0/_22461_``), so the failure is not
  tied to one cell or spot.
- With the estimator's cells taken out of the group but the group and its
  region left in place, a 1 um window placed none of the 103,276 estimator
  cells (``Diamond Move Failure: 103276``): the rows of a voltage-domain
  region refuse every cell outside the group, and the group's own search
  is the slow path that both failed and took the 40 minutes of earlier
  passing runs.
- With the group and region taken down, the same 1 um window placed 99.0%
  of all cells.

Fix (``flow/legalize.tcl``, commit 4c9d50c): each domain is legalized alone,
the other held FIRM under a temporary hard blockage, with the group and
region put back afterwards. On the same database: legal in 28 s, with
``improve_placement`` and mirroring in 201 s (against about 40 minutes and a
failure), ``check_placement`` clean with the group restored, macros
unmoved, and ``region.tcl`` run afterwards found no cell on the wrong side.

Not run here: a legal detailed placement of the new netlist, the clock
tree, the fast corner, hold.
