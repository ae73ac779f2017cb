# round start: the base's final database, or the previous round's
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(FAST_START) fast.sdc
source $::env(FLOW_SCRIPTS)/route_setup.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/route_patch.tcl
set round $::env(FAST_ROUND)
set limit_pct $::env(FAST_CHANGE_LIMIT_PCT)

# fillers and decaps come back in the fill stage
remove_fillers

# Fill, decap and taps are not counted as instances of the design.
proc counted {inst} {
  return [expr {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}}]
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

proc changed_against_base {} {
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
  set changed [changed_against_base]
  set share [expr {100.0 * $changed / [dict size $::base]}]
  utl::info FLW 980 [format "fast round %d, %s: %d changed instances against the base, %.2f%% of %d (limit %g%%)" \
    $::round $step $changed $share [dict size $::base] $::limit_pct]
  if {$share > $::limit_pct} {
    error "fast round $::round: $changed changed instances after $step, over $::limit_pct% of the base's [dict size $::base]"
  }
}

# Parasitics of the routed wires, from the extraction session. Nets that the
# round changes are estimated from their placement, not from their global
# route: the base's repair after routing moved cells after their nets' last
# global route, and the routes that the database kept miss pins, so that
# round 1 on r12's base stopped in its first repair with RSZ-0074 (net18437:
# found route to 10 pins, expected 11), as a second round of that repair did
# in r11; a fresh global_route before the repairs gave the same. The repairs
# still run inside incremental global routes, which give the changed nets
# their guides for the detailed router.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/fast_round$round.spef
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# Changed nets come out longer after their detailed route than their global
# route: slew and capacitance are repaired to 70% of their limits and setup
# to 25 ps in round 1 and 15 ps in later ones, which reroute fewer nets, as in
# the base's repair after routing (flow/post_route.tcl). fast-r12's round 1
# read +25.2 ps before its detailed route and -20.2 ps after it.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30
set ::env(SETUP_SLACK_MARGIN) [expr {$round == 1 ? 25 : 15}]

set before [signatures]
set places [instance_places]

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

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
  legalize_changed_cells $places
  global_route -end_incremental -allow_congestion
  report_worst_slack -max
  report_worst_slack -min
  check_budget $step
}
# Port registers more than 38 ps after the mean clock arrival get the late
# branch of the tree above them sped up by threshold swaps, which change no
# wire (flow/clock_patch.tcl), as ahead of the base's second round after
# routing: the limit here is 5% of 0.943 ns, 47.15 ps at sign-off, where
# fast-r12 read 50.5 ps on r12's tree. On a base whose branches were swapped
# already this finds little to do; a swapped driver's nets are estimated from
# placement afterwards, which the hold leftovers below then read.
source $::env(FLOW_SCRIPTS)/clock_patch.tcl
speed_up_late_port_branches clk 38.0 0.8
check_budget clock_branches
# Hold that the repair leaves (RSZ-0064; -17.3 ps in the trial on r08) gets
# buffers ahead of the endpoint where setup has 40 ps to spare, in up to eight
# passes (flow/route_patch.tcl).
repair_hold_leftovers fast_hold_leftover $places 3.0 40.0 8
report_worst_slack -max
report_worst_slack -min
check_budget hold_leftovers
check_placement -verbose
global_connect

report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# Wires of every net whose pins changed or moved, and of the cells within a
# micron of a changed one, four rows up and down, as in the repair after
# routing.
set touched [destroy_changed_wires $before]
set changed [changed_instances $places]
utl::info FLW 985 "fast round $round: [llength $changed] new, moved or resized instances, $touched nets to be routed again"
set neighbour_nets [destroy_neighbour_wires $changed 1.0 4]
utl::info FLW 984 "fast round $round: $neighbour_nets more nets of neighbours within a micron, four rows up and down, to be routed again"

# Pins that the router found without access point in earlier patches of this
# block (flow/access_pins.txt) get their neighbourhood rerouted from the start.
destroy_access_pin_neighbourhoods $::env(FLOW_SCRIPTS)/access_pins.txt

write_sdc -no_timestamp $::env(RESULTS_DIR)/fast_round$round.sdc
source $::env(FLOW_SCRIPTS)/patch_route.tcl
patch_route fast_round$round
