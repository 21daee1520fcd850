#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci_steps.sh
# Runs the CI steps in parallel lanes and counts the results
# ----------------------------------------------------------------------
set -uo pipefail

build_dir="${BUILD_DIR:-build}"
log_dir="$build_dir/ci"
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Each step writes its log and one result line. Every step runs and
# reports, whatever the steps before it gave.
step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "pass $name ($((SECONDS - start)) s)" | tee -a "$log_dir/results"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee -a "$log_dir/results"
  fi
}

# ----------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------

# Testbench, line and branch coverage, and mutants of each level
function_run() {
  signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants -j "$2" \
    --out "$build_dir/signoff/$1.function"
}

lane_top() {
  step function-mcs_top function_run mcs_top 6
}

lane_partition() {
  step model-tests python3 -m pytest -q tests
  step lint make BUILD_DIR="$build_dir" lint test-lint
  step refresh-busy make BUILD_DIR="$build_dir" test-refresh-busy test-refresh-level
  step partition-tests make BUILD_DIR="$build_dir" test-partition
  step gate-enables make BUILD_DIR="$build_dir" check-gate-enables test-check-gate-enables
  step age-proof make BUILD_DIR="$build_dir" prove-age test-prove-age test-bank-state
  step power-rejects make BUILD_DIR="$build_dir" test-power-report
  step handoff-rejects make BUILD_DIR="$build_dir" test-handoff
  step top-views-rejects make BUILD_DIR="$build_dir" test-check-top-views
  step breakdown-rejects make BUILD_DIR="$build_dir" test-power-breakdown
  step drc-share-rejects make BUILD_DIR="$build_dir" PYTHON="${PYTHON_EXE:-python3}" test-drc-window-share
  step clock-verdict-rejects make BUILD_DIR="$build_dir" test-clock-verdict
  step function-chan_sched function_run chan_sched 5
  step four-state make BUILD_DIR="$build_dir" sim-four-state
  step encodings make BUILD_DIR="$build_dir" test-encodings test-bench-faults
}

# Partition flow through global placement, then the early constraint runs
# of both levels beside the flow checks on bad inputs
lane_flow() {
  step flow make BUILD_DIR="$build_dir" ci-flow
  step equivalence make BUILD_DIR="$build_dir" ci-equiv
  step floorplan make BUILD_DIR="$build_dir" check-floorplan-ci
  step floorplan-rejects make BUILD_DIR="$build_dir" test-check-floorplan
  step flow-checks-reject make BUILD_DIR="$build_dir" test-flow-checks &
  step early make BUILD_DIR="$build_dir" SIGNOFF_CORES=3 early
  wait
}

lane_top &
lane_partition &
lane_flow &
wait

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

for log in "$log_dir"/*.log; do
  name=$(basename "$log" .log)
  echo "=== $name: $(grep " $name " "$log_dir/results" | cut -d' ' -f1,3-)"
  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF) ' "$log" | sed 's/^/    /' || true
  if grep -q "^FAIL $name " "$log_dir/results"; then
    tail -25 "$log"
  fi
done

expected=22
passed=$(grep -c '^pass ' "$log_dir/results")
failed=$(grep -c '^FAIL ' "$log_dir/results")
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -ne "$expected" ]; then
  echo "failed steps: $(grep '^FAIL ' "$log_dir/results" | cut -d' ' -f2 | tr '\n' ' ')"
  exit 1
fi
