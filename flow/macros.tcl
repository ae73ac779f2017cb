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

# The strip along each pin face is kept free of logic at global placement,
# so that hold buffers on the macro inputs find room there later.
proc reserve_hold_strip {insts side} {
  set height [height_of $insts]
  set width [snap [expr {max([hold_width $insts $height], $::site_width)}] $::site_width]
  set box [[lindex $insts 0] getBBox]
  set top [[lindex $insts end] getBBox]
  if {$side eq "west"} {
    set right [microns [$box xMin]]
    set left [expr {$right - $width}]
  } else {
    set left [microns [$box xMax]]
    set right [expr {$left + $width}]
  }
  set blockage [odb::dbBlockage_create $::block [expr {round($left * $::dbu)}] [$box yMin] \
    [expr {round($right * $::dbu)}] [$top yMax]]
  $blockage setSoft
  return $width
}

foreach {insts side} [list $list_column west $index_column east $escape_column east \
  $even_west east $even_east west $prediction_column west $odd_west east $odd_east west] {
  set width [reserve_hold_strip $insts $side]
  utl::info FLW 920 [format "%s column: hold strip %.2f um on its %s face" \
    [[[lindex $insts 0] getMaster] getName] $width $side]
}
