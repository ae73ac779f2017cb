set clk_period 10000
set reg_clk_period 10000
set constraints [file dirname [info script]]

source $constraints/clocks.tcl

# scan shift holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source $constraints/ports.tcl
