Place 2: detailed placement legalized
=====================================

The second run of the flow (RTL of commit 9f1b4f1, with eight threads) added
two floorplan changes that place-1 showed were needed: channels of 7.7 um
between the facing history macros, each wide enough for an M5 strap, and a
step in ``flow/region.tcl`` that moves stray cells across the fence edge
before legalization (new PD_EST members left on the always-on side, other
cells in the region or the gap, and cells over a macro or its halo).
Detailed placement, which failed in place-1 with DPL-0017, now completes.

==============================  ==========================================
item                            result
==============================  ==========================================
cells after synthesis           151,501: 39,710 always-on, 111,791 in
                                PD_EST
die                             412.56 x 103.14 um, planned utilization
                                54.02%
utilization                     53.81% after global placement, 55.10%
                                after detailed placement (repair added
                                2.4% of cell area)
SLVT share                      15.3%
runtime                         global placement 22 min, detailed
                                placement about 32 min
==============================  ==========================================

Slow-corner setup in ``func`` (placement parasitics, ideal clocks):

=========================  ====================  ======================
unit                       after global (ps)     after detailed (ps)
=========================  ====================  ======================
whole design               -2,025 (TNS -1,122    -1,879 (TNS -604 ns)
                           ns)
``u_est/u_qr/u_bnd``       -2,025                -1,879
``u_est/u_qr/u_rot0``      -                     -956
``u_est/u_qr/u_rstore``    -                     -402
``u_est/u_qr/u_rot1``      -                     -303
``u_est/u_align``          -359                  -284
``u_est/u_lb``             -439                  -224
``u_est/u_bs``             -258                  -137
``u_est/u_hist0/1``        -59                   -50
``u_est/u_qr/u_seq``       -                     -38
``u_corr1``                -30                   -20.6
=========================  ====================  ======================

The worst path starts at a CORDIC direction flop of the boundary unit
(``u_bnd/g_micro[17].counter_clockwise_reg``) and runs through about 60 bits
of add and subtract and a ripple OR chain in one stage: arrival 2,842 ps
against a required time of 963 ps. As in place-1, the estimator's stages
carry too much logic for 1017 ps. The correctors are within 21 ps.

``check_floorplan`` is clean on the global placement and fails on the
detailed placement, where repair has raised utilization to 55.10% against
54 +/- 1%. Only the PD_EST region is fenced, so ``u_corr1`` wraps around
``u_corr0`` and the back-substitution sits at the west end of the region.

Next: split the CORDIC micro-rotation and compensation stages and the other
long estimator stages in the RTL, regenerate the schedule for the new pass
latency, and fence each slice. Not run: clock tree, routing, hold, the fast
corner and IR drop.
