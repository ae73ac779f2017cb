# round start: the base's final database, or the previous round's
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(FAST_START) fast.sdc
source $::env(FLOW_SCRIPTS)/route_setup.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set round $::env(FAST_ROUND)
set limit_pct $::env(FAST_CHANGE_LIMIT_PCT)

# fillers and decaps come back in the fill stage
remove_fillers

# Fill, decap and taps are not counted as instances of the design.
proc counted {inst} {
  return [expr {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

proc instance_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The base's instances, written in round 1 and read in later rounds, so that
# every round is held to the limit on the ECO as a whole.
set base_file $::env(RESULTS_DIR)/fast_base.places
if {$round == 1} {
  set stream [open $base_file w]
  foreach inst [$block getInsts] {
    if {[counted $inst]} {
      puts $stream [list [$inst getName] {*}[instance_place $inst]]
    }
  }
  close $stream
}
set base [dict create]
set stream [open $base_file]
while {[gets $stream line] >= 0} {
  dict set base [lindex $line 0] [lrange $line 1 end]
}
close $stream

proc changed_instances {} {
  set changed 0
  set present 0
  foreach inst [$::block getInsts] {
    if {![counted $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $::base $name]} {
      incr changed
      continue
    }
    incr present
    if {[dict get $::base $name] ne [instance_place $inst]} {
      incr changed
    }
  }
  return [expr {$changed + [dict size $::base] - $present}]
}

proc check_budget {step} {
  set changed [changed_instances]
  set share [expr {100.0 * $changed / [dict size $::base]}]
  utl::info FLW 980 [format "fast round %d, %s: %d changed instances against the base, %.2f%% of %d (limit %g%%)" \
    $::round $step $changed $share [dict size $::base] $::limit_pct]
  if {$share > $::limit_pct} {
    error "fast round $::round: $changed changed instances after $step, over $::limit_pct% of the base's [dict size $::base]"
  }
}

# Parasitics of the routed wires, from the extraction session. Nets that the
# round changes are estimated from their global route.
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/fast_round$round.spef
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# A net's pins, with each instance's master, place and orientation: a net
# whose signature changes in the round loses its wires.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[instance_place $inst]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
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

set before [signatures]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [instance_place $inst]
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Cells that kept their master and place are locked around legalization, so
# only new and resized cells move.
proc legalize_changed_cells {} {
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

# Slew and capacitance first, then setup by sizing and threshold swaps alone,
# then setup with buffering where a long wire or a weak driver remains, then
# hold. Pin swaps, cloning and buffer removal are left out, because the ECO
# may only size, swap thresholds, buffer and move.
set restricted {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
set repairs [list \
  slew {repair_design_helper} \
  setup_sizing [list repair_timing_helper -setup -sequence vt_swap,sizeup {*}$restricted] \
  setup_buffering [list repair_timing_helper -setup {*}$restricted] \
  hold [list repair_timing_helper -hold -max_buffer_percent 2 {*}$restricted]]
foreach {step repair} $repairs {
  global_route -start_incremental
  {*}$repair
  legalize_changed_cells
  global_route -end_incremental -allow_congestion
  report_worst_slack -max
  report_worst_slack -min
  check_budget $step
}
check_placement -verbose
global_connect

report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# wires of every net whose pins changed or moved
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
utl::info FLW 981 "fast round $round: $touched nets to be routed again"

set arguments [list -output_drc $::env(REPORTS_DIR)/fast_round${round}_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/fast_round${round}_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$arguments
if {![design_is_routed]} {
  error "fast round $round: the design has unrouted nets"
}
set violations [detailed_route_num_drvs]
utl::info FLW 982 "fast round $round: $violations routing violations left"
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/fast_round${round}_unclean.odb
  error "fast round $round: $violations routing violations left"
}

write_db $::env(RESULTS_DIR)/fast_round$round.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/fast_round$round.sdc
