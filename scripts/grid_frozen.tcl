# inputs: BASE and DATABASE (.odb)

# every special wire and via of each supply net, as layer or via, box and shape
proc grid {path} {
    if {![file readable $path]} {
        puts "FAIL grid_frozen: cannot read $path"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set result [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set shapes {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set place "via [$via getName]"
                } else {
                    set place "layer [[$box getTechLayer] getName]"
                }
                lappend shapes [list {*}$place [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
            }
        }
        dict set result [$net getName] $shapes
    }
    odb::dbDatabase_destroy $db
    return $result
}

set base [grid $::env(BASE)]
set final [grid $::env(DATABASE)]
if {[dict size $base] == 0} {
    puts "FAIL grid_frozen: $::env(BASE) has no supply net with special wires"
    exit 1
}

set differences {}
foreach name [lsort -unique [concat [dict keys $base] [dict keys $final]]] {
    if {![dict exists $final $name]} {
        lappend differences "$name is missing"
        continue
    }
    if {![dict exists $base $name]} {
        lappend differences "$name is new"
        continue
    }
    set old [dict get $base $name]
    set new [dict get $final $name]
    set counts [dict create]
    foreach shape $old {
        dict incr counts $shape -1
    }
    foreach shape $new {
        dict incr counts $shape
    }
    set removed 0
    set added 0
    dict for {shape count} $counts {
        if {$count < 0} {
            incr removed [expr {-$count}]
        } else {
            incr added $count
        }
    }
    puts [format "grid_frozen: %s has %d shapes, %d in the base; %d removed, %d added" \
        $name [llength $new] [llength $old] $removed $added]
    if {$removed || $added} {
        lappend differences "$name: $removed shapes removed, $added added"
    }
}
if {[llength $differences]} {
    puts "FAIL grid_frozen: [join $differences {; }]"
    exit 1
}
puts "PASS grid_frozen"
