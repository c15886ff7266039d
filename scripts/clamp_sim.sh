#!/usr/bin/env bash
set -euo pipefail

usage="usage: scripts/clamp_sim.sh [--stand-in | NETLIST [ESTIMATOR_CELLS]]"
stand_in=0
netlist=""
cells=()
case "${1:-}" in
  "") ;;
  --stand-in) stand_in=1 ;;
  -*) echo "$usage" >&2; exit 2 ;;
  /*) netlist=$1 ;;
  *) netlist=$PWD/$1 ;;
esac
# A placed netlist has tool-added cells in PD_EST whose names are not under
# u_est: scripts/estimator_cells.tcl lists the domain's cells from the database.
if [ -n "${2:-}" ]; then
  [ -n "$netlist" ] || { echo "$usage" >&2; exit 2; }
  case "$2" in
    /*) cells=(--cells "$2") ;;
    *) cells=(--cells "$PWD/$2") ;;
  esac
fi

cd "$(dirname "$0")/.."

die() {
  echo "CLAMP FAIL: $*"
  exit 1
}

out=build/checks/clamp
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

# DESIGN SOURCES
library=()
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || die "missing netlist $netlist"
  # The kit ships RVT models only. LVT and SLVT masters have the same function,
  # so they are renamed in a copy of the netlist.
  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist.v"
  sources=("$out/netlist.v" rtl/macros/*.sv)
  design="netlist $netlist"
elif [ "$stand_in" = 1 ]; then
  sources=(rtl/iqc.sv tests/clamp/estimator_stand_in.sv)
  library=(-y rtl -y rtl/macros -Y .sv)
  design="RTL with the estimator stand-in (tests/clamp/estimator_stand_in.sv)"
else
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  sources+=(rtl/macros/*.sv)
  for source in "${sources[@]}"; do
    [ -f "$source" ] || die "missing $source (design.json); --stand-in checks the always-on side alone"
  done
  design="RTL (design.json)"
fi
echo "clamp simulation of the $design"

[ "${#cells[@]}" -eq 0 ] || [ -f "${cells[1]}" ] || die "missing estimator cell listing ${cells[1]}"
python3 tests/clamp/estimator_forces.py --out "$out/clamp" "${cells[@]}" "${sources[@]}" \
  --models "${models[@]}" rtl/macros/*.sv || die "no list of estimator outputs"

# BUILD
if ! iverilog -g2012 -s clamp_tb -I "$out" -o "$out/clamp.vvp" "${library[@]}" \
    tests/clamp/clamp_tb.sv "${sources[@]}" "${models[@]}" > "$out/compile.log" 2>&1; then
  grep -v -E "sorry: (ifnone|constant selects)" "$out/compile.log" | head -n 20 || true
  hint=""
  [ -z "$netlist" ] && [ "$stand_in" = 0 ] && hint="; --stand-in checks the always-on side alone"
  die "the design does not elaborate (see $out/compile.log)$hint"
fi

# FORCED AND IDLE RUNS
timeout 300 vvp -n "$out/clamp.vvp" +force_x +trace="$out/forced.trace" > "$out/forced.log" 2>&1 &
forced_run=$!
timeout 300 vvp -n "$out/clamp.vvp" +trace="$out/idle.trace" > "$out/idle.log" 2>&1 &
idle_run=$!
wait "$forced_run" || true
wait "$idle_run" || true

# VERDICT
result=0
for run in forced idle; do
  grep -E "^(X|ERROR) " "$out/$run.log" | head -40 | sed "s/^/$run run: /" || true
  grep -E "unknown output samples" "$out/$run.log" | sed "s/^/$run run: /" || true
  if ! grep -qx "CLAMP RUN PASS" "$out/$run.log"; then
    echo "$run run did not pass (see $out/$run.log)"
    result=1
  fi
done

if [ ! -s "$out/forced.trace" ] || ! cmp -s "$out/forced.trace" "$out/idle.trace"; then
  echo "TX outputs differ between the forced and the idle run:"
  diff "$out/idle.trace" "$out/forced.trace" | head -20 || true
  result=1
else
  samples=$(awk '$2 == 1 || $4 == 1' "$out/forced.trace" | wc -l)
  echo "TX outputs identical over $(wc -l < "$out/forced.trace") cycles ($samples with an output strobe)"
fi

if [ "$result" = 0 ]; then
  echo "CLAMP PASS"
else
  echo "CLAMP FAIL"
fi
exit "$result"
