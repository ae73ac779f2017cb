# inputs: CASE, OUT (folder); writes OUT/CASE.odb and OUT/CASE_synth.odb

set case $::env(CASE)
set out $::env(OUT)
set kit $::env(FLOW_HOME)/platforms/asap7/lef
set here [file dirname [info script]]

read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/fakeregfile_64x64.lef
read_verilog $here/../cases/scripts/design.v
link_design bandolier_scc

set block [ord::get_db_block]
set db [ord::get_db]
proc master {name} {
    return [$::db findMaster $name]
}

# outline of 1.3:1, tall enough for the macro
set margin 2.16
set die_height 38.5
set die_width [expr {1.3 * $die_height}]
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]

# unconnected logic that brings the cell area to the planned utilization
set utilization [expr {$case eq "utilization" ? 0.40 : 0.52}]
set area 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
}
set filler [master CKINVDCx20_ASAP7_75t_L]
set filler_area [expr {[ord::dbu_to_microns [$filler getWidth]] * [ord::dbu_to_microns [$filler getHeight]]}]
set count [expr {round(($utilization * $core_area - $area) / $filler_area)}]
for {set k 0} {$k < $count} {incr k} {
    set inst [odb::dbInst_create $block $filler "u_logic_$k"]
    if {$case eq "slvt" && $k % 3 == 0} {
        $inst swapMaster [master CKINVDCx20_ASAP7_75t_SL]
    }
}
odb::write_db $db $out/${case}_synth.odb

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# macro on the west edge, mirrored to face east
set macro_orient [expr {$case eq "rotated" ? "R90" : "MY"}]
place_macro -macro_name u_list -location [list [expr {$margin + 2}] [expr {$margin + 2}]] -orientation $macro_orient
if {$case ne "halo"} {
    cut_rows -halo_width_x 1.08 -halo_width_y 1.08
}

# pins
set sides {
    west {clk reg_clk rst_n reg_rst_n se_valid se_ready res_valid wb_valid axil_awvalid axil_awready scan_en scan_in[0] scan_in[1]}
    east {out_valid out_ready scan_out[0] scan_out[1]}
    north {ref_in[0] ref_in[1]}
    south {ref_out[0] ref_out[1]}
}
if {$case eq "pin_side"} {
    dict set sides west [lsearch -all -inline -not -exact [dict get $sides west] se_valid]
    dict lappend sides east se_valid
}
foreach {side names} $sides {
    set step [expr {($side in {west east} ? $die_height : $die_width) / ([llength $names] + 1)}]
    set position $step
    foreach name $names {
        switch $side {
            west  { set location [list 0 $position]; set layer M4 }
            east  { set location [list $die_width $position]; set layer M4 }
            south { set location [list $position 0]; set layer M5 }
            north { set location [list $position $die_height]; set layer M5 }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size {0.1 0.1} -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

global_placement -skip_io -density 0.7
detailed_placement

if {$case eq "keepout"} {
    set box [[$block findInst u_list] getBBox]
    [$block findInst u_logic_0] setLocation [expr {[$box xMax] + 100}] [$box yMin]
}
if {$case eq "chain"} {
    set si [[$block findInst u_ref_stage_1] findITerm SI]
    $si disconnect
    $si connect [$block findNet stream_d]
}
if {$case eq "plain_flop"} {
    set place [[$block findInst u_logic_1] getBBox]
    odb::dbInst_destroy [$block findInst u_logic_1]
    set inst [odb::dbInst_create $block [master DFFHQNx1_ASAP7_75t_L] u_unscanned_reg]
    $inst setLocation [$place xMin] [$place yMin]
    $inst setPlacementStatus PLACED
}

# one root buffer for each clock, the macro clocked, and paths both ways between the clocks
if {$case eq "tree"} {
    set centre [list [expr {round($die_width * 500)}] [expr {round($die_height * 500)}]]
    foreach clock {clk reg_clk} {
        set port_net [$block findNet $clock]
        set root_net [odb::dbNet_create $block ${clock}_root]
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $root_net
        }
        set root [odb::dbInst_create $block [master BUFx4_ASAP7_75t_L] u_${clock}_root]
        $root setLocation {*}$centre
        $root setPlacementStatus PLACED
        [$root findITerm A] connect $port_net
        [$root findITerm Y] connect $root_net
    }
    foreach pin {rclk wclk} {
        [[$block findInst u_list] findITerm $pin] connect [$block findNet clk_root]
    }
    foreach {capture launch} {u_ready_reg u_register_reg u_register_reg u_ready_reg} {
        set data [[$block findInst $capture] findITerm D]
        $data disconnect
        $data connect [[[$block findInst $launch] findITerm QN] getNet]
    }
}

# supply mesh on M8 and M9
foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    set wire [odb::dbSWire_create $net ROUTED]
    set die [$block getDieArea]
    # the mesh case repeats the straps at the pitch of the flow's grid
    set pitch [expr {$case eq "mesh" ? 10800 : 100000}]
    for {set offset [expr {$name eq "VDD" ? 2000 : 6000}]} {$offset + 1600 < [$die xMax]} {incr offset $pitch} {
        if {$offset + 1600 < [$die yMax]} {
            odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M8] 0 $offset [$die xMax] [expr {$offset + 1600}] STRIPE
        }
        odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M9] $offset 0 [expr {$offset + 1600}] [$die yMax] STRIPE
    }
}
odb::write_db $db $out/${case}.odb
