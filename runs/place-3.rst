Place 3: stitched chains, and two synthesis trials on the CORDIC paths
=======================================================================

This record covers the runs between place-2 and the first full pass. All
were taken to global placement with eight threads or fewer, at the RTL of
commit b55d442 (the PD_EST scan outputs through clamps), with the flow
scripts of the working tree at the time: chain stitching and the first form
of the domain rule, committed with the fixes below in 33f5e4d.

Why the CORDIC adders were slow
-------------------------------

The worst path of place-2 ran from a CORDIC direction flop through a chain
of MAJ and OR cells, which is a ripple carry. A synthesis of ``cordic_bnd``
alone, timed without wires, shows why: every endpoint of the module arrives
between 770 and 812 ps, the micro-rotation registers as late as the
multiplies.

::

    cordic_bnd alone, SS, no wires      worst arrival (ps)
    forget_low_reg/D                    811.98
    cx[2]_reg/D                         808.62
    cy[12]_reg/D                        803.96
    high_x_reg/D                        800.31

ABC maps a module to the depth of its slowest path and then recovers area
on every shorter one, so a 30-bit add and subtract that could be mapped in
about ten levels is given the depth of the 26 x 9 forgetting multiply
beside it. With placement wires each of those levels takes two to three
times its unloaded delay.

Trials
------

=====================  =====================================  ==============================
trial                  change                                 result
=====================  =====================================  ==============================
ABC delay target       the flow's speed script with           cell area 21,881.4 um2 (450)
                       ``-D`` on ``&nf``, ``upsize`` and      and 21,880.6 um2 (650) against
                       ``dnsize``, at 450 and 650 ps          21,870.8 um2: no effect, since
                                                              a target below the module's
                                                              best depth is ignored
no area flow           ``&nf -F 0``                           ABC aborts (status 6)
stages as modules      each CORDIC micro-rotation a module    unit alone: stage registers
                       of its own, kept with the multipliers  596 ps instead of 809 ps;
                       through synthesis                      whole design 169,557 cells
                                                              (+11.8%), area +7.8%, global
                                                              placement WNS -1,523 ps, TNS
                                                              -538 ns
run5 (no change)       as committed                           global placement WNS -582 ps,
                                                              TNS -86.7 ns
=====================  =====================================  ==============================

The stage modules made the design larger and its placed timing worse, so
they were dropped. Run5's global placement, with the RTL of place-2 apart
from the scan clamps, reached -582 ps against -2,025 ps in place-2. We have
not isolated the cause of that difference; the flow changes between the two
(chain stitching and the domain rules) act after the placer's timing-driven
passes. Its worst path is the gain compensation of the boundary unit::

    u_est/u_qr  -582.4  -86022.9  529  u_est/u_qr/u_bnd/cx[18][6]_reg/QN -> u_est/u_qr/u_bnd/high_x[29]_reg/D
    u_est/u_bs   -88.2    -705.8   13  u_est/u_bs/u_mul.part[0][11]_reg/QN -> u_est/u_bs/product[45]_reg/D

Detailed placement of run5 failed
---------------------------------

::

    [ERROR DPL-0017] cannot place instance wire37992.

``wire37992`` is one of the buffers that repair put on the long net from the
``scan_in[10]`` pin at the west edge to the first flop of a PD_EST chain.
Every buffer of that net drives only PD_EST cells in the end, so the domain
rule of ``flow/region.tcl`` put them all in PD_EST and moved those on the
always-on side to the region's west edge, where they piled up (134% of a
10 um bin above the first history macro). The rule now also asks that a new
cell stand east of the always-on cells before it joins PD_EST, so the
buffers of such a net stay always-on on the always-on side. The same run
showed that chain 0's ports must be timed against ``clk_ring``, and that
false paths on the scan ports leave endpoints unconstrained, which
``check_setup`` reports; the functional modes now give the scan ports zero
delays instead.

Not run here: detailed placement of the fixed flow (run6 takes it on), the
fast corner, hold.
