create_clock -name clk -period 980 [get_ports clk]
create_clock -name reg_clk -period 1960 [get_ports reg_clk]
