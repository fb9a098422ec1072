#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

export DESIGN=${DESIGN:-fsa}
export FLOW_DIR=${FLOW_DIR:-flow}
export BUILD_DIR=${BUILD_DIR:-build/$DESIGN}
export THREADS=${THREADS:-4}
export STAGE=${1:-${STAGE:-6_final}}
export TMPDIR=/tmp
report_dir=${REPORT_DIR:-$BUILD_DIR/reports}
log_dir=${LOG_DIR:-$BUILD_DIR/logs}
mkdir -p "$report_dir" "$log_dir"

# one openroad session for each mode and corner, because the clock latencies of several corners mix in one
# a session passes only when it exits cleanly and its last line is its own PASS
session() {
  local report=$1 script=$2 mode=$3 corner=$4
  local log=$log_dir/${script}_${mode}_${corner}.log
  echo "$script: mode $mode, corner $corner, $STAGE"
  if REPORT=$report MODE=$mode CORNER=$corner \
    openroad -no_init -no_splash -exit -threads "$THREADS" "scripts/$script.tcl" > "$log" 2>&1 &&
    tail -n 1 "$report" | grep -q '^PASS'; then
    echo >> "$report"
    return 0
  fi
  echo "FAIL $script in mode $mode at corner $corner, see $log" >> "$report"
  echo >> "$report"
  return 1
}

# verdict line of a report, from its sessions
close_report() {
  local report=$1 sessions=$2 failed=$3
  if [ "$failed" -eq 0 ]; then
    echo "PASS $(basename "$report"), $sessions sessions" | tee -a "$report"
  else
    echo "FAIL $(basename "$report"), $failed of $sessions sessions" | tee -a "$report"
  fi
}

gray=$report_dir/gray_buses.txt
: > "$gray"
gray_failed=0
for corner in slow fast; do
  session "$gray" report_gray func $corner || gray_failed=$((gray_failed + 1))
done
close_report "$gray" 2 $gray_failed

clocks=$report_dir/clock_trees.txt
: > "$clocks"
clocks_failed=0
for mode in func shift; do
  for corner in slow fast; do
    session "$clocks" report_clocks $mode $corner || clocks_failed=$((clocks_failed + 1))
  done
done
close_report "$clocks" 4 $clocks_failed

test $((gray_failed + clocks_failed)) -eq 0
