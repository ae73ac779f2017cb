# inputs: DESIGN (a .odb, or a .v with its TOP); optional SLVT_LIMIT_PCT (25)

set design $::env(DESIGN)
set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 25}]

if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    set kit $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $kit/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
        read_lef $kit/$macro.lef
    }
    read_verilog $design
    link_design $::env(TOP)
}

# taps, fill, decap and macros are not logic cells
set counts [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {[llength $unknown]} {
    puts "FAIL slvt_share: cells of no known threshold flavour: [lrange [lsort -unique $unknown] 0 4]"
    exit 1
}
if {$total == 0} {
    puts "FAIL slvt_share: $design holds no logic cells"
    exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %d cells, LVT %d, RVT %d, SLVT %d (%.2f%%, limit %g%%)" \
    $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit_pct]
if {$share > $limit_pct} {
    puts [format "FAIL slvt_share: %.2f%% of the cells are SLVT, above %g%%" $share $limit_pct]
    exit 1
}
puts "PASS slvt_share"
