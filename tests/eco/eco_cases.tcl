# inputs: SOURCE (.odb), CASE, OUT (folder); writes OUT/CASE.odb

set case $::env(CASE)
read_db $::env(SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]
set logic [lsort [lmap inst [$block getInsts] {
    expr {[string match u_logic_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set total [llength [$block getInsts]]

# the first COUNT of the unconnected logic cells, by name
proc first {count} {
    return [lmap name [lrange $::logic 0 [expr {$count - 1}]] {$::block findInst $name}]
}
proc share {percent} {
    return [expr {int(ceil($percent * $::total / 100.0))}]
}

switch $case {
    unchanged {}
    swapped {
        foreach inst [first [share 9]] {
            $inst swapMaster [$db findMaster CKINVDCx20_ASAP7_75t_R]
        }
    }
    resized {
        foreach inst [first [share 5]] {
            $inst swapMaster [$db findMaster CKINVDCx16_ASAP7_75t_L]
        }
        foreach inst [lrange [first [share 9]] [share 5] end] {
            $inst setLocation {*}[lmap value [$inst getLocation] {expr {$value + 216}}]
        }
    }
    edited {
        foreach inst [first 50] {
            odb::dbInst_destroy $inst
        }
        for {set index 0} {$index < 50} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco_buffer_$index]
            $inst setLocation 0 0
            $inst setPlacementStatus PLACED
        }
    }
    under {
        foreach inst [first [share 7]] {
            $inst swapMaster [$db findMaster CKINVDCx14_ASAP7_75t_L]
        }
    }
    filled {
        for {set index 0} {$index < 300} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster FILLER_ASAP7_75t_R] filler_$index]
            $inst setLocation 0 0
            $inst setPlacementStatus PLACED
        }
    }
    grid {
        set wire [lindex [[$block findNet VDD] getSWires] 0]
        set strap [lindex [$wire getWires] end]
        odb::dbSBox_create $wire [$strap getTechLayer] [expr {[$strap xMin] + 20000}] [$strap yMin] \
            [expr {[$strap xMax] + 20000}] [$strap yMax] STRIPE
    }
    default {
        error "unknown case $case"
    }
}
write_db $::env(OUT)/$case.odb
