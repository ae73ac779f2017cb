set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# cells and macros of the first synthesis
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The outline is derived from the netlist until it is fixed in the
# configuration at RTL freeze.
if {[info exists ::env(CORE_WIDTH)] && [info exists ::env(CORE_HEIGHT)]} {
  set width $::env(CORE_WIDTH)
  set height $::env(CORE_HEIGHT)
} else {
  set core [expr {$area / $::env(FLOOR_UTILIZATION)}]
  set width [expr {ceil(sqrt($core * $::env(FLOOR_ASPECT)) / $site_width) * $site_width}]
  set height [expr {ceil(sqrt($core / $::env(FLOOR_ASPECT)) / $row_height) * $row_height}]
}
set margin $::env(FLOOR_MARGIN)

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cells and macros  %10.1f um2" $area]
puts $report [format "core              %10.3f x %.3f um" $width $height]
puts $report [format "die               %10.3f x %.3f um" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts $report [format "utilization       %10.1f %%" [expr {100 * $area / ($width * $height)}]]
close $report
utl::info FLW 900 [format "outline: core %.3f x %.3f um for %.1f um2, %.1f%% utilization" \
  $width $height $area [expr {100 * $area / ($width * $height)}]]
