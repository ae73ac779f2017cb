# Slew, capacitance, hold and setup are repaired at extracted parasitics on a
# detailed-routed database. Only new and resized cells are legalized, and only
# the nets that the repair touched, with those of their neighbours, are routed
# again. The script can run a second round on the first one's result at its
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
set dbu [$block getDbUnitsPerMicron]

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
# capacitance are repaired to 80% of their limits and setup to a margin that
# shrinks with the round, as fewer nets are rerouted.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
set ::env(SETUP_SLACK_MARGIN) [expr {$round == 1 ? 15 : 10}]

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

# Hold that the repair leaves (RSZ-0064, r09: -1.4 ps on u_writer.in_data[9])
# gets a buffer ahead of the endpoint, where setup at that pin has 40 ps to
# spare.
set hold_master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set leftovers 0
global_route -start_incremental
# the paths are read before the netlist changes under them
set endpoints [lmap path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
  get_full_name [get_property $path endpoint]
}]
foreach name $endpoints {
  if {[llength [get_ports -quiet $name]] > 0} {
    utl::warn FLW 981 "hold at output port $name left: the repair buffers pins of cells only"
    continue
  }
  set pin [get_pins $name]
  if {[get_property $pin slack_max] < 40.0} {
    utl::warn FLW 979 "hold at $name left: setup there has [get_property $pin slack_max] ps"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  incr leftovers
  set buffer [odb::dbInst_create $block $hold_master hold_leftover_$leftovers]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block hold_leftover_net_$leftovers]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $iterm connect $buffered
}
legalize_new_cells
global_route -end_incremental -allow_congestion
utl::info FLW 980 "hold left by the repair: $leftovers endpoints buffered"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance
# Clock pins' slew. The tree's leaf nets are routed by now, and in r09 five
# clock pins behind one leaf came out at 71.3 ps at the typical corner against
# 60. A leaf whose worst clock pin reads over 70 ps at the slow corner gets
# its driver one size up, in up to three passes. This runs after the repairs,
# since a cell resized ahead of them left the parasitics read from the file
# inconsistent for their incremental estimates (EST-0104 in r11's first try,
# also with the resizing inside an incremental global route and the file read
# again), and the resized drivers are legalized with the repairs' new cells.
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
set clock_slew_limit 70.0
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
legalize_new_cells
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

# The router found no access point on an unchanged pin beside the new cells
# (DRT-1231 on u_lanes.palette_q[59]_reg/SI in r11's first try), so the nets
# of every instance within a micron of a new, moved or resized one are routed
# again as well.
proc destroy_wires {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}
set bucket_size 5.0
set buckets [dict create]
set changed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set key [list [expr {int([$box xMin] / $dbu / $bucket_size)}] [expr {int([$box yMin] / $dbu / $bucket_size)}]]
  dict lappend buckets $key $inst
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [instance_place $inst]} {
    lappend changed $inst
  }
}
set margin [expr {round(1.0 * $dbu)}]
set neighbour_nets 0
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  for {set bx [expr {int($x0 / $dbu / $bucket_size) - 1}]} {$bx <= int($x1 / $dbu / $bucket_size)} {incr bx} {
    for {set by [expr {int($y0 / $dbu / $bucket_size) - 1}]} {$by <= int($y1 / $dbu / $bucket_size)} {incr by} {
      if {![dict exists $buckets [list $bx $by]]} {
        continue
      }
      foreach other [dict get $buckets [list $bx $by]] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            incr neighbour_nets [destroy_wires $net]
          }
        }
      }
    }
  }
}
utl::info FLW 982 "[llength $changed] new, moved or resized instances; $neighbour_nets more nets of their neighbours to be routed again"

set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
# A pin that still has no access point gets its instance's nets routed again,
# and the router starts once more, up to four times.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$arguments} message]} {
    break
  }
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
    error $message
  }
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error $message
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      destroy_wires $net
    }
  }
  utl::warn FLW 983 "no access point on $pin: its instance's nets are routed again (attempt $attempt)"
}
if {![design_is_routed]} {
  error "repair after routing: the design has unrouted nets"
}
set violations [detailed_route_num_drvs]
utl::info FLW 976 "repair after routing: $violations routing violations left"
if {$violations > 0} {
  orfs_write_db $::env(RESULTS_DIR)/[file rootname $output]_unclean.odb
  error "repair after routing: $violations routing violations left"
}

# timing after the repair comes from the final report's extraction
orfs_write_db $::env(RESULTS_DIR)/$output
