# inputs: DATABASE (placed or routed), FLOW_CONFIG (flow/config.mk); optional SCAN_CHAINS (16), SCAN_REQUIRED (1)

set failures {}
proc fail {text} {
    lappend ::failures $text
}

# flow settings
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set settings [dict create]
set stream [open $config_file]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $stream

foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {![dict exists $settings $name]} {
        fail "$config_file sets no $name"
    } elseif {[dict get $settings $name] ne $wanted} {
        fail "$config_file sets $name to [dict get $settings $name], not $wanted"
    }
}
if {[dict exists $settings CORE_UTILIZATION]} {
    set utilization [dict get $settings CORE_UTILIZATION]
} elseif {[dict exists $settings FLOOR_UTILIZATION]} {
    set utilization [expr {100.0 * [dict get $settings FLOOR_UTILIZATION]}]
} else {
    set utilization ""
}
if {$utilization eq "" || ![string is double $utilization] || abs($utilization - 52) > 1e-6} {
    fail "$config_file sets no starting utilization of 52% (CORE_UTILIZATION or FLOOR_UTILIZATION)"
}
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![dict exists $settings $name] || ![string is double [dict get $settings $name]] || [dict get $settings $name] <= 0} {
        fail "$config_file sets no positive $name"
    }
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set signal_bottom [[$tech findLayer M2] getRoutingLevel]
set signal_top [[$tech findLayer M7] getRoutingLevel]

# pin sides
set sides {
    se_ west res_ west wb_ west axil_ west clk west reg_clk west rst_n west reg_rst_n west
    scan_en west scan_in west out_ east scan_out east ref_in north ref_out south
}
proc wanted_side {name} {
    set found ""
    set length 0
    foreach {prefix side} $::sides {
        set base [regsub {\[\d+\]$} $name ""]
        set whole [expr {$base eq $prefix}]
        if {($whole || ([string match "${prefix}*" $name] && [string index $prefix end] eq "_")) && [string length $prefix] > $length} {
            set found $side
            set length [string length $prefix]
        }
    }
    return $found
}

set misplaced {}
set edges [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side [wanted_side $name]
    if {$side eq ""} {
        fail "port $name has no edge in the pin plan"
        continue
    }
    set box ""
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set box $shape
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level < $signal_bottom || $level > $signal_top} {
                fail "port $name is on [[$shape getTechLayer] getName], outside M2 to M7"
            }
        }
    }
    if {$box eq "" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "port $name is not placed"
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr edges $nearest
    if {$nearest ne $side} {
        lappend misplaced "$name ($nearest, not $side)"
    }
}
if {[llength $misplaced]} {
    fail "[llength $misplaced] ports on the wrong edge: [lrange $misplaced 0 4]"
}

# macros: orientation and keep-out
set halo_x [ord::microns_to_dbu [expr {[dict exists $settings MACRO_ROWS_HALO_X] ? [dict get $settings MACRO_ROWS_HALO_X] : 0}]]
set halo_y [ord::microns_to_dbu [expr {[dict exists $settings MACRO_ROWS_HALO_Y] ? [dict get $settings MACRO_ROWS_HALO_Y] : 0}]]
# a macro's own halo widens the keep-out of the configuration, never narrows it
proc keepout_of {macro} {
    set box [$macro getBBox]
    set left $::halo_x
    set bottom $::halo_y
    set right $::halo_x
    set top $::halo_y
    set halo [$macro getHalo]
    if {$halo ne "NULL"} {
        set left [expr {max($left, [$halo xMin])}]
        set bottom [expr {max($bottom, [$halo yMin])}]
        set right [expr {max($right, [$halo xMax])}]
        set top [expr {max($top, [$halo yMax])}]
    }
    set keepout [odb::Rect]
    $keepout init [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
        [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]
    return $keepout
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    fail "the database holds no macro"
}
set orients [dict create]
foreach macro $macros {
    set name [$macro getName]
    dict incr orients [$macro getOrient]
    if {[$macro getOrient] ni {R0 MY}} {
        fail "macro $name is placed [$macro getOrient], which is rotated or flipped upside down"
    }
    set keepout [keepout_of $macro]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$keepout xMax] && [$row_box xMax] > [$keepout xMin] &&
            [$row_box yMin] < [$keepout yMax] && [$row_box yMax] > [$keepout yMin]} {
            fail "row [$row getName] enters the keep-out of macro $name"
            break
        }
    }
}
# Global placement leaves cells where the placer put them, keep-outs included, until legalization
# moves them out, so cells are checked only in a legalized database.
set legal [expr {!([info exists ::env(GLOBAL_PLACEMENT)] && $::env(GLOBAL_PLACEMENT))}]
if {!$legal} {
    puts "floorplan: cells in keep-outs not checked, the database is not legalized yet"
}
# The keep-outs are held as plain numbers, so that each of the 330,000 cells of a routed
# database costs one database call for its box, not four for every macro.
set keepouts {}
foreach macro $macros {
    set keepout [keepout_of $macro]
    lappend keepouts [list [$macro getName] [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
}
set cells_checked 0
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    incr cells_checked
    set box [$inst getBBox]
    set x_min [$box xMin]
    set y_min [$box yMin]
    set x_max [$box xMax]
    set y_max [$box yMax]
    foreach keepout $keepouts {
        lassign $keepout name left bottom right top
        if {$x_min < $right && $x_max > $left && $y_min < $top && $y_max > $bottom} {
            fail "cell [$inst getName] lies in the keep-out of macro $name"
        }
    }
}
if {$legal} {
    puts "floorplan: $cells_checked placed cells checked against [llength $keepouts] keep-outs"
}

# routing layers: signals on M2 to M7, the supply mesh on M8 and M9
foreach {getter wanted} {getMinRoutingLayer 2 getMaxRoutingLayer 7} {
    set level [$block $getter]
    if {$level > 0 && $level != $wanted} {
        fail "the database's $getter is M$level, not M$wanted"
    }
}
set supply_layers {}
set routed_nets 0
set decoder [odb::dbWireDecoder]
set wire_end $odb::dbWireDecoder_END_DECODE
# points and pins stay on the layer of the path, via or patch before them
set layer_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    dict set supply_layers [$net getName] [[$wire getTechLayer] getName] 1
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    $decoder begin $wire
    while {[set op [$decoder next]] != $wire_end} {
        if {$op ni $layer_ops} {
            continue
        }
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_top} {
            fail "signal net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}
if {$routed_nets} {
    puts "floorplan: $routed_nets routed signal nets checked for layers above M7"
} else {
    puts "floorplan: no signal net is routed yet, so only the database's routing layer range is checked"
}
foreach net {VDD VSS} {
    foreach layer {M8 M9} {
        if {![dict exists $supply_layers $net $layer]} {
            fail "supply net $net has no strap on $layer"
        }
    }
}

# scan: full scan, chains from scan_in[k] to scan_out[k], one clock a chain
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

# the scan flop, clock port or input port behind a net, through buffers, inverters and clock gates
# Results are kept per net, because every flop of a clock net asks for the same source and the
# clock net has thousands of pins.
set ::sources [dict create]
proc source_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    set key [$net getName]
    if {![dict exists $::sources $key]} {
        dict set ::sources $key [trace_source $net]
    }
    return [dict get $::sources $key]
}

proc trace_source {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        if {[string match "*dbBTerm*" $driver]} {
            return "port [$driver getName]"
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDF* $cell]} {
            return "flop [$inst getName]"
        }
        if {![regexp {^(BUF|INV|HB|ICG|CKINV)} $cell]} {
            return "cell [$inst getName] ($cell)"
        }
        set input [expr {[string match ICG* $cell] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

set scan_flops [dict create]
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[string match SDF* $cell]} {
        dict set scan_flops [$inst getName] $inst
    } elseif {[$master isSequential] && ![string match ICG* $cell] && ![$master isBlock]} {
        if {![string match u_reset_core* [$inst getName]] && ![string match u_reset_reg* [$inst getName]]} {
            lappend plain_flops [$inst getName]
        }
    }
}
if {[llength $plain_flops]} {
    fail "[llength $plain_flops] flops outside the reset synchronizers are not scan flops: [lrange $plain_flops 0 4]"
}

set chain_count [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 16}]
set required [expr {[info exists ::env(SCAN_REQUIRED)] ? $::env(SCAN_REQUIRED) : 1}]
set stitched 0
for {set k 0} {$k < $chain_count} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port ne "NULL" && [$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]]} {
        set stitched 1
    }
}
if {!$stitched && $required} {
    fail "no scan chain is stitched"
} elseif {$stitched} {
    set next [dict create]
    foreach {name inst} $scan_flops {
        set from [source_of [[$inst findITerm SI] getNet]]
        if {![regexp {^(flop|port) (.*)$} $from -> kind source]} {
            fail "the scan input of $name comes from [expr {$from eq {} ? {nothing} : $from}]"
            continue
        }
        if {[dict exists $next $source]} {
            fail "$source feeds two scan inputs, $name and [dict get $next $source]"
        }
        dict set next $source $name
    }
    set chained [dict create]
    set lengths {}
    for {set k 0} {$k < $chain_count} {incr k} {
        set port [$block findBTerm "scan_out\[$k\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fail "scan_out\[$k\] is missing"
            continue
        }
        set member "scan_in\[$k\]"
        set clocks {}
        set length 0
        while {[dict exists $next $member]} {
            set member [dict get $next $member]
            dict set chained $member 1
            lappend clocks [source_of [[[dict get $scan_flops $member] findITerm CLK] getNet]]
            incr length
        }
        lappend lengths $length
        set tail [source_of [$port getNet]]
        if {$tail ne "flop $member"} {
            fail "the chain from scan_in\[$k\] ends at $member, but scan_out\[$k\] comes from $tail"
        }
        if {[llength [lsort -unique $clocks]] > 1} {
            fail "the chain from scan_in\[$k\] mixes clocks: [lsort -unique $clocks]"
        }
    }
    set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
    if {$unchained} {
        fail "$unchained scan flops are on no chain from a scan_in port"
    }
    puts "floorplan: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

puts "floorplan: ports by edge $edges"
puts "floorplan: macros by orientation $orients, keep-out [ord::dbu_to_microns $halo_x] x [ord::dbu_to_microns $halo_y] um"
puts "floorplan: [dict size $scan_flops] scan flops"
foreach failure $failures {
    puts "FAIL floorplan: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS floorplan"
