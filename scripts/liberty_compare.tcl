# Compares a hand-off Liberty view of the block with flat timing of its final
# database: each port's worst setup and hold slack, for a rising and a falling
# edge at the port, under one mode's SDC, once
# on the flat database and once on a top that holds the block as the Liberty
# view's cell. Run twice, in openroad (the flat side needs the database):
#   MODE=flat:  DATABASE, SPEF (optional), SDC, CORNER (slow or fast), TABLE and
#               WRAPPER (written: the port slacks and a top netlist for the view)
#   MODE=model: LIB (the view, or its max view), MIN_LIB (optional: the min
#               view), SDC, TABLE and WRAPPER (read), TOLERANCE_PS (default 2),
#               EXCLUDE_PORTS (ports left out), REPORT (optional copy of the
#               report); run in sta
#   MODE=measure: as model, but writes the view's slacks to MODEL_TABLE and
#               passes whatever they are (the input of scripts/liberty_fit.py)
# Both sides read the SDC as the view was written (set_driving_cell left out,
# clocks propagated, no source latency), but with the clocks ideal while it is
# read, so that port delays that count from the mean clock arrival inside the
# block (at_mean_arrival) count from the clock port on both sides alike; the
# view's arcs hold no port delay (write_timing_model sets them aside). A port whose slack is unconstrained on
# one side and not on the other is a mismatch; so is a port that only one side
# has. Slacks print in ps.

set mode $::env(MODE)
set sdc $::env(SDC)
set table_file $::env(TABLE)
set wrapper_file $::env(WRAPPER)
source [file join [file dirname [info script]] common.tcl]

# the SDC as the view was written from it
proc read_mode_sdc {sdc} {
    if {![file exists $sdc]} {
        finish 1 "FAIL liberty_compare: $sdc does not exist"
    }
    rename set_driving_cell compare_set_driving_cell
    proc set_driving_cell {args} {}
    set status [catch {read_sdc $sdc} message]
    rename set_driving_cell {}
    rename compare_set_driving_cell set_driving_cell
    if {$status} {
        finish 1 "FAIL liberty_compare: $sdc: $message"
    }
    if {![llength [all_clocks]]} {
        finish 1 "FAIL liberty_compare: $sdc defines no clock"
    }
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
}

# worst setup and hold slack of every non-clock port, each for a rising and a
# falling edge at the port, in ps; "none" where no constrained path has that edge
set sides {setup_rise setup_fall hold_rise hold_fall}
proc edge_slack {port direction delay edge} {
    set key [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
    set worst none
    foreach end [find_timing_paths $key $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set value [get_property $end slack]
        if {$value eq "" || abs($value) > 1e6} continue
        if {$worst eq "none" || $value < $worst} {
            set worst $value
        }
    }
    return [expr {$worst eq "none" ? "none" : [format %.2f $worst]}]
}
proc port_slacks {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set rows {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set direction [get_property $port direction]
        set row [list $name $direction]
        foreach {delay edge} {max rise max fall min rise min fall} {
            lappend row [edge_slack $port $direction $delay $edge]
        }
        lappend rows $row
    }
    return $rows
}

if {$mode eq "flat"} {
    set database $::env(DATABASE)
    set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
    if {![file exists $database]} {
        finish 1 "FAIL liberty_compare: $database does not exist"
    }
    read_corner_libraries $corner
    read_db $database
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        if {![file exists $::env(SPEF)]} {
            finish 1 "FAIL liberty_compare: $::env(SPEF) does not exist"
        }
        read_spef $::env(SPEF)
    }
    read_mode_sdc $sdc
    set rows [port_slacks]
    if {![llength $rows]} {
        finish 1 "FAIL liberty_compare: $database has no ports"
    }
    set stream [open $table_file w]
    foreach row $rows {
        puts $stream $row
    }
    close $stream

    # a top of the same ports that holds the block as one instance of the view's cell
    set block [ord::get_db_block]
    set top [$block getName]
    set buses {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        set direction [string tolower [$term getIoType]]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            dict lappend buses $base [list $bit $direction]
        } else {
            dict set buses $name [list [list "" $direction]]
        }
    }
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
        set direction [lindex $bits 0 1]
        if {[lindex $bits 0 0] eq ""} {
            lappend declarations "  $direction $base;"
        } else {
            set numbers [lmap bit $bits {lindex $bit 0}]
            set high [tcl::mathfunc::max {*}$numbers]
            set low [tcl::mathfunc::min {*}$numbers]
            lappend declarations "  $direction \[$high:$low\] $base;"
        }
        lappend connections "    .$base\($base\)"
    }
    set stream [open $wrapper_file w]
    puts $stream "// written by scripts/liberty_compare.tcl: a top that holds $top as one cell"
    puts $stream "module ${top}_top ([join [dict keys $buses] {, }]);"
    puts $stream [join $declarations "\n"]
    puts $stream "  $top u_block (\n[join $connections ",\n"]\n  );"
    puts $stream "endmodule"
    close $stream
    finish 0 "liberty_compare: flat slacks of [llength $rows] ports at the $corner corner in $table_file"
}

if {$mode ni {model measure}} {
    finish 1 "FAIL liberty_compare: MODE is '$mode', not flat, model or measure"
}

set lib $::env(LIB)
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 2.0}]
set excluded [expr {[info exists ::env(EXCLUDE_PORTS)] ? $::env(EXCLUDE_PORTS) : ""}]
foreach file [list $lib $table_file $wrapper_file] {
    if {![file exists $file]} {
        finish 1 "FAIL liberty_compare: $file does not exist"
    }
}
# the view first, since the first library sets the units that the SDC is read in; the SDC
# names the macros' cells in its derates
read_liberty $lib
set min_lib [expr {[info exists ::env(MIN_LIB)] ? $::env(MIN_LIB) : $lib}]
if {$min_lib ne $lib} {
    if {![file exists $min_lib]} {
        finish 1 "FAIL liberty_compare: $min_lib does not exist"
    }
    read_liberty -min $min_lib
}
read_macro_libraries
read_verilog $wrapper_file
set stream [open $wrapper_file]
regexp {module (\S+) } [read $stream] -> top
close $stream
link_design $top
read_mode_sdc $sdc

set flat {}
set stream [open $table_file]
while {[gets $stream line] >= 0} {
    if {[llength $line] != 6} {
        close $stream
        finish 1 "FAIL liberty_compare: unparsed line in $table_file: $line"
    }
    dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $stream

set model {}
set rows [port_slacks]
foreach row $rows {
    dict set model [lindex $row 0] [lrange $row 1 end]
}
if {$mode eq "measure"} {
    set stream [open $::env(MODEL_TABLE) w]
    foreach row $rows {
        puts $stream $row
    }
    close $stream
}

set compared 0
set unconstrained 0
set mismatches {}
set worst 0.0
set worst_text "none"
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $model]]]] {
    if {$name in $excluded} continue
    if {![dict exists $flat $name] || ![dict exists $model $name]} {
        lappend mismatches "$name: only in the [expr {[dict exists $flat $name] ? "flat database" : "view"}]"
        continue
    }
    set direction [lindex [dict get $flat $name] 0]
    set flat_values [lrange [dict get $flat $name] 1 end]
    set model_values [lrange [dict get $model $name] 1 end]
    foreach side $sides flat_value $flat_values model_value $model_values {
        if {$flat_value eq "none" && $model_value eq "none"} {
            incr unconstrained
            continue
        }
        if {$flat_value eq "none" || $model_value eq "none"} {
            lappend mismatches "$name $side: flat $flat_value, view $model_value"
            continue
        }
        incr compared
        set difference [expr {$model_value - $flat_value}]
        if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_text "$name $side (flat $flat_value, view $model_value)"
        }

        set limit $tolerance
        if {abs($difference) > $limit} {
            lappend mismatches "$name $side: flat $flat_value, view $model_value, difference [format %+.2f $difference]"
        }
    }
}
say "liberty_compare: $compared port slacks compared, $unconstrained unconstrained on both sides"
say "liberty_compare: largest difference [format %+.2f $worst] ps at $worst_text"
if {[llength $excluded]} {
    say "liberty_compare: left out: $excluded"
}
if {!$compared} {
    finish 1 "FAIL liberty_compare: no port slack was compared"
}
if {$mode eq "measure"} {
    finish 0 "liberty_compare: [llength $mismatches] port slacks of $lib differ from flat timing by more than $tolerance ps; the view's slacks are in $::env(MODEL_TABLE)"
}
if {[llength $mismatches]} {
    foreach text [lrange $mismatches 0 19] {
        say "  $text"
    }
    finish 1 "FAIL liberty_compare: [llength $mismatches] port slacks differ from flat timing by more than $tolerance ps"
}
finish 0 "PASS liberty_compare: every port slack of $lib is within $tolerance ps of flat timing"
