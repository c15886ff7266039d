#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit/qr_array"
cases="$root/tests/cases/qr_array"
bench="$root/tests/unit/qr_array"
mkdir -p "$build"
cd "$root"

passed=0
failed=0

record() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1"
  fi
}

rtl="rtl/qr_sched_pkg.sv rtl/macros/fakeregfile_128x64.sv rtl/sram_128x64_1r1w.sv
     rtl/rot_unit.sv rtl/cordic_bnd.sv rtl/r_store.sv rtl/qr_seq.sv rtl/qr_array.sv"

# SCHEDULE AND VECTORS
# The package and the vectors in the repository must be what the model writes now.
rm -rf "$build/cases" "$build/pkg"
mkdir -p "$build/pkg"
if python3 model/schedule.py >"$build/schedule.log" 2>&1; then
  record schedule_proof pass
else
  tail -5 "$build/schedule.log"
  record schedule_proof fail
fi
if python3 -c "
import sys
sys.path.insert(0, '.')
from model import schedule
schedules = {n: schedule.solve(n) for n in (3, 2)}
proofs = {n: schedule.prove(schedules[n]) for n in (3, 2)}
schedule.write_package('$build/pkg/qr_sched_pkg.sv', schedules, proofs)
" >"$build/pkg.log" 2>&1 && diff -q "$build/pkg/qr_sched_pkg.sv" rtl/qr_sched_pkg.sv >/dev/null; then
  record package_current pass
else
  record package_current fail
fi
if python3 model/gen_qr_cases.py --out "$build/cases" >"$build/gen.log" 2>&1 && diff -r -x README.rst "$build/cases" "$cases" >"$build/vectors.diff"; then
  record vectors_current pass
else
  record vectors_current fail
fi

# BENCHES
for n_rot in 3 2; do
  name="tb_qr_array_n$n_rot"
  rm -rf "$build/$name"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GN_ROT=$n_rot \
      --top-module tb_qr_array -Mdir "$build/$name" -o tb $rtl "$bench/tb_qr_array.sv" \
      >"$build/$name.build.log" 2>&1; then
    tail -5 "$build/$name.build.log"
    record "build_n$n_rot" fail
    continue
  fi
  for case in realistic stress saturating; do
    log="$build/$name.$case.log"
    if timeout 600 "$build/$name/tb" +case="$cases/$case" >"$log" 2>&1 \
        && grep -Eq '^RESULT .* passed=[1-9][0-9]* failed=0$' "$log"; then
      record "n${n_rot}_$case" pass
    else
      grep -E '^(RESULT|mismatch)' "$log" | head -8
      record "n${n_rot}_$case" fail
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
