`timescale 1ns/1ps

// engine, scoreboard, window, writer and output merge, driven as the dispatcher, the palette lanes
// and the rest of the core would drive them
module bandolier_engine_tb;

  localparam int PERIOD_PS = 980;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #(PERIOD_PS / 2 * 1ps) clk = ~clk;

  // settings
  int seed = 1;
  int ctus_wide = 3;
  int ctus_high = 2;
  int prefetch = 1;
  int wb_stop = 2;
  int out_busy = 20;
  int res_idle = 10;
  int pal_idle = 20;
  int wb_idle = 50;
  int wb_delay = 40;
  int split64 = 85;
  string test = "random";

  // directed rate case: one direct-mode IBC CU in CTU (1,0) behind a palette CU
  int rate_size = 16;
  int rate_x = 16;
  int rate_y = 32;
  int rate_bv_x = -18;
  int rate_bv_y = -1;
  int rate_tree = 0;
  int rate_first = 0;
  int errors_expected = 0;

  // sequence stream
  logic         seq_valid;
  logic         seq_ready;
  logic [1:0]   seq_kind;
  logic [6:0]   seq_ctu_x;
  logic [6:0]   seq_ctu_y;
  logic [2:0]   seq_x8;
  logic [2:0]   seq_y8;
  logic [1:0]   seq_size;
  logic         seq_residual;
  logic [2:0]   seq_pu_count;
  logic [15:0]  seq_pu_x4;
  logic [15:0]  seq_pu_y4;
  logic [15:0]  seq_pu_w4m1;
  logic [15:0]  seq_pu_h4m1;
  logic [3:0]   seq_pu_near;
  logic [55:0]  seq_pu_bv_x;
  logic [55:0]  seq_pu_bv_y;
  logic [83:0]  seq_tree;

  logic         res_valid;
  logic         res_ready;
  logic [191:0] res_data;

  logic         wb_valid;
  logic [119:0] wb_data;
  logic [12:0]  wb_x;
  logic [12:0]  wb_y;

  logic         pal_group_valid;
  logic         pal_group_ready;
  logic [119:0] pal_group_data;
  logic [12:0]  pal_group_x;
  logic [12:0]  pal_group_y;
  logic         pal_group_last;

  logic         out_valid;
  logic         out_ready;
  logic [119:0] out_data;
  logic [12:0]  out_x;
  logic [12:0]  out_y;
  logic         out_last;
  logic [1:0]   out_release;

  logic         error_reference;
  logic         error_writeback;
  logic         event_drop;
  logic         event_stall;
  logic         event_group;
  logic         event_cu_done;
  logic         status_busy;

  logic         cfg_prefetch;
  logic [2:0]   cfg_wb_stop;

  // internal buses
  logic            lookup_load;
  logic [63:0]     lookup_row_select;
  logic [7:0]      lookup_block_select;
  logic [5:0]      lookup_row;
  logic [31:0]     lookup_column_select;
  logic [1:0]      lookup_written;
  logic [1:0]      lookup_expected;
  logic            announce_valid;
  logic            announce_slot;
  logic [2:0]      announce_column_first;
  logic [2:0]      announce_column_last;
  logic [2:0]      announce_row_first;
  logic [2:0]      announce_row_last;
  logic            release_ready;
  logic            release_waiting;
  logic            release_request;
  logic [6:0]      release_ctu_x;
  logic [6:0]      release_ctu_y;
  logic [1:0]      slot_released;
  logic [1:0]      slot_owned;
  logic [1:0][6:0] slot_ctu_x;
  logic [1:0][6:0] slot_ctu_y;
  logic            current_slot;
  logic            stall_load_valid;
  logic [1:0]      stall_load_pending;
  logic [7:0]      stall_load_request;
  logic            stall_load_output;
  logic            stall_load_residual;
  logic [3:0]      stall_load_order;
  logic [1:0]      stall_refresh;
  logic            residual_present;
  logic [7:0]      read_even_word;
  logic [7:0]      read_odd_word;
  logic [959:0]    read_data;
  logic [7:0]      own_write_enable;
  logic [7:0]      own_write_word;
  logic [119:0]    own_write_data;
  logic [7:0]      wb_write_enable;
  logic [7:0]      wb_write_word;
  logic [119:0]    wb_write_data;
  logic            own_write_valid;
  logic [4:0]      own_write_column;
  logic [5:0]      own_write_row;
  logic            wb_write_valid;
  logic [4:0]      wb_write_column;
  logic [5:0]      wb_write_row;
  logic            writeback_stop;
  logic [1:0]      writeback_pending;
  logic            credit_ok;
  logic            credit_take;
  logic [3:0]      palette_done_count;
  logic            palette_order_valid;
  logic            palette_order_ready;
  logic            palette_order_slot;
  logic [3:0]      palette_order_ibc_before;
  logic            ibc_next_valid;
  logic            ibc_next_slot;
  logic [3:0]      ibc_next_column;
  logic [5:0]      ibc_next_row;
  logic            ibc_group_valid;
  logic [119:0]    ibc_group_data;
  logic            ibc_group_slot;
  logic [3:0]      ibc_group_column;
  logic [5:0]      ibc_group_row;
  logic            ibc_group_last;
  logic            own_next_valid;
  logic            own_next_slot;
  logic [3:0]      own_next_column;
  logic [5:0]      own_next_row;
  logic [119:0]    own_data;

  bandolier_engine u_engine (
    .clk                      (clk),
    .reset                    (reset),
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
    .res_valid                (res_valid),
    .res_ready                (res_ready),
    .res_data                 (res_data),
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
    .reset                 (reset),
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
    .reset               (reset),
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
    .read_even_word   (read_even_word),
    .read_odd_word    (read_odd_word),
    .read_data        (read_data),
    .own_write_enable (own_write_enable),
    .own_write_word   (own_write_word),
    .own_write_data   (own_write_data),
    .wb_write_enable  (wb_write_enable),
    .wb_write_word    (wb_write_word),
    .wb_write_data    (wb_write_data)
  );

  bandolier_writer u_writer (
    .clk               (clk),
    .reset             (reset),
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
    .reset                    (reset),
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

  // stimulus and expected results
  typedef struct packed {
    logic [1:0]  kind;
    logic [6:0]  ctu_x;
    logic [6:0]  ctu_y;
    logic [2:0]  x8;
    logic [2:0]  y8;
    logic [1:0]  size;
    logic        residual;
    logic [2:0]  pu_count;
    logic [15:0] pu_x4;
    logic [15:0] pu_y4;
    logic [15:0] pu_w4m1;
    logic [15:0] pu_h4m1;
    logic [3:0]  pu_near;
    logic [55:0] pu_bv_x;
    logic [55:0] pu_bv_y;
    logic [83:0] tree;
  } command_t;

  typedef struct packed {
    logic [119:0] data;
    logic [12:0]  x;
    logic [12:0]  y;
    logic         last;
  } group_t;

  typedef struct packed {
    logic [119:0] data;
    logic [12:0]  x;
    logic [12:0]  y;
    int           ctu;
  } beat_t;

  command_t commands [$];
  logic [191:0] residuals [$];
  group_t palette_groups [$];
  group_t expected [$];
  beat_t writebacks [$];

  int picture_width;
  int picture_height;
  logic [29:0] picture [];
  bit decoded [];
  int groups_expected;
  int ibc_cus;
  int palette_cus;
  int external_cus;
  int near_pus;
  int upstream_pus;

  function automatic logic [29:0] random_pixel();
    return {10'($urandom_range(1023)), 10'($urandom_range(1023)), 10'($urandom_range(1023))};
  endfunction

  function automatic int clip(int value);
    if (value < 0) return 0;
    if (value > 1023) return 1023;
    return value;
  endfunction

  // groups of one unit in residual order, as (column, row) in samples from the unit's corner
  function automatic void unit_order(input int x, input int y, input int size, input int depth,
                                     input int child, input logic [20:0] tree,
                                     ref int xs[$], ref int ys[$]);
    int bit_index;
    logic split;
    bit_index = depth == 0 ? 0 : depth == 1 ? 1 + child : 5 + child;
    split = depth < 3 && size > 4 && tree[bit_index];
    if (split) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        unit_order(x + (quarter % 2) * size / 2, y + (quarter / 2) * size / 2, size / 2,
                   depth + 1, depth == 0 ? quarter : 4 * child + quarter, tree, xs, ys);
      end
    end else begin
      for (int row = 0; row < size; row++) begin
        for (int column = 0; column < size; column += 4) begin
          xs.push_back(x + column);
          ys.push_back(y + row);
        end
      end
    end
  endfunction

  function automatic bit in_window(int x, int y, int ctu_x, int ctu_y);
    int left;
    left = ctu_x == 0 ? 64 * ctu_x : 64 * ctu_x - 64;
    return y >= 64 * ctu_y && y < 64 * ctu_y + 64 && x >= left && x < 64 * ctu_x + 64;
  endfunction

  function automatic bit reference_ready(int x, int y, int width, int height, int ctu_x,
                                         int ctu_y);
    for (int row = y; row < y + height; row++) begin
      for (int column = x; column < x + width; column++) begin
        if (!in_window(column, row, ctu_x, ctu_y)) return 1'b0;
        if (!decoded[row * picture_width + column]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void mark_decoded(int x, int y, int size);
    for (int row = y; row < y + size; row++) begin
      for (int column = x; column < x + size; column++) begin
        decoded[row * picture_width + column] = 1'b1;
      end
    end
  endfunction

  task automatic add_external(int ctu, int ctu_x, int ctu_y, int x, int y, int size,
                              command_t command);
    command.kind = 2'd3;
    command.ctu_x = 7'(ctu_x);
    command.ctu_y = 7'(ctu_y);
    command.x8 = 3'((x % 64) / 8);
    command.y8 = 3'((y % 64) / 8);
    command.size = size == 8 ? 2'd0 : size == 16 ? 2'd1 : size == 32 ? 2'd2 : 2'd3;
    commands.push_back(command);
    for (int row = y; row < y + size; row++) begin
      for (int column = x; column < x + size; column += 4) begin
        beat_t beat;
        for (int pixel = 0; pixel < 4; pixel++) begin
          picture[row * picture_width + column + pixel] = random_pixel();
          beat.data[30 * pixel +: 30] = picture[row * picture_width + column + pixel];
        end
        beat.x = 13'(column);
        beat.y = 13'(row);
        beat.ctu = ctu;
        writebacks.push_back(beat);
      end
    end
    external_cus++;
  endtask

  task automatic add_palette(int x, int y, int size, command_t command);
    command.kind = 2'd1;
    commands.push_back(command);
    for (int row = y; row < y + size; row++) begin
      for (int column = x; column < x + size; column += 4) begin
        group_t group;
        for (int pixel = 0; pixel < 4; pixel++) begin
          picture[row * picture_width + column + pixel] = random_pixel();
          group.data[30 * pixel +: 30] = picture[row * picture_width + column + pixel];
        end
        group.x = 13'(column);
        group.y = 13'(row);
        group.last = row == y + size - 1 && column == x + size - 4;
        palette_groups.push_back(group);
        expected.push_back(group);
      end
    end
    palette_cus++;
  endtask

  // returns 0 when no prediction unit is near, and the CU goes out as external
  function automatic bit add_ibc(int ctu_x, int ctu_y, int x, int y, int size, int mode,
                                 ref command_t command);
    int pu_count;
    int pu_x [4];
    int pu_y [4];
    int pu_w [4];
    int pu_h [4];
    int bv_x [4];
    int bv_y [4];
    bit near [4];
    bit any_near;
    bit any_upstream;
    bit residual;
    int xs [$];
    int ys [$];
    logic [29:0] reconstructed [];

    case (mode)
      0: begin
        pu_count = 1;
        pu_x[0] = 0; pu_y[0] = 0; pu_w[0] = size; pu_h[0] = size;
      end
      1: begin
        pu_count = 2;
        for (int unit = 0; unit < 2; unit++) begin
          pu_x[unit] = 0; pu_y[unit] = unit * size / 2; pu_w[unit] = size; pu_h[unit] = size / 2;
        end
      end
      2: begin
        pu_count = 2;
        for (int unit = 0; unit < 2; unit++) begin
          pu_x[unit] = unit * size / 2; pu_y[unit] = 0; pu_w[unit] = size / 2; pu_h[unit] = size;
        end
      end
      default: begin
        pu_count = 4;
        for (int unit = 0; unit < 4; unit++) begin
          pu_x[unit] = (unit % 2) * size / 2; pu_y[unit] = (unit / 2) * size / 2;
          pu_w[unit] = size / 2; pu_h[unit] = size / 2;
        end
      end
    endcase

    any_near = 1'b0;
    any_upstream = 1'b0;
    for (int unit = 0; unit < pu_count; unit++) begin
      near[unit] = 1'b0;
      bv_x[unit] = 0;
      bv_y[unit] = 0;
      if ($urandom_range(99) < 85) begin
        for (int attempt = 0; attempt < 40 && !near[unit]; attempt++) begin
          int dx;
          int dy;
          case ($urandom_range(3))
            0: begin dx = -18; dy = -1; end
            1: begin dx = -$urandom_range(80); dy = -$urandom_range(20); end
            2: begin dx = -$urandom_range(8); dy = -$urandom_range(64); end
            default: begin dx = 32 - $urandom_range(100); dy = -$urandom_range(40); end
          endcase
          if (reference_ready(x + pu_x[unit] + dx, y + pu_y[unit] + dy, pu_w[unit], pu_h[unit],
                              ctu_x, ctu_y)) begin
            near[unit] = 1'b1;
            bv_x[unit] = dx;
            bv_y[unit] = dy;
          end
        end
      end
      any_near |= near[unit];
      any_upstream |= ~near[unit];
    end
    if (!any_near) return 1'b0;

    residual = any_upstream || $urandom_range(3) != 0;
    command = '0;
    command.kind = 2'd2;
    command.ctu_x = 7'(ctu_x);
    command.ctu_y = 7'(ctu_y);
    command.x8 = 3'((x % 64) / 8);
    command.y8 = 3'((y % 64) / 8);
    command.size = size == 8 ? 2'd0 : size == 16 ? 2'd1 : size == 32 ? 2'd2 : 2'd3;
    command.residual = residual;
    command.pu_count = 3'(pu_count);
    for (int unit = 0; unit < pu_count; unit++) begin
      command.pu_x4[4 * unit +: 4] = 4'(pu_x[unit] / 4);
      command.pu_y4[4 * unit +: 4] = 4'(pu_y[unit] / 4);
      command.pu_w4m1[4 * unit +: 4] = 4'(pu_w[unit] / 4 - 1);
      command.pu_h4m1[4 * unit +: 4] = 4'(pu_h[unit] / 4 - 1);
      command.pu_near[unit] = near[unit];
      command.pu_bv_x[14 * unit +: 14] = 14'(bv_x[unit]);
      command.pu_bv_y[14 * unit +: 14] = 14'(bv_y[unit]);
    end
    if (residual) begin
      command.tree = 84'({$urandom, $urandom, $urandom});
    end

    // residual order
    for (int quarter = 0; quarter < (size == 64 ? 4 : 1); quarter++) begin
      int unit_size;
      unit_size = size == 64 ? 32 : size;
      unit_order((quarter % 2) * 32, (quarter / 2) * 32, unit_size, 0, 0,
                 command.tree[21 * quarter +: 21], xs, ys);
    end

    // reconstruction from the picture before this CU
    reconstructed = new[xs.size() * 4];
    for (int index = 0; index < xs.size(); index++) begin
      logic [191:0] beat;
      group_t group;
      int unit;
      unit = -1;
      for (int candidate = 0; candidate < pu_count; candidate++) begin
        if (xs[index] >= pu_x[candidate] && xs[index] < pu_x[candidate] + pu_w[candidate]
            && ys[index] >= pu_y[candidate] && ys[index] < pu_y[candidate] + pu_h[candidate]) begin
          unit = candidate;
        end
      end
      beat = '0;
      for (int pixel = 0; pixel < 4; pixel++) begin
        for (int component = 0; component < 3; component++) begin
          int prediction;
          int value;
          if (near[unit]) begin
            prediction = int'(picture[(y + ys[index] + bv_y[unit]) * picture_width
                                      + x + xs[index] + pixel + bv_x[unit]][10 * component +: 10]);
            case ($urandom_range(9))
              0: value = 3000 - $urandom_range(6000);
              1: value = 1200 - $urandom_range(2400);
              default: value = 40 - $urandom_range(80);
            endcase
          end else begin
            prediction = 0;
            value = $urandom_range(9) == 0 ? 1100 - $urandom_range(1200) : $urandom_range(1023);
          end
          if (!residual) value = 0;
          beat[48 * pixel + 16 * component +: 16] = 16'(value);
          reconstructed[4 * index + pixel][10 * component +: 10] = 10'(clip(prediction + value));
        end
        group.data[30 * pixel +: 30] = reconstructed[4 * index + pixel];
      end
      if (residual) residuals.push_back(beat);
      group.x = 13'(x + xs[index]);
      group.y = 13'(y + ys[index]);
      group.last = index == xs.size() - 1;
      expected.push_back(group);
    end
    for (int index = 0; index < xs.size(); index++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        picture[(y + ys[index]) * picture_width + x + xs[index] + pixel] =
          reconstructed[4 * index + pixel];
      end
    end
    ibc_cus++;
    for (int unit = 0; unit < pu_count; unit++) begin
      if (near[unit]) near_pus++;
      else upstream_pus++;
    end
    return 1'b1;
  endfunction

  task automatic add_cu(int ctu, int ctu_x, int ctu_y, int x, int y, int size);
    command_t command;
    int choice;
    if (size > 8 && $urandom_range(99) < (size == 64 ? split64 : 45)) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        add_cu(ctu, ctu_x, ctu_y, x + (quarter % 2) * size / 2, y + (quarter / 2) * size / 2,
               size / 2);
      end
      return;
    end
    command = '0;
    command.ctu_x = 7'(ctu_x);
    command.ctu_y = 7'(ctu_y);
    command.x8 = 3'((x % 64) / 8);
    command.y8 = 3'((y % 64) / 8);
    command.size = size == 8 ? 2'd0 : size == 16 ? 2'd1 : size == 32 ? 2'd2 : 2'd3;
    choice = $urandom_range(99);
    if (choice < 45) begin
      if (!add_ibc(ctu_x, ctu_y, x, y, size, $urandom_range(3), command)) begin
        add_external(ctu, ctu_x, ctu_y, x, y, size, command);
      end else begin
        commands.push_back(command);
      end
    end else if (choice < 75 && size <= 32) begin
      add_palette(x, y, size, command);
    end else begin
      add_external(ctu, ctu_x, ctu_y, x, y, size, command);
    end
    mark_decoded(x, y, size);
  endtask

  task automatic build_stream();
    int ctu;
    picture_width = 64 * ctus_wide;
    picture_height = 64 * ctus_high;
    picture = new[picture_width * picture_height];
    decoded = new[picture_width * picture_height];
    ctu = 0;
    for (int ctu_y = 0; ctu_y < ctus_high; ctu_y++) begin
      for (int ctu_x = 0; ctu_x < ctus_wide; ctu_x++) begin
        command_t start;
        start = '0;
        start.kind = 2'd0;
        start.ctu_x = 7'(ctu_x);
        start.ctu_y = 7'(ctu_y);
        commands.push_back(start);
        add_cu(ctu, ctu_x, ctu_y, 64 * ctu_x, 64 * ctu_y, 64);
        ctu++;
      end
    end
    groups_expected = expected.size();
  endtask

  task automatic add_rate_ibc(int x, int y, int size);
    command_t command;
    int xs [$];
    int ys [$];
    logic [29:0] reconstructed [];
    command = '0;
    command.kind = 2'd2;
    command.ctu_x = 7'(x / 64);
    command.ctu_y = 7'(y / 64);
    command.x8 = 3'((x % 64) / 8);
    command.y8 = 3'((y % 64) / 8);
    command.size = size == 8 ? 2'd0 : size == 16 ? 2'd1 : size == 32 ? 2'd2 : 2'd3;
    command.residual = 1'b1;
    command.pu_count = 3'd1;
    command.pu_w4m1[3:0] = 4'(size / 4 - 1);
    command.pu_h4m1[3:0] = 4'(size / 4 - 1);
    command.pu_near[0] = 1'b1;
    command.pu_bv_x[13:0] = 14'(rate_bv_x);
    command.pu_bv_y[13:0] = 14'(rate_bv_y);
    for (int quarter = 0; quarter < 4; quarter++) begin
      command.tree[21 * quarter +: 21] = 21'(rate_tree);
    end
    commands.push_back(command);
    for (int quarter = 0; quarter < (size == 64 ? 4 : 1); quarter++) begin
      unit_order((quarter % 2) * 32, (quarter / 2) * 32, size == 64 ? 32 : size, 0, 0,
                 command.tree[21 * quarter +: 21], xs, ys);
    end
    rate_first = expected.size();
    reconstructed = new[xs.size() * 4];
    for (int index = 0; index < xs.size(); index++) begin
      logic [191:0] beat;
      group_t group;
      for (int pixel = 0; pixel < 4; pixel++) begin
        for (int component = 0; component < 3; component++) begin
          int prediction;
          int value;
          prediction = int'(picture[(y + ys[index] + rate_bv_y) * picture_width
                                    + x + xs[index] + pixel + rate_bv_x][10 * component +: 10]);
          value = 20 - $urandom_range(40);
          beat[48 * pixel + 16 * component +: 16] = 16'(value);
          reconstructed[4 * index + pixel][10 * component +: 10] = 10'(clip(prediction + value));
        end
        group.data[30 * pixel +: 30] = reconstructed[4 * index + pixel];
      end
      residuals.push_back(beat);
      group.x = 13'(x + xs[index]);
      group.y = 13'(y + ys[index]);
      group.last = index == xs.size() - 1;
      expected.push_back(group);
    end
    for (int index = 0; index < xs.size(); index++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        picture[(y + ys[index]) * picture_width + x + xs[index] + pixel] =
          reconstructed[4 * index + pixel];
      end
    end
    ibc_cus++;
    near_pus++;
  endtask

  // one 16x16 IBC CU with one prediction unit of the given width; groups outside it, and groups
  // of an illegal reference, are predicted as zero
  task automatic add_fixed_ibc(int x, int y, int width, int bv_x, int bv_y, bit illegal);
    command_t command;
    logic [29:0] reconstructed [64][4];
    command = '0;
    command.kind = 2'd2;
    command.ctu_x = 7'(x / 64);
    command.ctu_y = 7'(y / 64);
    command.x8 = 3'((x % 64) / 8);
    command.y8 = 3'((y % 64) / 8);
    command.size = 2'd1;
    command.residual = 1'b1;
    command.pu_count = 3'd1;
    command.pu_w4m1[3:0] = 4'(width / 4 - 1);
    command.pu_h4m1[3:0] = 4'd3;
    command.pu_near[0] = 1'b1;
    command.pu_bv_x[13:0] = 14'(bv_x);
    command.pu_bv_y[13:0] = 14'(bv_y);
    commands.push_back(command);
    for (int index = 0; index < 64; index++) begin
      logic [191:0] beat;
      group_t group;
      int column;
      int row;
      column = 4 * (index % 4);
      row = index / 4;
      for (int pixel = 0; pixel < 4; pixel++) begin
        for (int component = 0; component < 3; component++) begin
          int prediction;
          int value;
          prediction = 0;
          if (!illegal && column < width) begin
            prediction = int'(picture[(y + row + bv_y) * picture_width + x + column + pixel
                                      + bv_x][10 * component +: 10]);
          end
          value = 300 - $urandom_range(600);
          beat[48 * pixel + 16 * component +: 16] = 16'(value);
          reconstructed[index][pixel][10 * component +: 10] = 10'(clip(prediction + value));
        end
        group.data[30 * pixel +: 30] = reconstructed[index][pixel];
      end
      residuals.push_back(beat);
      group.x = 13'(x + column);
      group.y = 13'(y + row);
      group.last = index == 63;
      expected.push_back(group);
      if (illegal) errors_expected++;
    end
    for (int index = 0; index < 64; index++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        picture[(y + index / 4) * picture_width + x + 4 * (index % 4) + pixel] =
          reconstructed[index][pixel];
      end
    end
    ibc_cus++;
    near_pus++;
  endtask

  // an illegal reference, an uncovered half CU and a write-back beat for a CTU without a slot
  task automatic build_error_stream();
    command_t command;
    ctus_wide = 2;
    ctus_high = 1;
    picture_width = 128;
    picture_height = 64;
    picture = new[picture_width * picture_height];
    decoded = new[picture_width * picture_height];
    command = '0;
    commands.push_back(command);
    add_external(0, 0, 0, 0, 0, 64, command);
    command.ctu_x = 7'd1;
    commands.push_back(command);
    // a reference into the later external CU at (64,16), whose write-back is complete before
    // the read (the seq driver holds IBC commands until write-back is quiet)
    add_fixed_ibc(64, 0, 16, 0, 16, 1'b1);
    add_fixed_ibc(80, 0, 8, -40, 4, 1'b0);
    for (int quarter = 1; quarter < 4; quarter++) begin
      command = '0;
      command.ctu_x = 7'd1;
      command.x8 = 3'(quarter % 2 * 2);
      command.y8 = 3'(quarter / 2 * 2);
      command.size = 2'd1;
      add_external(1, 1, 0, 64 + quarter % 2 * 16, quarter / 2 * 16, 16, command);
    end
    command = '0;
    command.ctu_x = 7'd1;
    command.x8 = 3'd4;
    command.size = 2'd2;
    add_external(1, 1, 0, 96, 0, 32, command);
    command.x8 = 3'd0;
    command.y8 = 3'd4;
    add_external(1, 1, 0, 64, 32, 32, command);
    command.x8 = 3'd4;
    add_external(1, 1, 0, 96, 32, 32, command);
    groups_expected = expected.size();
  endtask

  // one 32x32 palette CU, for the output rate
  task automatic build_palette_stream();
    command_t command;
    ctus_wide = 1;
    ctus_high = 1;
    picture_width = 64;
    picture_height = 64;
    picture = new[picture_width * picture_height];
    decoded = new[picture_width * picture_height];
    command = '0;
    commands.push_back(command);
    command.size = 2'd2;
    rate_first = 0;
    add_palette(0, 0, 32, command);
    add_external(0, 0, 0, 32, 0, 32, command);
    add_external(0, 0, 0, 0, 32, 32, command);
    add_external(0, 0, 0, 32, 32, 32, command);
    groups_expected = expected.size();
  endtask

  task automatic add_rate_cu(int x, int y, int size);
    command_t command;
    int target_x;
    target_x = 64 + rate_x;
    command = '0;
    command.ctu_x = 7'(x / 64);
    command.ctu_y = 7'(y / 64);
    command.x8 = 3'((x % 64) / 8);
    command.y8 = 3'((y % 64) / 8);
    command.size = size == 8 ? 2'd0 : size == 16 ? 2'd1 : size == 32 ? 2'd2 : 2'd3;
    if (size == rate_size && x == target_x && y == rate_y) begin
      add_rate_ibc(x, y, size);
    end else if (size > rate_size && target_x >= x && target_x < x + size && rate_y >= y
                 && rate_y < y + size) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        add_rate_cu(x + (quarter % 2) * size / 2, y + (quarter / 2) * size / 2, size / 2);
      end
      return;
    end else if (size == rate_size && x + size == target_x && y == rate_y) begin
      add_palette(x, y, size, command);
    end else begin
      add_external(x / 64, x / 64, 0, x, y, size, command);
    end
    mark_decoded(x, y, size);
  endtask

  task automatic build_rate_stream();
    command_t start;
    ctus_wide = 2;
    ctus_high = 1;
    picture_width = 128;
    picture_height = 64;
    picture = new[picture_width * picture_height];
    decoded = new[picture_width * picture_height];
    for (int ctu = 0; ctu < 2; ctu++) begin
      start = '0;
      start.ctu_x = 7'(ctu);
      commands.push_back(start);
      if (ctu == 0) begin
        add_external(0, 0, 0, 0, 0, 64, start);
        mark_decoded(0, 0, 64);
      end else begin
        add_rate_cu(64, 0, 64);
      end
    end
    groups_expected = expected.size();
  endtask

  // sequence driver
  command_t current;
  int wb_quiet;

  assign seq_kind = current.kind;
  assign seq_ctu_x = current.ctu_x;
  assign seq_ctu_y = current.ctu_y;
  assign seq_x8 = current.x8;
  assign seq_y8 = current.y8;
  assign seq_size = current.size;
  assign seq_residual = current.residual;
  assign seq_pu_count = current.pu_count;
  assign seq_pu_x4 = current.pu_x4;
  assign seq_pu_y4 = current.pu_y4;
  assign seq_pu_w4m1 = current.pu_w4m1;
  assign seq_pu_h4m1 = current.pu_h4m1;
  assign seq_pu_near = current.pu_near;
  assign seq_pu_bv_x = current.pu_bv_x;
  assign seq_pu_bv_y = current.pu_bv_y;
  assign seq_tree = current.tree;

  always @(posedge clk) begin
    if (reset) begin
      seq_valid <= 1'b0;
    end else begin
      if (seq_valid && seq_ready) begin
        seq_valid <= 1'b0;
      end
      if ((!seq_valid || seq_ready) && commands.size() != 0 && $urandom_range(9) != 0
          && (test != "rate" && test != "errors" || commands[0].kind != 2'd2 || wb_quiet > 20))
      begin
        current <= commands.pop_front();
        seq_valid <= 1'b1;
      end
    end
  end

  // residual driver
  always @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      if (res_valid && res_ready) begin
        res_valid <= 1'b0;
      end
      if ((!res_valid || res_ready) && residuals.size() != 0 && $urandom_range(99) >= res_idle)
      begin
        res_data <= residuals.pop_front();
        res_valid <= 1'b1;
      end
    end
  end

  // palette lanes
  always @(posedge clk) begin
    if (reset) begin
      pal_group_valid <= 1'b0;
    end else begin
      if (pal_group_valid && pal_group_ready) begin
        pal_group_valid <= 1'b0;
      end
      if ((!pal_group_valid || pal_group_ready) && palette_groups.size() != 0
          && $urandom_range(99) >= pal_idle) begin
        group_t group;
        group = palette_groups.pop_front();
        pal_group_data <= group.data;
        pal_group_x <= group.x;
        pal_group_y <= group.y;
        pal_group_last <= group.last;
        pal_group_valid <= 1'b1;
      end
    end
  end

  // write-back: a CTU's beats go only after its release toggle, in a shuffled order
  int toggles;
  logic [1:0] release_seen;
  beat_t ready_beats [$];
  int wait_cycles;
  bit junk_sent = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      toggles <= 0;
      release_seen <= '0;
    end else begin
      release_seen <= out_release;
      toggles <= toggles + $countones(out_release ^ release_seen);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      wb_valid <= 1'b0;
      wait_cycles <= wb_delay;
      wb_quiet <= 0;
    end else begin
      // the directed rate case starts its IBC CU only once write-back is over
      if (writebacks.size() == 0 && ready_beats.size() == 0) wb_quiet <= wb_quiet + 1;
      wb_valid <= 1'b0;
      while (writebacks.size() != 0 && writebacks[0].ctu < toggles) begin
        ready_beats.push_back(writebacks.pop_front());
        ready_beats.shuffle();
      end
      if (wait_cycles > 0) begin
        wait_cycles <= wait_cycles - 1;
      end else if (test == "errors" && !junk_sent && toggles != 0) begin
        junk_sent <= 1'b1;
        wb_valid <= 1'b1;
        wb_data <= '1;
        wb_x <= 13'd320;
        wb_y <= 13'd320;
      end else if (ready_beats.size() != 0 && $urandom_range(99) >= wb_idle) begin
        beat_t beat;
        beat = ready_beats.pop_front();
        wb_valid <= 1'b1;
        wb_data <= beat.data;
        wb_x <= beat.x | 13'($urandom_range(3));
        wb_y <= beat.y;
        if ($urandom_range(99) == 0) wait_cycles <= $urandom_range(200);
      end
    end
  end

  // output check
  int received;
  int errors;
  int cycles;
  int first_cycle;
  int stalls;

  always @(posedge clk) begin
    if (reset) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= $urandom_range(99) >= out_busy;
    end
  end

  int rate_start;
  int rate_end;
  int reference_errors = 0;
  int writeback_errors = 0;
  int drops = 0;

  always @(posedge clk) begin
    if (!reset) begin
      cycles <= cycles + 1;
      if (out_valid && out_ready && received == rate_first) rate_start <= cycles;
      if (out_valid && out_ready && received == groups_expected - 1) rate_end <= cycles;
      if (event_stall) stalls <= stalls + 1;
      if (out_valid && out_ready) begin
        group_t want;
        if (received == 0) first_cycle <= cycles;
        if (expected.size() == 0) begin
          $display("BENCH FAIL unexpected group at (%0d,%0d)", out_x, out_y);
          errors <= errors + 1;
        end else begin
          want = expected.pop_front();
          if (out_data !== want.data || out_x !== want.x || out_y !== want.y
              || out_last !== want.last) begin
            if (errors < 10) begin
              $display("mismatch at group %0d: got (%0d,%0d) last %0b %h", received, out_x,
                       out_y, out_last, out_data);
              $display("                 want (%0d,%0d) last %0b %h", want.x, want.y,
                       want.last, want.data);
            end
            errors <= errors + 1;
          end
        end
        received <= received + 1;
      end
      if (u_engine.fire !== u_window.u_issue.fire
          || u_engine.stall_read !== u_window.read_enable) begin
        $display("BENCH FAIL issue copies disagree at cycle %0d", cycles);
        errors <= errors + 1;
      end
      if (error_reference) reference_errors <= reference_errors + 1;
      if (error_writeback) writeback_errors <= writeback_errors + 1;
      if (event_drop) drops <= drops + 1;
    end
  end

  // counter events, registered twice after the out_ transfer
  logic [1:0] transfer_history;
  logic [1:0] transfer_last_history;
  int group_events;
  int cu_events;
  int event_errors;

  always @(posedge clk) begin
    if (reset) begin
      transfer_history <= '0;
      transfer_last_history <= '0;
    end else begin
      transfer_history <= {transfer_history[0], out_valid && out_ready};
      transfer_last_history <= {transfer_last_history[0], out_valid && out_ready && out_last};
      if (event_group) group_events <= group_events + 1;
      if (event_cu_done) cu_events <= cu_events + 1;
      if (event_group !== transfer_history[1] || event_cu_done !== transfer_last_history[1]) begin
        if (event_errors < 5)
          $display("BENCH FAIL events at cycle %0d: group %b cu_done %b, transfers two cycles before %b %b",
                   cycles, event_group, event_cu_done, transfer_history[1], transfer_last_history[1]);
        event_errors <= event_errors + 1;
      end
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ctus_wide=%d", ctus_wide));
    void'($value$plusargs("ctus_high=%d", ctus_high));
    void'($value$plusargs("prefetch=%d", prefetch));
    void'($value$plusargs("wb_stop=%d", wb_stop));
    void'($value$plusargs("out_busy=%d", out_busy));
    void'($value$plusargs("res_idle=%d", res_idle));
    void'($value$plusargs("pal_idle=%d", pal_idle));
    void'($value$plusargs("wb_idle=%d", wb_idle));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("split64=%d", split64));
    void'($value$plusargs("size=%d", rate_size));
    void'($value$plusargs("x=%d", rate_x));
    void'($value$plusargs("y=%d", rate_y));
    void'($value$plusargs("bv_x=%d", rate_bv_x));
    void'($value$plusargs("bv_y=%d", rate_bv_y));
    void'($value$plusargs("tree=%d", rate_tree));
    void'($urandom(seed));
    cfg_prefetch = prefetch[0];
    cfg_wb_stop = 3'(wb_stop);
    received = 0;
    errors = 0;
    cycles = 0;
    stalls = 0;
    if (test == "rate") begin
      build_rate_stream();
    end else if (test == "errors") begin
      build_error_stream();
    end else if (test == "palette") begin
      build_palette_stream();
    end else begin
      build_stream();
    end
    $display("stream: %0d CTUs, %0d IBC CUs (%0d near and %0d upstream PUs), %0d palette CUs, %0d external CUs, %0d groups",
             ctus_wide * ctus_high, ibc_cus, near_pus, upstream_pus, palette_cus, external_cus,
             groups_expected);
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    fork
      begin
        wait (received == groups_expected && commands.size() == 0 && writebacks.size() == 0
              && ready_beats.size() == 0);
        repeat (50) @(posedge clk);
      end
      begin
        repeat (400000) @(posedge clk);
        $display("BENCH FAIL watchdog: %0d of %0d groups, %0d commands left", received,
                 groups_expected, commands.size());
        errors++;
      end
    join_any
    $display("cycles %0d, hazard stall cycles %0d, release toggles %0d", cycles, stalls,
             toggles);
    if (test == "palette") begin
      $display("FIGURE palette32_cycles %0d", rate_end - rate_start + 1);
    end
    if (test == "rate") begin
      $display("FIGURE ibc_cycles %0d", rate_end - rate_start + 1);
      $display("FIGURE ibc_groups %0d", groups_expected - rate_first);
    end
    $display("reference errors %0d of %0d, write-back errors %0d, drops %0d", reference_errors,
             errors_expected, writeback_errors, drops);
    $display("group events %0d, CU events %0d", group_events, cu_events);
    if (event_errors != 0 || group_events != received) errors++;
    if (reference_errors != errors_expected) errors++;
    if (writeback_errors != (test == "errors" ? 1 : 0) || drops != writeback_errors) errors++;
    if (errors == 0 && toggles == ctus_wide * ctus_high) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, %0d toggles", errors, toggles);
    end
    $finish;
  end

endmodule
