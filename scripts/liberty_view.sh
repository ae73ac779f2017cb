#!/usr/bin/env bash
# usage: scripts/liberty_view.sh NOMINAL OUT OUT_MIN WORK, with DATABASE, SPEF, SDC, CORNER and
# EXCLUDE_PORTS in the environment
# Writes OUT and OUT_MIN, the max (setup) and min (hold) Liberty views, from NOMINAL, the view that
# write_timing_model gives, fitted to flat timing in two passes (scripts/liberty_fit.py), then
# compares the pair with flat timing (scripts/liberty_compare.tcl) and fails where a port slack differs.
set -u
nominal=$1
out=$2
out_min=$3
work=$4
mkdir -p "$work"

run() {
    local name=$1
    shift
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [[ $status -ne 0 ]]; then
        grep -E "^(FAIL|Error)" "$work/$name.log" || tail -n 3 "$work/$name.log"
        echo "FAIL liberty_view: $name stopped (exit $status), see $work/$name.log"
        exit 1
    fi
    tail -n 1 "$work/$name.log"
}

measure() {
    MODE=measure LIB=$2 MIN_LIB=$3 MODEL_TABLE=$work/$1.txt run "$1" sta -no_init -no_splash -exit scripts/liberty_compare.tcl
}

export TABLE=$work/flat.txt WRAPPER=$work/top.v
MODE=flat run flat openroad -no_init -no_splash -threads 4 -exit scripts/liberty_compare.tcl

# the second pass takes up what the top's derates make of the first pass's shifts
measure pass0 "$nominal" "$nominal"
run fit_max1 python3 scripts/liberty_fit.py max "$nominal" "$work/flat.txt" "$work/pass0.txt" "$work/max1.lib" $EXCLUDE_PORTS
run fit_min1 python3 scripts/liberty_fit.py min "$nominal" "$work/flat.txt" "$work/pass0.txt" "$work/min1.lib" $EXCLUDE_PORTS
measure pass1 "$work/max1.lib" "$work/min1.lib"
run fit_max2 python3 scripts/liberty_fit.py max "$work/max1.lib" "$work/flat.txt" "$work/pass1.txt" "$out" $EXCLUDE_PORTS
run fit_min2 python3 scripts/liberty_fit.py min "$work/min1.lib" "$work/flat.txt" "$work/pass1.txt" "$out_min" $EXCLUDE_PORTS

MODE=model LIB=$out MIN_LIB=$out_min REPORT=$work/compare.txt sta -no_init -no_splash -exit scripts/liberty_compare.tcl \
    > "$work/compare.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|liberty_compare:|  )" "$work/compare.log"
[[ $status -eq 0 ]] || exit 1
