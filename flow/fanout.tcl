# Nets of a high fanout get buffer trees by location before timing-driven
# placement, because the resizer rebuilds such trees in quadratic time.
global fanout_limit fanout_per_buffer fanout_buffer
set fanout_limit 256
set fanout_per_buffer 24
set fanout_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)]

proc high_fanout_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $::fanout_limit} {
      continue
    }
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
        break
      }
    }
    if {!$clock} {
      lappend nets $net
    }
  }
  return $nets
}

proc load_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One level of a tree: the loads are cut into strips and each strip into
# groups, and each group is driven by a buffer at its centre.
proc buffer_level {loads name} {
  set block [ord::get_db_block]
  set groups [expr {int(ceil([llength $loads] / double($::fanout_per_buffer)))}]
  set strips [expr {max(1, int(round(sqrt($groups))))}]
  set per_strip [expr {int(ceil([llength $loads] / double($strips)))}]
  set by_x [lsort -integer -index 1 $loads]
  set inputs {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set column [lsort -integer -index 2 [lrange $by_x [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $::fanout_per_buffer} {
      set group [lrange $column $first [expr {$first + $::fanout_per_buffer - 1}]]
      set x 0
      set y 0
      foreach load $group {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set index [llength $inputs]
      set net [odb::dbNet_create $block "${name}_$index"]
      set buffer [odb::dbInst_create $block $::fanout_buffer "${name}_buffer_$index"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      lappend inputs [list [$buffer findITerm A] $x $y]
    }
  }
  return $inputs
}

proc build_tree {net name} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [load_centre $iterm]
    }
  }
  set levels 0
  while {[llength $loads] > $::fanout_per_buffer} {
    set loads [buffer_level $loads ${name}_$levels]
    incr levels
  }
  foreach load $loads {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $net
  }
  return $levels
}
