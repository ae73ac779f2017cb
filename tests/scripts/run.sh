#!/usr/bin/env bash
# each own check must pass on the good database and fail on every bad one
set -u
cd "$(dirname "$0")/../.."
out=build/scripts-tests
mkdir -p "$out"
source tests/scripts/expect.sh

for case in good utilization slvt rotated pin_side halo keepout chain plain_flop tree mesh; do
    if ! CASE=$case OUT=$out openroad_run tests/scripts/build_case.tcl > "$out/$case.build.log" 2>&1; then
        echo "FAIL building case $case (see $out/$case.build.log)"
        failed=$((failed + 1))
    fi
done

# expect NAME SCRIPT STATUS TEXT: the script's exit status, and a line it must print
expect() {
    local name=$1 script=$2 status=$3 text=$4
    expect_command "$name" "$status" "$text" openroad_run "scripts/$script.tcl"
}

export FLOW_CONFIG=tests/cases/scripts/config.mk SCAN_CHAINS=2

DESIGN=$out/good.odb expect slvt_good slvt_share 0 "PASS slvt_share"
DESIGN=tests/cases/scripts/design.v TOP=bandolier_scc expect slvt_netlist slvt_share 0 "PASS slvt_share"
DESIGN=$out/slvt.odb expect slvt_over slvt_share 1 "FAIL slvt_share: 32.92% of the cells are SLVT"

DATABASE=$out/good.odb SYNTH_DATABASE=$out/good_synth.odb expect utilization_good utilization 0 "PASS utilization"
DATABASE=$out/utilization.odb SYNTH_DATABASE=$out/utilization_synth.odb \
    expect utilization_low utilization 1 "FAIL utilization: the starting utilization is 40."
DATABASE=$out/good.odb SYNTH_DATABASE=$out/good_synth.odb ASPECT=1.5 \
    expect utilization_aspect utilization 1 "FAIL utilization: the outline is 1.300:1"

DATABASE=$out/good.odb expect floorplan_good floorplan 0 "PASS floorplan"
DATABASE=$out/rotated.odb expect floorplan_rotated floorplan 1 "FAIL floorplan: macro u_list is placed R90"
DATABASE=$out/pin_side.odb expect floorplan_pin_side floorplan 1 "se_valid (east, not west)"
DATABASE=$out/halo.odb expect floorplan_halo floorplan 1 "enters the keep-out of macro u_list"
DATABASE=$out/keepout.odb expect floorplan_keepout floorplan 1 "FAIL floorplan: cell u_logic_0 lies in the keep-out of macro u_list"
DATABASE=$out/chain.odb expect floorplan_chain floorplan 1 "FAIL floorplan: the scan input of u_ref_stage_1 comes from cell u_stream"
DATABASE=$out/plain_flop.odb expect floorplan_plain_flop floorplan 1 "are not scan flops: u_unscanned_reg"
DATABASE=$out/good.odb FLOW_CONFIG=tests/cases/scripts/config_layers.mk \
    expect floorplan_layers floorplan 1 "FAIL floorplan: tests/cases/scripts/config_layers.mk sets MAX_ROUTING_LAYER to M8, not M7"

clocks=tests/cases/scripts/clocks.sdc
DATABASE=$out/tree.odb SDC=$clocks expect clock_tree_good clock_tree 0 "PASS clock_tree"
DATABASE=$out/good.odb SDC=$clocks expect clock_tree_ideal clock_tree 1 \
    "FAIL clock_tree: 6 of the 6 sinks of clk have no clock buffer between the clock source and them"
DATABASE=$out/tree.odb SDC=tests/cases/scripts/no_clocks.sdc \
    expect clock_tree_no_clock clock_tree 1 "FAIL clock_tree: tests/cases/scripts/no_clocks.sdc defines no clock"

DATABASE=$out/mesh.odb OUTPUT=$out/power.toml BUMP_PITCH=20 expect bumps_good bumps 0 "PASS bumps"
DATABASE=$out/good.odb OUTPUT=$out/power.toml BUMP_PITCH=20 expect bumps_missing bumps 1 \
    "FAIL bumps: 4 pads have no M9 strap of their rail wholly under them and crossed by M8"

# Liberty views of the tree case against its flat timing
ports=tests/cases/scripts/ports.sdc
for corner in slow fast; do
    DATABASE=$out/tree.odb SDC=$ports CORNER=$corner LIB=$out/tree_$corner.lib \
        openroad_run tests/scripts/write_view.tcl > "$out/tree_view_$corner.log" 2>&1
done
rm -rf "$out/liberty"
DATABASE=$out/tree.odb SPEF= SDC=$ports CORNER=slow EXCLUDE_PORTS= \
    expect_command liberty_good 0 "PASS liberty_compare" \
    scripts/liberty_view.sh "$out/tree_slow.lib" "$out/tree_slow_max.lib" "$out/tree_slow_min.lib" "$out/liberty"
export MODE=model SDC=$ports TABLE=$out/liberty/flat.txt WRAPPER=$out/liberty/top.v
LIB=$out/tree_slow.lib expect_command liberty_nominal 1 "out_ready hold_fall: flat -136.41, view -130.58" \
    sta -no_init -no_splash -exit scripts/liberty_compare.tcl
LIB=$out/tree_slow_max.lib expect_command liberty_max_alone 1 "out_valid hold_fall: flat 149.86, view 153.36" \
    sta -no_init -no_splash -exit scripts/liberty_compare.tcl
LIB=$out/tree_fast.lib expect_command liberty_corner 1 "FAIL liberty_compare: 51 port slacks differ" \
    sta -no_init -no_splash -exit scripts/liberty_compare.tcl
unset MODE SDC TABLE WRAPPER

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
