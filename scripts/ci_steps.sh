#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci_steps.sh
# Runs each CI step and counts the results
# ----------------------------------------------------------------------
set -uo pipefail

build_dir="${BUILD_DIR:-build}"
log_dir="$build_dir/ci"
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log"
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF) ' "$log_dir/$name.log" | sed 's/^/    /' || true
}

# Reference model
step model-tests python3 -m pytest -q tests

# Testbench, line and branch coverage, and mutants of each level
step function-chan_sched signoff run signoff/chan_sched.toml --only lock,design,bench,coverage,mutants \
  --out "$build_dir/signoff/chan_sched.function"
step function-mcs_top signoff run signoff/mcs_top.toml --only lock,design,bench,coverage,mutants \
  --out "$build_dir/signoff/mcs_top.function"

# Four-state runs: no command output unknown once the reset has acted
step four-state make sim-four-state

# Partition flow through global placement
step flow make ci-flow
step equivalence make ci-equiv
step floorplan make check-floorplan-ci
step floorplan-rejects make test-check-floorplan
step flow-checks-reject make test-flow-checks

# Constraints of every level, and the top's clock uncertainty, which the
# early run cannot judge for the gclk clocks
step early make early
step uncertainty make check-uncertainty
step uncertainty-rejects make test-check-uncertainty

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
