#!/bin/bash
# Runs every check of a landing and ends with one 'N passed, N failed' line.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export OPENBLAS_NUM_THREADS=1
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()
misses=()

# A project check that fails and has a row of its own name in signoff/pending
# is a listed miss: it is printed and named before the closing line, counts
# neither as passed nor as failed, and does not fail the landing.
listed() {
    [ -f signoff/pending ] && grep -Eq "^$1[[:space:]]" signoff/pending
}

step() {
    local name=$1
    shift
    local log="$LOGS/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
        if listed "$name"; then
            echo "    signoff/pending still lists $name: remove the row"
            failed=$((failed + 1))
            failures+=("$name (listed but passing)")
        fi
    elif listed "$name"; then
        misses+=("$name")
        echo "MISS $name ($((SECONDS - start)) s), listed in signoff/pending; last lines of $log:"
        tail -n 8 "$log" | sed 's/^/    /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

# SIGN-OFF: LOCK, DESIGN, BENCH, COVERAGE, MUTANTS
# The function run starts first, in the background, because mutants repeat
# the bench many times and need none of the flow.
signoff_function() {
    signoff run signoff/iqc.toml --only "$SIGNOFF_FUNCTION" --out build/signoff/ci_function
}
SIGNOFF_FUNCTION=${SIGNOFF_FUNCTION:-lock,design,bench,coverage,mutants}
export SIGNOFF_FUNCTION
signoff_function > "$LOGS/signoff_function.log" 2>&1 &
function_pid=$!

# MODEL AND UNIT BENCHES
for test in tests/model/test_*.py tests/unit/qr_array/test_model.py; do
    step "model_$(basename "$test" .py)" python3 "$test"
done
exact_fresh() {
    local folder
    folder=$(mktemp -d)
    cp tests/cases/tx_mc*.hex tests/cases/coef_a.hex tests/cases/out_a*.hex "$folder" && \
    python3 model/gen_exact.py --out "$folder" && \
        for file in tests/cases/exact_*.hex tests/cases/exact.rst; do
            cmp "$file" "$folder/$(basename "$file")" || return 1
        done
}
step exact_vectors_fresh exact_fresh
step clamp_points_fresh python3 scripts/clamp_points.py --check
step schedule_proof_2 python3 model/schedule.py --n-rot 2
step schedule_proof_3 python3 model/schedule.py --n-rot 3
step schedule_rejects_moved_pass python3 model/schedule.py --n-rot 2 --perturb 3,5
for unit in aon estimator qr_array; do
    step "unit_$unit" bash "tests/unit/$unit/run.sh"
done

# FLOW THROUGH GLOBAL PLACEMENT
placed=$PWD/build/flow/results/asap7/iqc/base/3_3_place_gp.odb
step flow_global_place make global_place
step check_place make check-place CHECKED_ODB="$placed"
step check_floorplan make check-floorplan CHECKED_ODB="$placed"
step signoff_early signoff run signoff/iqc.toml --early "$placed"
step slvt_share python3 scripts/slvt_share.py "$placed"

# OWN NETLIST SIMULATIONS
netlist=build/flow/results/asap7/iqc/base/1_2_yosys.v
step xprop_reset bash scripts/xprop_reset.sh "$netlist"
step clamp_sim bash scripts/clamp_sim.sh "$netlist"

# SIGN-OFF RESULT
start=$SECONDS
if wait "$function_pid"; then
    passed=$((passed + 1))
    echo "PASS signoff_function"
else
    failed=$((failed + 1))
    failures+=("signoff_function")
    echo "FAIL signoff_function"
fi
tail -n 25 "$LOGS/signoff_function.log"

if [ "${#misses[@]}" -ne 0 ]; then
    echo "listed misses: ${misses[*]}"
fi
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
