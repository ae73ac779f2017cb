# Procedures on the clock tree of a routed database that the repair after
# routing (flow/post_route.tcl) and the 1.06 GHz ECO rounds
# (flow/fast_eco.tcl) share: port registers, the nets and drivers of the tree
# above them, and resizing of its drivers. The caller sets ::block to the
# database's block and has the timing of both corners loaded.

# Ports with paths in the functional mode: the scan enable, held low there by
# case analysis, would make every scan flop a port register.
proc signal_ports {} {
  set ports {}
  foreach port [get_ports *] {
    set bterm [$::block findBTerm [get_name $port]]
    if {[$bterm getSigType] in {POWER GROUND} || [get_name $port] in {clk reg_clk scan_en}} {
      continue
    }
    lappend ports $port
  }
  return $ports
}

proc clock_registers {clock} {
  set registers {}
  foreach inst [$::block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$inst getMaster] isBlock]
        || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    if {$clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
      dict set registers [$inst getName] [get_property $pin arrival_max_rise]
    }
  }
  return $registers
}

proc port_registers {registers} {
  set found [dict create]
  foreach port [signal_ports] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      # the database's name, which keeps the backslashes before brackets
      set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
      if {[dict exists $registers $name]} {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

# the net above a clock net's buffers: a gate's output or the clock port's net
proc clock_source {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Nets of the clock tree below each gate and below the clock port, through
# the tree's buffers, with the mean late arrival at their loads: the leaves
# and the nets above them.
proc clock_tree_nets {roots} {
  set nets [dict create]
  set queue $roots
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[string match BUF* $master]} {
        lappend arrivals [get_property [get_pins [$inst getName]/A] arrival_max_rise]
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      }
    }
    if {[llength $arrivals] && [leaf_driver $net] ne {}} {
      dict set nets [$net getName] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
  }
  return $nets
}

proc rehang_late_port_registers {clock limit radius_um} {
  set dbu [$::block getDbUnitsPerMicron]
  set registers [clock_registers $clock]
  set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
  # the clock port's net and every gate's output net
  set roots [list [$::block findNet $clock]]
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend roots $output
      }
    }
  }
  set tree [clock_tree_nets $roots]
  set late {}
  set ports [port_registers $registers]
  foreach name $ports {
    if {[dict get $registers $name] > $mean + $limit} {
      lappend late $name
    }
  }
  set moved 0
  set added [dict create]
  foreach name $late {
    set inst [$::block findInst $name]
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set source [clock_source $net]
    lassign [$inst getLocation] x y
    set arrival [dict get $registers $name]
    set best {}
    set best_gap inf
    dict for {candidate candidate_arrival} $tree {
      set other [$::block findNet $candidate]
      if {$other eq $net || ([dict exists $added $candidate] && [dict get $added $candidate] >= 4)} {
        continue
      }
      lassign [[leaf_driver $other] getLocation] dx dy
      if {abs($dx - $x) + abs($dy - $y) > $radius_um * $dbu || [clock_source $other] ne $source} {
        continue
      }
      if {abs($candidate_arrival - $mean) < $best_gap} {
        set best $other
        set best_gap [expr {abs($candidate_arrival - $mean)}]
        set best_arrival $candidate_arrival
      }
    }
    if {$best eq {} || $best_gap > $limit} {
      utl::warn FLW 970 [format "late port register %s (%+.1f ps) left: no clock net of %s within %g um nearer the mean" \
        $name [expr {$arrival - $mean}] $source $radius_um]
      continue
    }
    set earlier [expr {$arrival - $best_arrival}]
    set setup inf
    foreach pin [get_pins -quiet [list $name/D $name/SI]] {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
    }
    if {$setup < $earlier + 20.0} {
      utl::warn FLW 969 [format "late port register %s (%+.1f ps) left: setup at its inputs %.1f ps" \
        $name [expr {$arrival - $mean}] $setup]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict incr added [$best getName]
    utl::info FLW 968 [format "port register %s (%+.1f ps) from %s to %s, which arrives %.1f ps earlier" \
      $name [expr {$arrival - $mean}] [$net getName] [$best getName] $earlier]
    incr moved
  }
  utl::info FLW 967 [format "%s: mean register clock arrival %.1f ps, %d port registers, %d late, %d moved" \
    $clock $mean [llength $ports] [llength $late] $moved]
}

set clock_sizes {
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}

proc larger_master {master} {
  if {![regexp {^([A-Z]+x[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $master -> size suffix]} {
    return {}
  }
  foreach sizes $::clock_sizes {
    set index [lsearch -exact $sizes $size]
    if {$index >= 0 && $index + 1 < [llength $sizes]} {
      return [lindex $sizes [expr {$index + 1}]]$suffix
    }
  }
  return {}
}

# A clock driver one size up; returns 1, or 0 with a warning where there is
# no larger size.
proc clock_driver_size_up {name} {
  set inst [$::block findInst $name]
  set larger [larger_master [[$inst getMaster] getName]]
  if {$larger eq {}} {
    utl::warn FLW 977 "clock driver $name ([[$inst getMaster] getName]) has no larger size"
    return 0
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$larger] 0]
  return 1
}

proc clock_leaf_drivers {} {
  set drivers [dict create]
  foreach inst [$::block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] $net
      }
    }
  }
  return $drivers
}

proc worst_clock_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# The cell that drives a clock net, and the net at its clock input (a
# buffer's A, a gate's CLK); {} above the top of the tree.
proc clock_input_net {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return {}
}

# The drivers of the clock tree from a register up to the clock port.
proc clock_path_drivers {name} {
  set drivers {}
  set net [[[$::block findInst $name] findITerm CLK] getNet]
  while {$net ne {}} {
    set driver [leaf_driver $net]
    if {$driver eq {}} {
      break
    }
    lappend drivers $driver
    set net [clock_input_net $driver]
  }
  return $drivers
}

# Port registers of clock that arrive more than limit ps after the mean of
# all of its registers get the branch above them sped up: each driver on a
# late port register's path, from its leaf upwards as long as at least the
# given fraction of the registers below that driver arrive more than
# limit - 15 ps after the mean, takes the fastest threshold flavour (SL) of
# its size. Such a branch is late as a whole, so it comes nearer the mean
# without making other registers early. A threshold swap keeps the cell's
# footprint and pins (flow/route_patch.tcl), so the tree's nets keep their
# routes: in r13's first try, drivers one size up had their nets rerouted,
# and a rerouted net of the tree came out 25 ps slower at FF than its route
# from the tree's own detailed route (hold -17.6 ps behind it), while the
# output registers below a resized branch stood at +66.4 ps. In r12, 44 port
# registers of the output unit stood 50 ps or more after the mean at the slow
# corner, below the gate u_output.cell_3273 and on two ungated leaves.
proc fastest_flavour {master} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] || $flavour eq "SL"} {
    return {}
  }
  return ${stem}SL
}

proc speed_up_late_port_branches {clock limit fraction} {
  set registers [clock_registers $clock]
  set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
  set ports [port_registers $registers]
  set late {}
  foreach name $ports {
    if {[dict get $registers $name] > $mean + $limit} {
      lappend late $name
    }
  }
  set is_port [dict create]
  foreach name $ports {
    dict set is_port $name 1
  }
  # per driver: registers below it, those later than mean + limit - 15 ps,
  # and the earliest port register below it
  set below [dict create]
  set later [dict create]
  set earliest_port [dict create]
  dict for {name arrival} $registers {
    foreach driver [clock_path_drivers $name] {
      set driver_name [$driver getName]
      dict incr below $driver_name
      if {$arrival > $mean + $limit - 15.0} {
        dict incr later $driver_name
      }
      if {[dict exists $is_port $name] && (![dict exists $earliest_port $driver_name]
          || $arrival < [dict get $earliest_port $driver_name])} {
        dict set earliest_port $driver_name $arrival
      }
    }
  }
  # A driver above a port register that arrives less than 20 ps after
  # mean - limit stays as it is, so that the swap makes no port register
  # early: in a trial on r12's repaired database, swapping the output unit's
  # gate and the buffer below it took u_output.out_data[102] from -24.3 to
  # -51.4 ps.
  set branch [dict create]
  foreach name $late {
    foreach driver [clock_path_drivers $name] {
      set driver_name [$driver getName]
      if {![dict exists $later $driver_name]
          || [dict get $later $driver_name] < $fraction * [dict get $below $driver_name]
          || [dict get $earliest_port $driver_name] < $mean - $limit + 20.0} {
        break
      }
      dict set branch $driver_name 1
    }
  }
  set swapped 0
  set fastest 0
  foreach driver_name [dict keys $branch] {
    set faster [fastest_flavour [[[$::block findInst $driver_name] getMaster] getName]]
    if {$faster eq {}} {
      incr fastest
      continue
    }
    replace_cell [get_cells $driver_name] [lindex [get_lib_cells */$faster] 0]
    incr swapped
  }
  utl::info FLW 964 [format "%s: %d port registers more than %.1f ps after the mean of %.1f ps, %d drivers above them, %d swapped to SL, %d SL already" \
    $clock [llength $late] $limit $mean [dict size $branch] $swapped $fastest]
}
