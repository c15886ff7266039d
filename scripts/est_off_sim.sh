#!/usr/bin/env bash
set -euo pipefail

usage="usage: scripts/est_off_sim.sh NETLIST [RUN...]   (runs default to the power run, unknown and random)"
case "${1:-}" in
  ""|-*) echo "$usage" >&2; exit 2 ;;
  /*) netlist=$1 ;;
  *) netlist=$PWD/$1 ;;
esac
shift
runs=("$@")
[ "${#runs[@]}" -gt 0 ] || runs=("+test=power +est_off=x" "+test=power +est_off=random")

cd "$(dirname "$0")/.."

die() {
  echo "EST_OFF FAIL: $*"
  exit 1
}

out=build/checks/est_off/$(basename "$netlist" .v)
rm -rf "$out"
mkdir -p "$out"

# TOOLS
for tool in verilator yosys python3 timeout; do
  command -v "$tool" > /dev/null || die "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || die "FLOW_HOME is not set"
[ -f "$netlist" ] || die "missing netlist $netlist"
python3 scripts/clamp_points.py --check || die "tb/est_off_points.svh does not follow the RTL"

# CELL MODELS
# The kit's Verilog models rely on timing checks to drive their delayed nets, which Verilator
# ignores, so the models are written from the typical RVT Liberty instead. Yosys reads no
# function for the clock gates, which are modelled here as latch and AND.
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
for group in AO INVBUF OA SEQ SIMPLE; do
  file=$(ls "$lib"/asap7sc7p5t_${group}_RVT_TT_nldm_*.lib* 2> /dev/null | head -n 1 || true)
  [ -n "$file" ] || die "no typical RVT Liberty for $group in $lib"
  case "$file" in
    *.gz) zcat "$file" > "$out/$group.lib" ;;
    *) cp "$file" "$out/$group.lib" ;;
  esac
done
python3 - "$out" <<'EOF' || die "the clock gates could not be taken out of SEQ.lib"
import re
import sys

folder = sys.argv[1]
text = open(f"{folder}/SEQ.lib").read()
kept = []
gates = []
position = 0
for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
    if match.start() < position:
        continue
    depth = 0
    end = match.end() - 1
    while True:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
        end += 1
    kept.append(text[position:match.start()])
    if match.group(1).startswith("ICG"):
        gates.append(match.group(1))
    else:
        kept.append(text[match.start():end + 1])
    position = end + 1
kept.append(text[position:])
if not gates:
    sys.exit("est_off_sim: no clock gate cell in SEQ.lib")
open(f"{folder}/SEQ.lib", "w").write("".join(kept))
with open(f"{folder}/gates.v", "w") as handle:
    for name in gates:
        handle.write(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                     "  reg open;\n"
                     "  always @(*) if (!CLK) open = ENA | SE;\n"
                     "  assign GCLK = CLK & open;\n"
                     "endmodule\n")
EOF
yosys -q -p "read_liberty $out/AO.lib $out/INVBUF.lib $out/OA.lib $out/SEQ.lib $out/SIMPLE.lib; write_verilog -noattr $out/cells.v" \
  > "$out/models.log" 2>&1 || die "Yosys did not write the cell models (see $out/models.log)"

# NETLIST
# LVT and SLVT masters have the same functions as RVT, so they are renamed in a copy. Every cell
# but the listed clamps and the clock gate is then flattened into logic, which Verilator compiles
# far faster than 160,000 cell instances, and the bench binds no probe to the other AND2 cells.
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist.v"
empty=$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v
[ -f "$empty" ] || die "missing $empty"
python3 scripts/est_off_netlist.py "$out/netlist.v" "$out/cells.v" "$out/gates.v" --out "$out/flat_cells.v" \
  || die "the netlist could not be prepared"
kept=$(grep -oE '^module (AND2|OR2|ICG)x[0-9a-zA-Z]*_ASAP7_75t_R\b' "$out/cells.v" "$out/gates.v" \
  | awk '{print $2}' | tr '\n' ' ')
echo "est_off simulation of $netlist"
yosys -q -p "read_verilog $out/cells.v $out/gates.v $out/flat_cells.v $empty; \
  read_verilog -sv -lib rtl/macros/fakeram7_256x32.sv rtl/macros/fakeregfile_128x64.sv; read_verilog $out/netlist.v; \
  hierarchy -top iqc; setattr -mod -set keep_hierarchy 1 $kept; proc; flatten; opt_clean -purge; \
  rename -hide iqc/w:* iqc/x:* %d; rename -enumerate iqc/w:*; write_verilog -noattr $out/flat.v" \
  > "$out/flatten.log" 2>&1 || die "Yosys did not flatten the netlist (see $out/flatten.log)"

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "${NUM_CORES:-3}" \
    --output-groups "${NUM_CORES:-3}" --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --Mdir "$out/obj" --top-module iqc_tb -o bench -Itb rtl/macros/*.sv "$out/flat.v" tb/iqc_tb.sv tb/est_off.sv \
    > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -n 20 || true
  die "the bench does not build on the netlist (see $out/build.log)"
fi

# RUNS
# Each run starts from random flop values, as in gate simulation.
result=0
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  log="$out/run$index.log"
  read -r -a arguments <<< "$run"
  start=$SECONDS
  timeout 1200 "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 "${arguments[@]}" +period_ns=1.0172 \
    > "$log" 2>&1 || true
  grep -E "^INFO est_off|^BENCH FAIL" "$log" | head -n 12 | sed "s/^/$run: /" || true
  if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "$run: BENCH PASS ($((SECONDS - start)) s)"
  else
    echo "$run: did not pass (see $log)"
    result=1
  fi
done

if [ "$result" = 0 ]; then
  echo "EST_OFF PASS"
else
  echo "EST_OFF FAIL"
fi
exit "$result"
