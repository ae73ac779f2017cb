# Procedures that the repair after routing (flow/post_route.tcl) and the
# 1.06 GHz ECO rounds (flow/fast_eco.tcl) share: they patch a routed
# database, legalize only new and changed cells, and route only the nets that
# the patch touched. The caller sets ::block to the database's block.

# An instance's master, place and orientation.
proc instance_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The same place with the master's threshold flavour left out: the kit's R,
# L and SL flavours of a cell have the same size, pins and routing
# obstructions in their abstract views (only the implant layers of the
# obstruction differ), so a threshold swap needs neither legalization nor
# rerouting.
proc footprint_place {place} {
  return [lreplace $place 0 0 [regsub {_ASAP7_75t_(R|L|SL)$} [lindex $place 0] {_ASAP7_75t}]]
}

proc instance_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [instance_place $inst]
  }
  return $places
}

# A net's pins, with each instance's footprint, place and orientation: a net
# whose signature changes across a patch loses its wires.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[footprint_place [instance_place $inst]]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

proc signatures {} {
  set result [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set result [$net getName] [net_signature $net]
  }
  return $result
}

# Cells that kept their footprint and place (as in the dictionary places) are
# locked around legalization, so only new and resized cells move.
proc legalize_changed_cells {places} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
        && [footprint_place [dict get $places $name]] eq [footprint_place [instance_place $inst]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc destroy_wires {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

# Wires of every net whose signature differs from the one in before; returns
# the number of such nets.
proc destroy_changed_wires {before} {
  set touched 0
  set after [signatures]
  dict for {name signature} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $signature} {
      continue
    }
    destroy_wires [$::block findNet $name]
    incr touched
  }
  return $touched
}

# Instances that are new, or whose footprint, place or orientation differ
# from places: threshold swaps are not among them.
proc changed_instances {places} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]
        || [footprint_place [dict get $places $name]] ne [footprint_place [instance_place $inst]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# The router found no access point on an unchanged pin beside new cells
# (DRT-1231 on u_lanes.palette_q[59]_reg/SI in r11's first try and in both of
# r12's). The nets of the cells that stand within margin_um of a changed one
# in x, in its row and in the given number of rows above and below it, are
# routed again as well. Only a micron and four rows, as in r11, routed clean:
# r12 tried the same row alone, and then one row up and down, and both met
# DRT-1231 on the same pin.
proc destroy_neighbour_wires {changed margin_um rows} {
  set dbu [$::block getDbUnitsPerMicron]
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set bucket [expr {5 * $dbu}]
  set buckets [dict create]
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    dict lappend buckets [list [expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]] $inst
  }
  set margin [expr {round($margin_um * $dbu)}]
  set destroyed 0
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $rows * $row_height}]
    set y1 [expr {[$box yMax] + $rows * $row_height}]
    for {set bx [expr {$x0 / $bucket - 1}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket - 1}]} {$by <= $y1 / $bucket} {incr by} {
        if {![dict exists $buckets [list $bx $by]]} {
          continue
        }
        foreach other [dict get $buckets [list $bx $by]] {
          set obox [$other getBBox]
          # rows that overlap the band, not only touch it
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] <= $y0 || [$obox yMin] >= $y1} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              incr destroyed [destroy_wires $net]
            }
          }
        }
      }
    }
  }
  return $destroyed
}

# Pins that the router found without access point in earlier patches of this
# block (flow/access_pins.txt) get the nets around them, within a micron and
# four rows up and down, rerouted from the start of a patch, as a retry after
# DRT-1231 would. Returns the number of nets.
proc destroy_access_pin_neighbourhoods {file} {
  set stream [open $file]
  set known {}
  foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line eq {} || [string index $line 0] eq "#"} {
      continue
    }
    set inst [$::block findInst [string range $line 0 [expr {[string last / $line] - 1}]]]
    if {$inst eq "NULL"} {
      close $stream
      error "$file names $line, which has no instance"
    }
    lappend known $inst
  }
  close $stream
  set destroyed [destroy_neighbour_wires $known 1.0 4]
  utl::info FLW 987 "$destroyed more nets around [llength $known] pins found without access point before"
  return $destroyed
}

# Hold that the repair leaves (RSZ-0064) gets a buffer ahead of the endpoint,
# where setup at that pin has setup_reserve ps to spare. Returns the number of
# buffers.
proc buffer_hold_leftovers {prefix slack_target setup_reserve} {
  set master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
  # the paths are read before the netlist changes under them
  set endpoints [lmap path [find_timing_paths -path_delay min -slack_max $slack_target \
    -group_path_count 200 -endpoint_path_count 1] {
    get_full_name [get_property $path endpoint]
  }]
  set buffered 0
  foreach name $endpoints {
    if {[llength [get_ports -quiet $name]] > 0} {
      utl::warn FLW 981 "hold at output port $name left: the repair buffers pins of cells only"
      continue
    }
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < $setup_reserve} {
      utl::warn FLW 979 "hold at $name left: setup there has [get_property $pin slack_max] ps"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set index [llength [$::block getInsts]]
    set buffer [odb::dbInst_create $::block $master ${prefix}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $::block ${prefix}_net_$index]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    incr buffered
  }
  return $buffered
}

# Passes of buffer_hold_leftovers, each inside an incremental global route
# and followed by legalization of the new cells, until no endpoint is under
# slack_target ps or passes run out: in r11 one pass left an SRAM address
# input at -17.5 ps, about one buffer's delay short.
proc repair_hold_leftovers {prefix places slack_target setup_reserve passes} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    global_route -start_incremental
    set buffered [buffer_hold_leftovers $prefix $slack_target $setup_reserve]
    legalize_changed_cells $places
    global_route -end_incremental -allow_congestion
    utl::info FLW 980 "hold leftovers, pass $pass: $buffered endpoints under $slack_target ps buffered"
    incr total $buffered
    if {$buffered == 0} {
      break
    }
  }
  return $total
}

# Detailed route of the wires that a patch destroyed. Routing violations left
# are an error, after the database is written as NAME_unclean.odb. The router
# is not started a second time in the same session: in r12's second try it
# did so after DRT-1231, and the second start kept 44,328 violations through
# every iteration without working on them.
proc route_patch {name drc_report} {
  detailed_route -output_drc $drc_report \
    -output_maze $::env(RESULTS_DIR)/${name}_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  if {![design_is_routed]} {
    error "$name: the design has unrouted nets"
  }
  set violations [detailed_route_num_drvs]
  utl::info FLW 976 "$name: $violations routing violations left"
  if {$violations > 0} {
    write_db $::env(RESULTS_DIR)/${name}_unclean.odb
    error "$name: $violations routing violations left"
  }
}
