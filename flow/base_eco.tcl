# The base's last repair, a scripted ECO on the routed database that the
# second round of repair after routing leaves (flow/post_route.tcl), read at
# its own extraction, which gives the same figures as sign-off's: r16's final
# database read -46.66 ps of setup at SS with its flow extraction and with
# sign-off's. The round's repairs had read +17.1 ps with their changed nets
# estimated from placement, and the detailed route of those nets cost the
# lanes' lookup pixels about 60 ps, so this stage changes as few wires as it
# can:
#   - clock: port registers that arrive late against the mean of the port
#     registers, the mean that sign-off's port skew takes, get the branch
#     above them sped up by threshold swaps, which change no wire;
#   - setup: threshold swaps alone, which change no wire, so that the
#     extracted timing stays exact;
#   - slew: a pin over the limit gets a buffer on its net, and only those
#     nets and the new ones are routed again.
#
#   BASE_ECO_INPUT   database, in the results folder, with its SPEF there
#   BASE_ECO_OUTPUT  database to write there
source $::env(SCRIPTS_DIR)/load.tcl
set input $::env(BASE_ECO_INPUT)
set output $::env(BASE_ECO_OUTPUT)
load_design $input 5_1_grt.sdc
source $::env(FLOW_SCRIPTS)/route_setup.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/route_patch.tcl
source $::env(FLOW_SCRIPTS)/clock_patch.tcl
# the stage's input has no fillers; a final database, read in a trial, has
remove_fillers

# Extracted parasitics for every routed net; a net that the stage changes is
# estimated from placement, since the routes that the database keeps miss
# pins after the repairs after routing (RSZ-0074 in a trial on r16 with
# estimates from global routing).
proc read_parasitics {input} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $input].spef
  }
}
read_parasitics $input

# Port registers of clock: their mean late arrival at the slow corner, the
# latest and the earliest against it, and how many lie further than limit
# from it. Sign-off's port skew takes the mean of these registers alone; on
# r16's final database it read 60.1 ps where this reads +58.9 ps.
proc port_skew {clock limit} {
  set registers [clock_registers $clock]
  set ports [port_registers $registers]
  set arrivals [lmap name $ports {dict get $registers $name}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set over 0
  foreach arrival $arrivals {
    if {abs($arrival - $mean) > $limit} {
      incr over
    }
  }
  utl::info FLW 990 [format "%s: %d port registers, mean %.1f ps, latest %+.1f, earliest %+.1f, %d further than %.1f ps" \
    $clock [llength $ports] $mean [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] \
    [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] $over $limit]
  return [list $mean $registers $ports]
}

# Port registers that arrive more than limit ps after the port registers'
# mean get each driver on their clock path, from the leaf upwards, swapped to
# the fastest threshold flavour of its size (fastest_flavour in
# flow/clock_patch.tcl), as long as no register below that driver arrives
# more than early ps before the mean. A swap gains a few picoseconds (12 ps
# in all for the output unit's gate, the buffer below it and the delay buffer
# above it in a trial on r16), so with early at 30 no port register comes
# near the limit of 49 on the early side. A trial that held only the port
# registers below a driver to that bound swapped two drivers high in the tree
# as well, and took the earliest port register from -44.1 to -54.7 ps. The session that sped up the
# branches ahead of the second round (flow/clock_branches.tcl) took the mean
# of all registers, 6.5 ps later than that of the port registers on r16, and
# left 31 of the output unit's registers over the limit.
proc speed_up_port_register_branches {clock limit early} {
  lassign [port_skew $clock $limit] mean registers ports
  set earliest [dict create]
  dict for {name arrival} $registers {
    foreach driver [clock_path_drivers $name] {
      set driver_name [$driver getName]
      if {![dict exists $earliest $driver_name] || $arrival < [dict get $earliest $driver_name]} {
        dict set earliest $driver_name $arrival
      }
    }
  }
  set branch [dict create]
  set late 0
  foreach name $ports {
    if {[dict get $registers $name] <= $mean + $limit} {
      continue
    }
    incr late
    foreach driver [clock_path_drivers $name] {
      set driver_name [$driver getName]
      if {[dict get $earliest $driver_name] < $mean - $early} {
        break
      }
      dict set branch $driver_name 1
    }
  }
  set swapped {}
  foreach driver_name [dict keys $branch] {
    set faster [fastest_flavour [[[$::block findInst $driver_name] getMaster] getName]]
    if {$faster ne {}} {
      replace_cell [get_cells $driver_name] [lindex [get_lib_cells */$faster] 0]
      lappend swapped $driver_name
    }
  }
  utl::info FLW 991 "$clock: $late port registers more than $limit ps after the port registers' mean,\
    [dict size $branch] drivers above them, [llength $swapped] swapped to SL: $swapped"
}

# Pins over their slew limit, read from the report, whose count must match
# the timer's own count of violators.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set count [sta::max_slew_violation_count]
  if {[llength $pins] != $count} {
    error "slew: $count violators counted, [llength $pins] read from the report:\n$text"
  }
  return $pins
}

# The net of each pin over the slew limit gets a buffer that drives its slow
# loads, those whose slew is over share of the limit, placed at the slow load
# nearest the driver, so that the remaining net ends there. repair_design
# mends no such net: in a trial on r16 it judged the net of the two clock
# gates' test enables (u_builder.cell_11422/SE and cell_11393/SE, 0.305 ns)
# from its placement estimate, 13 loads over 100 um under a BUFx12f, and
# inserted nothing. Returns the number of buffers.
proc buffer_slow_loads {pins limit share master prefix} {
  set dbu [$::block getDbUnitsPerMicron]
  # the nets are named before the first buffer moves loads to a new net
  set nets {}
  foreach name $pins {
    set net_name [get_full_name [get_nets -of_objects [get_pins $name]]]
    if {$net_name ni $nets} {
      lappend nets $net_name
    }
  }
  set buffered 0
  foreach net_name $nets {
    set net [get_nets $net_name]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x0 y0
    set slow {}
    set nearest {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
      if {$slew <= $share * $limit} {
        continue
      }
      lappend slow [get_full_name $load]
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $x $y]
      }
    }
    lassign $nearest distance x y
    set index [llength [$::block getInsts]]
    insert_buffer -buffer_cell $master -net $net_name -load_pins $slow \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    utl::info FLW 993 "$net_name: [llength $slow] loads over [expr {$share * $limit}] ps behind ${prefix}_$index ($master)"
    incr buffered
  }
  return $buffered
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [signatures]
set places [instance_places]
set instances_before [llength [$block getInsts]]

# Clock first, since an earlier capture at the output unit's registers takes
# from the setup of the paths into them (81 ps to spare there on r16). The
# parasitics are read again after the swaps: the setup repair stopped with
# EST-0104 (inconsistent parasitics state) after swaps on parasitics read
# before them.
speed_up_port_register_branches clk 40.0 30.0
port_skew clk 40.0
read_parasitics $input

# Setup by threshold swaps alone, to 10 ps.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 10 -hold_margin 5 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
global_route -end_incremental -allow_congestion
report_worst_slack -max
report_worst_slack -min

# Slew: the set_max_transition of 250 ps (constraints/ports.tcl); loads over
# 80% of it go behind the new buffer.
set violators [slew_violators]
utl::info FLW 992 "[llength $violators] pins over the slew limit: $violators"
if {[llength $violators] > 0} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  global_route -start_incremental
  buffer_slow_loads $violators 250.0 0.8 BUFx4f_ASAP7_75t_R slew_split
  legalize_changed_cells $places
  global_route -end_incremental -allow_congestion
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
port_skew clk 40.0
check_placement -verbose

set touched [destroy_changed_wires $before]
set changed [changed_instances $places]
utl::info FLW 975 "base ECO: [expr {[llength [$block getInsts]] - $instances_before}] instances added,\
  [llength $changed] new, moved or resized, $touched nets to be routed again"
set neighbour_nets [destroy_neighbour_wires $changed 1.0 4]
utl::info FLW 982 "$neighbour_nets more nets of neighbours within a micron, four rows up and down, to be routed again"

source $::env(FLOW_SCRIPTS)/patch_route.tcl
patch_route [file rootname $output]
