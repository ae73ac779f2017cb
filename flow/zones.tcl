# ORFS sources its hooks inside a procedure, so what the procedures below
# share is global.
global block tech dbu core_left core_bottom core_right core_top core_width core_height
global site_width row_height window_banks vertical_tracks track_share channel_density
global escape_column even_west escape_face palette_cells
global hold_buffers_per_input hold_buffer_area zone_left zone_o_right reach

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# macros
proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master
        && [regexp $pattern [$inst getName] -> index]} {
      lappend found $index $inst
    }
  }
  return [lsort -integer -stride 2 -index 0 $found]
}

set window_banks [find_macros fakeram_256x128 {^u_window\..*g_bank\\?\[([0-9]+)\\?\]}]
set escape_buffers [find_macros fakeram_256x128 {^u_decoder\..*g_escape\\?\[([0-9]+)\\?\]}]
set index_buffers [find_macros fakeram7_256x32 {^u_decoder\..*g_index\\?\[([0-9]+)\\?\]}]
set prediction_buffers [find_macros fakeram_256x128 {^u_engine\..*g_predict\\?\[([0-9]+)\\?\]}]
set predictor_lists [find_macros fakeregfile_64x64 {^u_builder\..*g_list\\?\[([0-9]+)\\?\]}]

set found [expr {([llength $window_banks] + [llength $escape_buffers] + [llength $index_buffers]
  + [llength $prediction_buffers] + [llength $predictor_lists]) / 2}]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    incr macro_count
  }
}
if {$found != 16 || $macro_count != 16} {
  utl::error FLW 901 "expected 16 macros by master and name, found $found of $macro_count"
}

# Each column is two macros high. Bank K = 2 * row phase + parity, so the even
# banks go to zone WE and the odd ones to WO, two row phases to a column.
proc column {macros} {
  set insts {}
  foreach {index inst} $macros {
    lappend insts $inst
  }
  return $insts
}
proc banks {parity phases} {
  set insts {}
  foreach {index inst} $::window_banks {
    if {$index % 2 == $parity && ($index / 2) in $phases} {
      lappend insts $inst
    }
  }
  return $insts
}

proc width_of {insts} {
  return [microns [[[lindex $insts 0] getMaster] getWidth]]
}
proc height_of {insts} {
  set height 0.0
  foreach inst $insts {
    set height [expr {$height + [microns [[$inst getMaster] getHeight]]}]
  }
  return $height
}

proc signal_pins {inst direction} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      incr count
    }
  }
  return $count
}

# routing capacity
proc tracks_per_micron {direction} {
  set tracks 0.0
  set inside 0
  foreach layer [$::tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} {
      set inside 1
    }
    if {$inside && [$layer getDirection] eq $direction} {
      set tracks [expr {$tracks + $::dbu / double([$layer getPitch])}]
    }
    if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
      set inside 0
    }
  }
  return $tracks
}
set vertical_tracks [tracks_per_micron VERTICAL]

# Half the tracks are taken as free for signals, the rest going to the power
# straps, vias and pin access.
set track_share 0.5
set channel_density 0.5

# Hold repair at the fast corner puts about five buffers on each macro input,
# so the pin face of every column keeps room for them.
set hold_buffers_per_input 5
set hold_buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set hold_buffer_area [expr {[microns [$hold_buffer getWidth]] * [microns [$hold_buffer getHeight]]}]

proc hold_width {insts height} {
  set area 0.0
  foreach inst $insts {
    set inputs [signal_pins $inst INPUT]
    set area [expr {$area + $inputs * $::hold_buffers_per_input * $::hold_buffer_area}]
  }
  return [expr {$area / ($height * $::channel_density)}]
}

# A single pin face carries half of its pins along the column before they turn
# into the logic, next to the hold buffers.
proc face_route_width {inst} {
  set pins [expr {[signal_pins $inst INPUT] + [signal_pins $inst OUTPUT]}]
  return [expr {$pins / 2.0 / ($::vertical_tracks * $::track_share)}]
}

proc pin_face_width {insts} {
  set width [expr {[face_route_width [lindex $insts 0]] + [hold_width $insts [height_of $insts]]}]
  return [snap [expr {max($width, 4 * $::row_height)}] $::site_width]
}

# Two columns face each other across a channel that carries the pins of one
# macro of each, the hold buffers of all of them and the logic between them.
proc channel_width {west east logic_area} {
  set height [height_of $west]
  set route [expr {[face_route_width [lindex $west 0]] + [face_route_width [lindex $east 0]]}]
  set cells [expr {[hold_width [concat $west $east] $height] + $logic_area / ($height * $::channel_density)}]
  return [snap [expr {$route + $cells}] $::site_width]
}

# logic area per unit at the first synthesis
set unit_area {}
set units_report [open $::env(REPORTS_DIR)/synth_units.txt]
foreach line [split [read $units_report] "\n"] {
  if {[llength $line] == 6 && [string is double [lindex $line 5]]} {
    dict set unit_area [lindex $line 0] [lindex $line 5]
  }
}
close $units_report

set zone_units {
  F {u_dispatch u_builder u_decoder u_registers u_residual_input u_reset_*}
  L {u_lanes}
  C {u_engine u_scoreboard u_writer (top)}
  O {u_output u_passthrough}
}
# The palette's entry flops are copied into the lanes over 1,891 nets, one for
# each flop, and read by the builder's own multiplexer tree, while the builder
# writes them over a shared bus. The palette cluster holds the entry flops,
# their combinational fan-out cone inside u_builder (the inverters on their
# outputs and the read multiplexers, up to the next register) and the cells
# that feed only cluster cells. It belongs to zone L beside the lanes (the
# plan's zone table), so its share of u_builder's area counts there.
proc palette_cluster {} {
  set members [dict create]
  set frontier {}
  foreach inst [$::block getInsts] {
    if {[string match u_builder.u_palette.* [$inst getName]]} {
      dict set members $inst 1
      lappend frontier $inst
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set load [$other getInst]
          set master [$load getMaster]
          if {[dict exists $members $load] || ![$other isInputSignal] || [$master isSequential]
              || [$master isBlock] || ![string match u_builder.* [$load getName]]} {
            continue
          }
          dict set members $load 1
          lappend next $load
        }
      }
    }
    set frontier $next
  }
  set feeders {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $members $inst] || ![string match u_builder.* [$inst getName]]
        || [$master isSequential] || [$master isBlock]} {
      continue
    }
    set outputs 0
    set inside 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      incr outputs
      if {[llength [$net getBTerms]] > 0} {
        set inside 0
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && ![dict exists $members [$other getInst]]} {
          set inside 0
        }
      }
    }
    if {$outputs > 0 && $inside} {
      lappend feeders $inst
    }
  }
  return [concat [dict keys $members] $feeders]
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

set zone_area {}
foreach {zone patterns} $zone_units {
  set area 0.0
  dict for {unit figure} $unit_area {
    foreach pattern $patterns {
      if {[string match $pattern $unit]} {
        set area [expr {$area + $figure}]
        break
      }
    }
  }
  dict set zone_area $zone $area
}
set window_area [expr {[dict exists $unit_area u_window] ? [dict get $unit_area u_window] : 0.0}]

# The palette cluster's share of u_builder's cells moves its share of the
# synthesized area from zone F to zone L. Cell counts, unlike areas, stay the
# same through the scan flop swap, so the pins and the macros see one set of
# zones.
set palette_cells [palette_cluster]
set builder_count 0
foreach inst [$block getInsts] {
  if {[string match u_builder.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    incr builder_count
  }
}
# Rounded to 25 um2, because the scan flop swap between the pin and the macro
# placement changes the count a little.
set palette_area [expr {25.0 * round([dict get $unit_area u_builder] * [llength $palette_cells] / double($builder_count) / 25.0)}]
dict set zone_area F [expr {[dict get $zone_area F] - $palette_area}]
dict set zone_area L [expr {[dict get $zone_area L] + $palette_area}]
utl::info FLW 905 [format "palette cluster: %d cells, %.1f um2 of u_builder's synthesized area counted in zone L" \
  [llength $palette_cells] $palette_area]


# columns
# The predictor lists and the index-map buffers share one column, since both
# belong to the logic of zone F and their pins face it.
set list_column [concat [column $predictor_lists] [column $index_buffers]]
set escape_column [column $escape_buffers]
set even_west [banks 0 {0 1}]
set even_east [banks 0 {2 3}]
set prediction_column [column $prediction_buffers]
set odd_west [banks 1 {0 1}]
set odd_east [banks 1 {2 3}]

set list_face [pin_face_width $list_column]
set escape_face [pin_face_width $escape_column]
set prediction_face [pin_face_width $prediction_column]
set even_channel [channel_width $even_west $even_east [expr {$window_area / 2}]]
set odd_channel [channel_width $odd_west $odd_east [expr {$window_area / 2}]]

set fixed_width [expr {[width_of $list_column] + $list_face + [width_of $escape_column] + $escape_face + [width_of $even_west] + $even_channel
  + [width_of $even_east] + $prediction_face + [width_of $prediction_column] + [width_of $odd_west]
  + $odd_channel + [width_of $odd_east]}]

# The pass-through corridor in zone O needs room for the whole bus on the
# vertical layers.
set bus_width 0
foreach bterm [$block getBTerms] {
  if {[string match ref_in* [$bterm getName]]} {
    incr bus_width
  }
}
set corridor [expr {$bus_width / ($vertical_tracks * $track_share)}]

# Zone O also holds the fences of both pass-through stages, each a band of
# rows within reach of its pins at the channel density. A stage counts a scan
# flop and a buffer for each bit.
set reach 15.0
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set stage_area [expr {$bus_width * ([microns [$scan_flop getWidth]] * [microns [$scan_flop getHeight]]
  + $hold_buffer_area)}]
set corridor [expr {max($corridor, $stage_area / (($reach - 2 * $row_height) * $channel_density))}]

# The logic zones share the rest of the width by their synthesized area.
set free_width [expr {$core_width - $fixed_width}]
set logic_area 0.0
foreach zone {F L C O} {
  set logic_area [expr {$logic_area + [dict get $zone_area $zone]}]
}
set zone_width {}
foreach zone {F L C O} {
  dict set zone_width $zone [expr {$free_width * [dict get $zone_area $zone] / $logic_area}]
}
if {[dict get $zone_width O] < $corridor} {
  set shortfall [expr {$corridor - [dict get $zone_width O]}]
  dict set zone_width O $corridor
  foreach zone {F L C} {
    set share [expr {[dict get $zone_area $zone] / ($logic_area - [dict get $zone_area O])}]
    dict set zone_width $zone [expr {[dict get $zone_width $zone] - $shortfall * $share}]
  }
}
foreach zone {F L C O} {
  dict set zone_width $zone [snap [dict get $zone_width $zone] $site_width]
  if {[dict get $zone_width $zone] < 10 * $row_height} {
    utl::error FLW 902 "zone $zone is only [dict get $zone_width $zone] um wide"
  }
}

# zone edges from west to east
set x $core_left
dict set zone_left F $x
set x [expr {$x + [dict get $zone_width F] + $list_face}]
set list_x $x
set x [expr {$x + [width_of $list_column]}]
dict set zone_left P $x
set escape_x $x
set x [expr {$x + [width_of $escape_column] + $escape_face}]
dict set zone_left L $x
set x [expr {$x + [dict get $zone_width L]}]
dict set zone_left WE $x
set even_west_x $x
set x [expr {$x + [width_of $even_west] + $even_channel}]
set even_east_x $x
set x [expr {$x + [width_of $even_east]}]
dict set zone_left C $x
set x [expr {$x + [dict get $zone_width C] + $prediction_face}]
dict set zone_left PB $x
set prediction_x $x
set x [expr {$x + [width_of $prediction_column]}]
dict set zone_left WO $x
set odd_west_x $x
set x [expr {$x + [width_of $odd_west] + $odd_channel}]
set odd_east_x $x
set x [expr {$x + [width_of $odd_east]}]
dict set zone_left O $x
set zone_o_right $core_right

utl::info FLW 903 [format "zones F %.2f P %.2f L %.2f WE %.2f C %.2f PB %.2f WO %.2f O %.2f to %.2f um" \
  {*}[concat {*}[lmap zone {F P L WE C PB WO O} {dict get $zone_left $zone}]] $zone_o_right]
utl::info FLW 904 [format "pin faces %.2f %.2f %.2f um, channels %.2f %.2f um, corridor %.2f um" \
  $list_face $escape_face $prediction_face $even_channel $odd_channel $corridor]

# A fence is an exclusive region of whole rows and sites: its own cells stay
# inside, every other cell outside.
proc fence {name cells left bottom right top} {
  set bottom [expr {ceil($bottom / $::row_height) * $::row_height}]
  set top [expr {floor($top / $::row_height) * $::row_height}]
  # on the site grid, or the legalizer may put a cell just outside the fence
  set left [expr {ceil($left / $::site_width - 1e-6) * $::site_width}]
  set right [expr {floor($right / $::site_width + 1e-6) * $::site_width}]
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $::dbu)}] [expr {round($bottom * $::dbu)}] \
    [expr {round($right * $::dbu)}] [expr {round($top * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  set area [area_of $cells]
  set fence_area [expr {($right - $left) * ($top - $bottom)}]
  utl::info FLW 930 [format "fence %s: %d cells, %.1f um2 in %.1f um2 (%.0f%%)" $name [llength $cells] \
    $area $fence_area [expr {100 * $area / $fence_area}]]
}

proc remove_fence {name} {
  set region [$::block findRegion $name]
  if {$region eq "NULL"} {
    utl::error FLW 932 "fence $name not found"
  }
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}


# Zone L as the placed macros bound it, with the escape column's pin face:
# from the escape column to the even window banks. The zone edges above follow
# the database's cell area, which changes after synthesis, so fences later
# than the floorplan read the macros instead.
proc zone_l_bounds {} {
  set left -1e9
  foreach inst $::escape_column {
    set left [expr {max($left, [microns [[$inst getBBox] xMax]])}]
  }
  set right 1e9
  foreach inst $::even_west {
    set right [expr {min($right, [microns [[$inst getBBox] xMin]])}]
  }
  return [list $left $right]
}
