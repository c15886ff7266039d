Place 1: first placement of the whole design
============================================

The first complete run of the flow on the full RTL (the RTL of commit d49d872,
the flow scripts of that time, committed in b10cfd6): synthesis, floorplan with the PD_EST
region, the grid of both rails, scan flops swapped in, timing- and
routability-driven global placement, resizing and detailed placement, with
eight threads.

Results
-------

==============================  ==========================================
item                            result
==============================  ==========================================
cells after synthesis           150,357 (21,800 um2), scan flops swapped
                                afterwards (16,993)
die                             414.72 x 103.68 um, utilization as the
                                specification defines it 53.97%
global placement                stopped at overflow 0.249 (target not
                                reached; 2.57% of routing tiles overflowed)
placement area after resizing   21,929 um2 (+4.2%)
detailed placement              failed: ``DPL-0017 cannot place instance
                                u_est/u_qr/u_bnd/_22654_``
==============================  ==========================================

Slow-corner setup in ``func`` on the resized global placement
(``3_4_place_resized.odb``, placement parasitics, ideal clocks, 30 ps
uncertainty, 5% derates), by unit. Units that are not listed have no
negative slack.

=================  =========  ==========  =========
unit               WNS (ps)   TNS (ns)    endpoints
=================  =========  ==========  =========
``u_est/u_qr``       -1727.3      -617.6      1,950
``u_est/u_bs``        -447.3       -16.6        152
``u_est/u_align``     -273.9       -11.1        111
``u_est/u_lb``        -145.5        -2.5         65
=================  =========  ==========  =========

Within the array the worst endpoints per instance were ``u_bnd`` -1727 ps,
``u_rot0`` -939 ps, ``u_rot1`` -600 ps, ``u_rstore`` -518 ps and ``u_seq``
-248 ps. The correctors and every other always-on unit meet timing.

Diagnosis
---------

The worst path runs from a CORDIC stage register of ``u_bnd`` into the
first half of its gain-compensation multiply (``high_x``)::

    cx[4][65]_reg/QN  ->  5 buffers (394 ps)  ->  NAND2, AND2, 2 buffers
    ->  XNOR2 ... 20 gates of a 30 x 9 multiply-add  ->  high_x[32]_reg/D
    arrival 2686 ps, required 959 ps

Two causes add up:

* Logic depth. The compensation multiply (split as 310 x 512 + 468 over
  two stages) still puts a 30 x 9 bit product and its sum in one stage,
  about 1.7 ns at the slow corner. The same holds for the forgetting
  pre-scale in ``u_rstore``, the complex multiply-accumulate in ``u_bs``
  and the first multiplier stage of ``u_align``.
* Wire. About 0.6 ns of the path is repeaters. The placement picture shows
  why: the estimator's units are not held to their slices, so ``u_bs``
  ended at the west end of the region next to the history, 200 um from the
  R store, and the array spreads over the whole east half.

Next
----

* RTL: split every multiply of the array, back-substitution and alignment
  into stages of at most one 30 x 9 partial product sum. The schedule's
  pass latency in ``model/schedule.py`` follows, and the proof and unit
  vectors are regenerated.
* Floorplan: soft guides per slice for ``u_bs``, ``u_align`` and the
  rotation units, so that the plan's order along the strip holds.
* Detailed placement: find why a ``u_bnd`` cell could not be legalized in
  the region (DPL-0017) before the next run.

Not done in this run: clock tree, routing, and any timing at the fast
corner or in ``func_estoff`` and ``shift``.
