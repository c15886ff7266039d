# iqc: transmit IQ-imbalance and LO-leakage corrector

`iqc` corrects the IQ imbalance and LO leakage of two transmit chains of a
small-cell radio. An always-on corrector per chain adds seven conjugate taps
and a DC term to every 16-bit complex sample at 122.88 MSPS. A QR-RLS
estimator on its own switched supply compares the loopback with the
transmitted samples, solves for the residual impairment and loads new
coefficients into the correctors. The block is one flat level in ASAP7 at
983.04 MHz (1017.2 ps), with nine SRAM macros.

![Placed instances by unit in run26's final database: correctors in blue and green, the QR array in red, back-substitution in yellow, the rest of the estimator in purple, always-on control and top-level buffers in grey, SRAM macros in black](runs/route-9.png)

The specification is in `doc/` (start with `doc/plan.rst` and
`doc/interface.rst`; `doc/integration.rst` has the notes for the chip level), the RTL in `rtl/`, the reference model in `model/`, the
testbench in `tb/`, constraints in `constraints/`, the flow in `flow/` and
the run records in `runs/`.

## Targets and results

Figures come from the runs named in the last column; `runs/` has the
records. "Open" means not met or not measured yet.

| target (specification) | limit | measured | run, commit | state |
|---|---|---|---|---|
| corrector latency, port register to port register | at most 14 cycles, constant | 12 cycles, spread 0 | sign-off bench, 38a1d53 | met |
| TX throughput, per chain | 8 cycles a sample | 8 | sign-off bench, 38a1d53 | met |
| array update interval | at most 56 cycles | 56 (two rotation units) | sign-off bench, 38a1d53 | met |
| residual image after calibration | -50 dBc | -60.0 dBc (bench, 320 updates); -65 to -74 dBc (model studies) | sign-off bench 38a1d53; `model/studies.py` c3ee4e7 | met in simulation |
| residual LO leakage after calibration | -50 dBFS | -55.3 dBFS (bench); -65 to -70 dBFS (model) | as above | met in simulation |
| testbench, 12 runs | all pass | 12 of 12; the 4 runs with the estimator supply off (extra bench) pass too | sign-off bench, 38a1d53; so-bench1 and so-mutants2 on 6f13d30 (`doc/verification.rst`, "Estimator supply off") | met |
| mutants | 26 of 30, 14 of 20 control | 28 of 30 with the supply-off runs (26 of 30 by the design's own bench, which binds at a release); control 20 of 20, two more proved equivalent | so-mutants2 on 6f13d30 (`doc/verification.rst`, "Mutants") | met |
| RTL coverage, all bench runs | 90% of lines and of branches | 98.4% of lines, 98.3% of branches, one point excluded | sign-off coverage, 38a1d53 | met |
| utilization as specified (scan-inserted cell area over free area) | 54 +/- 1% | 54.24% on the final database (`check_floorplan.py`) | run26, 4174a3f | met |
| die outline, fixed at RTL freeze | strip, 4:1; at most 41,666 um2 (408.24 x 102.06 um) | 41,665 um2, 408.24 x 102.06 um, fixed with the slice edges in `flow/config.mk` (outline from run9, 48d7be8) | run26 sign-off, d20a96b | met |
| SLVT share | at most 32% of cells | 22.6% of the final database's cells | run26, 4174a3f | met |
| scan chains | one domain each, at most 600 flops | 32 chains of 233 to 594 flops (1 clk_ring, 8 always-on, 23 PD_EST); all 32 shift as listed on the final netlist, 658 cycles (`scan_shift_sim.sh`) | run26, 4174a3f | met |
| setup at SS in func, placed | WNS no worse than -51 ps | +50.3 ps worst slack after detailed placement, no failing endpoint (func constraints); +60.9 ps with the flow's constraints | run9 4c9d50c; run11 eef96bc | met |
| setup, every mode and corner | no negative slack | +18.9 ps at SS, +243.6 ps at TT, +305.3 ps at FF in func; run25 had +11.9 ps at SS on the same netlist | run26 sign-off, d20a96b | met |
| clock trees: branches within 40 ps, port registers within 50.9 ps | SS, TT, FF | branch differences 11.0, 10.8 and 9.9 ps at SS, TT and FF; worst port register 21.9, 18.3 and 15.9 ps from the mean (`branch_skew.sh` on the sign-off SPEF); sign-off clocks check 24 of 24 (clock slew 53.6 ps against 60) | run26 sign-off, d20a96b | met |
| hold, port skew | clean | hold +13.4 ps at SS, +7.5 ps at TT, +2.6 ps at FF; worst port skew 41.4 ps against 50.9 ps; run25 had +2.9 ps at FF | run26 sign-off, d20a96b | met |
| slew and capacitance, every mode and corner | within Liberty and SDC limits | worst slew 284.5 ps at SS, 251.9 ps at TT, 266.2 ps at FF against 320 ps; capacitance 13.7 fF at worst against 23.0 fF; run24 had 363.0 ps at SS on one net (`runs/route-7.rst`) | run26 sign-off, d20a96b | met |
| static IR drop, VDD, VDD_EST and VSS | 3% at 1.25 x peak (2.4% at peak) | VDD 0.79%, VDD_EST 1.82%, VSS 1.52% | run26 sign-off, d20a96b | met |
| clamp simulation on the final netlist | passes | TX outputs identical over 1,404 cycles with all 82 PD_EST outputs forced unknown, no unknown output; supply-off bench (`power` run, clamp inputs opposite and random) passes; reset simulation: no unknown output | run26, 4174a3f | met |
| no always-on cell reads PD_EST without a clamp | none | none on the final database (`check_floorplan.py`) | run26, 4174a3f | met |
| layout: DRC, LVS, routing | clean | 0 router violations; sign-off DRC, LVS (metal traced to pins; the kit has no device deck) and routing pass (the DRC deck on 91 of 451 windows, as the command draws them) | run26 sign-off, d20a96b | met |
| clock domain crossings, register-level RTL match, equivalence | pass | crossings 9 of 9; rtl 7 of 7 (94 of 54,468 compare points by 20,000 random cycles, not proof), equiv 6 of 6, structure 6 of 6 | run26 sign-off, d20a96b | met |
| cells | about 50,000 planned | 140,851 at synthesis (N_ROT = 2) | abc1, ee83ecb | planned figure corrected |

## RTL freeze

The RTL is frozen at commit 38a1d53 (its last change added one stage to the
array's gain compensation and forgetting multiply, for placed timing,
`runs/place-4.rst`). The die outline is fixed at 408.24 x 102.06 um with
the slice edges in `flow/config.mk`, from the floorplan that this netlist
solved to at 54% (run9, commit 4c9d50c: 54.29% planned in the floorplan
log, 54.34% with the scan flops as placed in run11); run15's floorplan log
gives the same outline and 54.29%. The runs on this RTL (run13,
run14, run15) found no miss that asks for an RTL change: after the clock
tree the flow's repair left setup within 9 ps and hold within 39 ps, and
the global route within 23 ps of setup on the flow's scan enable budget
(`runs/cts-2.rst`, `runs/route-1.rst`). A later RTL change needs a reason
from a report, a review or a failing test, given in its commit. Synthesis
changed after the freeze (commit fad6e37, no RTL change), so that every flop
keeps its RTL name for the rtl check; it gives 140,131 cells against
140,851 (`runs/rtl-1.rst`), and run19 took it to sign-off, where the rtl
check passes every item (`runs/route-4.rst`).

## Status

Run26, one `make signoff` call with no arguments from an empty build at
commit 4174a3f (10 threads, pinned), rebuilt every result from 09:00 to
13:35. The machine's stop ended the call when the sign-off command had passed 25
of its 28 checks, with none failed. `make signoff` called
again on the same build at d20a96b, which changes no flow input, reran no
stage and gave SIGNOFF PASS: 28 checks passed, none failed, and the
project's own checks (scan shift, clamp, supply-off and reset simulations,
SLVT, floorplan, branch skew, IR maps) all passed (`runs/route-9.rst`).
Setup is +18.9 ps at SS, hold +2.6 ps at FF, the worst slew 284.5 ps
against 320 ps. The targets table and the release are from run26.

Run27, one uninterrupted `make signoff` call with no arguments from an
empty build at 871bef3, with `signoff/pending` empty and no swap on the
47 GiB machine, ran from 14:32 to 19:48 and ended in SIGNOFF PASS:
28 checks passed, none failed, with setup +8.2 ps at SS, hold +2.2 ps at
FF and the worst slew 290.0 ps, and every own check passed
(`runs/route-10.rst`). It peaked at 42.7 GiB, in the detailed route.

The detailed route is the run's peak of memory: 41.7 GiB in run26 and
42.7 GiB in run27 with jemalloc's background purging, against 46.6 GiB in
run25 with glibc. The
router keeps every finished worker of a checkerboard batch (about 660
workers of 60 MB) until the batch ends, so the peak does not follow the
thread count, and the goal of about 40 GB is not met. The flow does not
repeat bit for bit from global placement on: over run25, run26 and run27
on the same netlist, setup at SS spreads over 10.7 ps (+8.2 to +18.9 ps)
and hold at FF over 0.7 ps (+2.2 to +2.9 ps) (`runs/route-9.rst` and
`runs/route-10.rst`, "Repeatability").

The RTL, model, specification and testbench are
complete at full size, with 98% line and branch coverage, and the RTL is
frozen. `make views` writes the hand-off views (abstract LEF, pin list,
Liberty models of each mode, SPEF, SDC per mode, netlist, DEF, GDS and UPF)
and compares the models with the block's own timing, and `make views-ir`
writes the IR maps per rail from a whole sign-off run's results.
`doc/integration.rst` lists them with their checks.

Known weaknesses are listed where they belong: surviving mutants in
`doc/verification.rst`, gaps of the specification met by the testbench in
the same file, and open sign-off items in `signoff/pending`.

One workaround concerns the tools, not the design: the sign-off mutation
check reads the RTL through Yosys, which writes a variable part-select as a
select at a negative offset that Verilator 5.046 simulates wrongly. The one
such write in the RTL (`snap_rii` in `cordic_bnd`) is written through
constant slices instead, which means the same in every tool.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, on run26's layout
(`runs/release-1.0.rst`). `signoff run signoff/iqc.toml --release` on
run26's results, at 5ac343c with `signoff/pending` empty, gave
SIGNOFF PASS iqc: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults. `make views` and `make views-ir` on the same database
wrote every file of the hand-off list, read them back, and met the
block's timing within 2 ps in every model. Run26 rebuilt every result
from an empty build, but its `make signoff` call was cut by a machine
stop during the sign-off part and called again on the same build, so no
single uninterrupted call is behind the release's own layout; run27 has
since shown one, from an empty build at 871bef3, ending in SIGNOFF PASS.

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the unit benches, the schedule proof, the flow
through global placement with its checks, `signoff run --early` on the
placed database, the project's own netlist checks, and
`signoff run signoff/iqc.toml --only lock,design,bench,coverage,mutants`. It ends with
one `N passed, N failed` line.

The steps run side by side where their inputs allow. The function group and
the flow start together in the background while the model and unit benches
run in front. The flow makes synthesis first, so that the two netlist
simulations, which read only `1_2_yosys.v`, run beside floorplan and global
placement. The four checks of the placed database then run together. Each
result is printed with its time, in the order of the list above, once every
step has ended. `scripts/ci.sh` fixes the thread counts: 10 for the flow and
its checks, 4 for the function group and 9 for the early sign-off run, whose
three modes at three corners are nine sessions. `CI_FLOW_CORES` and
`CI_FUNCTION_CORES` lower the first two on a smaller machine. Global
placement gave the same placement (master, location and orientation of
every instance) at 3, 6 and 10 threads, so the flow count changes only the
time.

We timed `.ci/run` on clean clones of commit 8aaa2b6 with the flow at 6
threads, on a machine that other jobs were loading, so the times are upper
bounds. It took 1738 s before this arrangement and 916 s after it, of which
the flow through global placement took 1065 s and 789 s. The flow follows
the load (global placement alone took 425 to 751 s at 6 threads in these
runs), while the time outside it fell from 673 s to 127 s. CI itself, with
the steps still one after another and the flow at 10 threads, took 1205 s
on commit 3f5a1f3 (of which 723 s in the flow through global placement),
against 36 to 45 minutes with the flow at 4 threads before. A dry run of
`.ci/run` on a clean clone of 5ac343c, with an empty HOME and at the lowest
priority beside a full flow run and two sign-off runs, passed 20 of 20 in
1734 s (flow through global placement 1501 s). One of a45e1d3 beside a
detailed route passed 20 of 20 in 1096 s (984 s), and one of 8523d81 with
the machine otherwise idle in 1269 s (1105 s). The flow through global
placement sets the time, and it varies by about a fifth between runs
whatever the load, so CI takes about 18 to 21 minutes here.

Other targets: `make synth`, `make floorplan`, `make place` (global and
detailed placement, with the scan chains stitched), `make cts`,
`make global_route`, `make route` (detailed routing and fill),
`make eco` (setup repair on the routed database by Vt swaps, which keep
the wires, then a list of the endpoints under the hold margin; its hold
buffers with incremental routing are off by default, see
`runs/route-4.rst` and `runs/route-6.rst`),
`make finish` (final database, netlist, DEF and GDS), `make views`
(the integrator's views of the final database in `build/views`, part of
`make`), `make views-ir` (drop map, node table and bump sources of each
rail in `build/views/ir`, from `build/signoff/iqc/ir` or `IQC_IR_DIR`),
`make signoff`
(everything from a clean checkout, then `signoff run signoff/iqc.toml` whole
and the project's own checks on the final netlist: scan shift, clamp,
supply-off and reset simulations, SLVT share, floorplan, clock branch skew and IR maps) and
`make clean`. Each stage reruns only when the content of its inputs changes.
Results go to `build/`, which should be a link to a folder outside the
checkout.

## Tools

The project needs the installed sign-off command `signoff` (its verdict
SIGNOFF PASS is the only sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`
with the asap7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog 13, KLayout and Python 3 with NumPy, and for the detailed
route jemalloc (Debian package `libjemalloc2`, loaded into that stage only).
Nothing else is downloaded.

Every stage runs at 10 threads (`NUM_CORES`, default 10), the count of the
recorded runs, so `make signoff` with no arguments repeats them. The thread
count is part of each stage's input hash from global placement on.
