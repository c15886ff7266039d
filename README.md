# iqc: transmit IQ-imbalance and LO-leakage corrector

`iqc` corrects the IQ imbalance and LO leakage of two transmit chains of a
small-cell radio. An always-on corrector per chain adds seven conjugate taps
and a DC term to every 16-bit complex sample at 122.88 MSPS. A QR-RLS
estimator on its own switched supply compares the loopback with the
transmitted samples, solves for the residual impairment and loads new
coefficients into the correctors. The block is one flat level in ASAP7 at
983.04 MHz (1017.2 ps), with nine SRAM macros.

![Placed instances by unit after detailed placement, run place-2: correctors in blue and green, the QR array in red, back-substitution in yellow, alignment and intake in purple, SRAM macros in black](runs/place-2.png)

The specification is in `doc/` (start with `doc/plan.rst` and
`doc/interface.rst`), the RTL in `rtl/`, the reference model in `model/`, the
testbench in `tb/`, constraints in `constraints/`, the flow in `flow/` and
the run records in `runs/`.

## Targets and results

Figures come from the runs named in the last column; `runs/` has the
records. "Open" means not met or not measured yet.

| target (specification) | limit | measured | run, commit | state |
|---|---|---|---|---|
| corrector latency, port register to port register | at most 14 cycles, constant | 12 cycles, spread 0 | sign-off bench, b50ee29 | met |
| TX throughput, per chain | 8 cycles a sample | 8 | sign-off bench, b50ee29 | met |
| array update interval | at most 56 cycles | 56 (two rotation units) | sign-off bench, b50ee29 | met |
| residual image after calibration | -50 dBc | -60.0 dBc (bench, 320 updates); -65 to -74 dBc (model studies) | sign-off bench b50ee29; `model/studies.py` c3ee4e7 | met in simulation |
| residual LO leakage after calibration | -50 dBFS | -55.3 dBFS (bench); -65 to -70 dBFS (model) | as above | met in simulation |
| testbench, 12 runs | all pass | 12 of 12 | sign-off bench, b50ee29 | met |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, control passed | sign-off mutants, b50ee29 | met |
| RTL coverage, all bench runs | 90% of lines and of branches | 98.4% of lines, 98.3% of branches, one point excluded | sign-off coverage, run cov_2, 1d8c029 | met |
| utilization as specified | 54 +/- 1% | 53.81% after global placement, 55.10% after detailed placement | place-2 | open |
| die | strip, 4:1 | 412.56 x 103.14 um | place-2 | met |
| SLVT share | at most 32% of cells | 15.3% | place-2 | met so far |
| setup, every mode and corner | no negative slack | WNS -1879 ps, TNS -604 ns (SS, func, detailed placement); correctors within 21 ps | place-2 | open |
| hold, port skew, clock trees | clean | not measured (no clock tree yet) | - | open |
| static IR drop, VDD and VDD_EST | 3% at 1.25 x peak (2.4% at peak) | not measured (no routed design) | - | open |
| clamp simulation on the final netlist | passes | passes on the synthesized netlist; no final netlist yet | `scripts/clamp_sim.sh` | open |
| cells | about 50,000 planned | 138,127 at synthesis (N_ROT = 2) | synth-1 | planned figure corrected |

## Status

The block is not signed off. The RTL, model, specification and testbench
are complete at full size, and the flow runs through detailed placement.
The estimator misses timing by up to 1.9 ns (CORDIC adds and gain
compensation in one stage, and long wires across the estimator region),
while the correctors are within 21 ps. `runs/place-1.rst` and
`runs/place-2.rst` give the paths and the planned fixes. No clock tree,
routing, GDS or whole sign-off run exists yet, and RTL freeze has not been
declared.

Known weaknesses are listed where they belong: surviving mutants in
`doc/verification.rst`, gaps of the specification met by the testbench in
the same file, and open sign-off items in `signoff/pending`.

One workaround concerns the tools, not the design: the sign-off mutation
check reads the RTL through Yosys, which writes a variable part-select as a
select at a negative offset that Verilator 5.046 simulates wrongly. The one
such write in the RTL (`snap_rii` in `cordic_bnd`) is written through
constant slices instead, which means the same in every tool.

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the unit benches, the schedule proof, the flow
through global placement with its checks, `signoff run --early` on the
placed database, the project's own netlist checks, and
`signoff run signoff/iqc.toml --only lock,design,bench,coverage,mutants`. It ends with
one `N passed, N failed` line.

Other targets: `make synth`, `make floorplan`, `make place` (global and
detailed placement, with the scan chains stitched), `make cts`, `make route`,
`make finish` (final database, netlist, DEF and GDS), `make signoff`
(everything from a clean checkout, then `signoff run signoff/iqc.toml` whole
and the project's own checks on the final netlist: scan shift, clamp and
reset simulations, SLVT share, floorplan, clock branch skew and IR maps) and
`make clean`. Each stage reruns only when the content of its inputs changes.
Results go to `build/`, which should be a link to a folder outside the
checkout.

## Tools

The project needs the installed sign-off command `signoff` (its verdict
SIGNOFF PASS is the only sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`
with the asap7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog 13, KLayout and Python 3 with NumPy. Nothing else is
downloaded.
