#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff_steps.sh
# Builds every level to GDS and signs it off
# ----------------------------------------------------------------------
set -uo pipefail

build_dir="${BUILD_DIR:-build}"
log_dir="$build_dir/signoff_steps"
jobs="${SIGNOFF_JOBS:-6}"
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

# Layout of both levels, the partition first, since the top takes its views
step layout-chan_sched make BUILD_DIR="$build_dir" gds-chan_sched abstract-chan_sched picture-chan_sched
step layout-mcs_top make BUILD_DIR="$build_dir" gds-mcs_top picture-mcs_top

# Whole sign-off of each level, one at a time for memory. The top's levels
# check reads the partition's run.
step signoff-chan_sched signoff run signoff/chan_sched.toml -j "$jobs"
step signoff-mcs_top signoff run signoff/mcs_top.toml -j "$jobs"

# The project's own checks
step flat-timing make BUILD_DIR="$build_dir" flat-timing
step clock-report make BUILD_DIR="$build_dir" clock-report
step scan-chan_sched make BUILD_DIR="$build_dir" check-scan-chan_sched
step scan-mcs_top make BUILD_DIR="$build_dir" check-scan-mcs_top
step four-state make BUILD_DIR="$build_dir" sim-four-state
step power make BUILD_DIR="$build_dir" power-report
step awake-share make BUILD_DIR="$build_dir" awake-share
step slvt-share make BUILD_DIR="$build_dir" slvt-share
step layout-figures make BUILD_DIR="$build_dir" layout-figures

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
