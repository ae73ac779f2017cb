# Slew, capacitance, hold and setup are repaired at extracted parasitics on a
# detailed-routed database. Only new and resized cells are legalized, and only
# the nets that the repair touched, with those of their neighbours within a
# micron, are routed again (procedures in flow/route_patch.tcl,
# which the 1.06 GHz ECO shares). The script can run a second round on the first one's result at its
# own extraction (POST_ROUTE_ROUND=2), since in r09 the rerouted nets came out
# longer than their global route; the flow runs one round (flow/flow.mk),
# because in r11 the second stopped with RSZ-0074 and the first one's detailed
# route took most of an hour. The result takes the stage's usual name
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

# Parasitics of the routed wires, from the extraction step that ran before
# this one in a session of its own: extraction in this session leaves wires
# that the detailed router then reads as open (DRT-0206). Nets that the repair
# changes are estimated from their global route.
proc read_parasitics {input} {
  estimate_parasitics -global_routing
  if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $input].spef
    }
  } else {
    read_spef $::env(RESULTS_DIR)/[file rootname $input].spef
  }
}
read_parasitics $input

# Rerouted nets come out longer than their global route, so slew and
# capacitance are repaired to 70% of their limits (r11 repaired to 80%, and
# two pins came out over the slew limit after the detailed route) and setup to
# a margin that shrinks with the round, as fewer nets are rerouted (r11: +15.6
# ps before the detailed route at a margin of 15, -6.1 ps after it).
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30
set ::env(SETUP_SLACK_MARGIN) [expr {$round == 1 ? 25 : 10}]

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
# Ports with paths in the functional mode: the scan enable, held low there by
# case analysis, would make every scan flop a port register.
proc signal_ports {} {
  set ports {}
  foreach port [get_ports *] {
    set bterm [$::block findBTerm [get_name $port]]
    if {[$bterm getSigType] in {POWER GROUND} || [get_name $port] in {clk reg_clk scan_en}} {
      continue
    }
    lappend ports $port
  }
  return $ports
}

proc clock_registers {clock} {
  set registers {}
  foreach inst [$::block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$inst getMaster] isBlock]
        || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    if {$clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
      dict set registers [$inst getName] [get_property $pin arrival_max_rise]
    }
  }
  return $registers
}

proc port_registers {registers} {
  set found [dict create]
  foreach port [signal_ports] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      # the database's name, which keeps the backslashes before brackets
      set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
      if {[dict exists $registers $name]} {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

# the net above a clock net's buffers: a gate's output or the clock port's net
proc clock_source {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Nets of the clock tree below each gate and below the clock port, through
# the tree's buffers, with the mean late arrival at their loads: the leaves
# and the nets above them.
proc clock_tree_nets {roots} {
  set nets [dict create]
  set queue $roots
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[string match BUF* $master]} {
        lappend arrivals [get_property [get_pins [$inst getName]/A] arrival_max_rise]
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      }
    }
    if {[llength $arrivals] && [leaf_driver $net] ne {}} {
      dict set nets [$net getName] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
  }
  return $nets
}

proc rehang_late_port_registers {clock limit radius_um} {
  set dbu [$::block getDbUnitsPerMicron]
  set registers [clock_registers $clock]
  set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
  # the clock port's net and every gate's output net
  set roots [list [$::block findNet $clock]]
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend roots $output
      }
    }
  }
  set tree [clock_tree_nets $roots]
  set late {}
  set ports [port_registers $registers]
  foreach name $ports {
    if {[dict get $registers $name] > $mean + $limit} {
      lappend late $name
    }
  }
  set moved 0
  set added [dict create]
  foreach name $late {
    set inst [$::block findInst $name]
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set source [clock_source $net]
    lassign [$inst getLocation] x y
    set arrival [dict get $registers $name]
    set best {}
    set best_gap inf
    dict for {candidate candidate_arrival} $tree {
      set other [$::block findNet $candidate]
      if {$other eq $net || ([dict exists $added $candidate] && [dict get $added $candidate] >= 4)} {
        continue
      }
      lassign [[leaf_driver $other] getLocation] dx dy
      if {abs($dx - $x) + abs($dy - $y) > $radius_um * $dbu || [clock_source $other] ne $source} {
        continue
      }
      if {abs($candidate_arrival - $mean) < $best_gap} {
        set best $other
        set best_gap [expr {abs($candidate_arrival - $mean)}]
        set best_arrival $candidate_arrival
      }
    }
    if {$best eq {} || $best_gap > $limit} {
      utl::warn FLW 970 [format "late port register %s (%+.1f ps) left: no clock net of %s within %g um nearer the mean" \
        $name [expr {$arrival - $mean}] $source $radius_um]
      continue
    }
    set earlier [expr {$arrival - $best_arrival}]
    set setup inf
    foreach pin [get_pins -quiet [list $name/D $name/SI]] {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
    }
    if {$setup < $earlier + 20.0} {
      utl::warn FLW 969 [format "late port register %s (%+.1f ps) left: setup at its inputs %.1f ps" \
        $name [expr {$arrival - $mean}] $setup]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict incr added [$best getName]
    utl::info FLW 968 [format "port register %s (%+.1f ps) from %s to %s, which arrives %.1f ps earlier" \
      $name [expr {$arrival - $mean}] [$net getName] [$best getName] $earlier]
    incr moved
  }
  utl::info FLW 967 [format "%s: mean register clock arrival %.1f ps, %d port registers, %d late, %d moved" \
    $clock $mean [llength $ports] [llength $late] $moved]
}

global_route -start_incremental
rehang_late_port_registers clk 42.0 30.0
global_route -end_incremental -allow_congestion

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
set clock_sizes {
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
proc larger_master {master} {
  if {![regexp {^([A-Z]+x[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $master -> size suffix]} {
    return {}
  }
  foreach sizes $::clock_sizes {
    set index [lsearch -exact $sizes $size]
    if {$index >= 0 && $index + 1 < [llength $sizes]} {
      return [lindex $sizes [expr {$index + 1}]]$suffix
    }
  }
  return {}
}
proc clock_leaf_drivers {} {
  set drivers [dict create]
  foreach inst [$::block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] $net
      }
    }
  }
  return $drivers
}
proc worst_clock_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
set clock_slew_limit 60.0
for {set pass 1} {$pass <= 3} {incr pass} {
  set resized 0
  dict for {name net} [clock_leaf_drivers] {
    if {[worst_clock_slew $net] <= $clock_slew_limit} {
      continue
    }
    set inst [$block findInst $name]
    set larger [larger_master [[$inst getMaster] getName]]
    if {$larger eq {}} {
      utl::warn FLW 977 "clock driver $name ([[$inst getMaster] getName]) has no larger size"
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$larger] 0]
    incr resized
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

route_patch [file rootname $output] $::env(REPORTS_DIR)/5_route_drc.rpt

# timing after the repair comes from the final report's extraction
orfs_write_db $::env(RESULTS_DIR)/$output
