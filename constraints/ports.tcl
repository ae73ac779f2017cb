# drivers, loads and slew
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 250 [current_design]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# syntax elements and residual
set stream_inputs [get_ports {se_valid se_data* res_valid res_data*}]
set stream_outputs [get_ports {se_ready res_ready}]
set_input_delay {*}$core_edge -max [expr {0.40 * $clk_period}] $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $clk_period}] $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# write-back
set writeback_inputs [get_ports {wb_valid wb_data* wb_x* wb_y*}]
set_input_delay {*}$core_edge -max [expr {0.45 * $clk_period}] $writeback_inputs
set_input_delay {*}$core_edge -min 0 $writeback_inputs

# output to deblocking
set output_inputs [get_ports out_ready]
set output_outputs [get_ports {out_valid out_data* out_x* out_y* out_last out_release*}]
set_input_delay {*}$core_edge -max [expr {0.50 * $clk_period}] $output_inputs
set_input_delay {*}$core_edge -min 0 $output_inputs
set_output_delay {*}$core_edge -max [expr {0.50 * $clk_period}] $output_outputs
set_output_delay {*}$core_edge -min 0 $output_outputs

# reference-fetch pass-through
set_input_delay {*}$core_edge -max [expr {0.55 * $clk_period}] [get_ports ref_in*]
set_input_delay {*}$core_edge -min 0 [get_ports ref_in*]
set_output_delay {*}$core_edge -max [expr {0.55 * $clk_period}] [get_ports ref_out*]
set_output_delay {*}$core_edge -min 0 [get_ports ref_out*]

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -max [expr {0.40 * $clk_period}] $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# register interface
set register_inputs [get_ports {
    axil_awvalid axil_awaddr* axil_awprot* axil_wvalid axil_wdata* axil_wstrb* axil_bready
    axil_arvalid axil_araddr* axil_arprot* axil_rready
}]
set register_outputs [get_ports {
    axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*
}]
set_input_delay {*}$register_edge -max [expr {0.40 * $reg_clk_period}] $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max [expr {0.40 * $reg_clk_period}] $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# resets
set resets [get_ports {rst_n reg_rst_n}]

# rst_n and reg_rst_n are asynchronous and reach only their two-flop synchronizers (u_reset_core, u_reset_reg), so the path to those flops is bounded to 500 ps instead of being timed to a clock
set_max_delay -ignore_clock_latency 500 -from $resets

# a reset input has no clock to hold against, and the second synchronizer stage absorbs a release near the edge
set_false_path -hold -from $resets
