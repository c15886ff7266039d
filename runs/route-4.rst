Route 4: run19 (new synthesis, scan output fix) and hold repair after routing
==============================================================================

Run18's sign-off failed on hold at FF (-2.8 ps, 5 endpoints), one clock pin
over the slew limit, one 128-load net over the slew limit, 23 loops at the
PD_EST scan outputs, and the rtl check on the old synthesis
(``runs/route-3.rst``). Run19 carries the fixes for all but hold: the
synthesis of fad6e37, the scan output nets of 7aa76b0, the 20% slew margin
of a62a534 and the far clock sink buffers of 65a5df2. This record covers
run19, the hold repair on the routed database that was added to the ECO
stage (and turned off after run19), and run20's global route.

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

Run19 sign-off
--------------

``make signoff`` at commit 8597557 (the ECO stage again with the hold
repair off, the finish stages, ``signoff run signoff/iqc.toml`` whole and
the project's own checks) took 50 min 24 s at 10 threads. The sign-off
verdict:

    SIGNOFF FAIL iqc (not signed off): 21 passed; failed: equiv, rtl,
    structure, clocks; open: slack, electrical; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults, record

equiv, rtl, structure and clocks failed only on their pending rows
("nothing fails under the pending row ...: remove the row"): the 23 scan
output loops, the renamed flops and the far clock pin of run18 are gone.
The rows were removed. A run of those four checks alone on the same
results with the new ``signoff/pending`` (``signoff run signoff/iqc.toml
--only structure,equiv,rtl,clocks``) passed all four: structure 6 of 6,
equiv 6 of 6, rtl 7 of 7, clocks 24 of 24. Its rtl note says that 91 of
54,468 compare points (the top bits of the correctors' taps among them)
rest on 20,000 random cycles rather than a proof, and equiv and rtl
compare only with ``scan_en`` and ``test_mode`` at 0. The lock is N/A
because the run was made in a clone outside the project folder.

=====================  ===========  ===========  ===========
worst slack, func      SS           TT           FF
=====================  ===========  ===========  ===========
setup                  -30.7 ps     +180.7 ps    +284.8 ps
hold                   +10.2 ps     +5.4 ps      -0.3 ps
=====================  ===========  ===========  ===========

func_estoff has the same figures; shift has setup +614.0, +735.7 and
+803.7 ps and the same hold. The setup miss is 13 endpoints (-121.6 ps in
all), the path family of the ECO section; the hold miss is
``u_est/u_qr/u_rstore/u_sram.wdata_in[14]_reg`` to the register file's
``wdata_in[14]`` (one endpoint), the first endpoint that the ECO's hold
step listed at -0.3 ps. Slew is over 320 ps on 13 pins at TT (322.2 ps)
and 32 at FF (345.4 ps) in every mode, all loads in ``u_rstore`` of the
74-load net of the setup miss; SS and capacitance pass.

Other figures of the run (``runs/signoff.csv``): 140,122 cells in
synthesis as the check counts them, cell area 21,386.6 um2, wire length
787,966 um, power 83.2 mW.

The project's own checks, on the final netlist and database:

==================  ===========================================================
scan shift          32 of 32 chains shift as listed (233 to 594 flops, 658
                    cycles, 70 s): SCAN PASS
clamp simulation    82 PD_EST outputs forced unknown: 0 unknown output samples,
                    TX outputs identical to the idle run over 1,404 cycles:
                    CLAMP PASS
reset simulation    0 unknown output samples: XPROP PASS
SLVT share          22.9% of 156,096 cells: SLVT PASS
floorplan           54.24% utilization (plan 54.19%), 0 cells in halos or the
                    gap, 0 cells on the wrong supply, 82 clamp inputs read
                    PD_EST and no other always-on cell: clean
branch skew         differences 15.7, 14.5, 13.1 ps at SS, TT, FF (limit 40);
                    worst port register 26.2, 21.5, 18.6 ps from the mean
                    (limit 50.9): SKEW PASS
IR maps             VDD 0.78%, VDD_EST 1.82%, VSS 1.51% (limit 2.4%): IR PASS
==================  ===========================================================

The layout picture is ``runs/route-4.png`` (``make picture`` on the final
database) and the drop maps ``runs/route-4-ir-*.png``.

Run20: setup margin at global route
-----------------------------------

Commit 45e4269 makes the global route's repair aim at 40 ps of setup
(``IQC_ROUTE_SETUP_MARGIN``; the clock tree stage keeps 0), from the losses
between the global route's estimate and the routed extraction: 18 ps in
run18, 35 ps in run19. Run20 is a clean clone at that change with run19's
results through the clock tree, taken by content hash (the change touches
only the routing stage). Its global route (4 threads, 1 h 6 min, paused
for about 24 minutes while run19's ECO routed): no overflow (25.46%),
setup from -27.2 ps to +40.0 ps on 168 endpoints with 280 resized cells,
10 buffers and 1 clone; hold +6.7 ps (2,893 hold buffers, margin 10 ps, no
endpoint under zero). It has not been routed.

A trial on the same clock tree (run20b, not committed) added
``set_max_fanout 32`` for the global route's repair. repair_design then
put 586 buffers on 425 nets (418 over the limit, +0.2% area), setup at
the start of the timing repair was -293.8 ps on 1,035 endpoints
(``u_cfg/hs_rdata[17]_reg/D`` first), and the repair ended at -21.3 ps
instead of +40.0 ps. A limit on every net is therefore not the fix for
the 74-load net; the trial was stopped in its hold repair.

Not done
--------

- Run20's detailed route, ECO and sign-off: whether 40 ps at global route
  brings setup at SS and the slew of the 74-load net within their limits
  after routing is not known.
- The 74-load net: run20's global route left it as it was (75 pins on one
  ``BUFx10``), so its slew at TT and FF after routing may stay over the
  limit even if setup is met. 418 signal nets of run19's final database
  have more than 32 loads; a limit of 32 on all of them cost 61 ps of
  setup at global route (run20b above), so a split of the few long nets
  that break the slew limit after routing, or a tighter slew margin, is
  to be judged at global route.
- Hold buffers on the routed database: the incremental route did not
  converge (see above). Both the route stage's and the ECO's databases
  carry the same 405 clock nets with the tree's non-default rules, so a
  rule lost between the two is not the cause; the cause is not found.
- ``make signoff`` from an empty build in one go (about 4.5 hours here).
