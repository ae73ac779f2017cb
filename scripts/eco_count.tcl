# inputs: BASE and DATABASE (.odb); optional LIMIT_PCT (8), REPORT (a list of the changed instances)

set limit_pct [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 8}]

# Fill, decap (LEF class CORE SPACER) and taps (CORE WELLTAP) are not
# instances of the design: the flow places them again around every change.
proc instances {path} {
    if {![file readable $path]} {
        puts "FAIL eco_count: cannot read $path"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set result [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        dict set result [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    odb::dbDatabase_destroy $db
    return $result
}

set base [instances $::env(BASE)]
set final [instances $::env(DATABASE)]
if {[dict size $base] == 0} {
    puts "FAIL eco_count: $::env(BASE) holds no instances"
    exit 1
}

# a threshold swap keeps the cell and changes only the flavour suffix
proc cell_of {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} cell
    return $cell
}

set counts [dict create added 0 removed 0 resized 0 swapped 0 moved 0]
set changes {}
dict for {name place} $final {
    if {![dict exists $base $name]} {
        dict incr counts added
        lappend changes [list added $name [lindex $place 0]]
        continue
    }
    set old [dict get $base $name]
    set old_master [lindex $old 0]
    set new_master [lindex $place 0]
    if {$old_master ne $new_master} {
        set kind [expr {[cell_of $old_master] eq [cell_of $new_master] ? "swapped" : "resized"}]
        dict incr counts $kind
        lappend changes [list $kind $name $old_master $new_master]
    } elseif {$old ne $place} {
        dict incr counts moved
        lappend changes [list moved $name {*}[lrange $old 1 end] {*}[lrange $place 1 end]]
    }
}
dict for {name place} $base {
    if {![dict exists $final $name]} {
        dict incr counts removed
        lappend changes [list removed $name [lindex $place 0]]
    }
}

if {[info exists ::env(REPORT)]} {
    set stream [open $::env(REPORT) w]
    foreach change [lsort $changes] {
        puts $stream $change
    }
    close $stream
}

set changed [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * $changed / [dict size $base]}]
puts [format "eco_count: base %d instances, final %d; added %d, removed %d, resized %d, threshold swapped %d, moved %d" \
    [dict size $base] [dict size $final] [dict get $counts added] [dict get $counts removed] \
    [dict get $counts resized] [dict get $counts swapped] [dict get $counts moved]]
puts [format "eco_count: %d changed instances, %.2f%% of the base's %d (limit %g%%)" \
    $changed $share [dict size $base] $limit_pct]
if {$share > $limit_pct} {
    puts [format "FAIL eco_count: %.2f%% of the instances changed, above %g%%" $share $limit_pct]
    exit 1
}
puts "PASS eco_count"
