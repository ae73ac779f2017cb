# Macro clock pins on the register tree. A leaf is searched only through the
# tree's buffers: behind a clock gate it would take that gate's enable.
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[string match ICG* [$master getName]]} {
        continue
      }
      if {[$master isSequential]} {
        incr registers
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

set block [ord::get_db_block]
set hung 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  set pin_box [$iterm getBBox]
  set best $root
  set best_distance inf
  foreach leaf [tree_leaves $root] {
    set location [driver_location $leaf]
    if {$location eq {}} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - [$pin_box xCenter]) + abs([lindex $location 1] - [$pin_box yCenter])}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  if {$best ne $root} {
    incr hung
  }
}
utl::info FLW 971 "$hung of [llength $::macro_clock_pins] macro clock pins hang on register leaves"

# In r08 a gated group's leaf buffer stood at its branch point, 83 um from its
# twelve registers, and their clock slew reached 189 ps at TT against 60.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60

source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The register clock's tree is a tenth the size of the core clock's and
# arrives earlier, which shows as hold misses at the AXI boundary. A chain of
# buffers at its root brings its mean arrival to that of clk at the slow corner.
proc delay_root {port count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set root [$block findNet $port]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set box [[$block findBTerm $port] getBBox]
  set source $root
  for {set index 0} {$index < $count} {incr index} {
    set name "${port}_delay_[llength [$block getInsts]]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set source $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
}

set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival reg_clk slow]}]
if {$gap > 0} {
  delay_root reg_clk 1
  estimate_parasitics -placement
  set step [expr {$gap - ([mean_clock_arrival clk slow] - [mean_clock_arrival reg_clk slow])}]
  set count [expr {$step > 0 ? int(round($gap / $step)) - 1 : 0}]
  delay_root reg_clk $count
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 972 [format "reg_clk root delayed by %.1f ps, mean arrivals clk %.1f, reg_clk %.1f ps" \
  $gap [mean_clock_arrival clk slow] [mean_clock_arrival reg_clk slow]]

# Port registers of clk must arrive within 49 ps of their mean. In r08 the
# pass-through stages in the east corners came up to 55 ps after the mean at
# the slow corner, while the residual and syntax buffers behind their gates
# came 20 to 30 ps before it. The port registers of a leaf that arrive more
# than 25 ps early get a buffer of their own, which raises the mean. Moving
# late groups up to their leaf's parent net overloaded it and made them later
# still.
proc port_registers {} {
  set registers {}
  foreach port [get_ports {se_* res_* wb_* out_* ref_*}] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]} {
        dict set registers [$inst getName] $inst
      }
    }
  }
  return [dict values $registers]
}

proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc balance_port_registers {limit} {
  set block [ord::get_db_block]
  set registers [port_registers]
  set groups [dict create]
  set total 0.0
  foreach inst $registers {
    set arrival [clock_arrival $inst]
    set total [expr {$total + $arrival}]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $arrival]
  }
  set mean [expr {$total / [llength $registers]}]
  set buffered 0
  dict for {leaf members} $groups {
    set net [$block findNet $leaf]
    set arrivals [lmap member $members {lindex $member 1}]
    set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$group_mean < $mean - $limit} {
      set x 0
      set y 0
      foreach member $members {
        set location [[lindex $member 0] getLocation]
        incr x [lindex $location 0]
        incr y [lindex $location 1]
      }
      set name "port_delay_[llength [$block getInsts]]"
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
      $delay setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $delay setPlacementStatus PLACED
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $output
      foreach member $members {
        set iterm [[lindex $member 0] findITerm CLK]
        $iterm disconnect
        $iterm connect $output
      }
      incr buffered
    }
  }
  utl::info FLW 973 [format "port registers: %d, mean clock arrival %.1f ps, %d early groups buffered" \
    [llength $registers] $mean $buffered]
}

balance_port_registers 25
estimate_parasitics -placement

# port budgets follow the tree
read_sdc $::env(FLOW_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_tns
report_wns
report_worst_slack -min
