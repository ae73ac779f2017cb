#!/usr/bin/env bash
# the change count and the grid comparison of the ECO, each on an unchanged copy and on bad ones
set -u
cd "$(dirname "$0")/../.."
out=build/eco-tests
mkdir -p "$out"
source tests/scripts/expect.sh

if ! CASE=good OUT=$out openroad_run tests/scripts/build_case.tcl > "$out/good.build.log" 2>&1; then
    echo "FAIL building the good case (see $out/good.build.log)"
    exit 1
fi
for case in unchanged swapped resized edited under filled grid; do
    if ! SOURCE=$out/good.odb CASE=$case OUT=$out openroad_run tests/eco/eco_cases.tcl > "$out/$case.build.log" 2>&1; then
        echo "FAIL building case $case (see $out/$case.build.log)"
        failed=$((failed + 1))
    fi
done

# expect NAME SCRIPT CASE STATUS TEXT: the script's exit status on the case against the good case, and a line it must print
expect() {
    local name=$1 script=$2 case=$3 status=$4 text=$5
    BASE=$out/good.odb DATABASE=$out/$case.odb expect_command "$name" "$status" "$text" openroad_run "scripts/$script.tcl"
}

expect count_unchanged eco_count unchanged 0 "eco_count: 0 changed instances, 0.00% of the base's 1052 (limit 8%)"
expect count_swapped eco_count swapped 1 "FAIL eco_count: 9.03% of the instances changed, above 8%"
expect count_swapped_kind eco_count swapped 1 "threshold swapped 95, moved 0"
expect count_resized eco_count resized 1 "resized 53, threshold swapped 0, moved 42"
expect count_edited eco_count edited 1 "added 50, removed 50"
expect count_under eco_count under 0 "eco_count: 74 changed instances, 7.03% of the base's 1052"
expect count_filled eco_count filled 0 "eco_count: base 1052 instances, final 1052; added 0"
expect grid_unchanged grid_frozen unchanged 0 "PASS grid_frozen"
expect grid_added grid_frozen grid 1 "FAIL grid_frozen: VDD: 0 shapes removed, 1 added"
expect grid_unchanged_count eco_count grid 0 "PASS eco_count"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
