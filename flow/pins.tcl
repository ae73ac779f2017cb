source $::env(FLOW_SCRIPTS)/zones.tcl
global die_left die_bottom die_right die_top

set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]

# Ports are taken by name pattern in the listed order, bus bits by index.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $name -> base index
        lappend matched [list $base [expr {$index eq "" ? 0 : $index}] $name]
      }
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $matched]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

proc track_origin {layer axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set coordinates [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [microns [lindex $coordinates 0]] [microns [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]]]
}

# Pins are spread evenly between two coordinates of an edge, alternating
# between two layers, each pin on a track of its layer.
proc spread_pins {names edge from to layers} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  set position [expr {$from + $step / 2}]
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    lassign [track_origin $layer $axis] origin pitch
    set along [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    set width [microns [[$::tech findLayer $layer] getWidth]]
    set size [list [expr {4 * $width}] $width]
    switch $edge {
      west {set location [list $::die_left $along]}
      east {set location [list $::die_right $along]}
      north {set location [list $along $::die_top]; set size [list $width [expr {4 * $width}]]}
      south {set location [list $along $::die_bottom]; set size [list $width [expr {4 * $width}]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
    incr i
  }
}

set edge_margin [expr {4 * $row_height}]

# west: inputs from the core, clocks and resets in the middle
set west [ports_matching {se_* res_* clk reg_clk rst_n reg_rst_n scan_en scan_in* wb_* axil_*}]
spread_pins [lreverse $west] west [expr {$core_bottom + $edge_margin}] [expr {$core_top - $edge_margin}] {M4 M6}

# east: output to deblocking and the scan outputs
set east [ports_matching {out_valid out_ready out_data* out_x* out_y* out_last out_release* scan_out*}]
spread_pins [lreverse $east] east [expr {$core_bottom + $edge_margin}] [expr {$core_top - $edge_margin}] {M4 M6}

# The pass-through bus enters north and leaves south over zone O only, on the
# vertical layers that its corridor uses.
set corridor_left [expr {[dict get $zone_left O] + $edge_margin}]
set corridor_right [expr {$zone_o_right - $edge_margin}]
set north [ports_matching {ref_in*}]
spread_pins $north north $corridor_left $corridor_right {M5 M7}
set south [ports_matching {ref_out*}]
spread_pins $south south $corridor_left $corridor_right {M5 M7}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni [concat $west $east $north $south]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 910 "ports without an edge: $unplaced"
}
utl::info FLW 911 "pins: [llength $west] west, [llength $east] east, [llength $north] north, [llength $south] south"
