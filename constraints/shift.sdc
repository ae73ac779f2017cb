set clk_period 10000
set reg_clk_period 10000
set constraints [file dirname [info script]]

source $constraints/clocks.tcl

# scan_en is left free, so that this mode times the paths from it to the scan flops' SE pins and
# to the clock gates' test enables at the 10 ns clock, with the 40% input budget of ports.tcl,
# together with the shift and capture paths
source $constraints/ports.tcl
