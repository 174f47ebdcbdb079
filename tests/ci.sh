#!/usr/bin/env bash
# Checks run on every landing: model, bench and mutants, the slice flow through global placement, early sign-off and the target checks.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# CORES
# CI_THREADS caps the cores in use at once, 6 unless set. Three lanes share
# them: half for the top's bench, coverage and mutants and then the latency
# test, a third for the slice's, and the rest for every other step, one at a
# time. The placed database is the same at any thread count.
CI_THREADS=${CI_THREADS:-6}
TOP_JOBS=$(( CI_THREADS / 2 > 0 ? CI_THREADS / 2 : 1 ))
SLICE_JOBS=$(( CI_THREADS / 3 > 0 ? CI_THREADS / 3 : 1 ))
FLOW_JOBS=$(( CI_THREADS - TOP_JOBS - SLICE_JOBS > 0 ? CI_THREADS - TOP_JOBS - SLICE_JOBS : 1 ))

# STEP RUNNER
# Each step writes its own log. The summary line counts steps, and a step
# that cannot run counts as failed.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$LOGS/summary.txt"
    else
        echo "FAIL $name ($((SECONDS - start)) s), see $LOGS/$name.log" | tee -a "$LOGS/summary.txt"
        tail -n 20 "$LOGS/$name.log"
    fi
}

signoff_function() {
    local level=$1 jobs=$2
    signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage -j "$jobs" --out "build/signoff/ci_${level}_function"
}

case_files_current() {
    python3 tests/gen_cases.py --out "$LOGS/cases" && diff -r -I '^//' tests/cases "$LOGS/cases"
}

slice_early() {
    signoff run signoff/tbu_slice.toml --early build/tbu_slice/4_place.odb -j "$FLOW_JOBS" --out build/signoff/ci_tbu_slice_early
}

top_early() {
    make synth-top && signoff run signoff/tbu_top.toml --early build/tbu_top/1_synth.v -j "$FLOW_JOBS" --out build/signoff/ci_tbu_top_early
}

# LANES
# The two mutant checks are the longest steps, so they start at once. The
# slice's takes longest on its third of the cores, so the held-word test
# goes to the third lane and the latency test follows the top's.
(
    step top_bench_mutants signoff_function tbu_top "$TOP_JOBS"
    step latency env JOBS="$TOP_JOBS" bash tests/latency/run.sh
) &
(
    step slice_bench_mutants signoff_function tbu_slice "$SLICE_JOBS"
) &
(
    step model_unit_tests python3 -m unittest discover -s model
    step case_files_current case_files_current
    step lock signoff lock
    step writes_idle_proof make formal
    step slice_flow_to_global_placement make ci-flow THREADS="$FLOW_JOBS"
    step slice_early slice_early
    step slice_targets make check-targets-slice THREADS="$FLOW_JOBS"
    step targets_fail_on_bad_input make test-flow-checks THREADS="$FLOW_JOBS"
    step top_early top_early
    step handoff_held_word env JOBS="$FLOW_JOBS" bash tests/handoff/run.sh
) &
wait

# CLOSING LINE
passed=$(grep -c '^PASS' "$LOGS/summary.txt")
failed=$(grep -c '^FAIL' "$LOGS/summary.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
