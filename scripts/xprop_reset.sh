#!/usr/bin/env bash
set -euo pipefail

usage="usage: scripts/xprop_reset.sh [--stand-in | NETLIST]"
stand_in=0
netlist=""
case "${1:-}" in
  "") ;;
  --stand-in) stand_in=1 ;;
  -*) echo "$usage" >&2; exit 2 ;;
  /*) netlist=$1 ;;
  *) netlist=$PWD/$1 ;;
esac

cd "$(dirname "$0")/.."

die() {
  echo "XPROP FAIL: $*"
  exit 1
}

out=build/checks/xprop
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
echo "reset X-propagation of the $design"

# BUILD AND RUN
if ! iverilog -g2012 -s xprop_tb -o "$out/xprop.vvp" "${library[@]}" \
    tests/xprop/xprop_tb.sv "${sources[@]}" "${models[@]}" > "$out/compile.log" 2>&1; then
  grep -v -E "sorry: (ifnone|constant selects)" "$out/compile.log" | head -n 20 || true
  hint=""
  [ -z "$netlist" ] && [ "$stand_in" = 0 ] && hint="; --stand-in checks the always-on side alone"
  die "the design does not elaborate (see $out/compile.log)$hint"
fi
timeout 300 vvp -n "$out/xprop.vvp" > "$out/run.log" 2>&1 || true

grep -v "\$finish called" "$out/run.log" | grep -v "^XPROP " || true
if grep -qx "XPROP PASS" "$out/run.log"; then
  echo "XPROP PASS"
  exit 0
fi
echo "XPROP FAIL (see $out/run.log)"
exit 1
