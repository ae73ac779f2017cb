#!/usr/bin/env bash
# the landing checks: function checks, unit benches and mutants beside the flow
# through global placement, then early sign-off and the own checks on the placed database
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
mkdir -p build

passed=0
failed=0
failures=()

count() {
  local name=$1 status=$2 log=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (log $log)"
    tail -n 40 "$log"
  fi
}

step() {
  local name=$1
  shift
  local log=build/ci-$name.log
  local start=$SECONDS
  "$@" >"$log" 2>&1
  local status=$?
  count "$name ($((SECONDS - start)) s)" $status "$log"
}

# Global placement is not timing driven here: its resizer pass does not finish
# at this size (run record r02).
make ci-place GPL_TIMING_DRIVEN=0 >build/ci-place.log 2>&1 &
flow_pid=$!

step function make checks SIGNOFF_CORES=4
step unit make unit-registers unit-engine bench-lanes
step mutants make mutants SIGNOFF_CORES=6

start=$SECONDS
wait $flow_pid
count "place ($((SECONDS - start)) s after the function checks)" $? build/ci-place.log

step early make ci-early GPL_TIMING_DRIVEN=0 SIGNOFF_CORES=8
step scripts make ci-scripts GPL_TIMING_DRIVEN=0
step fourstate make fourstate fourstate-selftest
step scan make scan-shift scan-shift-selftest DATABASE=build/flow/work/results/asap7/bandolier_scc/ci/3_3_place_gp.odb SCAN_THREADS=8

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
