#!/bin/bash
# Runs every check of a landing and ends with one 'N passed, N failed' line.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export OPENBLAS_NUM_THREADS=1
LOGS=build/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status
passed=0
failed=0
failures=()
misses=()

# THREADS
# The counts are fixed, never read from the machine, so that every runner
# makes the same run. The function group runs beside synthesis and gets fewer.
FLOW_CORES=${CI_FLOW_CORES:-10}
FUNCTION_CORES=${CI_FUNCTION_CORES:-4}

# The early run times three modes at three corners, one session each. With
# fewer than nine cores the last sessions wait for a second round.
EARLY_CORES=9

# A project check that fails and has a row of its own name in signoff/pending
# is a listed miss: it is printed and named before the closing line, counts
# neither as passed nor as failed, and does not fail the landing.
listed() {
    [ -f signoff/pending ] && grep -Eq "^$1[[:space:]]" signoff/pending
}

# A check writes its log and then its exit status and seconds, so that one
# run in the background is judged in the same way later.
run() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$LOGS/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$LOGS/$name.status"
}

# A missing status means that the check never ended, which fails it.
report() {
    local name=$1
    local log="$LOGS/$name.log"
    local status=1
    local seconds=0
    if [ -f "$LOGS/$name.status" ]; then
        read -r status seconds < "$LOGS/$name.status"
    else
        echo "no status written for $name" >> "$log"
    fi
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name ($seconds s)"
        if listed "$name"; then
            echo "    signoff/pending still lists $name: remove the row"
            failed=$((failed + 1))
            failures+=("$name (listed but passing)")
        fi
    elif listed "$name"; then
        misses+=("$name")
        echo "MISS $name ($seconds s), listed in signoff/pending; last lines of $log:"
        tail -n 8 "$log" | sed 's/^/    /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($seconds s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

step() {
    run "$@"
    report "$1"
}

# SIGN-OFF: LOCK, DESIGN, BENCH, COVERAGE, MUTANTS
# The function run starts first, in the background, because mutants repeat
# the bench many times and need none of the flow.
SIGNOFF_FUNCTION=${SIGNOFF_FUNCTION:-lock,design,bench,coverage,mutants}
run signoff_function signoff run signoff/iqc.toml --only "$SIGNOFF_FUNCTION" \
    -j "$FUNCTION_CORES" --out build/signoff/ci_function &
function_pid=$!

# FLOW AND ITS CHECKS
# The flow runs in the background while the benches below run in front.
# Synthesis is made first, so that the netlist simulations, which read only
# 1_2_yosys.v, run beside floorplan and placement. The checks of the placed
# database then run side by side.
placed=$PWD/build/flow/results/asap7/iqc/base/3_3_place_gp.odb
netlist=build/flow/results/asap7/iqc/base/1_2_yosys.v

netlist_simulations() {
    run xprop_reset bash scripts/xprop_reset.sh "$netlist" &
    run clamp_sim bash scripts/clamp_sim.sh "$netlist" &
    wait
}

simulations_started=0
place_flow() {
    make synth NUM_CORES="$FLOW_CORES" || return 1
    netlist_simulations &
    simulations_started=1
    make global_place NUM_CORES="$FLOW_CORES"
}

flow_and_checks() {
    run flow_global_place place_flow
    if [ "$simulations_started" = 0 ]; then
        netlist_simulations &
    fi

    run check_place make check-place CHECKED_ODB="$placed" NUM_CORES="$FLOW_CORES" &
    run check_floorplan make check-floorplan CHECKED_ODB="$placed" NUM_CORES="$FLOW_CORES" &
    run signoff_early signoff run signoff/iqc.toml --early "$placed" -j "$EARLY_CORES" &
    run slvt_share python3 scripts/slvt_share.py "$placed" &
    run reset_loads env IQC_ODB="$placed" openroad -no_splash -exit scripts/reset_loads.tcl &
    wait
}
flow_and_checks &
flow_pid=$!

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

# FLOW RESULTS
wait "$flow_pid"
for name in flow_global_place check_place check_floorplan signoff_early slvt_share \
            reset_loads xprop_reset clamp_sim; do
    report "$name"
done

# SIGN-OFF RESULT
wait "$function_pid"
status=1
seconds=0
if [ -f "$LOGS/signoff_function.status" ]; then
    read -r status seconds < "$LOGS/signoff_function.status"
fi
if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS signoff_function ($seconds s)"
else
    failed=$((failed + 1))
    failures+=("signoff_function")
    echo "FAIL signoff_function ($seconds s)"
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
