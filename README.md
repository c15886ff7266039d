# iqc: transmit IQ-imbalance and LO-leakage corrector

`iqc` corrects the IQ imbalance and LO leakage of two transmit chains of a
small-cell radio. An always-on corrector per chain adds seven conjugate taps
and a DC term to every 16-bit complex sample at 122.88 MSPS. A QR-RLS
estimator on its own switched supply compares the loopback with the
transmitted samples, solves for the residual impairment and loads new
coefficients into the correctors. The block is one flat level in ASAP7 at
983.04 MHz (1017.2 ps), with nine SRAM macros.

![Placed instances by unit in run29e's final database: correctors in blue and green, the QR array in red, back-substitution in yellow, the rest of the estimator in purple, always-on control and top-level buffers in grey, SRAM macros in black](runs/route-12.png)

The specification is in `doc/` (start with `doc/plan.rst` and
`doc/interface.rst`; `doc/integration.rst` has the notes for the chip level), the RTL in `rtl/`, the reference model in `model/`, the
testbench in `tb/`, constraints in `constraints/`, the flow in `flow/` and
the run records in `runs/`.

## Targets and results

Figures come from the runs named in the last column; `runs/` has the
records. "Open" means not met or not measured yet.

| target (specification) | limit | measured | run, commit | state |
|---|---|---|---|---|
| corrector latency, port register to port register | at most 14 cycles, constant | 12 cycles, spread 0 | run29e sign-off bench, f4d3133 | met |
| TX throughput, per chain | 8 cycles a sample | 8 | run29e sign-off bench, f4d3133 | met |
| array update interval | at most 56 cycles | 56 (two rotation units) | run29e sign-off bench, f4d3133 | met |
| residual image after calibration | -50 dBc | -60.0 dBc (bench `converge`, 320 updates), -77.6 dBc (bench `dc_image`); -57.3 to -73.8 dBc (model studies, bit-exact array) | run29e sign-off bench, f4d3133; `model/studies.py`, 5b0f914 | met in simulation |
| residual LO leakage after calibration | -50 dBFS | -66.1 dBFS (bench `converge`), -88.8 dBFS with the leakage's image at -43.5 dBFS (bench `dc_image`); -73.8 to -92.7 dBFS (model studies, bit-exact array) | as above | met in simulation |
| testbench, 12 runs | all pass | 12 of 12 on the RTL and in gate-level simulation of both netlists; the 4 runs with the estimator supply off pass on the RTL and the final netlist | run29e sign-off and own checks, f4d3133 | met |
| mutants | 26 of 30, 14 of 20 control | 28 of 30 with the supply-off runs (26 of 30 by the design's own bench, which binds at a release); control 20 of 20, two more proved equivalent | run29e sign-off, f4d3133 | met |
| RTL coverage, all bench runs | 90% of lines and of branches | 98.2% of lines, 97.7% of branches, one point excluded | run29e sign-off, f4d3133 | met |
| utilization as specified (scan-inserted cell area over free area) | 54 +/- 1% | 54.60% on the final database (`check_floorplan.py`) | run29e, f4d3133 | met |
| die outline, fixed at RTL freeze | strip, 4:1; at most 41,666 um2 (408.24 x 102.06 um) | 41,665 um2, 408.24 x 102.06 um, fixed with the slice edges in `flow/config.mk` (outline from run9, 48d7be8) | run29e sign-off, f4d3133 | met |
| SLVT share | at most 32% of cells | 21.6% of the final database's cells | run29e, f4d3133 | met |
| scan chains | one domain each, at most 600 flops | 32 chains of 234 to 596 flops (1 clk_ring, 8 always-on, 23 PD_EST); all 32 shift as listed on the final netlist, 660 cycles (`scan_shift_sim.sh`) | run29e, f4d3133 | met |
| setup at SS in func, placed | WNS no worse than -51 ps | +50.3 ps worst slack after detailed placement, no failing endpoint (func constraints); +60.9 ps with the flow's constraints | run9 4c9d50c; run11 eef96bc | met |
| setup, every mode and corner | no negative slack | +26.1 ps at SS, +259.4 ps at TT, +313.1 ps at FF in func | run29e sign-off, f4d3133 | met |
| clock trees: branches within 40 ps, port registers within 50.9 ps | SS, TT, FF | branch differences +19.2, +16.0 and +14.3 ps at SS, TT and FF; worst port register 19.9, 16.7 and 15.2 ps from the mean (`branch_skew.sh` on the sign-off SPEF); sign-off port skew 31.2 ps | run29e, f4d3133 | met |
| clock slew | 60 ps (sign-off, TT) | 43.1 ps at worst (run28: 109.5 ps on leaves routed around the R store macro; `runs/route-12.rst`) | run29e sign-off, f4d3133 | met |
| hold, port skew | clean | hold +22.2 ps at SS, +16.4 ps at TT, +6.7 ps at FF, after five Vt swaps of capture clock cells on the routed database (-0.8 ps at FF before them); worst port skew 31.2 ps against 50.9 ps | run29e sign-off, f4d3133 | met |
| slew and capacitance, every mode and corner | within Liberty and SDC limits | worst slew 318.8 ps at SS, 309.9 ps at TT against 320 ps; capacitance 15.7 fF at worst against 23.0 fF | run29e sign-off, f4d3133 | met, little margin on slew |
| static IR drop, VDD, VDD_EST and VSS, at the peak workload | 3% at 1.25 x peak (2.4% at peak) | VDD 1.08%, VDD_EST 2.14%, VSS 1.89%, over the workload run's peak window (19,501 to 32,508 ns, 113.1 mW at TT); estimates, on the macros' specified power | run29e sign-off, f4d3133 | met |
| clamp simulation on the final netlist | passes | TX outputs identical over 1,404 cycles with all 83 PD_EST outputs forced unknown, no unknown output; supply-off bench (`power` run, clamp inputs opposite and random) passes; reset simulation: no unknown output | run29e, f4d3133 | met |
| no always-on cell reads PD_EST without a clamp | none | none on the final database (`check_floorplan.py`) | run29e, f4d3133 | met |
| layout: DRC, LVS, routing | clean | 0 router violations; sign-off DRC, LVS (metal traced to pins; the kit has no device deck) and routing pass (the DRC deck, as the command draws its windows) | run29e sign-off, f4d3133 | met |
| clock domain crossings, register-level RTL match, equivalence | pass | crossings 9 of 9; core reset synchronizer outputs reach only registered copies (`reset_loads.tcl`); rtl 7 of 7 (18,091 of 18,181 registers' next states proved, the other 90 only by 64 random runs of 20,000 cycles), equiv 6 of 6, structure 6 of 6 | run29e sign-off and own checks, f4d3133 | met |
| cells | about 50,000 planned | 141,457 at synthesis (N_ROT = 2) | run28, 6468911 | planned figure corrected |

## RTL

The RTL was frozen at commit 38a1d53 with the die outline, 408.24 x 102.06 um,
and the slice edges in `flow/config.mk`, from the floorplan that this
netlist solved to at 54% (run9, commit 4c9d50c). Synthesis changed after
the freeze (commit fad6e37, no RTL change), so that every flop keeps its
RTL name for the rtl check.

Commit 6468911 changed the RTL once since, to mend four design faults, each
with a bench test that fails on the RTL before it (a4e588d) and passes
after it: a ring swap taken at the start of an estimator load (test
`load_swap`), back-substitution stuck on a waiting request after a change of
chain (`chain_change`), a DC target that left the transmitter's image of
the DC term (`dc_image`, and the model studies `imaged_dc` and
`imaged_dc_24`), and the core reset used as data in clk_ring before a
register (`scripts/reset_loads.tcl`). Run28 laid this RTL out anew with the
same outline and flow settings (`runs/route-11.rst`); no ECO of an earlier
layout was made for it. Run29 laid it out again with the clock tree change
and run29e added the hold step of the ECO stage (`runs/route-12.rst`). The
clock leaf split tried on run28's routed database, which the new layout
does not need, is kept outside the flow, build and CI as
`runs/scripts/eco_clock_split.tcl`; it runs at commit 9cfb06c on run28's
build, as its header says.

The sign-off crossing check stops at the reset synchronizers, so it cannot
see how their outputs are used: with the `rst_core_n` entry narrowed to the
synchronizers' own flops it passes on the RTL before the mend as well.
`scripts/reset_loads.tcl` stands in for that part, in CI on the placed
database and in `make own-checks` on the final one.

## Status

Signed off: `signoff run signoff/iqc.toml` gave SIGNOFF PASS (28 passed,
`signoff/pending` empty) on run29e at f4d3133 (`runs/route-12.rst`).

Run29 built every result from an empty build at e1b19e7 (`make finish`,
10 threads, 3 h 50 min), with one flow change against run28: a clock sink
with an SRAM between it and its leaf buffer gets a buffer of its own at the
clock tree stage (`flow/clock_reach.tcl`), which took the worst clock slew
at TT from 109.5 ps (run28) to 43.1 ps. Run29's own sign-off failed only on
hold at FF, by 0.8 ps on one scan shift path, and on the stale pending row
of the slew. The ECO stage then got a second step (`flow/eco.tcl`, commit
2aeb31e): a hold miss that no data-path swap can mend gets its capture
clock earlier by Vt swaps of clock cells that the launch clock does not
share. Run29e is run29's routed database with that ECO stage and the
finish stage run on a copy of the build; its five swaps took hold at FF
to +6.7 ps, and every own check passed on its final database.

No single `make signoff` call made this result: the flow ran at e1b19e7,
the ECO and finish recipes at 2aeb31e were run directly on a copy whose
stage stamps no longer matched its results, and the sign-off at f4d3133
(`runs/route-12.rst`, "Stage stamps"). A `make signoff` from an empty
build at this commit makes the same steps in one call, but the flow does
not repeat bit for bit from global placement on, so it gives a layout of
the same netlist with slightly different slack (`runs/route-10.rst`,
"Repeatability"). Setup at SS is met by 26.1 ps and the slew limit by
1.2 ps.

The detailed route peaks at 43.0 GiB (run29), above the goal of about 40 GB: the
router keeps every finished worker of a checkerboard batch until the batch
ends, so the peak does not follow the thread count (`runs/route-9.rst`).

The RTL, model, specification and testbench are complete at full size.
`make views` writes the hand-off views (abstract LEF, pin list, Liberty
models of each mode, SPEF, SDC per mode, netlist, DEF, GDS and UPF) and
compares the models with the block's own timing, and `make views-ir`
writes the IR maps per rail from a whole sign-off run's results; on run29e
it gives the drops of the table above. `make views` has not been run on
run29e. `doc/integration.rst` lists the views with their checks.

Known weaknesses are listed where they belong: surviving mutants in
`doc/verification.rst`, gaps of the specification met by the testbench in
the same file, weaknesses of the model in `doc/model.rst`, and open
sign-off items in `signoff/pending`.

One workaround concerns the tools, not the design: the sign-off mutation
check reads the RTL through Yosys, which writes a variable part-select as a
select at a negative offset that Verilator 5.046 simulates wrongly. The one
such write in the RTL (`snap_rii` in `cordic_bnd`) is written through
constant slices instead, which means the same in every tool.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, on run26's layout of the RTL
before 6468911 (`runs/release-1.0.rst`), which has the four design faults
above. `signoff run signoff/iqc.toml --release` on run26's results gave
SIGNOFF PASS, and `make views` and `make views-ir` wrote and read back
every file of the hand-off list. The present RTL and run29e are not
released.

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the unit benches, the schedule proof, the flow
through global placement with its checks, `signoff run --early` on the
placed database, the project's own checks of the placed database and the
netlist, and
`signoff run signoff/iqc.toml --only lock,design,bench,coverage,mutants`. It ends with
one `N passed, N failed` line.

The steps run side by side where their inputs allow. The function group and
the flow start together in the background while the model and unit benches
run in front. The flow makes synthesis first, so that the two netlist
simulations, which read only `1_2_yosys.v`, run beside floorplan and global
placement. The five checks of the placed database then run together. Each
result is printed with its time, in the order of the list above, once every
step has ended. `scripts/ci.sh` fixes the thread counts: 10 for the flow and
its checks, 4 for the function group and 9 for the early sign-off run, whose
three modes at three corners are nine sessions. `CI_FLOW_CORES` and
`CI_FUNCTION_CORES` lower the first two on a smaller machine. Global
placement gave the same placement (master, location and orientation of
every instance) at 3, 6 and 10 threads, so the flow count changes only the
time.

CI takes about 18 to 21 minutes here. Dry runs of `.ci/run` on clean
clones with an empty HOME took 1269 s on 8523d81 with the machine otherwise
idle (flow through global placement 1105 s), 995 s on 5b0f914 beside a
global route (876 s), and 1563 s on 9c427bf at a low priority beside a
detailed route (1403 s), 1002 s on 8366051 beside a routing job (867 s),
1111 s on e1b19e7 beside a placement run, and 965 s on 210aae5 with the
machine otherwise idle; the last five passed 22 of 22. The flow through
global placement sets the time, and it varies by about a fifth between
runs whatever the load.

Other targets: `make synth`, `make floorplan`, `make place` (global and
detailed placement, with the scan chains stitched), `make cts`,
`make global_route`, `make route` (detailed routing and fill),
`make eco` (setup repair on the routed database by Vt swaps, which keep
the wires, then Vt swaps of capture clock cells for endpoints under the
hold margin, then a list of the endpoints still under it; its hold
buffers with incremental routing are off by default, see
`runs/route-4.rst` and `runs/route-6.rst`),
`make finish` (final database, netlist, DEF and GDS), `make views`
(the integrator's views of the final database in `build/views`, part of
`make`), `make views-ir` (drop map, node table and bump sources of each
rail in `build/views/ir`, from `build/signoff/iqc/ir` or `IQC_IR_DIR`),
`make signoff`
(everything from a clean checkout, then `signoff run signoff/iqc.toml` whole
and the project's own checks on the final netlist: scan shift, clamp,
supply-off and reset simulations, SLVT share, core reset loads, floorplan, clock branch skew and IR maps) and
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
