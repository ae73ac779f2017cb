`timescale 1ns / 1ps

module registers_tb;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic reset;
  logic reg_reset;

  logic        axil_awvalid;
  logic        axil_awready;
  logic [11:0] axil_awaddr;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [11:0] axil_araddr;
  logic        axil_rvalid;
  logic        axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  logic       picture_start;
  logic       cfg_prefetch;
  logic       cfg_wpp;
  logic [2:0] cfg_wb_stop;
  logic [8:0] error_event;
  logic       event_cu_done;
  logic       event_group;
  logic       event_drop;
  logic       event_stall;
  logic       status_busy;
  logic [1:0] status_slot_owned;
  logic [1:0] out_release;

  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CONFIG      = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] ERROR       = 12'h00C;
  localparam logic [11:0] CU_COUNT    = 12'h010;
  localparam logic [11:0] GROUP_COUNT = 12'h014;
  localparam logic [11:0] DROP_COUNT  = 12'h018;
  localparam logic [11:0] STALL_COUNT = 12'h01C;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] CONFIG_RESET = 32'h0000_0023;

  // clocks with aligned rising edges
  always begin
    clk = 1'b1;
    #(0.49);
    clk = 1'b0;
    #(0.49);
  end

  always begin
    reg_clk = 1'b1;
    #(0.98);
    reg_clk = 1'b0;
    #(0.98);
  end

  bandolier_reset_sync u_reset_core (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (reset)
  );

  bandolier_reset_sync u_reset_reg (
    .clk     (reg_clk),
    .reset_n (reg_rst_n),
    .reset   (reg_reset)
  );

  bandolier_registers dut (
    .clk               (clk),
    .reset             (reset),
    .reg_clk           (reg_clk),
    .reg_reset         (reg_reset),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .picture_start     (picture_start),
    .cfg_prefetch      (cfg_prefetch),
    .cfg_wpp           (cfg_wpp),
    .cfg_wb_stop       (cfg_wb_stop),
    .error_palette     (error_event[0]),
    .error_run         (error_event[1]),
    .error_index       (error_event[2]),
    .error_escape      (error_event[3]),
    .error_reuse       (error_event[4]),
    .error_element     (error_event[5]),
    .error_reference   (error_event[6]),
    .error_writeback   (error_event[7]),
    .error_unit        (error_event[8]),
    .event_cu_done     (event_cu_done),
    .event_group       (event_group),
    .event_drop        (event_drop),
    .event_stall       (event_stall),
    .status_busy       (status_busy),
    .status_slot_owned (status_slot_owned),
    .out_release       (out_release)
  );

  int failures = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      failures++;
      $display("FAIL %s: 0x%08h, expected 0x%08h", what, seen, expected);
    end
  endtask

  // The bench drives and samples between rising edges, so a ready seen high means a transfer
  // at the next rising edge.
  task automatic reg_cycles(input int count);
    repeat (count) @(negedge reg_clk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send_address(input logic [11:0] address);
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    while (!axil_awready) @(negedge reg_clk);
    @(posedge reg_clk);
    @(negedge reg_clk);
    axil_awvalid = 1'b0;
    axil_awaddr = 'x;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe);
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_wvalid = 1'b1;
    while (!axil_wready) @(negedge reg_clk);
    @(posedge reg_clk);
    @(negedge reg_clk);
    axil_wvalid = 1'b0;
    axil_wdata = 'x;
    axil_wstrb = 'x;
  endtask

  // order 0 sends address and data together, 1 the address first, 2 the data first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input logic [1:0] response);
    fork
      begin
        if (order == 2) reg_cycles(3);
        send_address(address);
      end
      begin
        if (order == 1) reg_cycles(3);
        send_data(data, strobe);
      end
    join
    axil_bready = 1'b1;
    while (!axil_bvalid) @(negedge reg_clk);
    check($sformatf("write response at 0x%03h", address), 32'(axil_bresp), 32'(response));
    @(posedge reg_clk);
    @(negedge reg_clk);
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    while (!axil_arready) @(negedge reg_clk);
    @(posedge reg_clk);
    @(negedge reg_clk);
    axil_arvalid = 1'b0;
    axil_araddr = 'x;
    axil_rready = 1'b1;
    while (!axil_rvalid) @(negedge reg_clk);
    data = axil_rdata;
    response = axil_rresp;
    @(posedge reg_clk);
    @(negedge reg_clk);
    axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] response);
    logic [31:0] data;
    logic [1:0] seen_response;
    axi_read(address, data, seen_response);
    check($sformatf("read data at 0x%03h", address), data, expected);
    check($sformatf("read response at 0x%03h", address), 32'(seen_response), 32'(response));
  endtask

  task automatic pulse_error(input int bit_index);
    @(negedge clk);
    error_event[bit_index] = 1'b1;
    @(negedge clk);
    error_event[bit_index] = 1'b0;
  endtask

  task automatic expect_idle_outputs(input string what);
    check({what, ": awready"}, 32'(axil_awready), 0);
    check({what, ": wready"}, 32'(axil_wready), 0);
    check({what, ": bvalid"}, 32'(axil_bvalid), 0);
    check({what, ": arready"}, 32'(axil_arready), 0);
    check({what, ": rvalid"}, 32'(axil_rvalid), 0);
  endtask

  // counters
  int cu_expected = 0;
  int group_expected = 0;
  int drop_expected = 0;
  int stall_expected = 0;

  always @(posedge clk) begin
    if (reset) begin
      cu_expected <= 0;
      group_expected <= 0;
      drop_expected <= 0;
      stall_expected <= 0;
    end else begin
      cu_expected <= cu_expected + int'(event_cu_done);
      group_expected <= group_expected + int'(event_group);
      drop_expected <= drop_expected + int'(event_drop);
      stall_expected <= stall_expected + int'(event_stall);
    end
  end

  task automatic expect_counters(input string what);
    int failures_before;
    failures_before = failures;
    expect_read(CU_COUNT, cu_expected, OKAY);
    expect_read(GROUP_COUNT, group_expected, OKAY);
    expect_read(DROP_COUNT, drop_expected, OKAY);
    expect_read(STALL_COUNT, stall_expected, OKAY);
    if (failures != failures_before) $display("FAIL counters after %s", what);
  endtask

  task automatic picture(input logic [31:0] config_value);
    @(negedge clk);
    picture_start = 1'b1;
    @(negedge clk);
    picture_start = 1'b0;
    check("copy of PREFETCH", 32'(cfg_prefetch), 32'(config_value[0]));
    check("copy of WPP", 32'(cfg_wpp), 32'(config_value[1]));
    check("copy of WB_STOP", 32'(cfg_wb_stop), 32'(config_value[6:4]));
  endtask

  // The register reset can reach the two clear flops at different reg_clk edges. RTL simulation
  // resets every flop at one edge, so the late flop is set just after that edge to the value it
  // would have taken without the reset, and takes the reset at the next edge.
  typedef enum {MASK_LATE, TOGGLE_LATE, MASK_LOW_BYTE_LATE} late_flop_t;

  logic [8:0] late_mask;
  logic       late_toggle;

  // called at a falling reg_clk edge, asserts reg_rst_n 0.3 ns before the next rising edge
  task automatic skewed_register_reset(input late_flop_t late, input logic write_in_flight,
                                       input logic [8:0] write_mask);
    #(0.68);
    check({late.name(), ": ERROR write at the reset edge"}, 32'(dut.write_error), 32'(write_in_flight));
    late_mask = write_in_flight ? write_mask : dut.clear_mask_q;
    late_toggle = write_in_flight ? !dut.clear_toggle_q : dut.clear_toggle_q;
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    #(0.1);
    case (late)
      MASK_LATE: force dut.clear_mask_q = late_mask;
      TOGGLE_LATE: force dut.clear_toggle_q = late_toggle;
      MASK_LOW_BYTE_LATE: force dut.clear_mask_q[7:0] = late_mask[7:0];
    endcase
    #(0.5);
    case (late)
      MASK_LATE: release dut.clear_mask_q;
      TOGGLE_LATE: release dut.clear_toggle_q;
      MASK_LOW_BYTE_LATE: release dut.clear_mask_q[7:0];
    endcase
    reg_cycles(3);
    reg_rst_n = 1'b1;
    reg_cycles(4);
  endtask

  // the error bits stay, or take the whole clear and keep it
  task automatic watch_errors(input string what, input logic [8:0] unchanged, input logic [8:0] cleared,
                              output logic [8:0] seen);
    logic [8:0] allowed;
    allowed = unchanged;
    seen = unchanged;
    for (int cycle = 0; cycle < 20 && seen === allowed; cycle++) begin
      @(negedge clk);
      seen = dut.error_q;
      if (seen === cleared) allowed = cleared;
    end
    if (seen !== allowed && unchanged == cleared) begin
      failures++;
      $display("FAIL %s: error bits 0x%03h through the register reset, expected 0x%03h", what, seen,
               unchanged);
    end else if (seen !== allowed) begin
      failures++;
      $display("FAIL %s: error bits 0x%03h through the register reset, expected 0x%03h or 0x%03h",
               what, seen, unchanged, cleared);
    end
  endtask

  // REFERENCE is cleared until the toggle is 1, so that a toggle moved by the reset would repeat
  // that clear, and is then raised again. With a write, the write clears 0x10F and is taken at the
  // reg_clk edge before the reset.
  task automatic skewed_reset_case(input late_flop_t late, input logic with_write);
    logic [8:0] raised;
    logic [8:0] seen;

    do begin
      pulse_error(6);
      axi_write(ERROR, 32'h0000_0040, 4'b0001, 0, OKAY);
    end while (dut.clear_toggle_q !== 1'b1);
    check("mask after clearing REFERENCE", 32'(dut.clear_mask_q), 32'h0000_0040);

    raised = with_write ? 9'h16F : 9'h060;
    @(negedge clk);
    error_event = raised;
    @(negedge clk);
    error_event = '0;
    expect_read(ERROR, 32'(raised), OKAY);

    @(negedge reg_clk);
    if (with_write) begin
      axil_awaddr = ERROR;
      axil_awvalid = 1'b1;
      axil_wdata = 32'h0000_010F;
      axil_wstrb = 4'b0011;
      axil_wvalid = 1'b1;
      while (!(axil_awready && axil_wready)) @(negedge reg_clk);
      @(posedge reg_clk);
      @(negedge reg_clk);
      axil_awvalid = 1'b0;
      axil_awaddr = 'x;
      axil_wvalid = 1'b0;
      axil_wdata = 'x;
      axil_wstrb = 'x;
    end

    fork
      watch_errors($sformatf("%s, write %0d", late.name(), with_write), raised, 9'h060, seen);
      skewed_register_reset(late, with_write, 9'h10F);
    join
    expect_read(ERROR, 32'(seen), OKAY);
  endtask

  // watchdog
  initial begin
    #(20000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    int edges;
    int accepted_edge;

    axil_awvalid = 1'b0;
    axil_awaddr = 'x;
    axil_wvalid = 1'b0;
    axil_wdata = 'x;
    axil_wstrb = 'x;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = 'x;
    axil_rready = 1'b0;
    picture_start = 1'b0;
    error_event = '0;
    event_cu_done = 1'b0;
    event_group = 1'b0;
    event_drop = 1'b0;
    event_stall = 1'b0;
    status_busy = 1'b0;
    status_slot_owned = 2'b00;
    out_release = 2'b00;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_cycles(4);
    expect_idle_outputs("in reset");
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_cycles(4);

    // identity and reset values
    expect_read(ID, 32'h4253_4301, OKAY);
    expect_read(CONFIG, CONFIG_RESET, OKAY);
    expect_read(STATUS, 32'h0, OKAY);
    expect_read(ERROR, 32'h0, OKAY);
    expect_counters("reset");
    check("reset PREFETCH", 32'(cfg_prefetch), 1);
    check("reset WPP", 32'(cfg_wpp), 1);
    check("reset WB_STOP", 32'(cfg_wb_stop), 2);

    // CONFIG in each channel order, and its byte strobe
    axi_write(CONFIG, 32'h0000_0050, 4'b1111, 0, OKAY);
    expect_read(CONFIG, 32'h0000_0050, OKAY);
    axi_write(CONFIG, 32'h0000_0071, 4'b0001, 1, OKAY);
    expect_read(CONFIG, 32'h0000_0071, OKAY);
    axi_write(CONFIG, 32'h0000_0032, 4'b1111, 2, OKAY);
    expect_read(CONFIG, 32'h0000_0032, OKAY);
    axi_write(CONFIG, 32'hFFFF_FF00, 4'b1110, 0, OKAY);
    expect_read(CONFIG, 32'h0000_0032, OKAY);
    axi_write(CONFIG, 32'hFFFF_FFFF, 4'b1111, 1, OKAY);
    expect_read(CONFIG, 32'h0000_0073, OKAY);

    // the core keeps its reset values until a picture starts
    check("PREFETCH before picture", 32'(cfg_prefetch), 1);
    check("WB_STOP before picture", 32'(cfg_wb_stop), 2);
    axi_write(CONFIG, 32'h0000_0042, 4'b0001, 0, OKAY);
    picture(32'h0000_0042);
    axi_write(CONFIG, 32'h0000_0011, 4'b0001, 0, OKAY);
    check("copy held between pictures", 32'(cfg_wb_stop), 4);
    picture(32'h0000_0011);

    // read-only registers ignore writes
    axi_write(ID, 32'h0, 4'b1111, 0, OKAY);
    expect_read(ID, 32'h4253_4301, OKAY);
    axi_write(CU_COUNT, 32'hFFFF_FFFF, 4'b1111, 0, OKAY);
    expect_counters("write to a counter");

    // unmapped and unaligned addresses
    expect_read(12'h020, 32'h0, SLVERR);
    expect_read(12'hFFC, 32'h0, SLVERR);
    expect_read(12'h005, 32'h0, SLVERR);
    axi_write(12'h024, 32'hFFFF_FFFF, 4'b1111, 0, SLVERR);
    axi_write(12'h805, 32'hFFFF_FFFF, 4'b1111, 2, SLVERR);
    axi_write(12'h006, 32'h0000_0000, 4'b1111, 1, SLVERR);
    expect_read(CONFIG, 32'h0000_0011, OKAY);

    // status follows its inputs
    @(negedge clk);
    status_busy = 1'b1;
    status_slot_owned = 2'b10;
    out_release = 2'b01;
    expect_read(STATUS, 32'h0000_001A, OKAY);
    @(negedge clk);
    status_busy = 1'b0;
    status_slot_owned = 2'b01;
    out_release = 2'b10;
    expect_read(STATUS, 32'h0000_0024, OKAY);
    @(negedge clk);
    status_slot_owned = 2'b00;
    out_release = 2'b00;

    // every error bit, on both clk phases
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (bit_index % 2 == 1) @(negedge clk);
      pulse_error(bit_index);
      expect_read(ERROR, (32'd2 << bit_index) - 32'd1, OKAY);
    end

    // clear by byte: bit 8 alone, then bits 0 and 3
    axi_write(ERROR, 32'h0000_01FF, 4'b0010, 0, OKAY);
    expect_read(ERROR, 32'h0000_00FF, OKAY);
    axi_write(ERROR, 32'h0000_0009, 4'b1111, 2, OKAY);
    expect_read(ERROR, 32'h0000_00F6, OKAY);
    axi_write(ERROR, 32'h0000_01FF, 4'b1111, 1, OKAY);
    expect_read(ERROR, 32'h0000_0000, OKAY);

    // Clear against new errors. With both channels taken at edge H, the write and its response
    // happen at H + 1.96 ns and the clear acts on the clk edge after that. RUN is raised on the
    // edge before the clear, INDEX on the clear edge, ESCAPE on the edge after; REUSE was set earlier.
    pulse_error(4);
    pulse_error(1);
    pulse_error(2);
    pulse_error(3);
    expect_read(ERROR, 32'h0000_001E, OKAY);
    axil_awaddr = ERROR;
    axil_wdata = 32'h0000_001E;
    axil_wstrb = 4'b0001;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    while (!(axil_awready && axil_wready)) @(negedge reg_clk);
    @(posedge reg_clk);
    @(negedge clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    @(negedge clk);
    error_event[1] = 1'b1;
    @(negedge clk);
    check("response with the write", 32'(axil_bvalid), 1);
    error_event[1] = 1'b0;
    error_event[2] = 1'b1;
    @(negedge clk);
    error_event[2] = 1'b0;
    error_event[3] = 1'b1;
    @(negedge clk);
    error_event[3] = 1'b0;
    check("response taken", 32'(axil_bvalid), 0);
    axil_bready = 1'b0;
    expect_read(ERROR, 32'h0000_000C, OKAY);
    axi_write(ERROR, 32'h0000_000C, 4'b0001, 0, OKAY);
    expect_read(ERROR, 32'h0000_0000, OKAY);

    // counted events on every clk cycle and on alternate cycles of both phases
    @(negedge clk);
    event_group = 1'b1;
    event_stall = 1'b1;
    clk_cycles(7);
    event_group = 1'b0;
    event_stall = 1'b0;
    for (int index = 0; index < 10; index++) begin
      event_drop = index % 3 != 2;
      event_cu_done = index % 2 == 0;
      @(negedge clk);
    end
    event_drop = 1'b0;
    event_cu_done = 1'b0;
    clk_cycles(2);
    check("bench group count", 32'(group_expected), 7);
    expect_counters("events");

    // held responses block further transfers on their channel
    fork
      send_address(CONFIG);
      send_data(32'h0000_0051, 4'b0001);
      begin
        axil_araddr = ID;
        axil_arvalid = 1'b1;
        while (!axil_arready) @(negedge reg_clk);
        @(posedge reg_clk);
        @(negedge reg_clk);
        axil_arvalid = 1'b0;
      end
    join
    reg_cycles(4);
    check("write response held", 32'(axil_bvalid), 1);
    check("read data held", 32'(axil_rvalid), 1);
    check("no address while a response is held", 32'(axil_awready), 0);
    check("no data while a response is held", 32'(axil_wready), 0);
    check("no read address while read data is held", 32'(axil_arready), 0);
    check("held read data", axil_rdata, 32'h4253_4301);
    axil_rready = 1'b1;
    @(posedge reg_clk);
    @(negedge reg_clk);
    axil_rready = 1'b0;
    axil_bready = 1'b1;
    @(posedge reg_clk);
    @(negedge reg_clk);
    axil_bready = 1'b0;
    expect_read(CONFIG, 32'h0000_0051, OKAY);

    // reads and writes overlap
    fork
      axi_write(CONFIG, 32'h0000_0060, 4'b0001, 0, OKAY);
      expect_read(ID, 32'h4253_4301, OKAY);
    join
    expect_read(CONFIG, 32'h0000_0060, OKAY);

    // register reset alone in mid-traffic: a write has its address taken and waits for data
    picture(32'h0000_0060);
    pulse_error(5);
    fork
      send_address(CONFIG);
      begin
        @(negedge reg_clk);
        axil_arvalid = 1'b1;
        axil_araddr = ID;
      end
    join
    reg_cycles(1);
    #(0.3);
    reg_rst_n = 1'b0;
    #(0.01);
    expect_idle_outputs("register reset asserted");
    axil_arvalid = 1'b0;
    fork
      begin
        @(negedge clk);
        event_group = 1'b1;
        clk_cycles(3);
        event_group = 1'b0;
      end
      reg_cycles(3);
    join
    expect_idle_outputs("in register reset");
    check("core copy kept through a register reset", 32'(cfg_wb_stop), 6);

    // access held at the release: accepted on the fourth reg_clk edge after it, not before
    axil_awaddr = CONFIG;
    axil_awvalid = 1'b1;
    axil_wdata = 32'h0000_0052;
    axil_wstrb = 4'b0001;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    #(0.3);
    reg_rst_n = 1'b1;
    accepted_edge = 0;
    for (edges = 1; edges <= 6 && accepted_edge == 0; edges++) begin
      @(negedge reg_clk);
      if (axil_awready && axil_wready) accepted_edge = edges + 1;
    end
    check("first edge that takes a write after a register reset", 32'(accepted_edge), 4);
    @(posedge reg_clk);
    @(negedge reg_clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    while (!axil_bvalid) @(negedge reg_clk);
    check("write response after a register reset", 32'(axil_bresp), 32'(OKAY));
    @(posedge reg_clk);
    @(negedge reg_clk);
    axil_bready = 1'b0;
    expect_read(CONFIG, 32'h0000_0052, OKAY);
    expect_read(ERROR, 32'h0000_0020, OKAY);
    expect_counters("register reset");

    // the register reset sets CONFIG back without touching the core
    reg_cycles(1);
    reg_rst_n = 1'b0;
    reg_cycles(3);
    reg_rst_n = 1'b1;
    reg_cycles(4);
    expect_read(CONFIG, CONFIG_RESET, OKAY);
    check("core copy after a register reset", 32'(cfg_wb_stop), 6);
    expect_read(ERROR, 32'h0000_0020, OKAY);

    // register reset reaching the clear flops at different edges, then with an ERROR write in flight
    for (int with_write = 0; with_write < 2; with_write++) begin
      for (int late = 0; late < 3; late++) begin
        skewed_reset_case(late_flop_t'(late), with_write == 1);
      end
    end

    // core reset alone in mid-traffic, with the register interface in use throughout
    axi_write(CONFIG, 32'h0000_0071, 4'b0001, 0, OKAY);
    picture(32'h0000_0071);
    status_busy = 1'b1;
    fork
      begin
        @(negedge clk);
        event_stall = 1'b1;
        error_event[6] = 1'b1;
        clk_cycles(5);
        #(0.2);
        rst_n = 1'b0;
        clk_cycles(3);
        event_stall = 1'b0;
        error_event[6] = 1'b0;
      end
      repeat (3) expect_read(ID, 32'h4253_4301, OKAY);
    join
    expect_read(STATUS, 32'h0000_0001, OKAY);
    expect_read(ERROR, 32'h0000_0000, OKAY);
    expect_counters("core reset");
    expect_read(CONFIG, 32'h0000_0071, OKAY);
    check("core copy in a core reset", 32'(cfg_wb_stop), 2);
    check("core PREFETCH in a core reset", 32'(cfg_prefetch), 1);

    // an event on the third clk edge after the release is the first one counted
    @(negedge clk);
    rst_n = 1'b1;
    event_group = 1'b1;
    error_event[0] = 1'b1;
    clk_cycles(1);
    check("core in reset after the first edge", 32'(reset), 1);
    clk_cycles(1);
    check("core out of reset after the second edge", 32'(reset), 0);
    check("no count while in reset", 32'(group_expected), 0);
    clk_cycles(1);
    event_group = 1'b0;
    error_event[0] = 1'b0;
    status_busy = 1'b0;
    check("bench count after the release", 32'(group_expected), 1);
    expect_counters("first cycle after a core reset");
    expect_read(ERROR, 32'h0000_0001, OKAY);
    expect_read(STATUS, 32'h0000_0000, OKAY);
    picture(32'h0000_0071);

    reg_cycles(2);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks", failures);
    end
    $finish;
  end

endmodule
