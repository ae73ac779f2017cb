module bandolier_scc (clk, reg_clk, rst_n, reg_rst_n, se_valid, se_ready, res_valid, wb_valid,
    axil_awvalid, axil_awready, out_valid, out_ready, ref_in, ref_out, scan_en, scan_in, scan_out);
  input clk;
  input reg_clk;
  input rst_n;
  input reg_rst_n;
  input se_valid;
  output se_ready;
  input res_valid;
  input wb_valid;
  input axil_awvalid;
  output axil_awready;
  output out_valid;
  input out_ready;
  input [1:0] ref_in;
  output [1:0] ref_out;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire core_sync, core_reset, reg_sync, reg_reset, gated_clk, chain_0, chain_1, chain_2;
  wire stream_d, ready_q, valid_q, register_q;

  DFFASRHQNx1_ASAP7_75t_L u_reset_core_stage1 (.CLK(clk), .D(rst_n), .RESETN(rst_n), .SETN(1'b1), .QN(core_sync));
  DFFASRHQNx1_ASAP7_75t_L u_reset_core_stage2 (.CLK(clk), .D(core_sync), .RESETN(rst_n), .SETN(1'b1), .QN(core_reset));
  DFFASRHQNx1_ASAP7_75t_L u_reset_reg_stage1 (.CLK(reg_clk), .D(reg_rst_n), .RESETN(reg_rst_n), .SETN(1'b1), .QN(reg_sync));
  DFFASRHQNx1_ASAP7_75t_L u_reset_reg_stage2 (.CLK(reg_clk), .D(reg_sync), .RESETN(reg_rst_n), .SETN(1'b1), .QN(reg_reset));

  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(se_valid), .SE(scan_en), .GCLK(gated_clk));
  AND2x2_ASAP7_75t_L u_stream (.A(res_valid), .B(wb_valid), .Y(stream_d));

  SDFHx1_ASAP7_75t_L u_ready_reg (.CLK(clk), .D(stream_d), .SE(scan_en), .SI(scan_in[0]), .QN(ready_q));
  BUFx2_ASAP7_75t_L u_chain_buffer (.A(ready_q), .Y(chain_0));
  SDFHx1_ASAP7_75t_L u_valid_reg (.CLK(gated_clk), .D(out_ready), .SE(scan_en), .SI(chain_0), .QN(valid_q));
  SDFHx1_ASAP7_75t_L u_ref_stage_0 (.CLK(clk), .D(ref_in[0]), .SE(scan_en), .SI(valid_q), .QN(ref_out[0]));
  SDFHx1_ASAP7_75t_L u_ref_stage_1 (.CLK(clk), .D(ref_in[1]), .SE(scan_en), .SI(ref_out[0]), .QN(ref_out[1]));
  BUFx2_ASAP7_75t_L u_scan_out_0 (.A(ref_out[1]), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L u_register_reg (.CLK(reg_clk), .D(axil_awvalid), .SE(scan_en), .SI(scan_in[1]), .QN(register_q));
  BUFx2_ASAP7_75t_L u_scan_out_1 (.A(register_q), .Y(scan_out[1]));

  assign se_ready = ready_q;
  assign out_valid = valid_q;
  assign axil_awready = register_q;

  fakeregfile_64x64 u_list ();
endmodule
