#!/usr/bin/env bash
set -euo pipefail

usage="usage: scripts/scan_shift_sim.sh NETLIST CHAINS"
[ "$#" -eq 2 ] || { echo "$usage" >&2; exit 2; }
absolute() {
  case "$1" in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}
netlist=$(absolute "$1")
chains=$(absolute "$2")

cd "$(dirname "$0")/.."

die() {
  echo "SCAN FAIL: $*"
  exit 1
}

out=build/checks/scan
rm -rf "$out"
mkdir -p "$out"

# TOOLS AND CELL MODELS
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || die "$tool not found"
done
# Icarus 12 leaves the delayed clock and data nets of the kit flop models
# undriven, so every flop of a netlist would stay unknown.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p' | head -n 1 || true)
[ "${version:-0}" -ge 13 ] || die "Icarus Verilog 13 or later is needed, found ${version:-none}"
[ -n "${FLOW_HOME:-}" ] || die "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$kit/empty.v")
for model in "${models[@]}" rtl/macros/*.sv; do
  [ -f "$model" ] || die "missing model $model"
done

# NETLIST AND LISTING
[ -f "$netlist" ] || die "missing netlist $netlist"
[ -f "$chains" ] || die "missing chain listing $chains"
echo "scan shift of $netlist with the chains of $chains"
# The kit ships RVT models only. LVT and SLVT masters have the same function,
# so they are renamed in a copy of the netlist.
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist.v"
python3 tests/scan/scan_chains.py check "$out/netlist.v" "$chains" --cone "$out/cone.v" \
  --models "${models[@]}" rtl/macros/*.sv \
  --stream "$out/stream.hex" --lengths "$out/lengths.txt" || die "the netlist or the listing is rejected"
cycles=$(wc -l < "$out/stream.hex")

# BUILD
start=$SECONDS
if ! timeout 600 iverilog -g2012 -s scan_tb -o "$out/scan.vvp" \
    tests/scan/scan_tb.sv "$out/cone.v" rtl/macros/*.sv "${models[@]}" > "$out/compile.log" 2>&1; then
  grep -v -E "sorry: (ifnone|constant selects)" "$out/compile.log" | head -n 20 || true
  die "the netlist does not elaborate (see $out/compile.log)"
fi
echo "compiled in $((SECONDS - start)) s"

# SHIFT
start=$SECONDS
status=0
timeout 900 vvp -n "$out/scan.vvp" +stream="$out/stream.hex" +cycles="$cycles" \
  +core_trace="$out/core.trace" +ring_trace="$out/ring.trace" > "$out/run.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || die "the simulation timed out after 900 s"
[ "$status" -eq 0 ] || die "the simulation exited with $status (see $out/run.log)"
grep -qx "SCAN SHIFT DONE" "$out/run.log" || die "the simulation did not finish (see $out/run.log)"
echo "shifted $cycles cycles in $((SECONDS - start)) s"

# VERDICT
if python3 tests/scan/scan_chains.py compare --stream "$out/stream.hex" --lengths "$out/lengths.txt" \
    --core-trace "$out/core.trace" --ring-trace "$out/ring.trace"; then
  echo "SCAN PASS"
  exit 0
fi
echo "SCAN FAIL"
exit 1
