# Each chain keeps its flops, but once the tree is built they are taken leaf
# by leaf of the clock tree, and west to east within a leaf. Neighbours on one
# leaf see almost no skew, so shift paths need hold buffers only where the
# chain changes leaf. Order by location alone put most scan inputs behind a
# neighbour on another leaf, up to 125 ps apart, with 10,700 hold misses.

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# buffers left driving nothing once a scan input is taken from them
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [driver_of $net]
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      return
    }
    set next [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc x_of {inst} {
  return [lindex [$inst getLocation] 0]
}

source $::env(RESULTS_DIR)/scan_chains.tcl
set transitions_before 0
set transitions_after 0
foreach chain [lsort -integer [array names scan_chain]] {
  set flops {}
  foreach name $scan_chain($chain) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 960 "scan chain $chain: flop $name not found"
    }
    lappend flops $inst
  }

  # the chain's head net and the scan output's buffer input
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail [[[driver_of $output] getInst] findITerm A]

  # leaves in the order of their flops' mean x, flops by x within a leaf
  set members {}
  set previous_leaf ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf} {
      incr transitions_before
      set previous_leaf $leaf
    }
    dict lappend members $leaf $inst
  }
  set groups {}
  dict for {leaf insts} $members {
    set sum 0.0
    foreach inst $insts {
      set sum [expr {$sum + [x_of $inst]}]
    }
    lappend groups [list $leaf [expr {$sum / [llength $insts]}]]
  }
  set order {}
  foreach group [lsort -real -index 1 $groups] {
    set insts {}
    foreach inst [dict get $members [lindex $group 0]] {
      lappend insts [list $inst [x_of $inst]]
    }
    foreach entry [lsort -real -index 1 $insts] {
      lappend order [lindex $entry 0]
    }
    incr transitions_after
  }

  # rewire scan inputs, then the scan output
  set previous $head
  set names {}
  foreach inst $order {
    set input [$inst findITerm SI]
    set old [$input getNet]
    if {$old ne $previous} {
      $input disconnect
      $input connect $previous
      remove_unloaded_buffers $old
    }
    set previous [[$inst findITerm QN] getNet]
    lappend names [$inst getName]
  }
  set old [$tail getNet]
  if {$old ne $previous} {
    $tail disconnect
    $tail connect $previous
    remove_unloaded_buffers $old
  }
  set scan_chain($chain) $names
}

set record [open $::env(RESULTS_DIR)/scan_chains_cts.tcl w]
foreach chain [lsort -integer [array names scan_chain]] {
  puts $record "set scan_chain($chain) {$scan_chain($chain)}"
}
close $record
utl::info FLW 961 "scan chains reordered by clock leaf: $transitions_before leaf changes along the chains before, $transitions_after after"
