# inputs: DATABASE (a database with its clock tree); optional SDC (default: the
# .sdc beside the database), CORNER (slow or fast, default slow), SPEF, CLOCKS
# (default "clk reg_clk"), REPORT (a file that gets a copy of the report)

set database $::env(DATABASE)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "[file rootname $database].sdc"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set clock_names [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "clk reg_clk"}]
source [file join [file dirname [info script]] common.tcl]

foreach file [list $database $sdc] {
    if {![file exists $file]} {
        finish 1 "FAIL clock_tree: $file does not exist"
    }
}

read_corner_libraries $corner
read_db $database
set ::clock_tree_built 1
read_sdc $sdc

set missing {}
foreach name $clock_names {
    if {![llength [get_clocks -quiet $name]]} {
        lappend missing $name
    }
}
if {![llength [all_clocks]]} {
    finish 1 "FAIL clock_tree: $sdc defines no clock"
}
if {[llength $missing]} {
    finish 1 "FAIL clock_tree: $sdc does not define [join $missing {, }]"
}
set_propagated_clock [all_clocks]

# parasitics
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "from [file tail $::env(SPEF)]"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# buffers, inverters and clock gates by instance name
set kind [dict create]
foreach {filter role} {is_buffer buffer is_inverter buffer is_clock_gate gate} {
    foreach inst [get_cells -quiet -filter "$filter==1"] {
        dict set kind [[sta::sta_to_db_inst $inst] getName] $role
    }
}

# Walk from a clock net back to its source. The result is the number of
# buffers and inverters on the way and whether a clock gate is passed.
set upstream [dict create]
proc trace_back {net} {
    set name [$net getName]
    if {[dict exists $::upstream $name]} {
        return [dict get $::upstream $name]
    }
    set result {0 0}
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set role [expr {[dict exists $::kind [$inst getName]] ? [dict get $::kind [$inst getName]] : "other"}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {$role eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            if {$role eq "other"} {
                break
            }
            lassign [trace_back [$iterm getNet]] levels gated
            set result [list [expr {$levels + ($role eq "buffer")}] [expr {$gated || $role eq "gate"}]]
            break
        }
    }
    dict set ::upstream $name $result
    return $result
}

proc summary {values} {
    set count [llength $values]
    if {!$count} {
        return [format "%7d %8s %8s %8s %8s" 0 - - - -]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [format "%7d %8.1f %8.1f %8.1f %8.1f" $count $low $high $mean [expr {$high - $low}]]
}

say "clock_tree: $database with [file tail $sdc], corner $corner, parasitics $parasitics"
say "insertion is the late arrival of the rising clock edge at each sink, in ps, with the SDC's derates"
say ""
say [format "%-8s %-14s %7s %8s %8s %8s %8s %s" clock group count min max mean skew levels]

set gates [get_cells -quiet -filter "is_clock_gate==1"]
set gate_inputs [expr {[llength $gates] ? [get_pins -quiet -of_objects $gates -filter "is_clock==1"] : {}}]
set gate_outputs [expr {[llength $gates] ? [get_pins -quiet -of_objects $gates -filter "direction==output"] : {}}]

# sinks: every register and macro clock pin of the clock
set arrival [dict create]
set failures {}
foreach name $clock_names {
    set clock [get_clocks $name]
    set groups [dict create all {} flops {} gated {} macros {}]
    set depths {}
    set untreed 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set pin_name [get_full_name $pin]
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            lappend failures "$pin_name of $name has no clock arrival"
            continue
        }
        dict set arrival [file dirname $pin_name] $value
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            lappend failures "$pin_name of $name is not connected"
            continue
        }
        lassign [trace_back [$iterm getNet]] levels gated
        lappend depths $levels
        if {$levels == 0} {
            incr untreed
        }
        dict lappend groups all $value
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict lappend groups macros $value
        } elseif {$gated} {
            dict lappend groups gated $value
        } else {
            dict lappend groups flops $value
        }
    }
    set sinks [llength [dict get $groups all]]
    if {!$sinks} {
        lappend failures "$name reaches no register or macro"
        continue
    }
    if {$untreed} {
        lappend failures "$untreed of the $sinks sinks of $name have no clock buffer between the clock source and them"
    }

    set level_range [format "%d-%d" [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
    foreach {group label} {all "all" flops "free flops" gated "gated flops" macros "macros"} {
        say [format "%-8s %-14s %s %s" $name $label [summary [dict get $groups $group]] \
            [expr {$group eq "all" ? $level_range : ""}]]
    }

    # clock gates, which are not sinks
    foreach {label pins} [list "gate inputs" $gate_inputs "gate outputs" $gate_outputs] {
        set gate_values {}
        foreach pin $pins {
            if {$name in [lmap gate_clock [get_property $pin clocks] {get_name $gate_clock}]} {
                lappend gate_values [get_property $pin arrival_max_rise]
            }
        }
        say [format "%-8s %-14s %s" $name $label [summary $gate_values]]
    }
}

# largest launch to capture skew over timed paths, with uncertainty and CRPR
say ""
foreach check {setup hold} {
    sta::redirect_string_begin
    set status [catch {report_clock_skew -$check -digits 1} message]
    set text [sta::redirect_string_end]
    if {$status} {
        lappend failures "report_clock_skew -$check stopped: $message"
        continue
    }
    set found [dict create]
    set current ""
    foreach line [split $text "\n"] {
        if {[regexp {^Clock (\S+)$} $line -> current]} {
            continue
        }
        if {[regexp {^ *-?[0-9.]+ source latency (\S+)} $line -> pin]} {
            dict set found $current source $pin
        } elseif {[regexp {^ *-?[0-9.]+ target latency (\S+)} $line -> pin]} {
            dict set found $current target $pin
        } elseif {[regexp "^ *(-?\[0-9.\]+) $check skew" $line -> skew]} {
            dict set found $current skew $skew
        }
    }
    foreach name $clock_names {
        if {![dict exists $found $name skew] || ![dict exists $found $name source] || ![dict exists $found $name target]} {
            lappend failures "report_clock_skew -$check gave no skew for $name"
            continue
        }
        say [format "%-8s largest %s skew over timed paths %8.1f ps, from %s to %s" \
            $name $check [dict get $found $name skew] [dict get $found $name source] [dict get $found $name target]]
    }
}

# register interface boundary: timed paths between the two clocks
if {[llength $clock_names] == 2} {
    lassign $clock_names first second
    say ""
    foreach {from to} [list $second $first $first $second] {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 100000 -endpoint_path_count 64 -unique_paths_to_endpoint]
        set launch [dict create]
        set capture [dict create]
        set differences {}
        foreach path $paths {
            set start [file dirname [get_full_name [get_property $path startpoint]]]
            set end [file dirname [get_full_name [get_property $path endpoint]]]
            if {![dict exists $arrival $start] || ![dict exists $arrival $end]} {
                continue
            }
            dict set launch $start [dict get $arrival $start]
            dict set capture $end [dict get $arrival $end]
            lappend differences [expr {[dict get $arrival $start] - [dict get $arrival $end]}]
        }
        if {![llength $differences]} {
            lappend failures "no timed path from a $from register to a $to register"
            continue
        }
        set launch_mean [expr {[tcl::mathop::+ {*}[dict values $launch]] / [dict size $launch]}]
        set capture_mean [expr {[tcl::mathop::+ {*}[dict values $capture]] / [dict size $capture]}]
        say [format "boundary %s to %s: %d paths, %d launch flops at %.1f ps mean, %d capture flops at %.1f ps mean, offset %.1f ps" \
            $from $to [llength $differences] [dict size $launch] $launch_mean [dict size $capture] $capture_mean \
            [expr {$launch_mean - $capture_mean}]]
        say [format "boundary %s to %s: launch minus capture arrival on a path from %.1f to %.1f ps" \
            $from $to [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
    }
}

say ""
if {[llength $failures]} {
    foreach failure [lrange $failures 0 9] {
        say "clock_tree: $failure"
    }
    if {[llength $failures] > 10} {
        say "clock_tree: [expr {[llength $failures] - 10}] more"
    }
    finish 1 "FAIL clock_tree: [lindex $failures 0]"
}
finish 0 "PASS clock_tree"
