module bandolier_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_clk,
  input  logic        reg_reset,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  input  logic        picture_start,
  output logic        cfg_prefetch,
  output logic        cfg_wpp,
  output logic [2:0]  cfg_wb_stop,

  input  logic        error_palette,
  input  logic        error_run,
  input  logic        error_index,
  input  logic        error_escape,
  input  logic        error_reuse,
  input  logic        error_element,
  input  logic        error_reference,
  input  logic        error_writeback,
  input  logic        error_unit,

  input  logic        event_cu_done,
  input  logic        event_group,
  input  logic        event_drop,
  input  logic        event_stall,

  input  logic        status_busy,
  input  logic [1:0]  status_slot_owned,
  input  logic [1:0]  out_release
);

  localparam logic [31:0] ID_VALUE = 32'h4253_4301;

  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG      = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h008;
  localparam logic [11:0] ADDRESS_ERROR       = 12'h00C;
  localparam logic [11:0] ADDRESS_CU_COUNT    = 12'h010;
  localparam logic [11:0] ADDRESS_GROUP_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_DROP_COUNT  = 12'h018;
  localparam logic [11:0] ADDRESS_STALL_COUNT = 12'h01C;

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam int ERROR_BITS = 9;

  // write channels
  logic        axil_awready_q;
  logic        axil_aw_held_q;
  logic [11:0] axil_awaddr_q;
  logic        axil_wready_q;
  logic        axil_w_held_q;
  logic [ERROR_BITS-1:0] axil_wdata_q;
  logic [1:0]  axil_wstrb_q;
  logic        axil_bvalid_q;
  logic [1:0]  axil_bresp_q;

  logic aw_take;
  logic w_take;
  logic b_done;
  logic write_go;

  assign aw_take = axil_awvalid && axil_awready_q;
  assign w_take = axil_wvalid && axil_wready_q;
  assign b_done = axil_bvalid_q && axil_bready;
  assign write_go = axil_aw_held_q && axil_w_held_q;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      axil_awready_q <= 1'b0;
    end else if (aw_take) begin
      axil_awready_q <= 1'b0;
    end else if ((!axil_aw_held_q && !axil_bvalid_q) || b_done) begin
      axil_awready_q <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      axil_aw_held_q <= 1'b0;
    end else if (aw_take) begin
      axil_aw_held_q <= 1'b1;
    end else if (write_go) begin
      axil_aw_held_q <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (aw_take) begin
      axil_awaddr_q <= axil_awaddr;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      axil_wready_q <= 1'b0;
    end else if (w_take) begin
      axil_wready_q <= 1'b0;
    end else if ((!axil_w_held_q && !axil_bvalid_q) || b_done) begin
      axil_wready_q <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      axil_w_held_q <= 1'b0;
    end else if (w_take) begin
      axil_w_held_q <= 1'b1;
    end else if (write_go) begin
      axil_w_held_q <= 1'b0;
    end
  end

  // only the two low bytes hold writable bits
  logic unused_write_bits;

  assign unused_write_bits = ^{axil_wdata[31:ERROR_BITS], axil_wstrb[3:2]};

  always_ff @(posedge reg_clk) begin
    if (w_take) begin
      axil_wdata_q <= axil_wdata[ERROR_BITS-1:0];
      axil_wstrb_q <= axil_wstrb[1:0];
    end
  end

  // write decode
  logic write_config;
  logic write_error;
  logic write_mapped;

  assign write_config = write_go && axil_awaddr_q == ADDRESS_CONFIG;
  assign write_error = write_go && axil_awaddr_q == ADDRESS_ERROR;
  assign write_mapped = axil_awaddr_q[11:5] == 7'd0 && axil_awaddr_q[1:0] == 2'd0;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      axil_bvalid_q <= 1'b0;
    end else if (write_go) begin
      axil_bvalid_q <= 1'b1;
    end else if (b_done) begin
      axil_bvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      axil_bresp_q <= RESPONSE_OKAY;
    end else if (write_go) begin
      axil_bresp_q <= write_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  // configuration
  logic       config_prefetch_q;
  logic       config_wpp_q;
  logic [2:0] config_wb_stop_q;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      config_prefetch_q <= 1'b1;
      config_wpp_q <= 1'b1;
      config_wb_stop_q <= 3'd2;
    end else if (write_config && axil_wstrb_q[0]) begin
      config_prefetch_q <= axil_wdata_q[0];
      config_wpp_q <= axil_wdata_q[1];
      config_wb_stop_q <= axil_wdata_q[6:4];
    end
  end

  // The core's copy is taken straight from the reg_clk flops. Both clocks come from one
  // generator with aligned rising edges, so this is a timed path and needs no synchronizer.
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_prefetch <= 1'b1;
      cfg_wpp <= 1'b1;
      cfg_wb_stop <= 3'd2;
    end else if (picture_start) begin
      cfg_prefetch <= config_prefetch_q;
      cfg_wpp <= config_wpp_q;
      cfg_wb_stop <= config_wb_stop_q;
    end
  end

  // error clear request
  // The toggle and the mask take no reset, so that a reset of the register domain, which reaches
  // different flops at different edges, never moves the toggle. The mask takes every ERROR write
  // and the toggle moves only outside that reset, so a write meeting the reset either clears its
  // bits whole or is dropped whole.
  logic [ERROR_BITS-1:0] clear_mask_q;
  logic                  clear_toggle_q;

  always_ff @(posedge reg_clk) begin
    if (write_error) begin
      clear_mask_q <= axil_wdata_q & {axil_wstrb_q[1], {8{axil_wstrb_q[0]}}};
    end
  end

  always_ff @(posedge reg_clk) begin
    if (write_error && !reg_reset) begin
      clear_toggle_q <= !clear_toggle_q;
    end
  end

  // A reg_clk flop holds for two clk cycles, so the clear acts only in the clk cycle in which
  // the toggle differs from its clk-domain copy, which follows the toggle in every cycle.
  logic                  clear_toggle_seen;
  logic                  clear_pulse;
  logic [ERROR_BITS-1:0] error_clear;

  always_ff @(posedge clk) begin
    clear_toggle_seen <= clear_toggle_q;
  end

  assign clear_pulse = clear_toggle_q != clear_toggle_seen;
  assign error_clear = clear_pulse ? clear_mask_q : '0;

  // sticky errors, a new error wins over its clear
  logic [ERROR_BITS-1:0] error_event;
  logic [ERROR_BITS-1:0] error_q;

  assign error_event = {
    error_unit,
    error_writeback,
    error_reference,
    error_element,
    error_reuse,
    error_escape,
    error_index,
    error_run,
    error_palette
  };

  always_ff @(posedge clk) begin
    if (reset) begin
      error_q <= '0;
    end else begin
      error_q <= (error_q & ~error_clear) | error_event;
    end
  end

  // event counters
  logic [31:0] cu_count_q;
  logic [31:0] group_count_q;
  logic [31:0] drop_count_q;
  logic [31:0] stall_count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cu_count_q <= '0;
    end else if (event_cu_done) begin
      cu_count_q <= cu_count_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_count_q <= '0;
    end else if (event_group) begin
      group_count_q <= group_count_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count_q <= '0;
    end else if (event_drop) begin
      drop_count_q <= drop_count_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stall_count_q <= '0;
    end else if (event_stall) begin
      stall_count_q <= stall_count_q + 32'd1;
    end
  end

  // status
  logic [5:0] status_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_q <= 6'b00_00_0_1;
    end else begin
      status_q <= {out_release, status_slot_owned, status_busy, 1'b0};
    end
  end

  // read channels
  logic        axil_arready_q;
  logic        axil_ar_held_q;
  logic [11:0] axil_araddr_q;
  logic        axil_rvalid_q;
  logic [31:0] axil_rdata_q;
  logic [1:0]  axil_rresp_q;

  logic ar_take;
  logic r_done;

  assign ar_take = axil_arvalid && axil_arready_q;
  assign r_done = axil_rvalid_q && axil_rready;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      axil_arready_q <= 1'b0;
    end else if (ar_take) begin
      axil_arready_q <= 1'b0;
    end else if ((!axil_ar_held_q && !axil_rvalid_q) || r_done) begin
      axil_arready_q <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      axil_ar_held_q <= 1'b0;
    end else begin
      axil_ar_held_q <= ar_take;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (ar_take) begin
      axil_araddr_q <= axil_araddr;
    end
  end

  // read select, sampling the clk-domain flops on a reg_clk edge
  logic [31:0] read_value;
  logic        read_mapped;

  assign read_mapped = axil_araddr_q[11:5] == 7'd0 && axil_araddr_q[1:0] == 2'd0;

  always_comb begin
    case (axil_araddr_q)
      ADDRESS_ID:          read_value = ID_VALUE;
      ADDRESS_CONFIG:      read_value = {25'd0, config_wb_stop_q, 2'b00, config_wpp_q, config_prefetch_q};
      ADDRESS_STATUS:      read_value = {26'd0, status_q};
      ADDRESS_ERROR:       read_value = {{(32 - ERROR_BITS){1'b0}}, error_q};
      ADDRESS_CU_COUNT:    read_value = cu_count_q;
      ADDRESS_GROUP_COUNT: read_value = group_count_q;
      ADDRESS_DROP_COUNT:  read_value = drop_count_q;
      ADDRESS_STALL_COUNT: read_value = stall_count_q;
      default:             read_value = '0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      axil_rvalid_q <= 1'b0;
    end else if (axil_ar_held_q) begin
      axil_rvalid_q <= 1'b1;
    end else if (r_done) begin
      axil_rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      axil_rresp_q <= RESPONSE_OKAY;
    end else if (axil_ar_held_q) begin
      axil_rresp_q <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (axil_ar_held_q) begin
      axil_rdata_q <= read_value;
    end
  end

  // Ready and valid drop as soon as the register reset is asserted, because the flops behind
  // them only see the synchronous reset at the next reg_clk edge.
  assign axil_awready = axil_awready_q && !reg_reset;
  assign axil_wready = axil_wready_q && !reg_reset;
  assign axil_bvalid = axil_bvalid_q && !reg_reset;
  assign axil_bresp = axil_bresp_q;
  assign axil_arready = axil_arready_q && !reg_reset;
  assign axil_rvalid = axil_rvalid_q && !reg_reset;
  assign axil_rdata = axil_rdata_q;
  assign axil_rresp = axil_rresp_q;

  // channel invariants
  write_address_idle: assert property (@(posedge reg_clk) disable iff (reg_reset)
                                       !axil_awready_q || (!axil_aw_held_q && !axil_bvalid_q));
  write_data_idle: assert property (@(posedge reg_clk) disable iff (reg_reset)
                                    !axil_wready_q || (!axil_w_held_q && !axil_bvalid_q));
  read_idle: assert property (@(posedge reg_clk) disable iff (reg_reset)
                              !axil_arready_q || (!axil_ar_held_q && !axil_rvalid_q));
  clear_single_cycle: assert property (@(posedge clk) disable iff (reset)
                                       !(clear_pulse && $past(clear_pulse)));

endmodule
