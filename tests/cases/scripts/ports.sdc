# clocks and port budgets of the small case, for the Liberty comparison
create_clock -name clk -period 980 [get_ports clk]
create_clock -name reg_clk -period 1960 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# no port load, because the case's outputs share nets with other ports and its view cannot see
# one port's load in another's arc
set_load 0 [all_outputs]
set_case_analysis 0 [get_ports scan_en]
set inputs [get_ports {se_valid res_valid wb_valid out_ready ref_in* scan_in*}]
set outputs [get_ports {se_ready out_valid ref_out* scan_out*}]
set_input_delay -clock clk -max 392 $inputs
set_input_delay -clock clk -min 0 $inputs
set_output_delay -clock clk -max 392 $outputs
set_output_delay -clock clk -min 0 $outputs
set_input_delay -clock reg_clk -max 784 [get_ports axil_awvalid]
set_input_delay -clock reg_clk -min 0 [get_ports axil_awvalid]
set_output_delay -clock reg_clk -max 784 [get_ports axil_awready]
set_output_delay -clock reg_clk -min 0 [get_ports axil_awready]
