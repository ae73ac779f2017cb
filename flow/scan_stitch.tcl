set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a flop, through the clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

# buffers left driving nothing once the tied-off scan outputs are taken
proc remove_dangling_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      return
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set scan_buffer [[ord::get_db] findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      utl::error FLW 950 "scan flop [$inst getName] has no clock port behind it"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# The register clock gets chains of its own, as many as its share of the
# flops asks for, and at least one.
set chains $::env(SCAN_CHAINS)
set total 0
dict for {clock members} $flops {
  incr total [llength $members]
}
set share {}
set given 0
foreach clock [lsort [dict keys $flops]] {
  if {$clock ne "clk"} {
    set count [expr {max(1, round($chains * [llength [dict get $flops $clock]] / double($total)))}]
    dict set share $clock $count
    incr given $count
  }
}
dict set share clk [expr {$chains - $given}]

# Each chain is a band of equal length across the core, taken from south to
# north and run from west to east, from its scan input to its scan output.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set order [open $::env(RESULTS_DIR)/scan_chains.tcl w]
set chain 0
foreach clock [concat clk [lsort [lsearch -all -inline -not -exact [dict keys $share] clk]]] {
  set members [lsort -real -index 2 [dict get $flops $clock]]
  set bands [dict get $share $clock]
  set count [llength $members]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set cells [lsort -real -index 1 [lrange $members $first $last]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    set names {}
    foreach cell $cells {
      set inst [lindex $cell 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $names]"]
        [$inst findITerm QN] connect $previous
      }
      lappend names [$inst getName]
    }

    # The scan output is driven low in the RTL. A buffer in front of it takes
    # the end of the chain, and where there is none, one is added.
    set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver NULL
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set tied [$input getNet]
      $input disconnect
      $input connect $previous
      remove_dangling_buffers $tied
    } else {
      if {$driver ne "NULL"} {
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $output
      set pin [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0]
      $buffer setLocation [[$pin getBBox] xMin] [[$pin getBBox] yMin]
      $buffer setPlacementStatus PLACED
    }

    puts $report [format "%2d %-8s %5d %s %s" $chain $clock [llength $names] [lindex $names 0] [lindex $names end]]
    puts $order "set scan_chain($chain) {$names}"
    utl::info FLW 952 "scan chain $chain on $clock: [llength $names] flops"
    incr chain
  }
}
close $report
close $order
if {$chain != $chains} {
  utl::error FLW 953 "stitched $chain chains of $chains"
}

