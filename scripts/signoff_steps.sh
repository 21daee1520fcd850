#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff_steps.sh
# Builds every level to GDS, signs it off and writes the hand-off
# ----------------------------------------------------------------------
set -uo pipefail

build_dir="${BUILD_DIR:-build}"
log_dir="$build_dir/signoff_steps"
jobs="${SIGNOFF_JOBS:-6}"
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

# Release 1.0 from its sources, the partition first, since the top takes its
# views. Release 1.1 is the functional ECO on release 1.0's routed top.
step layout-chan_sched make BUILD_DIR="$build_dir" gds-chan_sched abstract-chan_sched picture-chan_sched
step layout-mcs_top make BUILD_DIR="$build_dir" gds-mcs_top picture-mcs_top
step eco-mcs_top make BUILD_DIR="$build_dir" eco-mcs_top

# ----------------------------------------------------------------------
# Sign-off and the project's own checks
# ----------------------------------------------------------------------

# The two partitions' runs go side by side with the project's own checks.
# The tops' runs go one at a time after them, release 1.1 first: two at once
# ran out of the machine's 47 GB. The top's levels check reads the
# partition's run.
partition_lane() {
  step signoff-chan_sched signoff run signoff/chan_sched.toml -j "$jobs" $flags &
  step signoff-chan_sched_v1_1 signoff run signoff/chan_sched_v1_1.toml -j "$jobs" $flags &
  wait
}

own_lane() {
  local own=(make BUILD_DIR="$build_dir" RELEASE=1.1)
  step flat-timing "${own[@]}" flat-timing
  step clock-report "${own[@]}" clock-report
  step scan-chan_sched "${own[@]}" check-scan-chan_sched
  step scan-mcs_top "${own[@]}" check-scan-mcs_top
  step four-state "${own[@]}" sim-four-state
  step awake-share "${own[@]}" awake-share
  step slvt-share "${own[@]}" slvt-share
  step layout-figures "${own[@]}" layout-figures
}

partition_lane &
own_lane &
wait

step signoff-mcs_top_v1_1 signoff run signoff/mcs_top_v1_1.toml -j "$jobs" $flags
step signoff-mcs_top signoff run signoff/mcs_top.toml -j "$jobs" $flags

# The gate-level power windows need much memory, so they wait for the
# sign-off runs. The hand-off takes the sign-off runs' parasitics, timing
# tables and the own reports. Its 24 constraint sessions time on one core
# each, four at a time.
step power make BUILD_DIR="$build_dir" RELEASE=1.1 power-report
step handoff make -j 4 BUILD_DIR="$build_dir" RELEASE=1.1 PNR_THREADS=1 handoff

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

expected=17
passed=$(grep -c '^pass ' "$log_dir/results")
failed=$(grep -c '^FAIL ' "$log_dir/results")
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -ne "$expected" ]; then
  echo "failed steps: $(grep '^FAIL ' "$log_dir/results" | cut -d' ' -f2 | tr '\n' ' ')"
  exit 1
fi
