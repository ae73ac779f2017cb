module bandolier_scc #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  // syntax elements
  input  logic         se_valid,
  output logic         se_ready,
  input  logic [63:0]  se_data,

  // residual
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [191:0] res_data,

  // write-back
  input  logic         wb_valid,
  input  logic [119:0] wb_data,
  input  logic [12:0]  wb_x,
  input  logic [12:0]  wb_y,

  // output to deblocking
  output logic         out_valid,
  input  logic         out_ready,
  output logic [119:0] out_data,
  output logic [12:0]  out_x,
  output logic [12:0]  out_y,
  output logic         out_last,
  output logic [1:0]   out_release,

  // register interface
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic [2:0]   axil_awprot,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  input  logic [2:0]   axil_arprot,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // reference-fetch pass-through
  input  logic [271:0] ref_in,
  output logic [271:0] ref_out,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic reset;
  logic reg_reset;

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

  // a reset flop of its own for every unit, released together one edge after u_reset_core
  logic reset_registers;
  logic reset_residual_input;
  logic reset_dispatch;
  logic reset_builder;
  logic reset_decoder;
  logic reset_lanes;
  logic reset_engine;
  logic reset_scoreboard;
  logic reset_window;
  logic reset_writer;
  logic reset_output;

  bandolier_reset_sync #(
    .FOLLOWER (1'b1)
  ) u_reset_core_registers (
    .clk     (clk),
    .reset_n (rst_n),
    .leader  (reset),
    .reset   (reset_registers)
  );

  bandolier_reset_sync #(
    .FOLLOWER (1'b1)
  ) u_reset_core_residual_input (
    .clk     (clk),
    .reset_n (rst_n),
    .leader  (reset),
    .reset   (reset_residual_input)
  );

  bandolier_reset_sync #(
    .FOLLOWER (1'b1)
  ) u_reset_core_dispatch (
    .clk     (clk),
    .reset_n (rst_n),
    .leader  (reset),
    .reset   (reset_dispatch)
  );

  bandolier_reset_sync #(
    .FOLLOWER (1'b1)
  ) u_reset_core_builder (
    .clk     (clk),
    .reset_n (rst_n),
    .leader  (reset),
    .reset   (reset_builder)
  );

  bandolier_reset_sync #(
    .FOLLOWER (1'b1)
  ) u_reset_core_decoder (
    .clk     (clk),
    .reset_n (rst_n),
    .leader  (reset),
    .reset   (reset_decoder)
  );

  bandolier_reset_sync #(
    .FOLLOWER (1'b1)
  ) u_reset_core_lanes (
    .clk     (clk),
    .reset_n (rst_n),
    .leader  (reset),
    .reset   (reset_lanes)
  );

  bandolier_reset_sync #(
    .FOLLOWER (1'b1)
  ) u_reset_core_engine (
    .clk     (clk),
    .reset_n (rst_n),
    .leader  (reset),
    .reset   (reset_engine)
  );

  bandolier_reset_sync #(
    .FOLLOWER (1'b1)
  ) u_reset_core_scoreboard (
    .clk     (clk),
    .reset_n (rst_n),
    .leader  (reset),
    .reset   (reset_scoreboard)
  );

  bandolier_reset_sync #(
    .FOLLOWER (1'b1)
  ) u_reset_core_window (
    .clk     (clk),
    .reset_n (rst_n),
    .leader  (reset),
    .reset   (reset_window)
  );

  bandolier_reset_sync #(
    .FOLLOWER (1'b1)
  ) u_reset_core_writer (
    .clk     (clk),
    .reset_n (rst_n),
    .leader  (reset),
    .reset   (reset_writer)
  );

  bandolier_reset_sync #(
    .FOLLOWER (1'b1)
  ) u_reset_core_output (
    .clk     (clk),
    .reset_n (rst_n),
    .leader  (reset),
    .reset   (reset_output)
  );

  // residual port register
  logic         residual_valid;
  logic         residual_ready;
  logic [191:0] residual_data;

  bandolier_input_stage #(
    .WIDTH (192)
  ) u_residual_input (
    .clk       (clk),
    .reset     (reset_residual_input),
    .in_valid  (res_valid),
    .in_ready  (res_ready),
    .in_data   (res_data),
    .out_valid (residual_valid),
    .out_ready (residual_ready),
    .out_data  (residual_data)
  );

  // configuration, errors and events
  logic       picture_start;
  logic       cfg_prefetch;
  logic       cfg_wpp;
  logic [2:0] cfg_wb_stop;
  logic       error_palette;
  logic       error_run;
  logic       error_index;
  logic       error_escape;
  logic       error_reuse;
  logic       error_element;
  logic       dispatch_error_element;
  logic       decoder_error_element;
  logic       error_reference;
  logic       error_writeback;
  logic       error_unit;
  logic       event_cu_done;
  logic       event_group;
  logic       event_drop;
  logic       event_stall;
  logic       status_busy;

  // dispatcher to builder
  logic        build_elem_valid;
  logic        build_elem_ready;
  logic [2:0]  build_elem_kind;
  logic [59:0] build_elem_data;

  // dispatcher to decoder
  logic        map_elem_valid;
  logic        map_elem_ready;
  logic [1:0]  map_elem_kind;
  logic [59:0] map_elem_data;
  logic [6:0]  map_elem_ctu_x;
  logic [6:0]  map_elem_ctu_y;

  // sequence stream
  logic        seq_valid;
  logic        seq_ready;
  logic [1:0]  seq_kind;
  logic [6:0]  seq_ctu_x;
  logic [6:0]  seq_ctu_y;
  logic [2:0]  seq_x8;
  logic [2:0]  seq_y8;
  logic [1:0]  seq_size;
  logic        seq_residual;
  logic [2:0]  seq_pu_count;
  logic [15:0] seq_pu_x4;
  logic [15:0] seq_pu_y4;
  logic [15:0] seq_pu_w4m1;
  logic [15:0] seq_pu_h4m1;
  logic [3:0]  seq_pu_near;
  logic [55:0] seq_pu_bv_x;
  logic [55:0] seq_pu_bv_y;
  logic [83:0] seq_tree;

  // builder to decoder and lanes
  logic          palette_size_valid;
  logic          palette_size_ready;
  logic [6:0]    palette_size;
  logic          palette_valid;
  logic          palette_ready;
  logic [1889:0] palette_entries;
  logic [6:0]    palette_count;

  // decoder to lanes
  logic         map_valid;
  logic         map_ready;
  logic [12:0]  map_x;
  logic [12:0]  map_y;
  logic [1:0]   map_size;
  logic         map_vertical;
  logic         map_read_enable;
  logic [7:0]   map_read_address;
  logic [31:0]  map_index_data;
  logic [119:0] map_escape_data;
  logic         map_release;

  // palette groups
  logic         pal_group_valid;
  logic         pal_group_ready;
  logic [119:0] pal_group_data;
  logic [12:0]  pal_group_x;
  logic [12:0]  pal_group_y;
  logic         pal_group_last;

  // engine and scoreboard
  logic        lookup_load;
  logic [63:0] lookup_row_select;
  logic [7:0]  lookup_block_select;
  logic [5:0]  lookup_row;
  logic [31:0] lookup_column_select;
  logic [1:0]  lookup_written;
  logic [1:0]  lookup_expected;
  logic        announce_valid;
  logic        announce_slot;
  logic [2:0]  announce_column_first;
  logic [2:0]  announce_column_last;
  logic [2:0]  announce_row_first;
  logic [2:0]  announce_row_last;
  logic        release_ready;
  logic        release_waiting;
  logic        release_request;
  logic [6:0]  release_ctu_x;
  logic [6:0]  release_ctu_y;

  // slots
  logic            current_slot;
  logic [1:0]      slot_owned;
  logic [1:0]      slot_released;
  logic [1:0][6:0] slot_ctu_x;
  logic [1:0][6:0] slot_ctu_y;

  // window issue copy and reads
  logic         stall_load_valid;
  logic [1:0]   stall_load_pending;
  logic [7:0]   stall_load_request;
  logic         stall_load_output;
  logic         stall_load_residual;
  logic [3:0]   stall_load_order;
  logic [1:0]   stall_refresh;
  logic         residual_present;
  logic [7:0]   read_even_word;
  logic [7:0]   read_odd_word;
  logic [959:0] read_data;

  // window writes
  logic [7:0]   own_write_enable;
  logic [7:0]   own_write_word;
  logic [119:0] own_write_data;
  logic [7:0]   wb_write_enable;
  logic [7:0]   wb_write_word;
  logic [119:0] wb_write_data;
  logic         own_write_valid;
  logic [4:0]   own_write_column;
  logic [5:0]   own_write_row;
  logic         wb_write_valid;
  logic [4:0]   wb_write_column;
  logic [5:0]   wb_write_row;
  logic         writeback_stop;
  logic [1:0]   writeback_pending;

  // output merge
  logic         credit_ok;
  logic         credit_take;
  logic [3:0]   palette_done_count;
  logic         palette_order_valid;
  logic         palette_order_ready;
  logic         palette_order_slot;
  logic [3:0]   palette_order_ibc_before;
  logic         ibc_next_valid;
  logic         ibc_next_slot;
  logic [3:0]   ibc_next_column;
  logic [5:0]   ibc_next_row;
  logic         ibc_group_valid;
  logic [119:0] ibc_group_data;
  logic         ibc_group_slot;
  logic [3:0]   ibc_group_column;
  logic [5:0]   ibc_group_row;
  logic         ibc_group_last;
  logic         own_next_valid;
  logic         own_next_slot;
  logic [3:0]   own_next_column;
  logic [5:0]   own_next_row;
  logic [119:0] own_data;

  bandolier_registers u_registers (
    .clk               (clk),
    .reset             (reset_registers),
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
    .error_palette     (error_palette),
    .error_run         (error_run),
    .error_index       (error_index),
    .error_escape      (error_escape),
    .error_reuse       (error_reuse),
    .error_element     (error_element),
    .error_reference   (error_reference),
    .error_writeback   (error_writeback),
    .error_unit        (error_unit),
    .event_cu_done     (event_cu_done),
    .event_group       (event_group),
    .event_drop        (event_drop),
    .event_stall       (event_stall),
    .status_busy       (status_busy),
    .status_slot_owned (slot_owned),
    .out_release       (out_release)
  );

  bandolier_dispatch u_dispatch (
    .clk              (clk),
    .reset            (reset_dispatch),
    .se_valid         (se_valid),
    .se_ready         (se_ready),
    .se_data          (se_data),
    .picture_start    (picture_start),
    .build_elem_valid (build_elem_valid),
    .build_elem_ready (build_elem_ready),
    .build_elem_kind  (build_elem_kind),
    .build_elem_data  (build_elem_data),
    .map_elem_valid   (map_elem_valid),
    .map_elem_ready   (map_elem_ready),
    .map_elem_kind    (map_elem_kind),
    .map_elem_data    (map_elem_data),
    .map_elem_ctu_x   (map_elem_ctu_x),
    .map_elem_ctu_y   (map_elem_ctu_y),
    .seq_valid        (seq_valid),
    .seq_ready        (seq_ready),
    .seq_kind         (seq_kind),
    .seq_ctu_x        (seq_ctu_x),
    .seq_ctu_y        (seq_ctu_y),
    .seq_x8           (seq_x8),
    .seq_y8           (seq_y8),
    .seq_size         (seq_size),
    .seq_residual     (seq_residual),
    .seq_pu_count     (seq_pu_count),
    .seq_pu_x4        (seq_pu_x4),
    .seq_pu_y4        (seq_pu_y4),
    .seq_pu_w4m1      (seq_pu_w4m1),
    .seq_pu_h4m1      (seq_pu_h4m1),
    .seq_pu_near      (seq_pu_near),
    .seq_pu_bv_x      (seq_pu_bv_x),
    .seq_pu_bv_y      (seq_pu_bv_y),
    .seq_tree         (seq_tree),
    .error_element    (dispatch_error_element),
    .error_unit       (error_unit)
  );

  bandolier_builder u_builder (
    .clk                (clk),
    .reset              (reset_builder),
    .cfg_wpp            (cfg_wpp),
    .build_elem_valid   (build_elem_valid),
    .build_elem_ready   (build_elem_ready),
    .build_elem_kind    (build_elem_kind),
    .build_elem_data    (build_elem_data),
    .palette_size_valid (palette_size_valid),
    .palette_size_ready (palette_size_ready),
    .palette_size       (palette_size),
    .palette_valid      (palette_valid),
    .palette_ready      (palette_ready),
    .palette_entries    (palette_entries),
    .palette_count      (palette_count),
    .error_palette      (error_palette),
    .error_reuse        (error_reuse)
  );

  bandolier_decoder u_decoder (
    .clk                (clk),
    .reset              (reset_decoder),
    .map_elem_valid     (map_elem_valid),
    .map_elem_ready     (map_elem_ready),
    .map_elem_kind      (map_elem_kind),
    .map_elem_data      (map_elem_data),
    .map_elem_ctu_x     (map_elem_ctu_x),
    .map_elem_ctu_y     (map_elem_ctu_y),
    .palette_size_valid (palette_size_valid),
    .palette_size_ready (palette_size_ready),
    .palette_size       (palette_size),
    .map_valid          (map_valid),
    .map_ready          (map_ready),
    .map_x              (map_x),
    .map_y              (map_y),
    .map_size           (map_size),
    .map_vertical       (map_vertical),
    .map_read_enable    (map_read_enable),
    .map_read_address   (map_read_address),
    .map_index_data     (map_index_data),
    .map_escape_data    (map_escape_data),
    .map_release        (map_release),
    .error_run          (error_run),
    .error_index        (error_index),
    .error_escape       (error_escape),
    .error_element      (decoder_error_element)
  );

  assign error_element = dispatch_error_element | decoder_error_element;

  bandolier_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk              (clk),
    .reset            (reset_lanes),
    .map_valid        (map_valid),
    .map_ready        (map_ready),
    .map_x            (map_x),
    .map_y            (map_y),
    .map_size         (map_size),
    .map_vertical     (map_vertical),
    .map_read_enable  (map_read_enable),
    .map_read_address (map_read_address),
    .map_index_data   (map_index_data),
    .map_escape_data  (map_escape_data),
    .map_release      (map_release),
    .palette_valid    (palette_valid),
    .palette_ready    (palette_ready),
    .palette_entries  (palette_entries),
    .palette_count    (palette_count),
    .pal_group_valid  (pal_group_valid),
    .pal_group_ready  (pal_group_ready),
    .pal_group_data   (pal_group_data),
    .pal_group_x      (pal_group_x),
    .pal_group_y      (pal_group_y),
    .pal_group_last   (pal_group_last)
  );

  bandolier_engine u_engine (
    .clk                      (clk),
    .reset                    (reset_engine),
    .cfg_prefetch             (cfg_prefetch),
    .seq_valid                (seq_valid),
    .seq_ready                (seq_ready),
    .seq_kind                 (seq_kind),
    .seq_ctu_x                (seq_ctu_x),
    .seq_ctu_y                (seq_ctu_y),
    .seq_x8                   (seq_x8),
    .seq_y8                   (seq_y8),
    .seq_size                 (seq_size),
    .seq_residual             (seq_residual),
    .seq_pu_count             (seq_pu_count),
    .seq_pu_x4                (seq_pu_x4),
    .seq_pu_y4                (seq_pu_y4),
    .seq_pu_w4m1              (seq_pu_w4m1),
    .seq_pu_h4m1              (seq_pu_h4m1),
    .seq_pu_near              (seq_pu_near),
    .seq_pu_bv_x              (seq_pu_bv_x),
    .seq_pu_bv_y              (seq_pu_bv_y),
    .seq_tree                 (seq_tree),
    .res_valid                (residual_valid),
    .res_ready                (residual_ready),
    .res_data                 (residual_data),
    .lookup_load              (lookup_load),
    .lookup_row_select        (lookup_row_select),
    .lookup_block_select      (lookup_block_select),
    .lookup_row               (lookup_row),
    .lookup_column_select     (lookup_column_select),
    .lookup_written           (lookup_written),
    .lookup_expected          (lookup_expected),
    .announce_valid           (announce_valid),
    .announce_slot            (announce_slot),
    .announce_column_first    (announce_column_first),
    .announce_column_last     (announce_column_last),
    .announce_row_first       (announce_row_first),
    .announce_row_last        (announce_row_last),
    .release_ready            (release_ready),
    .release_waiting          (release_waiting),
    .release_request          (release_request),
    .release_ctu_x            (release_ctu_x),
    .release_ctu_y            (release_ctu_y),
    .current_slot             (current_slot),
    .stall_load_valid         (stall_load_valid),
    .stall_load_pending       (stall_load_pending),
    .stall_load_request       (stall_load_request),
    .stall_load_output        (stall_load_output),
    .stall_load_residual      (stall_load_residual),
    .stall_load_order         (stall_load_order),
    .stall_refresh            (stall_refresh),
    .residual_present         (residual_present),
    .read_even_word           (read_even_word),
    .read_odd_word            (read_odd_word),
    .read_data                (read_data),
    .own_write_enable         (own_write_enable),
    .wb_write_enable          (wb_write_enable),
    .own_write_valid          (own_write_valid),
    .own_write_column         (own_write_column),
    .own_write_row            (own_write_row),
    .wb_write_valid           (wb_write_valid),
    .wb_write_column          (wb_write_column),
    .wb_write_row             (wb_write_row),
    .credit_ok                (credit_ok),
    .writeback_stop           (writeback_stop),
    .palette_done_count       (palette_done_count),
    .credit_take              (credit_take),
    .palette_order_valid      (palette_order_valid),
    .palette_order_ready      (palette_order_ready),
    .palette_order_slot       (palette_order_slot),
    .palette_order_ibc_before (palette_order_ibc_before),
    .ibc_next_valid           (ibc_next_valid),
    .ibc_next_slot            (ibc_next_slot),
    .ibc_next_column          (ibc_next_column),
    .ibc_next_row             (ibc_next_row),
    .ibc_group_valid          (ibc_group_valid),
    .ibc_group_data           (ibc_group_data),
    .ibc_group_slot           (ibc_group_slot),
    .ibc_group_column         (ibc_group_column),
    .ibc_group_row            (ibc_group_row),
    .ibc_group_last           (ibc_group_last),
    .error_reference          (error_reference),
    .event_stall              (event_stall),
    .status_busy              (status_busy)
  );

  bandolier_scoreboard u_scoreboard (
    .clk                   (clk),
    .reset                 (reset_scoreboard),
    .lookup_load           (lookup_load),
    .lookup_row_select     (lookup_row_select),
    .lookup_block_select   (lookup_block_select),
    .lookup_row            (lookup_row),
    .lookup_column_select  (lookup_column_select),
    .lookup_written        (lookup_written),
    .lookup_expected       (lookup_expected),
    .announce_valid        (announce_valid),
    .announce_slot         (announce_slot),
    .announce_column_first (announce_column_first),
    .announce_column_last  (announce_column_last),
    .announce_row_first    (announce_row_first),
    .announce_row_last     (announce_row_last),
    .own_write_valid       (own_write_valid),
    .own_write_column      (own_write_column),
    .own_write_row         (own_write_row),
    .wb_write_valid        (wb_write_valid),
    .wb_write_column       (wb_write_column),
    .wb_write_row          (wb_write_row),
    .writeback_pending     (writeback_pending),
    .writeback_port_valid  (wb_valid),
    .release_ready         (release_ready),
    .release_waiting       (release_waiting),
    .release_request       (release_request),
    .release_ctu_x         (release_ctu_x),
    .release_ctu_y         (release_ctu_y),
    .slot_released         (slot_released),
    .slot_owned            (slot_owned),
    .slot_ctu_x            (slot_ctu_x),
    .slot_ctu_y            (slot_ctu_y),
    .current_slot          (current_slot)
  );

  bandolier_window u_window (
    .clk                 (clk),
    .reset               (reset_window),
    .stall_load_valid    (stall_load_valid),
    .stall_load_pending  (stall_load_pending),
    .stall_load_request  (stall_load_request),
    .stall_load_output   (stall_load_output),
    .stall_load_residual (stall_load_residual),
    .stall_load_order    (stall_load_order),
    .stall_refresh       (stall_refresh),
    .credit_ok           (credit_ok),
    .writeback_stop      (writeback_stop),
    .palette_done_count  (palette_done_count),
    .residual_present    (residual_present),
    .read_even_word      (read_even_word),
    .read_odd_word       (read_odd_word),
    .read_data           (read_data),
    .own_write_enable    (own_write_enable),
    .own_write_word      (own_write_word),
    .own_write_data      (own_write_data),
    .wb_write_enable     (wb_write_enable),
    .wb_write_word       (wb_write_word),
    .wb_write_data       (wb_write_data)
  );

  bandolier_writer u_writer (
    .clk               (clk),
    .reset             (reset_writer),
    .cfg_wb_stop       (cfg_wb_stop),
    .wb_valid          (wb_valid),
    .wb_data           (wb_data),
    .wb_x              (wb_x),
    .wb_y              (wb_y),
    .slot_owned        (slot_owned),
    .slot_ctu_x        (slot_ctu_x),
    .slot_ctu_y        (slot_ctu_y),
    .current_slot      (current_slot),
    .slot_released     (slot_released),
    .own_next_valid    (own_next_valid),
    .own_next_slot     (own_next_slot),
    .own_next_column   (own_next_column),
    .own_next_row      (own_next_row),
    .own_data          (own_data),
    .own_write_enable  (own_write_enable),
    .own_write_word    (own_write_word),
    .own_write_data    (own_write_data),
    .wb_write_enable   (wb_write_enable),
    .wb_write_word     (wb_write_word),
    .wb_write_data     (wb_write_data),
    .own_write_valid   (own_write_valid),
    .own_write_column  (own_write_column),
    .own_write_row     (own_write_row),
    .wb_write_valid    (wb_write_valid),
    .wb_write_column   (wb_write_column),
    .wb_write_row      (wb_write_row),
    .writeback_stop    (writeback_stop),
    .writeback_pending (writeback_pending),
    .error_writeback   (error_writeback),
    .event_drop        (event_drop)
  );

  bandolier_output u_output (
    .clk                      (clk),
    .reset                    (reset_output),
    .palette_order_valid      (palette_order_valid),
    .palette_order_ready      (palette_order_ready),
    .palette_order_slot       (palette_order_slot),
    .palette_order_ibc_before (palette_order_ibc_before),
    .pal_group_valid          (pal_group_valid),
    .pal_group_ready          (pal_group_ready),
    .pal_group_data           (pal_group_data),
    .pal_group_x              (pal_group_x),
    .pal_group_y              (pal_group_y),
    .pal_group_last           (pal_group_last),
    .ibc_next_valid           (ibc_next_valid),
    .ibc_next_slot            (ibc_next_slot),
    .ibc_next_column          (ibc_next_column),
    .ibc_next_row             (ibc_next_row),
    .ibc_group_valid          (ibc_group_valid),
    .ibc_group_data           (ibc_group_data),
    .ibc_group_slot           (ibc_group_slot),
    .ibc_group_column         (ibc_group_column),
    .ibc_group_row            (ibc_group_row),
    .ibc_group_last           (ibc_group_last),
    .credit_take              (credit_take),
    .credit_ok                (credit_ok),
    .palette_done_count       (palette_done_count),
    .writeback_stop           (writeback_stop),
    .slot_ctu_x               (slot_ctu_x),
    .slot_ctu_y               (slot_ctu_y),
    .slot_released            (slot_released),
    .own_next_valid           (own_next_valid),
    .own_next_slot            (own_next_slot),
    .own_next_column          (own_next_column),
    .own_next_row             (own_next_row),
    .own_data                 (own_data),
    .out_valid                (out_valid),
    .out_ready                (out_ready),
    .out_data                 (out_data),
    .out_x                    (out_x),
    .out_y                    (out_y),
    .out_last                 (out_last),
    .out_release              (out_release),
    .event_group              (event_group),
    .event_cu_done            (event_cu_done)
  );

  bandolier_passthrough u_passthrough (
    .clk     (clk),
    .ref_in  (ref_in),
    .ref_out (ref_out)
  );

  // Scan is stitched by the flow, so the RTL leaves the chains open. The protection
  // bits carry nothing that the registers decode.
  logic unused_inputs;

  assign unused_inputs = ^{scan_en, scan_in, axil_awprot, axil_arprot};
  assign scan_out = '0;

endmodule
