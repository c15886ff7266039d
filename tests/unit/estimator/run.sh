#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit/estimator"
cases="$root/tests/cases/estimator"
bench="$root/tests/unit/estimator"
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

# A bench run passes only with a RESULT line that reports checks and no failure.
run_bench() {
  local name=$1
  shift
  local log="$build/$name.log"
  if timeout 600 "$@" >"$log" 2>&1 && grep -Eq '^RESULT .* passed=[1-9][0-9]* failed=0$' "$log"; then
    record "$name" pass
  else
    grep -E '^(RESULT|mismatch)' "$log" | head -5
    record "$name" fail
  fi
}

build_bench() {
  local name=$1
  local top=$2
  shift 2
  rm -rf "$build/$name"
  if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
      -Mdir "$build/$name" -o "$top" "$@" >"$build/$name.build.log" 2>&1; then
    return 0
  fi
  tail -5 "$build/$name.build.log"
  return 1
}

# VECTORS
rm -rf "$build/cases"
if python3 "$bench/gen_cases.py" --out "$build/cases" >"$build/gen.log" 2>&1 && diff -r "$build/cases" "$cases" >"$build/vectors.diff"; then
  record vectors_current pass
else
  record vectors_current fail
fi

# LINT
est_rtl="rtl/est_multiplier.sv rtl/reciprocal.sv rtl/sram_256x32.sv rtl/macros/fakeram7_256x32.sv"
for top in hist align lb_in est_ctrl backsub; do
  if verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module "$top" "rtl/$top.sv" $est_rtl >"$build/lint_$top.log" 2>&1; then
    record "lint_$top" pass
  else
    record "lint_$top" fail
  fi
done

# ALIGNMENT
align_cases="align_ties align_d2 align_d37 align_d1000 align_saturate"
if build_bench tb_align tb_align "$bench/tb_align.sv" rtl/hist.sv rtl/align.sv $est_rtl; then
  for c in $align_cases; do
    run_bench "$c" "$build/tb_align/tb_align" "+case=$cases/$c.hex"
  done
else
  for c in $align_cases; do
    record "$c" fail
  done
fi

# LOOPBACK INTAKE
if build_bench tb_lb_in tb_lb_in "$bench/tb_lb_in.sv" rtl/lb_in.sv $est_rtl; then
  run_bench lb_in "$build/tb_lb_in/tb_lb_in" "+case=$cases/lb_in.hex"
else
  record lb_in fail
fi

# BACK-SUBSTITUTION
if build_bench tb_reciprocal tb_reciprocal "$bench/tb_reciprocal.sv" $est_rtl; then
  run_bench reciprocal "$build/tb_reciprocal/tb_reciprocal" "+case=$cases/reciprocal.hex"
else
  record reciprocal fail
fi

for n in 3 2; do
  if build_bench "tb_backsub_$n" tb_backsub -GN_ROT=$n "$bench/tb_backsub.sv" "$bench/qr_array_standin.sv" rtl/backsub.sv $est_rtl; then
    for latency in 1 6 30; do
      run_bench "backsub_n${n}_latency$latency" "$build/tb_backsub_$n/tb_backsub" "+case=$cases/backsub.hex" "+latency=$latency"
    done
  else
    record "backsub_n$n" fail
  fi
done

# ESTIMATOR
all_rtl="rtl/estimator.sv rtl/hist.sv rtl/align.sv rtl/lb_in.sv rtl/est_ctrl.sv rtl/backsub.sv $est_rtl $bench/qr_array_standin.sv"
for n in 3 2; do
  frame=$([ "$n" = 3 ] && echo 40 || echo 56)
  if build_bench "tb_estimator_$n" tb_estimator -GN_ROT=$n "$bench/tb_estimator.sv" $all_rtl; then
    run_bench "stream_u$frame" "$build/tb_estimator_$n/tb_estimator" "+case=$cases/stream_u$frame.hex"
  else
    record "stream_u$frame" fail
  fi
done

if [ -x "$build/tb_estimator_3/tb_estimator" ]; then
  run_bench stream_dc_free "$build/tb_estimator_3/tb_estimator" "+case=$cases/stream_dc_free.hex"
else
  record stream_dc_free fail
fi

# ESTIMATOR WITH THE ARRAY
array_rtl="rtl/qr_sched_pkg.sv rtl/qr_array.sv rtl/qr_seq.sv rtl/cordic_bnd.sv rtl/rot_unit.sv rtl/r_store.sv rtl/sram_128x64_1r1w.sv rtl/macros/fakeregfile_128x64.sv"
est_only="rtl/estimator.sv rtl/hist.sv rtl/align.sv rtl/lb_in.sv rtl/est_ctrl.sv rtl/backsub.sv $est_rtl"
if build_bench tb_estimator_array tb_estimator -GN_ROT=3 "$bench/tb_estimator.sv" $array_rtl $est_only; then
  run_bench stream_u40_array "$build/tb_estimator_array/tb_estimator" "+case=$cases/stream_u40.hex"
else
  record stream_u40_array fail
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
