#!/usr/bin/env bash
set -euo pipefail

usage="usage: scripts/branch_skew.sh ODB [SPEF | SPEF_DIR]"
[ "$#" -ge 1 ] && [ "$#" -le 2 ] || { echo "$usage" >&2; exit 2; }
absolute() {
  case "$1" in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}
odb=$(absolute "$1")
spef=""
[ "$#" -eq 2 ] && spef=$(absolute "$2")

cd "$(dirname "$0")/.."

die() {
  echo "SKEW FAIL: $*"
  exit 1
}

out=build/checks/skew
rm -rf "$out"
mkdir -p "$out"

for tool in openroad timeout; do
  command -v "$tool" > /dev/null || die "$tool not found"
done
[ -f "$odb" ] || die "missing database $odb"
[ -z "$spef" ] || [ -e "$spef" ] || die "missing SPEF $spef"

# ONE SESSION PER CORNER
# A SPEF folder holds one file per corner, named after it as the sign-off
# run names them (SS.spef, TT.spef, FF.spef).
declare -A short=([slow]=SS [typical]=TT [fast]=FF)
result=0
for corner in slow typical fast; do
  corner_spef=$spef
  if [ -d "$spef" ]; then
    corner_spef=$spef/${short[$corner]}.spef
    [ -f "$corner_spef" ] || die "missing $corner_spef"
  fi
  start=$SECONDS
  status=0
  IQC_ODB=$odb IQC_CORNER=$corner IQC_SPEF=$corner_spef \
    timeout 1800 openroad -no_init -exit scripts/branch_skew.tcl > "$out/$corner.log" 2>&1 || status=$?
  grep -E "^(corner|registers|always-on|all registers|worst port|SKEW)" "$out/$corner.log" | \
    grep -v "^SKEW_ROW" | sed "s/^/$corner: /" || true
  echo "$corner: $((SECONDS - start)) s"
  case "$status" in
    0) grep -qx "SKEW PASS" "$out/$corner.log" || die "$corner: no verdict (see $out/$corner.log)" ;;
    1) grep -qx "SKEW FAIL" "$out/$corner.log" || die "$corner: the session failed (see $out/$corner.log)"
       result=1 ;;
    124) die "$corner: timed out after 1800 s" ;;
    *) tail -n 5 "$out/$corner.log"
       die "$corner: the session exited with $status (see $out/$corner.log)" ;;
  esac
done

# TABLE
echo
printf "%-8s %10s %10s %10s %9s %9s %10s  %s\n" corner "always-on" estimator difference min max "port dist" "worst port register"
for corner in slow typical fast; do
  row=$(grep "^SKEW_ROW $corner " "$out/$corner.log") || die "$corner: no result row"
  read -r _ name aon est difference low high port port_name <<< "$row"
  printf "%-8s %10s %10s %10s %9s %9s %10s  %s\n" "$name" "$aon" "$est" "$difference" "$low" "$high" "$port" "$port_name"
done
echo "all in ps; limits: difference 40.0, port distance 50.9"

if [ "$result" = 0 ]; then
  echo "SKEW PASS"
else
  echo "SKEW FAIL"
fi
exit "$result"
