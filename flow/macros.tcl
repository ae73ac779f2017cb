source $::env(FLOW_SCRIPTS)/zones.tcl

# A column stands centred on the core, its macros a row apart from south to
# north, since place_macro moves each onto the tracks of its pins. Pins are on
# the west edge of the master, so MY turns them east.
#
# Over a macro only M6 runs east to west, so the two SRAMs of a tall column
# stand apart by a channel at mid-height, where M2 and M4 cross it too.
set column_channel [snap $::env(MACRO_COLUMN_CHANNEL) $::row_height]

proc place_column {insts x orientation {gap 0} {y {}}} {
  set gap [expr {max($gap, $::row_height)}]
  set gaps [expr {([llength $insts] - 1) * $gap}]
  if {$y eq {}} {
    set y [snap [expr {$::core_bottom + ($::core_height - [height_of $insts] - $gaps) / 2}] $::row_height]
  }
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {[microns [[$inst getBBox] yMax]] + $gap}]
  }
}

place_column $escape_column $escape_x MY $column_channel

# The list column stands back to back with the escape column, so it opens at
# the same height. In r08 it was closed there, and 49 of the 74 routing
# violations lay where the escape column's channel ended against it.
set channel_bottom [microns [[[lindex $escape_column 0] getBBox] yMax]]
set channel_top [microns [[[lindex $escape_column 1] getBBox] yMin]]
set lower [column $predictor_lists]
set upper [column $index_buffers]
set lower_y [expr {floor(($channel_bottom - [height_of $lower] - ([llength $lower] - 1) * $row_height) / $row_height) * $row_height}]
place_column $lower $list_x R0 0 $lower_y
place_column $upper $list_x R0 0 [expr {ceil($channel_top / $row_height) * $row_height}]
place_column $even_west $even_west_x MY $column_channel
place_column $even_east $even_east_x R0 $column_channel
place_column $prediction_column $prediction_x R0 $column_channel
place_column $odd_west $odd_west_x MY $column_channel
place_column $odd_east $odd_east_x R0 $column_channel

# Each macro keeps a halo as wide as the hold buffers on its inputs need. The
# tap step cuts the rows along it, so the pin face gets a channel for its
# fan-out and the buffers stand at its edge. It is set on both sides, since a
# halo is not mirrored with its macro, and is never less than the row halo of
# the configuration. A placement blockage would reserve the strip instead but
# breaks the fences, because the placer counts every blockage as fixed area
# inside each fence (GPL-0305).
set row_halo_x $::env(MACRO_ROWS_HALO_X)
set row_halo_y $::env(MACRO_ROWS_HALO_Y)
foreach insts [list $list_column $escape_column $even_west $even_east \
  $prediction_column $odd_west $odd_east] {
  set width [snap [expr {max([hold_width $insts [height_of $insts]], $::site_width, $row_halo_x)}] $::site_width]
  set x [expr {round($width * $dbu)}]
  set y [expr {round($row_halo_y * $dbu)}]
  foreach inst $insts {
    odb::dbBox_create $inst $x $y $x $y
  }
  utl::info FLW 920 [format "%s column: halo %.2f x %.2f um" [[[lindex $insts 0] getMaster] getName] $width $row_halo_y]
}
