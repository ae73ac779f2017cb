source $::env(FLOW_SCRIPTS)/zones.tcl

set die [$block getDieArea]
set die_top [microns [$die yMax]]
set die_bottom [microns [$die yMin]]

proc stage_cells {stage ports} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[string match u_passthrough.*$stage* [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend cells $inst
    }
  }
  # inverters and buffers between the ports and the stage join it
  foreach bterm [$::block getBTerms] {
    if {![string match $ports [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] && $inst ni $cells} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# Each pass-through stage is fenced in zone O within reach of its pins, so
# that the pin-to-register paths keep their short wires.
set first [stage_cells stage_one ref_in*]
set second [stage_cells stage_two ref_out*]
if {[llength $first] < $bus_width || [llength $second] < $bus_width} {
  utl::error FLW 931 "pass-through stages not found: [llength $first] and [llength $second] cells"
}
set o_left [dict get $zone_left O]
fence stage_one $first $o_left [expr {$die_top - $reach + $row_height}] $zone_o_right $core_top
fence stage_two $second $o_left $core_bottom $zone_o_right [expr {$die_bottom + $reach - $row_height}]
