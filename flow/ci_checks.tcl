source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {[info exists ::env(CI_DATABASE)] ? $::env(CI_DATABASE) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set report [open $::env(REPORTS_DIR)/ci_checks.txt w]

proc result {check problems} {
  puts $::report [format "%-24s %s" $check [expr {[llength $problems] == 0 ? "pass" : "FAIL ([llength $problems])"}]]
  foreach problem [lrange $problems 0 19] {
    puts $::report "  $problem"
  }
  if {[llength $problems] > 0} {
    lappend ::failures $check
  }
}

# The constraints are read as written, so that a pattern matching nothing
# shows as a warning here.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
set problems {}
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend problems [string trim $line]
  }
}
result "constraints match" $problems

# every endpoint has a required time
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
set problems {}
foreach line [split $messages "\n"] {
  if {[string trim $line] ne ""} {
    lappend problems [string trim $line]
  }
}
result "constrained endpoints" $problems

# macros inside the die, on the grid, mirrored only and apart
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set die [$block getDieArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isPlaced]} {
    lappend problems "$name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "$name lies outside the die"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems "$name is off the manufacturing grid at ($x, $y)"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "$name is rotated ([$inst getOrient])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 16} {
  lappend problems "[llength $macros] macros instead of 16"
}
result "legal macros" $problems

# every supply pin on the net of its kind
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "$net grid: $message"
  }
}
result "connected supplies" $problems

close $report
if {[llength $failures] > 0} {
  utl::error FLW 960 "ci-place failed: [join $failures {, }]"
}
