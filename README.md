# iqc: transmit IQ-imbalance and LO-leakage corrector

`iqc` corrects the IQ imbalance and LO leakage of two transmit chains of a
small-cell radio. An always-on corrector per chain adds seven conjugate taps
and a DC term to every 16-bit complex sample at 122.88 MSPS. A QR-RLS
estimator on its own switched supply compares the loopback with the
transmitted samples, solves for the residual impairment and loads new
coefficients into the correctors. The block is one flat level in ASAP7 at
983.04 MHz (1017.2 ps), with nine SRAM macros.

![Placed instances by unit in run15's final database: correctors in blue and green, the QR array in red, back-substitution in yellow, the rest of the estimator in purple, always-on control and top-level buffers in grey, SRAM macros in black](runs/route-2.png)

The specification is in `doc/` (start with `doc/plan.rst` and
`doc/interface.rst`), the RTL in `rtl/`, the reference model in `model/`, the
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
| testbench, 12 runs | all pass | 12 of 12 | sign-off bench, 38a1d53 | met |
| mutants | 26 of 30, 14 of 20 control | 26 of 30; control 20 of 22 (two proved equivalent) | sign-off mutants, 38a1d53 | met |
| RTL coverage, all bench runs | 90% of lines and of branches | 98.4% of lines, 98.3% of branches, one point excluded | sign-off coverage, 38a1d53 | met |
| utilization as specified (scan-inserted cell area over free area) | 54 +/- 1% | 54.34% on the final database (`check_floorplan.py`); 59.8% with every placed cell (sign-off's figure) | run15 sign-off, b0378f1 | met |
| die | strip, 4:1 | 408.24 x 102.06 um, fixed with the slice edges in `flow/config.mk` | run9, 48d7be8 | met; outline fixed |
| SLVT share | at most 32% of cells | 23.5% of the final database's cells | run15 sign-off, b0378f1 | met |
| scan chains | one domain each, at most 600 flops | 32 chains of 235 to 596 flops (1 clk_ring, 8 always-on, 23 PD_EST); all 32 shift as listed on the final netlist (`scan_shift_sim.sh`) | run15 sign-off, b0378f1 | met |
| setup at SS in func, placed | WNS no worse than -51 ps | +50.3 ps worst slack after detailed placement, no failing endpoint (func constraints); +60.9 ps with the flow's constraints | run9 4c9d50c; run11 eef96bc | met |
| setup, every mode and corner | no negative slack | -81.3 ps at SS in func and func_estoff (clock gate enable `u_est/u_ctrl/_2621_/ENA`, 134 endpoints); +193.2 ps at TT, +321.4 ps at FF; shift +681 ps at SS | run15 sign-off, b0378f1 | open |
| clock trees: branches within 40 ps, port registers within 50.9 ps | SS, TT, FF | branch differences -12.0, -13.4, -9.9 ps; worst port register 16.6, 16.0, 12.1 ps from the mean (`branch_skew.sh` on the sign-off SPEF); clock slew 77.4 ps at TT on one pin against 60 ps | run15 sign-off, b0378f1 | branches met; clock slew open |
| hold, port skew | clean | hold -1.8 ps at SS, -17.4 ps at TT, -20.4 ps at FF (`scan_in[1]` to a scan input, up to 32 endpoints); port skew 26.0 ps, passes | run15 sign-off, b0378f1 | hold open |
| static IR drop, VDD, VDD_EST and VSS | 3% at 1.25 x peak (2.4% at peak) | VDD 1.51%, VDD_EST 5.08%, VSS 4.11%, the worst at the history SRAMs | run15 sign-off, b0378f1 | VDD met; VDD_EST and VSS open |
| clamp simulation on the final netlist | passes | passes: TX outputs identical with every PD_EST output forced unknown | run15 sign-off, b0378f1 | met |
| no always-on cell reads PD_EST without a clamp | none | none on the final database (82 clamp inputs, 0 other readers) | run15 sign-off, b0378f1 | met |
| layout: DRC, LVS, routing | clean | 0 router violations; sign-off DRC 0, LVS 7 of 7 (metal traced to pins; the kit has no device deck), routing passes | run15 sign-off, b0378f1 | met |
| clock domain crossings, register-level RTL match | pass | crossings unlisted in run15 (listed since 7527d1d, then 9 of 9 on the same netlist); rtl: 3,436 of 17,541 registers unmatched or differing | run15 sign-off, b0378f1 | crossings met; rtl open |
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
from a report, a review or a failing test, given in its commit.

## Status

The block is not signed off. The RTL, model, specification and testbench
are complete at full size, with 98% line and branch coverage, and the RTL is
frozen. Run15 took the frozen netlist from an empty build through
placement, the clock tree, global and detailed routing (0 violations after
1 h 46 min) to a final database and GDS, and ran the sign-off command whole
on it (`runs/route-2.rst`): DRC, LVS, routing, gate-level simulation,
equivalence, bench, coverage and mutants pass; the verdict is SIGNOFF FAIL,
with setup -81.3 ps at SS on clock gate enables of the estimator, hold
-20.4 ps at FF on scan inputs, one clock pin at 77.4 ps of slew, 26
unbuffered scan outputs, IR drop of 5.08% on VDD_EST and 4.11% on VSS at
the history SRAMs, crossings that were not yet listed, and a register-level
RTL comparison that matches only part of the registers. Run15's GDS was
finished without the ECO stage, which stops with RSZ-0074 on the routed
database, so `make signoff` has not yet run through in one go.

The project's own checks ran on run15's final netlist and database: scan
shift through all 32 chains, the clamp and reset X-propagation
simulations, the SLVT share (23.5%), the floorplan check (54.34%, no
always-on reader of PD_EST besides the 82 clamps) and the branch skew at
SS, TT and FF pass; the IR maps show the two rails over their limit. Since
run15 the flow lists the crossings, buffers the scan outputs, and repeats
and balances the estimator's clock root wire (run16: hold met after the
clock tree and after global routing). `signoff/pending` lists every open
item with its figure.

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
detailed placement, with the scan chains stitched), `make cts`,
`make global_route`, `make route` (detailed routing and fill),
`make eco` (repair on the routed database; it stops with RSZ-0074 on
run15's, see `runs/route-2.rst`),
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
