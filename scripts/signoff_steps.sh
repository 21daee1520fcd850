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

# A step that exits 0 with an OPEN verdict (SIGNOFF OPEN, or OPEN from an
# own check) is counted as open, never as passed: its misses stand in
# signoff/pending.
step() {
  local name="$1"
  shift
  local start=$SECONDS
  local result=FAIL
  if "$@" > "$log_dir/$name.log" 2>&1; then
    if grep -qE '^(SIGNOFF OPEN|OPEN )' "$log_dir/$name.log"; then
      result=open
    else
      result=pass
    fi
  fi
  echo "$result $name ($((SECONDS - start)) s)" | tee -a "$log_dir/results"
  grep -E '^(PASS|FAIL|OPEN|MISS|N/A|SIGNOFF) ' "$log_dir/$name.log" | sed "s/^/    $name: /" || true
}

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The current revision from its sources, the partition first, since the
# top takes its views.
step layout-chan_sched make BUILD_DIR="$build_dir" gds-chan_sched abstract-chan_sched picture-chan_sched
step layout-mcs_top make BUILD_DIR="$build_dir" gds-mcs_top picture-mcs_top

# ----------------------------------------------------------------------
# Sign-off and the project's own checks
# ----------------------------------------------------------------------

# The partition's run goes beside the project's own checks. The top's run
# follows, since its levels check reads the partition's report.
own_lane() {
  local own=(make BUILD_DIR="$build_dir")
  step flat-timing "${own[@]}" flat-timing
  step clock-report "${own[@]}" clock-report
  step scan-chan_sched "${own[@]}" check-scan-chan_sched
  step scan-mcs_top "${own[@]}" check-scan-mcs_top
  step four-state "${own[@]}" sim-four-state
  step awake-share "${own[@]}" awake-share
  step slvt-share "${own[@]}" slvt-share
  step layout-figures "${own[@]}" layout-figures
}

step signoff-chan_sched signoff run signoff/chan_sched.toml -j "$jobs" $flags &
own_lane &
wait

step signoff-mcs_top signoff run signoff/mcs_top.toml -j "$jobs" $flags

# The gate-level power windows need much memory, so they wait for the
# sign-off runs. The hand-off takes the sign-off runs' parasitics, timing
# tables and the own reports. Its 24 constraint sessions time on one core
# each, four at a time.
step power make BUILD_DIR="$build_dir" power-report
step handoff make -j 4 BUILD_DIR="$build_dir" PNR_THREADS=1 handoff

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

# Signed off only when every step passed and the pending list is empty. A
# row of an own check that no step runs (drc-window-share) counts too.
pending="${PENDING:-signoff/pending}"
rows=0
if [ -f "$pending" ]; then
  rows=$(grep -cvE '^[[:space:]]*(#|$)' "$pending")
fi

expected=14
passed=$(grep -c '^pass ' "$log_dir/results")
open=$(grep -c '^open ' "$log_dir/results")
failed=$(grep -c '^FAIL ' "$log_dir/results")
echo "$passed passed, $open open, $failed failed of $expected steps"
if [ "$failed" -ne 0 ] || [ $((passed + open)) -ne "$expected" ]; then
  echo "failed steps: $(grep '^FAIL ' "$log_dir/results" | cut -d' ' -f2 | tr '\n' ' ')"
  echo "not signed off: a step failed or gave no result"
  exit 1
fi
if [ "$open" -ne 0 ] || [ "$rows" -ne 0 ]; then
  if [ "$open" -ne 0 ]; then
    echo "open steps: $(grep '^open ' "$log_dir/results" | cut -d' ' -f2 | tr '\n' ' ')"
  fi
  echo "rows of $pending: $(grep -vE '^[[:space:]]*(#|$)' "$pending" | awk '{ print $1 }' | tr '\n' ' ')"
  echo "not signed off: open items stand in $pending"
  exit 1
fi
echo "signed off: all $expected steps passed and $pending is empty"
