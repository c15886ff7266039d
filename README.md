# iqc: transmit IQ-imbalance and LO-leakage corrector

`iqc` corrects the IQ imbalance and LO leakage of two transmit chains of a
small-cell radio. An always-on corrector per chain adds seven conjugate taps
and a DC term to every 16-bit complex sample at 122.88 MSPS. A QR-RLS
estimator on its own switched supply compares the loopback with the
transmitted samples, solves for the residual impairment and loads new
coefficients into the correctors. The block is one flat level in ASAP7 at
983.04 MHz (1017.2 ps), with nine SRAM macros.

![Placed instances by unit after the clock tree, run13: correctors in blue and green, the QR array in red, back-substitution in yellow, alignment and intake in purple, always-on control in grey, SRAM macros in black](runs/cts-2.png)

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
| utilization as specified (scan-inserted cell area over free area) | 54 +/- 1% | 54.34% (53.99% with every placed cell, after detailed placement) | run11, eef96bc | met |
| die | strip, 4:1 | 408.24 x 102.06 um, fixed with the slice edges in `flow/config.mk` | run9, 48d7be8 | met; outline fixed |
| SLVT share | at most 32% of cells | 23.5% at global route | run13, e390b20 | met so far |
| scan chains | one domain each, at most 600 flops | 32 chains of 235 to 596 flops (1 clk_ring, 8 always-on, 23 PD_EST); scan enable on a buffer tree; all 32 shift as listed in `scan_shift_sim.sh` on run13's global route netlist | run11 eef96bc; run13 e390b20 | met; not simulated on a final netlist |
| setup at SS in func, placed | WNS no worse than -51 ps | +50.3 ps worst slack after detailed placement, no failing endpoint (func constraints); +60.9 ps with the flow's constraints | run9 4c9d50c; run11 eef96bc | met |
| setup, every mode and corner | no negative slack | -3.6 ps after the tree (repair's figure, flow constraints); run11 read -71.7 ps at SS in func on clock gate enables before that repair; not measured on a routed design | run13 e390b20; run11 eef96bc | open |
| clock trees: branches within 40 ps, port registers within 50.9 ps | SS, TT, FF | branch means 755.6 (always-on) and 770.5 ps (estimator) at SS after the tree, placement parasitics | run13, e390b20 | open: one corner, no routed tree |
| hold, port skew | clean | hold -36.8 ps after the tree (repair's figure, 12,953 hold buffers); port skew not measured | run13, e390b20 | open |
| static IR drop, VDD and VDD_EST | 3% at 1.25 x peak (2.4% at peak) | not measured (no routed design) | - | open |
| clamp simulation on the final netlist | passes | passes on run13's global route netlist (84 PD_EST nets forced, TX outputs identical); no final netlist yet | run13, e390b20 (checks of f19c2d6) | open |
| no always-on cell reads PD_EST without a clamp | none | nine in run13 (seven hold buffers, two clock root buffers); none in run14 after the clock tree | run13 e390b20; run14 6a594f6 | met after the tree; not checked on a routed database |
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
are complete at full size, with 98% line and branch coverage. The pipelined
netlist meets the placement bar after detailed placement (+50.3 ps worst
slack at SS in func, run9), and the die outline and slices are fixed. Run13
reached detailed routing: its first two tries stopped in the first pass with
DRT-0255 on 18 history SRAM pins, which lie 30 nm off the platform's M4
tracks. The flow now lays the M4 tracks through those pins
(`flow/tracks.tcl`), and with the same change applied to run13's global
route database the router passed that point (`runs/route-1.rst`). No GDS
and no whole sign-off run exist yet, and RTL freeze has not been declared.

The project's own checks ran on a netlist from run13's global route: the
scan shift through all 32 chains, the clamp and reset X-propagation
simulations and the SLVT share pass, after three faults of the checks were
fixed. The floorplan check now also fails on an always-on cell that reads a
`PD_EST` net without a clamp, and found nine such cells in run13; the flow
now keeps them in `PD_EST` (none in run14 after its clock tree), and the new
ECO stage (`flow/eco.tcl`) moves them there on a routed database. Run14,
`make signoff` from a clean clone of 6a594f6, had reached global routing
when this was written. `signoff/pending` lists every open item.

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
`make eco` (repair on the routed database),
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
