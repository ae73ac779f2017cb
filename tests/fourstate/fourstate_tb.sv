`timescale 1ns/1ps

module fourstate_tb;

  localparam real PERIOD_NS = 0.98;
  localparam int WAIT_LIMIT = 2000;
  localparam int RUN_LIMIT = 8000;
  localparam int REPORT_LIMIT = 20;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;

  reg          se_valid = 1'b0;
  wire         se_ready;
  reg  [63:0]  se_data = 'x;
  reg          res_valid = 1'b0;
  wire         res_ready;
  reg  [191:0] res_data = 'x;
  reg          wb_valid = 1'b0;
  reg  [119:0] wb_data = 'x;
  reg  [12:0]  wb_x = 'x;
  reg  [12:0]  wb_y = 'x;
  wire         out_valid;
  reg          out_ready = 1'b0;
  wire [119:0] out_data;
  wire [12:0]  out_x;
  wire [12:0]  out_y;
  wire         out_last;
  wire [1:0]   out_release;
  reg          axil_awvalid = 1'b0;
  wire         axil_awready;
  reg  [11:0]  axil_awaddr = 'x;
  reg  [2:0]   axil_awprot = 'x;
  reg          axil_wvalid = 1'b0;
  wire         axil_wready;
  reg  [31:0]  axil_wdata = 'x;
  reg  [3:0]   axil_wstrb = 'x;
  wire         axil_bvalid;
  reg          axil_bready = 1'b0;
  wire [1:0]   axil_bresp;
  reg          axil_arvalid = 1'b0;
  wire         axil_arready;
  reg  [11:0]  axil_araddr = 'x;
  reg  [2:0]   axil_arprot = 'x;
  wire         axil_rvalid;
  reg          axil_rready = 1'b0;
  wire [31:0]  axil_rdata;
  wire [1:0]   axil_rresp;
  reg  [271:0] ref_in = 'x;
  wire [271:0] ref_out;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 'x;
  wire [15:0]  scan_out;

  bandolier_scc dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .se_valid(se_valid),
    .se_ready(se_ready),
    .se_data(se_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .wb_valid(wb_valid),
    .wb_data(wb_data),
    .wb_x(wb_x),
    .wb_y(wb_y),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_x(out_x),
    .out_y(out_y),
    .out_last(out_last),
    .out_release(out_release),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_awprot(axil_awprot),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_arprot(axil_arprot),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .ref_in(ref_in),
    .ref_out(ref_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reg_clk rises with every second clk edge
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // control outputs
  integer failures = 0;
  integer samples = 0;
  reg armed = 1'b0;
  reg [8*24-1:0] phase = "power-up";

  task automatic expect_known(input [8*16-1:0] name, input [1:0] value, input pair);
    if (^value === 1'bx) begin
      failures = failures + 1;
      if (failures <= REPORT_LIMIT && pair)
        $display("FOURSTATE FAIL: %0s is %b at %0t ps in phase %0s", name, value, $realtime, phase);
      else if (failures <= REPORT_LIMIT)
        $display("FOURSTATE FAIL: %0s is %b at %0t ps in phase %0s", name, value[0], $realtime, phase);
      if (failures == REPORT_LIMIT) begin
        $display("FOURSTATE FAIL: stopped at %0d unknown samples", failures);
        $finish;
      end
    end
  endtask

  // Outputs are sampled at the falling edge of clk, half a cycle after the last register update
  // of either clock.
  always @(negedge clk) begin
    if (armed) begin
      samples = samples + 1;
      expect_known("se_ready", {1'b0, se_ready}, 1'b0);
      expect_known("res_ready", {1'b0, res_ready}, 1'b0);
      expect_known("out_valid", {1'b0, out_valid}, 1'b0);
      expect_known("out_release", out_release, 1'b1);
      expect_known("axil_awready", {1'b0, axil_awready}, 1'b0);
      expect_known("axil_wready", {1'b0, axil_wready}, 1'b0);
      expect_known("axil_bvalid", {1'b0, axil_bvalid}, 1'b0);
      expect_known("axil_bresp", axil_bresp, 1'b1);
      expect_known("axil_arready", {1'b0, axil_arready}, 1'b0);
      expect_known("axil_rvalid", {1'b0, axil_rvalid}, 1'b0);
      expect_known("axil_rresp", axil_rresp, 1'b1);
    end
  end

  // stream of one CTU: a palette CU with an escape, an IBC CU that copies it with residual, and
  // an external CU that is written back
  reg [63:0]  syntax [0:31];
  integer     syntax_count = 0;
  integer     syntax_next = 0;
  reg         syntax_taken = 1'b0;
  reg [191:0] residual [0:15];
  integer     residual_next = 0;
  reg         residual_taken = 1'b0;
  integer     writeback_next = 16;
  integer     writeback_x0 = 0;
  integer     groups = 0;
  reg [1:0]   stream_release = 2'b00;
  reg         traffic = 1'b0;
  reg [1:0]   ready_mode = 2'd0;
  reg [31:0]  noise = 32'h1234_5678;

  task automatic push_syntax(input [3:0] kind, input [59:0] fields);
    syntax[syntax_count] = {kind, fields};
    syntax_count = syntax_count + 1;
  endtask

  task automatic build_stream(input integer ctu_x, input picture_start);
    syntax_count = 0;
    push_syntax(4'h1, {7'(ctu_x), 7'd0, picture_start, picture_start, 2'b00, 42'd0});
    if (picture_start) push_syntax(4'h2, {30'h0aa5_5a5a, 30'h1234_5678});
    push_syntax(4'h3, {3'd0, 3'd0, 2'd0, 1'b0, 1'b1, 6'd1, 3'd1, 6'd30, 6'd30, 6'd30, 23'd0});
    push_syntax(4'h4, {2'd0, 26'd0, 32'h1});
    push_syntax(4'h5, {2'd0, 2'd0, 42'd0, 14'd100});
    push_syntax(4'h5, {2'd1, 2'd0, 42'd0, 14'd200});
    push_syntax(4'h5, {2'd2, 2'd0, 42'd0, 14'd300});
    push_syntax(4'h6, {1'b0, 1'b0, 10'd8, 42'd0, 6'd1});
    push_syntax(4'h6, {1'b0, 1'b0, 10'd0, 42'd0, 6'd2});
    push_syntax(4'h6, {1'b0, 1'b0, 10'd13, 42'd0, 6'd0});
    push_syntax(4'h6, {1'b1, 1'b0, 10'd39, 42'd0, 6'd0});
    push_syntax(4'h7, {2'd0, 2'd0, 42'd0, 14'd700});
    push_syntax(4'h7, {2'd1, 2'd0, 42'd0, 14'd800});
    push_syntax(4'h7, {2'd2, 2'd0, 42'd0, 14'd900});
    push_syntax(4'h8, {3'd1, 3'd0, 2'd0, 1'b1, 1'b0, 2'd0, 48'd0});
    push_syntax(4'h9, {4'd0, 4'd0, 4'd1, 4'd1, 1'b0, -14'sd8, 14'sd0, 15'd0});
    push_syntax(4'hA, {2'd0, 37'd0, 21'd0});
    push_syntax(4'hB, {3'd0, 3'd1, 2'd0, 52'd0});
    for (int beat = 0; beat < 16; beat++)
      for (int lane = 0; lane < 12; lane++)
        residual[beat][16 * lane +: 16] = 16'(beat - lane);
    syntax_next = 0;
    residual_next = 0;
    writeback_next = 16;
    writeback_x0 = 64 * ctu_x;
    groups = 0;
    stream_release = out_release;
  endtask

  always @(posedge clk) begin
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    if (rst_n && se_valid && se_ready === 1'b1) syntax_taken = 1'b1;
    if (rst_n && res_valid && res_ready === 1'b1) residual_taken = 1'b1;
    if (rst_n && out_valid === 1'b1 && out_ready) groups = groups + 1;
  end

  always @(negedge clk) begin
    if (syntax_taken) syntax_next = syntax_next + 1;
    if (residual_taken) residual_next = residual_next + 1;
    syntax_taken = 1'b0;
    residual_taken = 1'b0;

    se_valid = rst_n && traffic && syntax_next < syntax_count;
    se_data = se_valid ? syntax[syntax_next] : 'x;
    res_valid = rst_n && traffic && residual_next < 16;
    res_data = res_valid ? residual[residual_next] : 'x;

    wb_valid = rst_n && writeback_next < 16;
    wb_x = wb_valid ? 13'(writeback_x0 + 4 * (writeback_next % 2)) : 'x;
    wb_y = wb_valid ? 13'(8 + writeback_next / 2) : 'x;
    wb_data = wb_valid ? {4{30'(writeback_next)}} : 'x;
    if (wb_valid) writeback_next = writeback_next + 1;

    case (ready_mode)
      2'd0: out_ready = 1'b0;
      2'd1: out_ready = noise[3] | noise[7];
      default: out_ready = 1'b1;
    endcase
  end

  task automatic wait_clk(input integer count);
    repeat (count) @(posedge clk);
  endtask

  // write-back of the external CU follows the release toggle of its CTU
  task automatic run_stream;
    integer cycles;
    cycles = 0;
    while (out_release === stream_release && cycles < WAIT_LIMIT) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    @(negedge clk);
    writeback_next = 0;
    while (groups < 32 && cycles < WAIT_LIMIT) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    if (cycles >= WAIT_LIMIT) begin
      failures = failures + 1;
      $display("FOURSTATE FAIL: phase %0s did not finish its stream (%0d groups left, syntax %0d of %0d)", phase,
               32 - groups, syntax_next, syntax_count);
    end
    wait_clk(20);
  endtask

  // AXI4-Lite master on reg_clk
  task automatic axi_read(input [11:0] address, output [31:0] data);
    integer cycles;
    cycles = 0;
    @(negedge clk);
    while (reg_clk) @(negedge clk);
    axil_araddr = address;
    axil_arprot = 3'd0;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    @(posedge reg_clk);
    while (axil_arready !== 1'b1 && cycles < 100) begin
      @(posedge reg_clk);
      cycles = cycles + 1;
    end
    @(negedge clk);
    axil_arvalid = 1'b0;
    axil_araddr = 'x;
    axil_arprot = 'x;
    while (axil_rvalid !== 1'b1 && cycles < 100) begin
      @(posedge reg_clk);
      cycles = cycles + 1;
    end
    data = axil_rdata;
    @(negedge clk);
    axil_rready = 1'b0;
    if (cycles >= 100) begin
      failures = failures + 1;
      $display("FOURSTATE FAIL: AXI read of %h did not complete in phase %0s", address, phase);
    end
  endtask

  task automatic axi_write(input [11:0] address, input [31:0] data);
    integer cycles;
    reg address_done;
    reg data_done;
    cycles = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    @(negedge clk);
    while (reg_clk) @(negedge clk);
    axil_awaddr = address;
    axil_awprot = 3'd0;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    while (!(address_done && data_done) && cycles < 100) begin
      @(posedge reg_clk);
      if (axil_awvalid && axil_awready === 1'b1) address_done = 1'b1;
      if (axil_wvalid && axil_wready === 1'b1) data_done = 1'b1;
      @(negedge clk);
      if (address_done) begin
        axil_awvalid = 1'b0;
        axil_awaddr = 'x;
        axil_awprot = 'x;
      end
      if (data_done) begin
        axil_wvalid = 1'b0;
        axil_wdata = 'x;
        axil_wstrb = 'x;
      end
      cycles = cycles + 1;
    end
    axil_bready = 1'b1;
    @(posedge reg_clk);
    while (axil_bvalid !== 1'b1 && cycles < 100) begin
      @(posedge reg_clk);
      cycles = cycles + 1;
    end
    @(negedge clk);
    axil_bready = 1'b0;
    if (cycles >= 100) begin
      failures = failures + 1;
      $display("FOURSTATE FAIL: AXI write of %h did not complete in phase %0s", address, phase);
    end
  endtask

  reg [31:0] data;
  integer waited;

  task automatic phase_done;
    reg [31:0] errors;
    axi_read(12'h00c, errors);
    $display("phase %0s: %0d groups out, ERROR %h, %0d samples so far", phase, groups, errors, samples);
  endtask

  initial begin
    repeat (RUN_LIMIT) @(posedge clk);
    $display("FOURSTATE FAIL: watchdog after %0d clk cycles in phase %0s", RUN_LIMIT, phase);
    $finish;
  end

  initial begin
    // both resets from power-up, with every flop unknown and out_ready low
    wait_clk(2);
    repeat (3) @(posedge reg_clk);
    @(negedge clk);
    armed = 1'b1;
    wait_clk(6);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_clk(8);
    axi_read(12'h000, data);
    if (data !== 32'h4253_4301) begin
      failures = failures + 1;
      $display("FOURSTATE FAIL: ID reads %h", data);
    end
    axi_write(12'h004, 32'h22);
    build_stream(0, 1'b1);
    traffic = 1'b1;
    ready_mode = 2'd1;
    run_stream();
    axi_read(12'h008, data);
    phase_done();

    // rst_n alone in mid-traffic, with a register read while the core is in reset
    phase = "core reset";
    build_stream(0, 1'b1);
    waited = 0;
    while (groups < 8 && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    @(negedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b0;
    traffic = 1'b0;
    axi_read(12'h008, data);
    if (data[0] !== 1'b1) begin
      failures = failures + 1;
      $display("FOURSTATE FAIL: STATUS reads %h in a reset of the core", data);
    end
    wait_clk(4);
    @(negedge clk);
    rst_n = 1'b1;
    build_stream(0, 1'b1);
    wait_clk(3);
    traffic = 1'b1;
    run_stream();
    phase_done();

    // reg_rst_n alone under a pending read and a pending write response
    phase = "register reset";
    build_stream(1, 1'b0);
    @(negedge clk);
    while (reg_clk) @(negedge clk);
    axil_awaddr = 12'h004;
    axil_awprot = 3'd0;
    axil_wdata = 32'h23;
    axil_wstrb = 4'hf;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_araddr = 12'h000;
    axil_arprot = 3'd0;
    axil_arvalid = 1'b1;
    repeat (3) @(posedge reg_clk);
    @(negedge clk);
    reg_rst_n = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_awaddr = 'x;
    axil_wdata = 'x;
    axil_wstrb = 'x;
    axil_araddr = 'x;
    repeat (4) @(posedge reg_clk);
    @(negedge clk);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    run_stream();
    axi_read(12'h004, data);
    if (data !== 32'h23) begin
      failures = failures + 1;
      $display("FOURSTATE FAIL: CONFIG reads %h after the register reset", data);
    end
    axi_write(12'h00c, 32'h1ff);
    phase_done();

    $display("checked se_ready res_ready out_valid out_release axil_awready axil_wready axil_bvalid axil_bresp");
    $display("        axil_arready axil_rvalid axil_rresp at %0d clk cycles", samples);
    if (failures == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL: %0d unknown samples or stalled phases", failures);
    $finish;
  end

endmodule
