Checks
======

``iqc`` is judged by the sign-off command, which covers the bench, gate-level
runs, equivalence, crossings, timing and layout. A few targets of the
specification fall outside it. We cover them with short scripts of our own,
which run from the repository root and write under ``build/checks/``.

Own checks
----------

=============================  ===============================================  ================================
script                         passes when                                      input
=============================  ===============================================  ================================
``scripts/xprop_reset.sh``     no output of ``iqc`` is unknown once the         RTL (``design.json``), or a
                               resets have acted                                netlist given as the argument
``scripts/clamp_sim.sh``       with every estimator output forced unknown       RTL, or a netlist with the list
                               while the clamps are on, no output goes          of ``PD_EST`` cells after
                               unknown and the TX outputs equal those of a run  placement
                               without the force
``scripts/est_off_sim.sh``     the supply-off runs of the bench (power, by      a netlist, then the runs
                               default) pass on a netlist, with the probes of   (plusargs) to make
                               ``tb/est_off.sv`` at its clamp cells
``scripts/clamp_points.py``    with ``--check``, ``tb/est_off_points.svh``      RTL
                               lists exactly the clamps of the RTL
``scripts/slvt_share.py``      SLVT cells are at most 32% of the standard       Verilog netlist or ``.odb``
                               cells
``scripts/scan_shift_sim.sh``  every chain of the listing shifts from           flat netlist and the flow's
                               ``scan_in[k]`` to ``scan_out[k]`` with its       chain listing
                               listed length and polarity
``scripts/branch_skew.sh``     at SS, TT and FF the ``clk_core`` branches       ``.odb`` with a clock tree,
                               differ by at most 40 ps and every port register  SPEF if there is one
                               lies within 50.9 ps of the mean arrival
``scripts/ir_maps.py``         the static drop of ``VDD``, ``VDD_EST`` and      ``NET.voltage.csv`` of a whole
                               ``VSS`` is at most 2.4% of 0.7 V                 sign-off run
``scripts/reset_loads.tcl``    the outputs of the core reset synchronizers      ``.odb`` (``IQC_ODB``)
                               reach, through buffers and inverters, only the
                               D pins of flops (and the clamp enable in
                               ``u_pwr``), so that no flop uses an
                               asynchronously asserted reset as data
=============================  ===============================================  ================================

The sign-off crossing check stops at the reset synchronizers, so it does
not see how their outputs are used. ``reset_loads.tcl`` covers that part.
It runs in CI on the placed database and in ``make own-checks`` on the
final one.

Each script exits non-zero on a failure, and also when a tool, a model or its
input is missing. ``est_off_sim.sh`` builds with Verilator, as sign-off
does, from cell models that Yosys writes from the typical RVT Liberty (the
clock gates are modelled by hand), and flattens every cell but the clamps
and the clock gate first. The other simulations need Icarus Verilog 13 or later,
because Icarus 12 leaves the delayed clock and data nets of the kit flop
models undriven. They read the kit cell models from
``$FLOW_HOME/platforms/asap7/verilog/stdcell/`` and the SRAM models from
``rtl/macros/`` in place. The kit has RVT models only, so a netlist is copied
to ``build/checks/`` with its LVT and SLVT masters renamed to RVT before it
is compiled.

With ``--stand-in`` instead of a netlist, the RTL is built with
``tests/clamp/estimator_stand_in.sv`` in place of the estimator. The stand-in
has the estimator's ports, drives its outputs unknown until its first reset
ends and idle values after that. We use it while the estimator RTL does not
elaborate in Icarus. At present Icarus 13 rejects the schedule tables of
``rtl/qr_sched_pkg.sv``, which are unpacked array parameters written with
member names in their assignment patterns, so the RTL runs check the
always-on side alone. The netlist runs are not affected.

The X-propagation and clamp benches run ``clk_ring`` at 250 MHz instead of
100 MHz. Ring accesses take most of a run, and the gate-level runs would
otherwise exceed a minute.
Both crossings into ``clk_core`` are handshakes through synchronizers, so the
ratio of the clocks does not change what the checks see. On a trial netlist
of the always-on side (about 30,000 cells) the X-propagation run took 25 to
28 s and the clamp simulation 38 to 40 s, its two runs in parallel.

Reset X-propagation
~~~~~~~~~~~~~~~~~~~

The bench ``tests/xprop/xprop_tb.sv`` holds ``rst_core_n`` and ``rst_ring_n``
low for 32 ring cycles with both clocks running, then releases them. Every
input is known from time zero, and TX and loopback strobes go on through the
reset. From the release on, every output is sampled on each falling edge of
``clk_core``, with one exception. Once the chains are stitched, each
``scan_out`` bit shows the last flop of its chain, which may have no reset,
so only ``scan_out[31:9]`` is sampled, and only while ``pwr_req`` and
``pwr_ack`` are both low, when the clamps hold the ``PD_EST`` chain ends.
The clamp bench samples ``scan_out`` in the same way. The bench then reads ``STATUS``, ``STICKY``, ``LB_COUNTS``,
``EST_COUNTS``, ``UPDATES``, ``ACTIVE0`` tap 0 I and ``RING_DROPS``, so that
their state shows on ``ring_out_data``. It powers the estimator up through
``pwr_req``, reads ``STATUS``, ``STICKY`` and ``EST_COUNTS`` while the
estimator runs, and powers it down.

A line is printed whenever an output turns unknown or its unknown value
changes, with a count per output at the end. The check also fails when a
ring access gets no response or ``pwr_ack`` does not follow ``pwr_req``.

It does not cover:

* registers that are not read, and any state that no output shows;
* a reset of one domain alone, and a reset in mid-traffic (the top-level
  bench tests those);
* ``shift`` mode and ``test_mode`` high.

Clamp simulation
~~~~~~~~~~~~~~~~

The bench ``tests/clamp/clamp_tb.sv`` runs twice, once with the estimator
outputs forced unknown and once without. After the reset the estimator is
powered up and then down through the ``pwr_req`` and ``pwr_ack`` handshake.
Once ``pwr_ack`` is low and ``STATUS`` shows the clamps on, the forced run
forces every estimator output to X. Both runs then write tap 0 (I and Q) and
the DC term (I) of both shadow banks over the ring, swap both banks through
``CORR_CTRL``, read two coefficients back from ``ACTIVE0`` and ``ACTIVE1``,
and read ``STICKY`` and ``STATUS``. The force is released while the clamps
are still on. Both chains carry random TX samples within a quarter of full
scale throughout.

The forced nets are found by ``tests/clamp/estimator_forces.py``:

* in the RTL and in a hierarchical netlist, the output ports of ``u_est``;
* in a flat netlist, every net that a cell of ``PD_EST`` drives and
  another cell, an ``assign`` or an output port reads. The log names every
  clamp cell of ``u_iso`` whose input is not among them.

A cell belongs to ``PD_EST`` by its name (``u_est/...``) in a synthesized
netlist. After placement the tools have added buffers in the domain under
other names, so ``make own-checks`` first lists the members of the
``PD_EST`` group and the fixed cells inside its region from the database
(``scripts/estimator_cells.tcl``) and passes the list to the script. On
run13's global route the name rule found 6,227 nets to force, most of them
inside the domain, and reached 35 of the 82 clamps directly, while the list
gave 84 crossing nets and reached 75 clamps directly. The seven others sat
behind always-on hold buffers, a fault that ``check_floorplan.py`` now
reports (see the floorplan notes).

The check passes when neither run shows an unknown output or an error and the
TX strobes and samples of both chains are equal in every cycle of the two
runs. A mismatch prints the first differing lines of
``build/checks/clamp/idle.trace`` and ``forced.trace``.

It does not cover:

* the cycles between the clamp enable and the fall of ``pwr_ack``, which are
  not forced;
* the estimator itself, which is idle (intake off) in both runs;
* feedthrough nets of ``u_est`` that no estimator cell drives;
* ``shift`` mode, where ``test_mode`` holds the clamps open.

SLVT share
~~~~~~~~~~

``scripts/slvt_share.py`` counts the instances of each master and takes the
SLVT share over the standard cells (masters ending in ``_ASAP7_75t_R``,
``_L`` or ``_SL``). Fill, tap and decap cells (``FILLER*``, ``TAPCELL*``,
``DECAP*``) are left out because they carry no logic and the final Verilog
omits some of them. Macros are left out too. A hierarchical netlist is
counted through its instances, and an ``.odb`` is read with a small Tcl run
of ``openroad``. The script exits with 1 above the limit and with 2 when it
cannot read its input. It counts cells, not area or leakage.

Scan shift
~~~~~~~~~~

``scripts/scan_shift_sim.sh NETLIST CHAINS`` takes a flat netlist written
from the database and the chain listing that the flow writes with it
(``scan_chains.txt``). The listing has one block per chain, a header
``chain <index> <domain> <length>`` followed by the flop instances in shift
order, from ``scan_in`` to ``scan_out``.

==========  ==========  ==================================  ===================================
chains      domain      clock                               chain end
==========  ==========  ==================================  ===================================
0           ``RING``    ``clk_ring``                        ``scan_out[0]``
1 to 8      ``AON``     ``clk_core``                        ``scan_out[1]`` to ``scan_out[8]``
9 to 31     ``PD_EST``  ``clk_core`` through ``u_est_cg``   AND2 clamp of ``u_iso``, then
                                                            ``scan_out[9]`` to ``scan_out[31]``
==========  ==========  ==================================  ===================================

Before anything is simulated, the listing is checked against the netlist. The
check fails when:

* a line of the listing is not understood, a chain of 0 to 31 is missing or
  listed twice, or a header's length differs from the flops listed under it;
* a chain holds more than 600 flops;
* a header's domain does not match its index;
* a listed flop is not in the netlist, is not an ``SDFH`` scan flop, or is
  listed in two chains;
* a flop of a ``PD_EST`` chain lies outside ``u_est``, or a flop of another
  chain inside it;
* a flop's clock does not lead back, through buffers, inverters and clock
  gates, to ``clk_ring`` for chain 0 and to ``clk_core`` for the others;
* a scan flop of the netlist is in no chain.

The bench ``tests/scan/scan_tb.sv`` then holds ``scan_en`` and ``test_mode``
high and shifts a pseudo-random word (seed 1) into ``scan_in`` for the length
of the longest chain plus 64 cycles. Both clocks run at 100 MHz, ``clk_ring``
a quarter period behind ``clk_core``. Each chain's input changes and its
output is recorded on the falling edge of its own clock. An ``SDFH`` flop has
only ``QN``, so a chain of L flops must return its stream delayed by L
cycles, inverted when L is odd. Every bit from cycle L on is compared. A
failing chain is reported with the delay and polarity that it does show, or
as stuck when its output keeps one value (0, 1 or x).

The resets are held asserted through the whole shift. ``test_mode`` keeps the
estimator reset off and the clamps and the estimator clock gate open, and the
scan flops have no reset, so the resets do not reach the chains. Held resets
keep the reset synchronizers, which are in no chain, at a known value.

Only the shift cone is simulated, which is every cell that reaches a scan
output other than through the ``D`` pin of a scan flop. Those ``D`` pins are
left undriven. With ``SE`` high the kit model ignores ``D``, and with ``SE``
low or unknown the flop turns unknown, so the cut can make a chain fail but
never pass. On the trial netlist below, the shift of the cone took 77 to
85 s instead of about 4 minutes for the whole netlist, and the traces of
the two runs were identical.

The check was first tried on a trial netlist from the detailed placement
of run place-2, in which every scan flop read its own ``QN`` on ``SI`` and
``SE`` was tied low, stitched by ``tests/checks_bad/scan_stitch.py``. That
script takes the flops of each domain in name order and adds the chain-end
buffers and clamps, and it serves such trials alone. The flow's own
netlist and listing were first checked on run13's global route database.
The listing has the database's names, which escape brackets, so the
script reads them without the escapes.

===================  ==============================  ===========================  ===========================
item                 trial (place-2)                 run13, global route          run15, final netlist
===================  ==============================  ===========================  ===========================
flops per domain     235 ``RING``, 3,895 ``AON``,    17,818 in all                17,818 in all
                     12,863 ``PD_EST``
chain lengths        235, 486 to 487, 559 to 560     235 to 596                   235 to 596
shift                624 cycles                      660 cycles                   660 cycles
shift cone           18,339 of 157,828 cells         35,908 of 162,117 cells      35,835 of 157,244 cells
run time             1 min 39 s to 1 min 44 s        13 s compile, 102 s shift    6 s compile, 80 s shift
result               32 of 32 chains, ``SCAN PASS``  32 of 32, ``SCAN PASS``      32 of 32, ``SCAN PASS``
===================  ==============================  ===========================  ===========================

On run18's final netlist the check failed at compile time: Icarus found
24 drivers on ``scan_out``, because 23 clamp output nets kept the scan
ports' names when the port buffers went in (fixed in the stitching, commit
7aa76b0). The clamp and reset simulations stopped the same way. On run19's
final netlist (commit 8597557, with that fix) the check compiled in 7 s,
shifted 658 cycles in 70 s through 32 chains of 233 to 594 flops (17,780
scan flops, 35,888 of 156,105 cells in the shift cone) and passed, and the
clamp and reset simulations passed too (``runs/route-4.rst``).

The first trial stitch left ``SE`` of the synthesis clock gates tied low, as
synthesis writes it. In shift such a gate passes the clock only when its
functional enable is known and high. 24 of the 32 chains failed, 23 of them
stuck at x. The stitching step must connect ``SE`` of every clock gate (220
from synthesis, besides ``u_est_cg``) to ``scan_en``.

It does not cover:

* capture (``scan_en`` low with ``test_mode`` high) and the paths into ``D``;
* shift timing, because the simulation has no delays, so hold on the chain
  links is left to the timing sign-off of ``shift`` mode;
* chain order and wire length.

Clock branch skew
~~~~~~~~~~~~~~~~~

``clk_core`` runs from its port to the domain boundary and splits there into
the always-on branch and the estimator branch below ``u_est_cg``.
``scripts/branch_skew.tcl`` runs in ``openroad`` on a database with a clock
tree, one corner per session, with the database, the corner (``slow``,
``typical`` or ``fast``) and an optional SPEF file given in ``IQC_ODB``,
``IQC_CORNER`` and ``IQC_SPEF``. ``scripts/branch_skew.sh ODB [SPEF |
SPEF_DIR]`` runs the three corners and prints one table. A SPEF folder holds
``SS.spef``, ``TT.spef`` and ``FF.spef``, as the sign-off run names them.

Each session reads the platform's NLDM Liberty of its corner (slow: the WC
set at SS, typical: TC at TT, fast: BC at FF) in LVT, RVT and SLVT, and the
typical views of the two SRAM macros. It reads ``constraints/iqc_func.sdc``
with ``::clock_tree_built`` set and makes every clock propagated. Without
SPEF, wires are estimated from placement with the platform's layer RC.

For every ``clk_core`` register, SRAM macros included, the script takes the
late arrival of the rising edge at its clock pin, with the SDC's derates.
Registers under ``u_est/`` form the estimator branch, all others the
always-on branch. Port registers are those that a TX or loopback input
reaches, or that reach a TX output, through logic alone (166 in the trial).
The check fails when the two branch means differ by more than 40 ps, or when
a port register lies more than 50.9 ps from the mean over all ``clk_core``
registers.

The flow has no clock tree yet. For a trial we ran ``clock_tree_synthesis``
on the place-2 database in ``build/checks/`` (SS Liberty, ``BUFx4`` and ``BUFx8``, sink
clustering, no legalization or repair afterwards), so the figures below
describe that tree, not the flow's. The difference is estimator mean less
always-on mean.

=========  =========  =========  ==========  =========  =========  ==========  ==================
corner     always-on  estimator  difference  min        max        worst port  verdict
           (ps)       (ps)       (ps)        (ps)       (ps)       (ps)
=========  =========  =========  ==========  =========  =========  ==========  ==================
slow       1105.5     1031.7     -73.8       904.7      1173.3     68.1        fails both limits
typical    759.1      740.5      -18.6       649.0      805.9      20.1        passes
fast       562.8      573.2      10.4        501.0      604.1      20.4        passes
=========  =========  =========  ==========  =========  =========  ==========  ==================

The difference changes sign between the slow and the fast corner, so a tree
balanced at one corner can miss the limit at another. Each session took 1.5
to 2 minutes, 5 min 32 s for the three. On the place-2 database without a
tree, the typical arrivals spread from 2.3 to 40.1 ns (the estimator gate
drives 7,549 flops unbuffered) and the check fails as it should.

It has not been run on the flow's ``4_1_cts.odb`` or ``6_final.odb`` or with
SPEF, because none exists yet. The hold and setup effects of the skew are
left to the timing sign-off.

IR-drop maps
~~~~~~~~~~~~

A whole sign-off run writes the static drop of each supply net to
``build/signoff/iqc/ir/NET.voltage.csv``, one row for each segment and pin.
``scripts/ir_maps.py [FOLDER]`` reads ``VDD``, ``VDD_EST`` and ``VSS`` from
that folder, prints the worst drop of each as a share of 0.7 V, and draws a
map of each rail to ``build/checks/ir/NET.png``.

The specification allows 3% at 1.25 times the peak workload. Static drop is
linear in current, so at the peak workload, which the sign-off run uses, the
limit is 2.4% (16.8 mV). The drop of a power rail is 0.7 V less the node
voltage, and that of ``VSS`` is the node voltage. A node more than 1 mV
above the supply or below ground fails the check, because it points to
another corner or a wrong file.

The sign-off command's help names the files but not their columns. The
script accepts a header with one voltage column (``Voltage`` or ``V``) and
either ``X`` and ``Y`` (also ``X location``, ``Y location``) for a node or
``X0``, ``Y0``, ``X1``, ``Y1`` for a segment, whose midpoint is then used.
Units in parentheses may be um, V or mV. Instance, terminal and layer
columns are kept for the node tables, and other columns are ignored. Any
other header, a row that does not parse, an empty file and a missing rail
fail the check. Run25's sign-off wrote ``Instance,Terminal,Layer,X
location,Y location,Voltage``, one row per cell supply pin.

Each map spans the extent of the nodes of all three rails, 1200 pixels wide.
A pixel shows the worst drop of the nodes in it, spread up to 30 um into
empty pixels. The colour scale is fixed, from blue at no drop through green
and yellow to red at the limit, with white above the limit and grey where
there is no node. A strip under the map repeats the scale with a tick every
1 mV.

With ``--views FOLDER`` (``make views-ir``) the script writes the hand-off
views instead: the map over the die, with the bump sources in black, a node
table ``NET.nodes.csv`` sorted by drop, and ``NET.sources.csv``. The die
and its database units come from the ``DIEAREA`` and ``UNITS`` lines of the
sign-off run's ``layout/final.def`` (or ``--def``). The sources come from
the ``set ::so::sources`` line of the run's ``NET.tcl``, which must occur
once, parse whole and place every source inside the die. Nothing is written
when a rail, its sources or the DEF fail to read.

The script was run on the files of ``tests/cases/ir/`` (nodes about 41 by
20 um apart, ``VSS`` written as segments with its voltage in mV, two or three
sources for each rail and a die of 412 x 103 um in
``tests/cases/layout/final.def``), and on run25's sign-off results, which
it read in 7 s as a check and in 13 s as views:

==============  =========  =======  ==========  =====  ==============
input           rail       nodes    worst (mV)  share  at (um)
==============  =========  =======  ==========  =====  ==============
cases           VDD        66       10.68       1.53%  124.40, 41.40
cases           VDD_EST    36       13.46       1.92%  328.40, 61.60
cases           VSS        55       10.28       1.47%  246.80, 51.50
run25 sign-off  VDD        82,425   5.52        0.79%  63.07, 67.50
run25 sign-off  VDD_EST    235,934  12.73       1.82%  91.98, 21.44
run25 sign-off  VSS        318,359  10.62       1.52%  288.22, 51.39
==============  =========  =======  ==========  =====  ==============

The run25 figures equal those of the sign-off report. Current density
(``NET.current.csv``) is not checked.

Seen to fail
~~~~~~~~~~~~

The patches in ``tests/checks_bad/`` are applied to a copy of the repository
(``patch -p1``), and the script is run there with ``--stand-in``.

======================================  ===============  ==============================================
bad input                               script           result
======================================  ===============  ==============================================
``scan_out_undriven.patch``             xprop_reset.sh   ``X 130 ns: scan_out[31:9] = zzzzzz``, XPROP FAIL
``pwr_ack_reset_removed.patch``         xprop_reset.sh   ``X 144 ns: pwr_ack = x``, XPROP FAIL
``idle_clamp_removed.patch``            clamp_sim.sh     forced run ``X 1528 ns: ring_out_data = 3X``
                                                         (the ``STATUS`` read), idle run passes,
                                                         CLAMP FAIL
``swap_clamp_removed.patch``            clamp_sim.sh     ``tx0_out_iq`` unknown from 161 ns in both
                                                         runs, since the stand-in is unknown before
                                                         its first reset, CLAMP FAIL
``slvt_heavy.v``                        slvt_share.py    40.0% SLVT, exit 1
Icarus 12 first on ``PATH``             both             "Icarus Verilog 13 or later is needed", exit 1
``FLOW_HOME`` unset, missing netlist    both             FAIL, exit 1
``openroad`` missing, damaged ``.odb``  slvt_share.py    exit 2
floorplan database of a4e588d           reset_loads.tcl  ``u_rst_core_ring/rst_reg: 70 loads other than
                                                         registered copies``, exit 1
missing ``.odb``                        reset_loads.tcl  exit 1
======================================  ===============  ==============================================

The database of the ``reset_loads.tcl`` row is ``make floorplan`` at commit
a4e588d, whose ring hop and power handshake used the clk_ring core reset
synchronizer's output as data.

The scan, skew and IR checks were run on bad inputs of their own. The scan
patches apply to ``tests/cases/scan_small.v`` and its listing, and the IR
patches to ``tests/cases/ir/``, in a copy of the repository. The damaged
copies of run25's ``ir`` folder link its other files. The generators run on
the trial inputs described above, ``scan_stitch.py`` on the netlist written
from the place-2 database and ``skew_est_delay.tcl`` (with ``IQC_ODB`` and
``IQC_OUT``) on the trial clock tree.

=======================================  ==================  ==============================================
bad input                                script              result
=======================================  ==================  ==============================================
``scan_link_skipped.patch``              scan_shift_sim.sh   ``chain 11: scan_out[11] matches the stream
                                                             delayed by 3 cycles, inverted`` (listed 4),
                                                             SCAN FAIL
``scan_clamp_closed.patch``              scan_shift_sim.sh   ``scan_out[9]`` to ``scan_out[31]`` stay 0,
                                                             SCAN FAIL
``scan_in_open.patch``                   scan_shift_sim.sh   ``chain 5: scan_out[5] stays x after cycle 2``,
                                                             SCAN FAIL
``scan_listing_missing_flop.patch``      scan_shift_sim.sh   ``u_corr0/s6_9_reg is not in the netlist`` and
                                                             ``u_corr0/s6_1_reg`` in no chain, SCAN FAIL
``scan_listing_wrong_domain.patch``      scan_shift_sim.sh   ``chain 9 is listed as AON, but chain 9 belongs
                                                             to PD_EST``, SCAN FAIL
``scan_stitch.py --long``                scan_shift_sim.sh   ``chain 9: 601 flops, the limit is 1 to 600``,
                                                             SCAN FAIL
``scan_stitch.py --gates-tied``          scan_shift_sim.sh   23 chains stay x and chain 5 differs, 8 of 32
                                                             shift as listed, SCAN FAIL
``skew_est_delay.tcl``                   branch_skew.sh      six ``BUFx4`` after ``u_est_cg``: difference
                                                             107.0 to 109.7 ps and a port register up to
                                                             98.4 ps from the mean, so typical and fast
                                                             fail too, SKEW FAIL
``ir_over_limit.patch``                  ir_maps.py          ``VDD_EST`` 18.50 mV, 2.64%, IR FAIL
``ir_unparsed_line.patch``               ir_maps.py          ``VSS.voltage.csv:12: line not understood``,
                                                             IR FAIL
``ir_unknown_header.patch``              ir_maps.py          ``unknown header`` for ``VDD``, IR FAIL
empty, header-only or missing ``VSS``    ir_maps.py          ``is empty``, ``has no rows``, ``cannot read``,
file                                                         IR FAIL
``ir_sources_unparsed.patch``            make views-ir       ``VSS.tcl: sources not understood``, IR FAIL,
                                                             no views written (the check alone passes)
run25's ``ir`` folder with ``VSS``       make views-ir       ``cannot read``, ``is empty``,
missing, ``VDD_EST`` empty, ``VSS``                          ``has no rows``,
header only or ``VDD`` cut short                             ``3 fields, the header has 6``,
                                                             IR FAIL, no views written
run25's ``ir`` folder without            make views-ir       ``cannot read`` (``VDD_EST.tcl``),
``VDD_EST.tcl``, without the sources                         ``0 lines set ::so::sources``,
line of ``VDD.tcl``, or without                              ``cannot read`` (``final.def``),
``layout/final.def``                                         IR FAIL, no views written
truncated netlist, missing listing or    scan_shift_sim.sh   "module body not found", "missing chain
``FLOW_HOME`` unset                                          listing", "FLOW_HOME is not set", exit 1
missing database                         branch_skew.sh      ``missing database``, exit 1
=======================================  ==================  ==============================================
