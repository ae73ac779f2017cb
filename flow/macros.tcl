source $::env(FLOW_SCRIPTS)/zones.tcl

# A column stands centred on the core, its macros a row apart from south to
# north, since place_macro moves each onto the tracks of its pins. Pins are on
# the west edge of the master, so MY turns them east.
proc place_column {insts x orientation} {
  set y [snap [expr {$::core_bottom + ($::core_height - [height_of $insts] - $::row_height) / 2}] $::row_height]
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {[microns [[$inst getBBox] yMax]] + $::row_height}]
  }
}

place_column $list_column $list_x R0
place_column $index_column $index_x MY
place_column $escape_column $escape_x MY
place_column $even_west $even_west_x MY
place_column $even_east $even_east_x R0
place_column $prediction_column $prediction_x R0
place_column $odd_west $odd_west_x MY
place_column $odd_east $odd_east_x R0

# Each macro keeps a halo as wide as the hold buffers on its inputs need, so
# that placement leaves them room at the pin face. It is set on both sides,
# since a halo is not mirrored with its macro. A placement blockage would do
# the same but breaks the fences, because the placer counts every blockage
# as fixed area inside each fence (GPL-0305).
foreach insts [list $list_column $index_column $escape_column $even_west $even_east \
  $prediction_column $odd_west $odd_east] {
  set width [snap [expr {max([hold_width $insts [height_of $insts]], $::site_width)}] $::site_width]
  foreach inst $insts {
    odb::dbBox_create $inst [expr {round($width * $dbu)}] 0 [expr {round($width * $dbu)}] 0
  }
  utl::info FLW 920 [format "%s column: halo %.2f um" [[[lindex $insts 0] getMaster] getName] $width]
}
