# Slew, capacitance, hold and setup are repaired at extracted parasitics on
# the detailed router's database (5_2_drt.odb). Only new and resized cells are
# legalized, and only the nets that the repair touched are routed again. The
# result takes the stage's usual name (5_2_route.odb), so that filler
# placement follows as in the stock flow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
source $::env(FLOW_SCRIPTS)/route_setup.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics of the routed wires, from the extraction step that ran before
# this one in a session of its own: extraction in this session leaves wires
# that the detailed router then reads as open (DRT-0206). Nets that the repair
# changes are estimated from their global route.
estimate_parasitics -global_routing
if {[env_var_exists_and_non_empty CORNERS]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_drt.spef
  }
} else {
  read_spef $::env(RESULTS_DIR)/5_2_drt.spef
}

# A net's pins, with each instance's master, place and orientation: a net
# whose signature changes across the repair loses its wires.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

proc instance_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc signatures {} {
  set result [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set result [$net getName] [net_signature $net]
  }
  return $result
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

set before [signatures]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [instance_place $inst]
}
set instances_before [llength [$block getInsts]]

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Each repair runs inside an incremental global route, which gives the nets
# that it changes their new route before the next repair reads it; only new
# and resized cells move in legalization, since cells that kept their place
# and master are locked around it.
proc legalize_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::places $name]
        && [dict get $::places $name] eq [instance_place $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
foreach repair {{repair_design_helper} {repair_timing_helper -hold} {repair_timing_helper -setup}} {
  global_route -start_incremental
  {*}$repair
  legalize_new_cells
  global_route -end_incremental -allow_congestion
}
check_placement -verbose

set after [signatures]
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 975 "repair after routing: [expr {[llength [$block getInsts]] - $instances_before}] instances added,\
  $touched nets to be routed again"

set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$arguments
if {![design_is_routed]} {
  error "repair after routing: the design has unrouted nets"
}
set violations [detailed_route_num_drvs]
utl::info FLW 976 "repair after routing: $violations routing violations left"
if {$violations > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_unclean.odb
  error "repair after routing: $violations routing violations left"
}

# timing after the repair comes from the final report's extraction
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
