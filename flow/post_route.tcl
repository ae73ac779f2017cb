# Slew, capacitance, hold and setup are repaired at extracted parasitics on a
# detailed-routed database. Only new and resized cells are legalized, and only
# the nets that the repair touched, with those of their neighbours within a
# micron, are routed again (procedures in flow/route_patch.tcl and
# flow/clock_patch.tcl, which the 1.06 GHz ECO shares). The flow runs two
# rounds (flow/flow.mk): the second repairs the first one's result at its own
# extraction, because the first one's detailed route, with some 60,000 nets
# rerouted, cost r12 40 ps of setup on the worst path (+24.3 ps before it,
# -16.1 ps after), and a second round with a handful of changes reroutes far
# fewer nets. The last round's result goes to the base's last repair, a
# scripted ECO (flow/base_eco.tcl), whose result takes the stage's usual name
# (5_2_route.odb), so that filler placement follows as in the stock flow.
#
#   POST_ROUTE_INPUT   database to repair, in the results folder
#   POST_ROUTE_OUTPUT  database to write there
#   POST_ROUTE_ROUND   1 or 2
source $::env(SCRIPTS_DIR)/load.tcl
set input $::env(POST_ROUTE_INPUT)
set output $::env(POST_ROUTE_OUTPUT)
set round $::env(POST_ROUTE_ROUND)
load_design $input 5_1_grt.sdc
source $::env(FLOW_SCRIPTS)/route_setup.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/route_patch.tcl
source $::env(FLOW_SCRIPTS)/clock_patch.tcl

# Parasitics of the routed wires, from the extraction step that ran before
# this one in a session of its own: extraction in this session leaves wires
# that the detailed router then reads as open (DRT-0206). Nets that the repair
# changes are estimated from their global route in the first round. In the
# second they are estimated from placement, since the first round moved cells
# after their nets' last global route, so that the routes that the database
# keeps miss pins (RSZ-0074 in r11's second round, and in the 1.06 GHz ECO's
# first try on r12's base).
proc read_parasitics {input round} {
  if {$round == 1} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $input].spef
    }
  } else {
    read_spef $::env(RESULTS_DIR)/[file rootname $input].spef
  }
}
read_parasitics $input $round

# Rerouted nets come out longer than their global route, so slew and
# capacitance are repaired to 70% of their limits (r11 repaired to 80%, and
# two pins came out over the slew limit after the detailed route) and setup to
# a margin that shrinks with the round, as fewer nets are rerouted (r11: +15.6
# ps before the detailed route at a margin of 15, -6.1 ps after it; r12's one
# round: +24.3 ps at 25, -16.1 ps after).
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30
set ::env(SETUP_SLACK_MARGIN) [expr {$round == 1 ? 25 : 15}]

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

set before [signatures]
set places [instance_places]
set instances_before [llength [$block getInsts]]

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Each repair runs inside an incremental global route, which gives the nets
# that it changes their new route before the next repair reads it; only new
# and resized cells move in legalization.
foreach repair {{repair_design_helper} {repair_timing_helper -hold} {repair_timing_helper -setup}} {
  global_route -start_incremental
  {*}$repair
  legalize_changed_cells $places
  global_route -end_incremental -allow_congestion
}

# Port registers of clk must arrive within 49 ps of the mean of all of its
# registers at every corner. In r11 eleven of them came up to 77.6 ps after it
# at the slow corner (the worst, u_registers.stall_count_q[4], heads a scan
# chain, whose scan_in port makes it a port register). A port register that
# arrives more than 42 ps after the mean is moved to a net of the same clock
# tree (below the same gate, or the port) within 30 um whose loads arrive
# nearest the mean, a leaf or a net above the leaves (at most four moved onto
# one net), if the paths into it have the earlier capture to spare in setup;
# the hold leftovers below then buffer what the earlier launch costs in hold.
# Arrivals here are the slow corner's late ones, with the late derate, which
# read the mean at 516.5 ps where sign-off reads 485.2 (midway between early
# and late) on r11's routes, so 42 ps here are about 39.5 there. This runs
# after the repairs, inside an incremental global route, for the reason given
# with the clock slew below.
#
# The moves run in the first round only: in r13's first try the second round moved
# 23 more, 13 of them onto nets above the output unit's leaves, whose added
# load made the branch below them later (+66.4 ps at its leaves after the
# route), and every move reroutes two nets of the tree. Ahead of the second
# round, the late branches above port registers are sped up by threshold
# swaps instead, in a session of their own (flow/clock_branches.tcl).
if {$round == 1} {
  global_route -start_incremental
  rehang_late_port_registers clk 42.0 30.0
  global_route -end_incremental -allow_congestion
}

# Hold that the repair leaves (RSZ-0064, r09: -1.4 ps on u_writer.in_data[9];
# r11: -17.5 ps on an SRAM address input after one buffer) gets buffers ahead
# of the endpoint, where setup at that pin has 40 ps to spare, in up to eight
# passes, down to 3 ps of slack (four passes left -18.3 ps in r12's tries).
set leftovers [repair_hold_leftovers hold_leftover $places 3.0 40.0 8]
utl::info FLW 980 "hold left by the repair: $leftovers buffers ahead of endpoints"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance

# Clock pins' slew. The tree's leaf nets are routed by now, and in r09 five
# clock pins behind one leaf came out at 71.3 ps at the typical corner against
# 60. A leaf whose worst clock pin reads over 60 ps at the slow corner gets
# its driver one size up, in up to three passes. At 70 ps, r11 left four pins
# of one leaf at 72.5 ps at the slow corner and 61.8 ps at the typical one
# after the detailed route; the typical corner reads about 0.85 of the slow.
# This runs after the repairs, since a cell resized ahead of them left the
# parasitics read from the file inconsistent for their incremental estimates
# (EST-0104 in r11's first try, also with the resizing inside an incremental
# global route and the file read again), and the resized drivers are
# legalized with the repairs' new cells.
set clock_slew_limit 60.0
for {set pass 1} {$pass <= 3} {incr pass} {
  set resized 0
  dict for {name net} [clock_leaf_drivers] {
    if {[worst_clock_slew $net] > $clock_slew_limit} {
      incr resized [clock_driver_size_up $name]
    }
  }
  utl::info FLW 978 "clock slew pass $pass: $resized leaf drivers one size up"
  if {$resized == 0} {
    break
  }
}
legalize_changed_cells $places
check_placement -verbose

set touched [destroy_changed_wires $before]
set changed [changed_instances $places]
utl::info FLW 975 "repair after routing: [expr {[llength [$block getInsts]] - $instances_before}] instances added,\
  [llength $changed] new, moved or resized, $touched nets to be routed again"
set neighbour_nets [destroy_neighbour_wires $changed 1.0 4]
utl::info FLW 982 "$neighbour_nets more nets of neighbours within a micron, four rows up and down, to be routed again"
# Pins that the router found without access point in earlier patches
# (flow/access_pins.txt) get their neighbourhood rerouted from the start, as in
# the 1.06 GHz ECO, since each retry costs a new start of the router.
destroy_access_pin_neighbourhoods $::env(FLOW_SCRIPTS)/access_pins.txt

# A stop on a pin without access point (DRT-1231) leaves the database before
# the route for a retry in a new session (flow/patch_route.tcl). Timing after
# the repair comes from the final report's extraction.
source $::env(FLOW_SCRIPTS)/patch_route.tcl
patch_route [file rootname $output]
