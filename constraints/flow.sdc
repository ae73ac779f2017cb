set clk_period 980
set reg_clk_period [expr {2 * $clk_period}]

# ORFS reads a copy of this file from its results folder, so the shared parts are then found beside the flow's config.mk
set constraints [file dirname [info script]]
if {![file exists [file join $constraints clocks.tcl]]} {
    set constraints [file normalize [file join [file dirname $::env(DESIGN_CONFIG)] .. constraints]]
}

source $constraints/clocks.tcl

# scan_en stays free here, so that the flow also times the shift paths and repairs their hold
source $constraints/ports.tcl

# scan_en changes only between shift and capture. Sign-off times it in the shift mode, at the
# 10 ns clock with a 40% input budget. Here it keeps the whole core cycle for its tree to the
# 22,000 scan enables.
set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
