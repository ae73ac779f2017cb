set clk_period 943
set reg_clk_period [expr {2 * $clk_period}]
set constraints [file dirname [info script]]

source $constraints/clocks.tcl

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source $constraints/ports.tcl
