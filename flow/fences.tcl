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

proc fence {name cells bottom top} {
  set bottom [expr {ceil($bottom / $::row_height) * $::row_height}]
  set top [expr {floor($top / $::row_height) * $::row_height}]
  # on the site grid, or the legalizer may put a cell just outside the fence
  set left [expr {ceil([dict get $::zone_left O] / $::site_width - 1e-6) * $::site_width}]
  set right [expr {floor($::zone_o_right / $::site_width + 1e-6) * $::site_width}]
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $::dbu)}] [expr {round($bottom * $::dbu)}] \
    [expr {round($right * $::dbu)}] [expr {round($top * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set fence_area [expr {($right - $left) * ($top - $bottom)}]
  utl::info FLW 930 [format "fence %s: %d cells, %.1f um2 in %.1f um2 (%.0f%%)" $name [llength $cells] \
    $area $fence_area [expr {100 * $area / $fence_area}]]
}

# Each pass-through stage is fenced in zone O within reach of its pins, so
# that the pin-to-register paths keep their short wires.
set first [stage_cells stage_one ref_in*]
set second [stage_cells stage_two ref_out*]
if {[llength $first] < $bus_width || [llength $second] < $bus_width} {
  utl::error FLW 931 "pass-through stages not found: [llength $first] and [llength $second] cells"
}
fence stage_one $first [expr {$die_top - $reach + $row_height}] $core_top
fence stage_two $second $core_bottom [expr {$die_bottom + $reach - $row_height}]
