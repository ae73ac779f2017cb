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
repair_clock_nets -max_wire_length 40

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

# port budgets follow the tree
read_sdc $::env(FLOW_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_tns
report_wns
report_worst_slack -min
