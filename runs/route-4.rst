Route 4: run19 (new synthesis, scan output fix) and hold repair after routing
==============================================================================

Run18's sign-off failed on hold at FF (-2.8 ps, 5 endpoints), one clock pin
over the slew limit, one 128-load net over the slew limit, 23 loops at the
PD_EST scan outputs, and the rtl check on the old synthesis
(``runs/route-3.rst``). Run19 carries the fixes for all but hold: the
synthesis of fad6e37, the scan output nets of 7aa76b0, the 20% slew margin
of a62a534 and the far clock sink buffers of 65a5df2. This record covers
run19 and the hold repair on the routed database that the ECO stage now
makes.

Run19
-----

A clean clone, started from an empty build at c5a7b20 and brought to
15faa4f before the clock tree stage (flow changes in between: the far clock
sink buffers only). The stages ran by ``make`` one target at a time.

=============  ==========================================================
stage          result
=============  ==========================================================
synthesis      140,131 cells (flops keep their RTL names)
floorplan      the fixed outline, 54.19% utilization
placement      15 min 39 s for synthesis and placement together
clock tree     6 far-sink buffers (``upd_chain_reg`` and the estimator's
               clock gate among them); branch means 768.5 and 741.6 ps at
               SS; after repair setup -3.6 ps, hold -26.3 ps with 13,344
               hold buffers (the repair stalled on
               ``u_cfg/cfg_align_taps[84]_reg/SI`` for 2,500 iterations)
global route   no overflow, 25.46% of the resources; setup -27.2 to
               +1.6 ps; hold -38.8 to +6.7 ps with 2,889 hold buffers, no
               endpoint under zero (margin 10 ps); 28 min 42 s at 12
               threads, 5.4 GB
=============  ==========================================================

Hold repair on the routed database
----------------------------------

``flow/eco_hold.tcl`` (commit 777047a) runs after the Vt swaps of the ECO
stage, on the same extracted parasitics. Each endpoint under the 5 ps hold
margin at FF gets a ``BUFx2_ASAP7_75t_R`` in front of its pin by
``insert_buffer``, unless its setup slack would drop under the setup
margin. The new cells join their domain and are legalized with every
other cell locked; the nets whose pins changed lose their wires; an
incremental global route and the detailed router connect them again.

On run18's routed database (after the swaps), the insertion step:

========================  ==========================================
endpoints under 5 ps      93 (worst -2.8 ps, ``update_x[319]_reg/D``)
buffers                   93, one per endpoint, none refused for setup
hold at those endpoints   +8.3 to +23.4 ps after the buffer
worst hold after          +3.7 ps (an endpoint not in the list)
setup change              -22 to -38 ps at the buffered endpoints,
                          whose slack stayed above 170 ps; worst
                          setup unchanged (+0.3 ps)
========================  ==========================================

The buffers' new nets are timed without wires until the next extraction.
The routing step of that test was stopped in the detailed router's first
pass (10% with 0 violations after 6 min 44 s at 4 threads, 23 GB), to free
memory for run19's detailed route: the router visits the whole die even
when only the touched nets lack wires.

Run19 detailed route and ECO
----------------------------

Detailed routing (``make route``, 10 threads) took 1 h 46 min 47 s, with a
peak of 48.9 GB resident (the machine has 47 GB and a 24 GB swap file).
Violations after each pass: 38,035, 4,893, 3,548, 135, 34, 27, 27, 0; the
first three passes took 24, 31 and 21 minutes.

The ECO stage (``make signoff`` at commit dc8968b, 10 threads), with the
flow's extraction at SS and FF:

==========================  ==============  ==============
run19, func                 before ECO      after Vt swaps
==========================  ==============  ==============
worst setup (SS)            -33.3 ps        -30.7 ps
total setup                 -375.3 ps       -121.6 ps
worst hold (FF)             -0.3 ps         -0.3 ps
swaps kept, undone          -               34, 25
SLVT share                  -               22.9% of 156,105 cells
==========================  ==============  ==============

The hold step found 18 endpoints under the 5 ps margin (worst -0.3 ps, an
input of the R store's register file) and put one buffer in front of each;
none was refused for setup. Its detailed route is in the next section.

The setup miss is one path family: ``u_cfg/cfg_sqrt_lambda[16]_reg`` in
the always-on configuration registers to ``u_est/u_qr/u_rstore/high_re[*]``
(6 endpoints from -30.7 to -7.6 ps at SS in the flow's extraction). Its
data leaves the register at 828 ps, crosses to the estimator through four
buffers with 30 and 44 ps of wire between them, and reaches a
``BUFx10`` (``u_est/u_qr/place8571``) that drives 74 loads over 58.6 fF:
the farthest load sees 305 ps of slew and 101 ps of wire. The limit is
320 ps and the repair aims at 256 ps (20% margin), so neither the global
route's repair nor the swaps saw a reason to split the net; the routed
wire is longer than the global route's estimate. The estimator's clock
gate enable ``u_est/u_lb/_10368_/ENA``, the worst path at the global
route's repair (-27.2 ps), is at +2.0 ps here.

Hold buffers on run19's routed database
---------------------------------------

The 18 buffers were legalized with every other cell locked and the 36 nets
they touched lost their wires. The detailed router's first pass (pin
access again, then the whole die at 10 threads, 45 GB) left 1,077
violations, and its second pass (24 minutes) 1,025. All were metal spacing
on M1 and M2 between the rails (``VDD``, ``VSS``) and nets that the ECO did
not touch, spread over the whole die (x from 0 to 330 um), none on a
buffer's net. The same routes had 0 violations at the end of the routing
stage. The run was stopped there.

Of the 1,025 left after the second pass, 654 involve a clock net (the
tree's nets carry its double-spacing rule), 286 others are between a
signal net and a rail, 64 between a net and a cell, and 21 between two
signal nets. Why the router reads spacing violations in routes it wrote
itself is not known; the clock nets' rule is the first suspect. Commit 8597557 turns the repair off by default
(``IQC_ECO_HOLD_REPAIR = 0``): the step then only lists the endpoints under
the margin, and the database goes to the finish stage unchanged. Run19's
sign-off ran on that database.
