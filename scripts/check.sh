#!/usr/bin/env bash
# usage: scripts/check.sh KEY (slvt_share, utilization or floorplan), inputs in the environment
# a failing check whose key stands in signoff/pending is reported as open and does not stop make
set -u
key=$1
log=build/scripts/$key.log
mkdir -p build/scripts

openroad -no_init -no_splash -threads 1 -exit "scripts/$key.tcl" > "$log" 2>&1
status=$?
grep -E "^(PASS|FAIL|$key:)" "$log"
if [[ $status -eq 0 ]]; then
    exit 0
fi
if ! grep -q "^FAIL $key" "$log"; then
    echo "FAIL $key: the script stopped (exit $status), see $log"
    tail -n 3 "$log"
fi
reason=$(awk -v key="$key" '$1 == key { $1 = ""; print substr($0, 2) }' signoff/pending 2>/dev/null)
if [[ -n $reason ]]; then
    echo "OPEN $key: $reason"
    exit 0
fi
exit 1
