#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff_steps.sh
# Builds every level to GDS, signs it off and writes the hand-off
# ----------------------------------------------------------------------
set -uo pipefail

build_dir="${BUILD_DIR:-build}"
log_dir="$build_dir/signoff_steps"
jobs="${SIGNOFF_JOBS:-10}"
flags="${SIGNOFF_FLAGS:-}"
rm -rf "$log_dir"
mkdir -p "$log_dir"

step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "pass $name ($((SECONDS - start)) s)" | tee -a "$log_dir/results"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee -a "$log_dir/results"
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF) ' "$log_dir/$name.log" | sed "s/^/    $name: /" || true
}

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The partition goes first, since the top takes its views
step layout-chan_sched make BUILD_DIR="$build_dir" gds-chan_sched abstract-chan_sched picture-chan_sched
step layout-mcs_top make BUILD_DIR="$build_dir" gds-mcs_top picture-mcs_top

# ----------------------------------------------------------------------
# Sign-off and the project's own checks
# ----------------------------------------------------------------------

# The whole sign-off runs go one at a time for memory, and the top's levels
# check reads the partition's run. The lighter own checks only read the
# layouts, so they run beside the sign-off runs.
signoff_lane() {
  step signoff-chan_sched signoff run signoff/chan_sched.toml -j "$jobs" $flags
  step signoff-mcs_top signoff run signoff/mcs_top.toml -j "$jobs" $flags
}

own_lane() {
  step flat-timing make BUILD_DIR="$build_dir" flat-timing
  step clock-report make BUILD_DIR="$build_dir" clock-report
  step scan-chan_sched make BUILD_DIR="$build_dir" check-scan-chan_sched
  step scan-mcs_top make BUILD_DIR="$build_dir" check-scan-mcs_top
  step four-state make BUILD_DIR="$build_dir" sim-four-state
  step awake-share make BUILD_DIR="$build_dir" awake-share
  step slvt-share make BUILD_DIR="$build_dir" slvt-share
  step layout-figures make BUILD_DIR="$build_dir" layout-figures
}

signoff_lane &
own_lane &
wait

# The gate-level power windows need much memory, so they wait for the
# sign-off runs. The hand-off takes the sign-off runs' parasitics and the
# own reports.
step power make BUILD_DIR="$build_dir" power-report
step handoff make BUILD_DIR="$build_dir" handoff

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

expected=14
passed=$(grep -c '^pass ' "$log_dir/results")
failed=$(grep -c '^FAIL ' "$log_dir/results")
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -ne "$expected" ]; then
  echo "failed steps: $(grep '^FAIL ' "$log_dir/results" | cut -d' ' -f2 | tr '\n' ' ')"
  exit 1
fi
