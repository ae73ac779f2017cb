#!/usr/bin/env bash
# usage: scripts/liberty_view.sh NOMINAL OUT WORK, with DATABASE, SPEF, SDC and CORNER in the environment
# Writes OUT, the hand-off Liberty view, from NOMINAL (write_timing_model's view, whose arcs carry
# no timing derate) with its setup and hold arcs raised to flat timing, then compares OUT with flat
# timing (scripts/liberty_compare.tcl) and fails where a port slack differs.
set -u
nominal=$1
out=$2
work=$3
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

export TABLE=$work/flat.txt WRAPPER=$work/top.v
MODE=flat run flat openroad -no_init -no_splash -threads 4 -exit scripts/liberty_compare.tcl
MODE=measure LIB=$nominal MODEL_TABLE=$work/nominal.txt run measure sta -no_init -no_splash -exit scripts/liberty_compare.tcl
run ocv python3 scripts/liberty_ocv.py "$nominal" "$work/flat.txt" "$work/nominal.txt" "$out"

MODE=model LIB=$out REPORT=$work/compare.txt sta -no_init -no_splash -exit scripts/liberty_compare.tcl > "$work/compare.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|liberty_compare:|  )" "$work/compare.log"
[[ $status -eq 0 ]] || exit 1
