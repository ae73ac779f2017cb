# inputs: DATABASE (floorplan or later), SYNTH_DATABASE (1_synth.odb); optional UTILIZATION_PCT, ASPECT

set target_pct [expr {[info exists ::env(UTILIZATION_PCT)] ? $::env(UTILIZATION_PCT) : 52}]
set target_aspect [expr {[info exists ::env(ASPECT)] ? $::env(ASPECT) : 1.3}]
set failures {}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0} {
    puts "FAIL utilization: $::env(DATABASE) has no core area"
    exit 1
}

# outline
if {![[$block getDieAreaPolygon] isRect]} {
    lappend failures "the die is not a rectangle"
}
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $target_aspect) > 0.01 * $target_aspect} {
    lappend failures [format "the outline is %.3f:1 width to height, not %g:1" $aspect $target_aspect]
}

# instance area in um2 by kind: macro, logic, physical
proc area_by_kind {block} {
    set areas [dict create macro 0.0 logic 0.0 physical 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            dict set areas macro [expr {[dict get $areas macro] + $area}]
        } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
            dict set areas logic [expr {[dict get $areas logic] + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            dict set areas physical [expr {[dict get $areas physical] + $area}]
        }
    }
    return $areas
}

set placed [area_by_kind $block]
set placed_pct [expr {100.0 * ([tcl::mathop::+ {*}[dict values $placed]]) / $core_area}]

# the starting utilization counts the synthesized cells and the macros against this core
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_DATABASE)
set synth [area_by_kind [[$synth_db getChip] getBlock]]
set start_pct [expr {100.0 * ([dict get $synth macro] + [dict get $synth logic]) / $core_area}]
if {abs($start_pct - $target_pct) > 1.0} {
    lappend failures [format "the starting utilization is %.2f%%, not %g%% within one point" $start_pct $target_pct]
}

puts [format "utilization: die %.2f x %.2f um (%.3f:1), core %.1f um2" $die_width $die_height $aspect $core_area]
puts [format "utilization: macros %.1f um2, synthesized cells %.1f um2, start %.2f%%" \
    [dict get $synth macro] [dict get $synth logic] $start_pct]
puts [format "utilization: placed cells %.1f um2, taps %.1f um2, now %.2f%%" \
    [dict get $placed logic] [dict get $placed physical] $placed_pct]
foreach failure $failures {
    puts "FAIL utilization: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS utilization"
