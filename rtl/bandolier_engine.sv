module bandolier_engine (
  input  logic            clk,
  input  logic            reset,
  input  logic            cfg_prefetch,

  // sequence stream
  input  logic            seq_valid,
  output logic            seq_ready,
  input  logic [1:0]      seq_kind,
  input  logic [6:0]      seq_ctu_x,
  input  logic [6:0]      seq_ctu_y,
  input  logic [2:0]      seq_x8,
  input  logic [2:0]      seq_y8,
  input  logic [1:0]      seq_size,
  input  logic            seq_residual,
  input  logic [2:0]      seq_pu_count,
  input  logic [15:0]     seq_pu_x4,
  input  logic [15:0]     seq_pu_y4,
  input  logic [15:0]     seq_pu_w4m1,
  input  logic [15:0]     seq_pu_h4m1,
  input  logic [3:0]      seq_pu_near,
  input  logic [55:0]     seq_pu_bv_x,
  input  logic [55:0]     seq_pu_bv_y,
  input  logic [83:0]     seq_tree,

  // residual
  input  logic            res_valid,
  output logic            res_ready,
  input  logic [191:0]    res_data,

  // scoreboard
  output logic            lookup_load,
  output logic [63:0]     lookup_row_select,
  output logic [7:0]      lookup_block_select,
  output logic [5:0]      lookup_row,
  output logic [31:0]     lookup_column_select,
  input  logic [1:0]      lookup_written,
  input  logic [1:0]      lookup_expected,
  output logic            announce_valid,
  output logic            announce_slot,
  output logic [2:0]      announce_column_first,
  output logic [2:0]      announce_column_last,
  output logic [2:0]      announce_row_first,
  output logic [2:0]      announce_row_last,
  input  logic            release_ready,
  output logic            release_waiting,
  output logic            release_request,
  output logic [6:0]      release_ctu_x,
  output logic [6:0]      release_ctu_y,
  input  logic            current_slot,

  // window read port and the candidate for the window's issue copy
  output logic            stall_load_valid,
  output logic [1:0]      stall_load_pending,
  output logic [7:0]      stall_load_request,
  output logic            stall_load_output,
  output logic            stall_load_residual,
  output logic [3:0]      stall_load_order,
  output logic [1:0]      stall_refresh,
  output logic            residual_present,
  output logic [7:0]      read_even_word,
  output logic [7:0]      read_odd_word,
  input  logic [959:0]    read_data,

  // writes in this cycle
  input  logic [7:0]      own_write_enable,
  input  logic [7:0]      wb_write_enable,
  input  logic            own_write_valid,
  input  logic [4:0]      own_write_column,
  input  logic [5:0]      own_write_row,
  input  logic            wb_write_valid,
  input  logic [4:0]      wb_write_column,
  input  logic [5:0]      wb_write_row,

  // output side
  input  logic            credit_ok,
  input  logic            writeback_stop,
  input  logic [3:0]      palette_done_count,
  output logic            credit_take,
  output logic            palette_order_valid,
  input  logic            palette_order_ready,
  output logic            palette_order_slot,
  output logic [3:0]      palette_order_ibc_before,
  output logic            ibc_next_valid,
  output logic            ibc_next_slot,
  output logic [3:0]      ibc_next_column,
  output logic [5:0]      ibc_next_row,
  output logic            ibc_group_valid,
  output logic [119:0]    ibc_group_data,
  output logic            ibc_group_slot,
  output logic [3:0]      ibc_group_column,
  output logic [5:0]      ibc_group_row,
  output logic            ibc_group_last,

  // status and events
  output logic            error_reference,
  output logic            event_stall,
  output logic            status_busy
);

  localparam logic [1:0] KIND_CTU_START = 2'd0;
  localparam logic [1:0] KIND_PALETTE = 2'd1;
  localparam logic [1:0] KIND_IBC = 2'd2;

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_UNIT,
    FRONT_WALK,
    FRONT_TOKEN
  } front_t;

  function automatic logic [9:0] reconstruct(input logic [9:0] prediction,
                                             input logic [11:0] residual);
    logic [12:0] sum;
    sum = {3'b000, prediction} + {{1{residual[11]}}, residual};
    if (sum[12]) begin
      return 10'd0;
    end else if (sum[11:10] != 2'b00) begin
      return 10'h3ff;
    end else begin
      return sum[9:0];
    end
  endfunction

  // a group written into the window in this cycle
  function automatic logic written_now(input logic [4:0] column, input logic [5:0] row);
    return (own_write_valid & own_write_column == column & own_write_row == row)
         | (wb_write_valid & wb_write_column == column & wb_write_row == row);
  endfunction

  // front

  front_t      front_held;
  logic        pop;
  logic [1:0]  unit_held;
  logic [1:0]  unit_last_index;
  logic [1:0]  unit_size;
  logic [3:0]  unit_origin_column;
  logic [5:0]  unit_origin_row;
  logic        unit_prefetch;
  logic        unit_buffer;
  logic [3:0]  palette_count_held;
  logic [3:0]  ibc_count_held;
  logic        command;
  logic        pipeline_empty;

  logic        walker_active;
  logic [2:0]  walker_column;
  logic [4:0]  walker_row;
  logic [7:0]  walker_index;
  logic        walker_last;
  logic        walker_start;
  logic        walker_step;

  logic        cand_valid_held;
  logic        lookup_valid_held;
  logic        cand_free;
  logic        cand_load;
  logic        emit_group;
  logic        emit_token;

  logic        stall_valid;
  logic [1:0]  buffer_busy;
  logic        alloc_buffer;
  logic        earlier_pending;
  logic        choose_prefetch;
  logic        choose_direct;

  assign command = seq_valid & ~pop;
  assign seq_ready = pop;

  assign unit_last_index = seq_size == 2'd3 ? 2'd3 : 2'd0;
  assign unit_size = seq_size == 2'd3 ? 2'd2 : seq_size;
  assign unit_origin_column = {unit_held[0], 3'b000};
  assign unit_origin_row = {unit_held[1], 5'd0};

  assign pipeline_empty = ~walker_active & ~cand_valid_held & ~lookup_valid_held & ~stall_valid;
  assign release_waiting = command & seq_kind == KIND_CTU_START;
  assign release_request = front_held == FRONT_IDLE & release_waiting & pipeline_empty
                         & release_ready;
  assign release_ctu_x = seq_ctu_x;
  assign release_ctu_y = seq_ctu_y;

  // A CU is prefetched only while earlier work is still ahead of it at the adder. Otherwise it
  // runs directly behind the loop.
  assign earlier_pending = (|buffer_busy) | (palette_done_count != palette_count_held);
  assign choose_prefetch = cfg_prefetch & ~buffer_busy[alloc_buffer] & earlier_pending;
  assign choose_direct = ~earlier_pending;
  assign walker_start = front_held == FRONT_UNIT & (choose_prefetch | choose_direct);

  assign emit_group = front_held == FRONT_WALK & walker_active;
  assign emit_token = (front_held == FRONT_IDLE & command & seq_kind != KIND_CTU_START
                       & seq_kind != KIND_IBC)
                    | front_held == FRONT_TOKEN;
  assign cand_load = (emit_group | emit_token) & cand_free;
  assign walker_step = emit_group & cand_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      front_held <= FRONT_IDLE;
      pop <= 1'b0;
      unit_held <= '0;
      palette_count_held <= '0;
      ibc_count_held <= '0;
    end else begin
      pop <= 1'b0;
      case (front_held)
        FRONT_IDLE: begin
          if (command) begin
            if (seq_kind == KIND_CTU_START) begin
              pop <= release_request;
            end else if (seq_kind == KIND_IBC) begin
              front_held <= FRONT_UNIT;
              unit_held <= '0;
            end else if (cand_load) begin
              pop <= 1'b1;
              if (seq_kind == KIND_PALETTE) begin
                palette_count_held <= palette_count_held + 4'd1;
              end
            end
          end
        end
        FRONT_UNIT: begin
          if (walker_start) begin
            front_held <= FRONT_WALK;
          end
        end
        FRONT_WALK: begin
          if (walker_step && walker_last) begin
            if (unit_held == unit_last_index) begin
              front_held <= FRONT_TOKEN;
            end else begin
              front_held <= FRONT_UNIT;
              unit_held <= unit_held + 2'd1;
            end
          end
        end
        default: begin
          if (cand_load) begin
            front_held <= FRONT_IDLE;
            pop <= 1'b1;
            ibc_count_held <= ibc_count_held + 4'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (walker_start) begin
      unit_prefetch <= choose_prefetch;
      unit_buffer <= alloc_buffer;
    end
  end

  bandolier_engine_walker u_walker (
    .clk    (clk),
    .reset  (reset),
    .start  (walker_start),
    .size   (unit_size),
    .tree   (seq_tree[21*unit_held +: 21]),
    .step   (walker_step),
    .active (walker_active),
    .column (walker_column),
    .row    (walker_row),
    .index  (walker_index),
    .last   (walker_last)
  );

  // prediction unit and reference of the walker's group

  logic [3:0]  group_column;
  logic [5:0]  group_row;
  logic [3:0]  ctu_column;
  logic [5:0]  ctu_row;
  logic [3:0]  pu_match;
  logic        covered;
  logic        near;
  // near references stay inside the window, so only the low bits of a block vector matter
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] bv_x;
  logic [13:0] bv_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  reference_x;
  logic [5:0]  reference_y;

  assign group_column = unit_origin_column + {1'b0, walker_column};
  assign group_row = unit_origin_row + {1'b0, walker_row};
  assign ctu_column = {seq_x8, 1'b0} + group_column;
  assign ctu_row = {seq_y8, 3'b000} + group_row;

  for (genvar unit = 0; unit < 4; unit++) begin : g_pu
    logic [4:0] column_end;
    logic [4:0] row_end;
    assign column_end = {1'b0, seq_pu_x4[4*unit +: 4]} + {1'b0, seq_pu_w4m1[4*unit +: 4]};
    assign row_end = {1'b0, seq_pu_y4[4*unit +: 4]} + {1'b0, seq_pu_h4m1[4*unit +: 4]};
    assign pu_match[unit] = (3'(unit) < seq_pu_count)
                          & (group_column >= seq_pu_x4[4*unit +: 4])
                          & ({1'b0, group_column} <= column_end)
                          & (group_row[5:2] >= seq_pu_y4[4*unit +: 4])
                          & ({1'b0, group_row[5:2]} <= row_end);
  end

  // of two prediction units that both cover a group, the later one wins
  always_comb begin
    covered = 1'b0;
    near = 1'b0;
    bv_x = '0;
    bv_y = '0;
    for (int unit = 0; unit < 4; unit++) begin
      if (pu_match[unit]) begin
        covered = 1'b1;
        near = seq_pu_near[unit];
        bv_x = seq_pu_bv_x[14*unit +: 14];
        bv_y = seq_pu_bv_y[14*unit +: 14];
      end
    end
  end

  // window x wraps at 128, so a reference left of the CTU lands in the other slot
  assign reference_x = {current_slot, ctu_column, 2'b00} + bv_x[6:0];
  assign reference_y = ctu_row + bv_y[5:0];

  // candidate stage, row lookup

  logic        cand_token_held;
  logic        cand_palette_held;
  logic        cand_read_held;
  logic [4:0]  cand_column_held;
  logic [5:0]  cand_row_held;
  logic [63:0] cand_row_select_held;
  logic [7:0]  cand_block_select_held;
  logic [1:0]  cand_shift_held;
  logic        cand_slot_held;
  logic [3:0]  cand_out_column_held;
  logic [5:0]  cand_out_row_held;
  logic [7:0]  cand_relative_held;
  logic [7:0]  cand_index_held;
  logic        cand_unit_last_held;
  logic        cand_cu_last_held;
  logic        cand_prefetch_held;
  logic        cand_buffer_held;
  logic        cand_residual_held;
  logic [3:0]  cand_order_held;
  logic [2:0]  cand_column_first_held;
  logic [2:0]  cand_column_last_held;
  logic [2:0]  cand_row_first_held;
  logic [2:0]  cand_row_last_held;

  logic        token_apply;
  logic        lookup_free;
  logic        advance;

  // a region token never waits for the issue stage, since the groups ahead of it are looked up
  assign token_apply = cand_valid_held & cand_token_held
                     & (~cand_palette_held | palette_order_ready);
  assign cand_free = ~cand_valid_held | (cand_token_held ? token_apply : lookup_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_valid_held <= 1'b0;
    end else if (cand_load) begin
      cand_valid_held <= 1'b1;
    end else if (cand_free) begin
      cand_valid_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_load) begin
      cand_token_held <= emit_token;
      cand_palette_held <= front_held == FRONT_IDLE & seq_kind == KIND_PALETTE;
      cand_read_held <= covered & near;
      cand_column_held <= reference_x[6:2];
      cand_row_held <= reference_y;
      cand_row_select_held <= 64'(1) << reference_y;
      cand_block_select_held <= 8'(1) << reference_y[5:3];
      cand_shift_held <= reference_x[1:0];
      cand_slot_held <= current_slot;
      cand_out_column_held <= ctu_column;
      cand_out_row_held <= ctu_row;
      cand_relative_held <= {walker_row, walker_column};
      cand_index_held <= walker_index;
      cand_unit_last_held <= walker_last;
      cand_cu_last_held <= walker_last & unit_held == unit_last_index;
      cand_prefetch_held <= unit_prefetch;
      cand_buffer_held <= unit_buffer;
      cand_residual_held <= seq_residual;
      cand_order_held <= seq_kind == KIND_PALETTE ? ibc_count_held : palette_count_held;
      cand_column_first_held <= seq_x8;
      cand_column_last_held <= seq_x8 + 3'((1 << seq_size) - 1);
      cand_row_first_held <= seq_y8;
      cand_row_last_held <= seq_y8 + 3'((1 << seq_size) - 1);
    end
  end

  assign lookup_load = lookup_free;
  assign lookup_row_select = cand_row_select_held;
  assign lookup_block_select = cand_block_select_held;
  assign lookup_row = cand_row_held;

  // lookup stage, group select

  logic        lookup_read_held;
  logic [4:0]  lookup_column_held;
  logic [4:0]  lookup_upper_column_held;
  logic [31:0] lookup_column_select_held;
  logic [5:0]  lookup_row_held;
  logic [1:0]  lookup_shift_held;
  logic        lookup_slot_held;
  logic [3:0]  lookup_out_column_held;
  logic [5:0]  lookup_out_row_held;
  logic [7:0]  lookup_relative_held;
  logic [7:0]  lookup_index_held;
  logic        lookup_unit_last_held;
  logic        lookup_cu_last_held;
  logic        lookup_prefetch_held;
  logic        lookup_buffer_held;
  logic        lookup_residual_held;
  logic [3:0]  lookup_order_held;

  assign lookup_free = ~lookup_valid_held | advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid_held <= 1'b0;
    end else if (lookup_free) begin
      lookup_valid_held <= cand_valid_held & ~cand_token_held;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_free) begin
      lookup_read_held <= cand_read_held;
      lookup_column_held <= cand_column_held;
      lookup_upper_column_held <= cand_column_held + 5'd1;
      lookup_column_select_held <= 32'(1) << cand_column_held;
      lookup_row_held <= cand_row_held;
      lookup_shift_held <= cand_shift_held;
      lookup_slot_held <= cand_slot_held;
      lookup_out_column_held <= cand_out_column_held;
      lookup_out_row_held <= cand_out_row_held;
      lookup_relative_held <= cand_relative_held;
      lookup_index_held <= cand_index_held;
      lookup_unit_last_held <= cand_unit_last_held;
      lookup_cu_last_held <= cand_cu_last_held;
      lookup_prefetch_held <= cand_prefetch_held;
      lookup_buffer_held <= cand_buffer_held;
      lookup_residual_held <= cand_residual_held;
      lookup_order_held <= cand_order_held;
    end
  end

  assign announce_valid = token_apply;
  assign announce_slot = cand_slot_held;
  assign announce_column_first = cand_column_first_held;
  assign announce_column_last = cand_column_last_held;
  assign announce_row_first = cand_row_first_held;
  assign announce_row_last = cand_row_last_held;
  assign palette_order_valid = cand_valid_held & cand_token_held & cand_palette_held;
  assign palette_order_slot = cand_slot_held;
  assign palette_order_ibc_before = cand_order_held;

  // group lookup, with the writes of this cycle bypassed
  logic [4:0] upper_column;
  logic [1:0] written;
  logic [1:0] need;
  logic [1:0] pending;
  logic [1:0] unknown;
  logic       illegal;
  logic       does_read;
  logic       lower_odd;
  logic [4:0] even_column;
  logic [4:0] odd_column;
  logic       need_even;
  logic       need_odd;
  logic       read_even;
  logic       read_odd;
  logic [7:0] request;

  logic       kept_even_valid_held;
  logic [4:0] kept_even_column_held;
  logic [5:0] kept_even_row_held;
  logic       kept_odd_valid_held;
  logic [4:0] kept_odd_column_held;
  logic [5:0] kept_odd_row_held;

  assign lookup_column_select = lookup_column_select_held;
  assign upper_column = lookup_upper_column_held;

  assign written[0] = lookup_written[0]
                    | written_now(lookup_column_held, lookup_row_held);
  assign written[1] = lookup_written[1]
                    | written_now(upper_column, lookup_row_held);
  assign need = {lookup_read_held & (lookup_shift_held != 2'd0), lookup_read_held};
  // A group that is not expected is an illegal reference even when written, since an early
  // write-back of a later CU must not change what a malformed stream reads.
  assign pending = need & ~written & lookup_expected;
  assign unknown = need & ~lookup_expected;
  assign illegal = |unknown;
  assign does_read = lookup_read_held & ~illegal;

  assign lower_odd = lookup_column_held[0];
  assign even_column = lower_odd ? upper_column : lookup_column_held;
  assign odd_column = lower_odd ? lookup_column_held : upper_column;
  assign need_even = does_read & (lower_odd ? need[1] : need[0]);
  assign need_odd = does_read & (lower_odd ? need[0] : need[1]);

  // the channel register may still hold this group from the read before
  assign read_even = need_even
                   & ~(kept_even_valid_held & kept_even_column_held == even_column
                       & kept_even_row_held == lookup_row_held);
  assign read_odd = need_odd
                  & ~(kept_odd_valid_held & kept_odd_column_held == odd_column
                      & kept_odd_row_held == lookup_row_held);
  assign request = (8'(read_even) << {lookup_row_held[1:0], 1'b0})
                 | (8'(read_odd) << {lookup_row_held[1:0], 1'b1});

  // issue stage

  logic [4:0]  stall_column_held;
  logic [5:0]  stall_row_held;
  logic [7:0]  stall_even_word_held;
  logic [7:0]  stall_odd_word_held;
  logic        stall_illegal_held;
  logic        stall_zero_held;
  logic [1:0]  stall_shift_held;
  logic        stall_lower_odd_held;
  logic        stall_slot_held;
  logic [3:0]  stall_out_column_held;
  logic [5:0]  stall_out_row_held;
  logic [7:0]  stall_relative_held;
  logic [7:0]  stall_index_held;
  logic        stall_unit_last_held;
  logic        stall_cu_last_held;
  logic        stall_prefetch_held;
  logic        stall_buffer_held;

  logic [7:0]  bank_busy;
  logic        fire;
  logic [1:0]  stall_pending;
  logic [7:0]  stall_read;
  logic        stall_output;
  logic        stall_residual;

  assign bank_busy = own_write_enable | wb_write_enable;

  assign stall_load_valid = lookup_valid_held;
  assign stall_load_pending = pending & {2{~illegal}};
  assign stall_load_request = request;
  assign stall_load_output = ~lookup_prefetch_held;
  assign stall_load_residual = lookup_residual_held;
  assign stall_load_order = lookup_order_held;

  assign stall_refresh[0] = written_now(stall_column_held, stall_row_held);
  assign stall_refresh[1] = written_now(stall_column_held + 5'd1, stall_row_held);

  // The issue decision fans out to every stage enable here and to the eight window macros. The
  // window keeps its own copy of this stage, so that each copy drives only its own loads.
  bandolier_issue u_issue (
    .clk                (clk),
    .reset              (reset),
    .load_valid         (stall_load_valid),
    .load_pending       (stall_load_pending),
    .load_request       (stall_load_request),
    .load_output        (stall_load_output),
    .load_residual      (stall_load_residual),
    .load_order         (stall_load_order),
    .refresh            (stall_refresh),
    .bank_busy          (bank_busy),
    .credit_ok          (credit_ok),
    .writeback_stop     (writeback_stop),
    .palette_done_count (palette_done_count),
    .residual_present   (residual_present),
    .fire               (fire),
    .advance            (advance),
    .read               (stall_read),
    .valid              (stall_valid),
    .pending            (stall_pending),
    .needs_output       (stall_output),
    .needs_residual     (stall_residual)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      stall_column_held <= lookup_column_held;
      stall_row_held <= lookup_row_held;
      stall_even_word_held <= {even_column[4], lookup_row_held[5:2], even_column[3:1]};
      stall_odd_word_held <= {odd_column[4], lookup_row_held[5:2], odd_column[3:1]};
      stall_illegal_held <= lookup_read_held & illegal;
      stall_zero_held <= ~does_read;
      stall_shift_held <= lookup_shift_held;
      stall_lower_odd_held <= lower_odd;
      stall_slot_held <= lookup_slot_held;
      stall_out_column_held <= lookup_out_column_held;
      stall_out_row_held <= lookup_out_row_held;
      stall_relative_held <= lookup_relative_held;
      stall_index_held <= lookup_index_held;
      stall_unit_last_held <= lookup_unit_last_held;
      stall_cu_last_held <= lookup_cu_last_held;
      stall_prefetch_held <= lookup_prefetch_held;
      stall_buffer_held <= lookup_buffer_held;
    end
  end

  // channel contents after every issued read
  always_ff @(posedge clk) begin
    if (reset || release_request) begin
      kept_even_valid_held <= 1'b0;
      kept_odd_valid_held <= 1'b0;
    end else if (advance && lookup_valid_held) begin
      if (read_even) begin
        kept_even_valid_held <= 1'b1;
        kept_even_column_held <= even_column;
        kept_even_row_held <= lookup_row_held;
      end
      if (read_odd) begin
        kept_odd_valid_held <= 1'b1;
        kept_odd_column_held <= odd_column;
        kept_odd_row_held <= lookup_row_held;
      end
    end
  end

  assign read_even_word = stall_even_word_held;
  assign read_odd_word = stall_odd_word_held;

  // playback of prefetched units

  logic        play_buffer;
  logic [7:0]  play_index;
  logic        play_fire;
  logic        direct_fire;

  logic [1:0]       buffer_ready;
  logic [7:0]       buffer_count [2];
  logic [1:0]       buffer_residual;
  logic [1:0]       buffer_slot;
  logic [3:0]       buffer_column [2];
  logic [5:0]       buffer_row [2];
  logic [1:0]       buffer_cu_last;
  logic [3:0]       buffer_order [2];

  logic        r2_valid;
  logic        r2_prefetch;
  logic        r2_buffer;
  logic        r2_unit_last;

  assign direct_fire = fire & stall_output;
  assign play_fire = buffer_busy[play_buffer] & buffer_ready[play_buffer]
                   & credit_ok & ~writeback_stop
                   & palette_done_count == buffer_order[play_buffer]
                   & (~buffer_residual[play_buffer] | residual_present);
  assign credit_take = direct_fire | play_fire;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_busy <= '0;
      buffer_ready <= '0;
      alloc_buffer <= 1'b0;
      play_buffer <= 1'b0;
      play_index <= '0;
    end else begin
      if (walker_start && choose_prefetch) begin
        buffer_busy[alloc_buffer] <= 1'b1;
        buffer_ready[alloc_buffer] <= 1'b0;
        alloc_buffer <= ~alloc_buffer;
      end
      if (r2_valid && r2_prefetch && r2_unit_last) begin
        buffer_ready[r2_buffer] <= 1'b1;
      end
      if (play_fire) begin
        if (play_index == buffer_count[play_buffer]) begin
          buffer_busy[play_buffer] <= 1'b0;
          play_buffer <= ~play_buffer;
          play_index <= '0;
        end else begin
          play_index <= play_index + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walker_start && choose_prefetch) begin
      buffer_count[alloc_buffer] <= 8'((16 << (2 * unit_size)) - 1);
      buffer_residual[alloc_buffer] <= seq_residual;
      buffer_slot[alloc_buffer] <= current_slot;
      buffer_column[alloc_buffer] <= {seq_x8, 1'b0} + unit_origin_column;
      buffer_row[alloc_buffer] <= {seq_y8, 3'b000} + unit_origin_row;
      buffer_cu_last[alloc_buffer] <= unit_held == unit_last_index;
      buffer_order[alloc_buffer] <= palette_count_held;
    end
  end

  // R1 row-phase select in each bank channel

  logic        issue_valid;
  logic        issue_read_even;
  logic        issue_read_odd;
  logic [1:0]  issue_phase;
  logic        issue_illegal;
  logic        issue_zero;
  logic [1:0]  issue_shift;
  logic        issue_lower_odd;
  logic        issue_slot;
  logic [3:0]  issue_out_column;
  logic [5:0]  issue_out_row;
  logic [7:0]  issue_relative;
  logic [7:0]  issue_index;
  logic        issue_unit_last;
  logic        issue_cu_last;
  logic        issue_prefetch;
  logic        issue_buffer;
  logic        issue_residual;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    issue_read_even <= |(stall_read & 8'h55);
    issue_read_odd <= |(stall_read & 8'haa);
    issue_phase <= stall_row_held[1:0];
    issue_illegal <= stall_illegal_held;
    issue_zero <= stall_zero_held;
    issue_shift <= stall_shift_held;
    issue_lower_odd <= stall_lower_odd_held;
    issue_slot <= stall_slot_held;
    issue_out_column <= stall_out_column_held;
    issue_out_row <= stall_out_row_held;
    issue_relative <= stall_relative_held;
    issue_index <= stall_index_held;
    issue_unit_last <= stall_unit_last_held;
    issue_cu_last <= stall_cu_last_held;
    issue_prefetch <= stall_prefetch_held;
    issue_buffer <= stall_buffer_held;
    issue_residual <= stall_residual;
  end

  logic [119:0] r1_even;
  logic [119:0] r1_odd;
  logic         r1_valid;
  logic         r1_zero;
  logic [1:0]   r1_shift;
  logic         r1_lower_odd;
  logic         r1_slot;
  logic [3:0]   r1_out_column;
  logic [5:0]   r1_out_row;
  logic [7:0]   r1_relative;
  logic [7:0]   r1_index;
  logic         r1_unit_last;
  logic         r1_cu_last;
  logic         r1_prefetch;
  logic         r1_buffer;
  logic         r1_residual;

  always_ff @(posedge clk) begin
    if (issue_read_even) begin
      r1_even <= read_data[240*issue_phase +: 120];
    end
    if (issue_read_odd) begin
      r1_odd <= read_data[240*issue_phase + 120 +: 120];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_zero <= issue_zero;
    r1_shift <= issue_shift;
    r1_lower_odd <= issue_lower_odd;
    r1_slot <= issue_slot;
    r1_out_column <= issue_out_column;
    r1_out_row <= issue_out_row;
    r1_relative <= issue_relative;
    r1_index <= issue_index;
    r1_unit_last <= issue_unit_last;
    r1_cu_last <= issue_cu_last;
    r1_prefetch <= issue_prefetch;
    r1_buffer <= issue_buffer;
    r1_residual <= issue_residual;
  end

  // R2 alignment

  logic [239:0] pair;
  logic [119:0] aligned;

  assign pair = r1_lower_odd ? {r1_even, r1_odd} : {r1_odd, r1_even};
  assign aligned = pair[30*r1_shift +: 120];

  logic [119:0] r2_data;
  logic         r2_slot;
  logic [3:0]   r2_out_column;
  logic [5:0]   r2_out_row;
  logic [7:0]   r2_relative;
  logic [7:0]   r2_index;
  logic         r2_cu_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2_data <= r1_zero ? 120'd0 : aligned;
    r2_slot <= r1_slot;
    r2_out_column <= r1_out_column;
    r2_out_row <= r1_out_row;
    r2_relative <= r1_relative;
    r2_index <= r1_index;
    r2_unit_last <= r1_unit_last;
    r2_cu_last <= r1_cu_last;
    r2_prefetch <= r1_prefetch;
    r2_buffer <= r1_buffer;
  end

  // prediction buffers

  logic        play_issue_valid;
  logic        play_issue_buffer;
  logic [7:0]  play_issue_index;
  logic        play_issue_last;
  logic        play_issue_residual;
  logic        play_issue_slot;
  logic [3:0]  play_issue_column;
  logic [5:0]  play_issue_row;

  logic        play_read_valid;
  logic        play_read_buffer;
  logic        play_read_last;
  logic        play_read_residual;
  logic        play_read_slot;
  logic [3:0]  play_read_column;
  logic [5:0]  play_read_row;

  logic [127:0] predict_data [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      play_issue_valid <= 1'b0;
      play_read_valid <= 1'b0;
    end else begin
      play_issue_valid <= play_fire;
      play_read_valid <= play_issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (play_fire) begin
      play_issue_buffer <= play_buffer;
      play_issue_index <= play_index;
      play_issue_last <= play_index == buffer_count[play_buffer] & buffer_cu_last[play_buffer];
      play_issue_residual <= buffer_residual[play_buffer];
      play_issue_slot <= buffer_slot[play_buffer];
      play_issue_column <= buffer_column[play_buffer];
      play_issue_row <= buffer_row[play_buffer];
    end
  end

  always_ff @(posedge clk) begin
    play_read_buffer <= play_issue_buffer;
    play_read_last <= play_issue_last;
    play_read_residual <= play_issue_residual;
    play_read_slot <= play_issue_slot;
    play_read_column <= play_issue_column;
    play_read_row <= play_issue_row;
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_predict
    logic prefetch_write;
    logic play_read;

    assign prefetch_write = r2_valid & r2_prefetch & r2_buffer == 1'(buffer);
    assign play_read = play_issue_valid & play_issue_buffer == 1'(buffer);

    bandolier_sram_256x128 u_sram (
      .clk          (clk),
      .enable       (prefetch_write | play_read),
      .write_enable (prefetch_write),
      .address      (prefetch_write ? r2_index : play_issue_index),
      .write_data   ({r2_relative, r2_data}),
      .read_data    (predict_data[buffer])
    );

    one_access: assert property (@(posedge clk) disable iff (reset) !(prefetch_write && play_read));
  end

  logic [127:0] play_word;
  logic         play_valid;
  logic [119:0] play_data;
  logic         play_slot;
  logic [3:0]   play_column;
  logic [5:0]   play_row;
  logic         play_last;

  assign play_word = predict_data[play_read_buffer];

  always_ff @(posedge clk) begin
    if (reset) begin
      play_valid <= 1'b0;
    end else begin
      play_valid <= play_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    play_data <= play_word[119:0];
    play_slot <= play_read_slot;
    play_column <= play_read_column + {1'b0, play_word[122:120]};
    play_row <= play_read_row + {1'b0, play_word[127:123]};
    play_last <= play_read_last;
  end

  // residual

  logic         residual_claim;
  logic         residual_read;
  logic [143:0] residual_beat;
  logic [143:0] r2_residual;

  assign residual_claim = (direct_fire & stall_residual)
                        | (play_fire & buffer_residual[play_buffer]);
  assign residual_read = (r1_valid & ~r1_prefetch & r1_residual)
                       | (play_read_valid & play_read_residual);

  bandolier_residual_fifo u_residual (
    .clk       (clk),
    .reset     (reset),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .claim     (residual_claim),
    .present   (residual_present),
    .read      (residual_read),
    .read_data (residual_beat)
  );

  always_ff @(posedge clk) begin
    r2_residual <= residual_read ? residual_beat : 144'd0;
  end

  // R3 residual add and clip

  logic         output_next;
  logic [119:0] prediction;
  logic [119:0] sum;

  assign output_next = r2_valid & ~r2_prefetch;
  assign prediction = play_valid ? play_data : r2_data;

  for (genvar value = 0; value < 12; value++) begin : g_add
    assign sum[10*value +: 10] = reconstruct(prediction[10*value +: 10],
                                             r2_residual[12*value +: 12]);
  end

  logic         r3_valid;
  logic [119:0] r3_data;
  logic         r3_slot;
  logic [3:0]   r3_column;
  logic [5:0]   r3_row;
  logic         r3_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= output_next | play_valid;
    end
  end

  always_ff @(posedge clk) begin
    r3_data <= sum;
    r3_slot <= ibc_next_slot;
    r3_column <= ibc_next_column;
    r3_row <= ibc_next_row;
    r3_last <= play_valid ? play_last : r2_cu_last;
  end

  assign ibc_next_valid = output_next | play_valid;
  assign ibc_next_slot = play_valid ? play_slot : r2_slot;
  assign ibc_next_column = play_valid ? play_column : r2_out_column;
  assign ibc_next_row = play_valid ? play_row : r2_out_row;

  assign ibc_group_valid = r3_valid;
  assign ibc_group_data = r3_data;
  assign ibc_group_slot = r3_slot;
  assign ibc_group_column = r3_column;
  assign ibc_group_row = r3_row;
  assign ibc_group_last = r3_last;

  // status and events

  always_ff @(posedge clk) begin
    if (reset) begin
      error_reference <= 1'b0;
      event_stall <= 1'b0;
    end else begin
      error_reference <= issue_valid & issue_illegal;
      event_stall <= stall_valid & |stall_pending;
    end
  end

  assign status_busy = seq_valid | front_held != FRONT_IDLE | ~pipeline_empty
                     | issue_valid | r1_valid | r2_valid | r3_valid | |buffer_busy
                     | play_issue_valid | play_read_valid | play_valid;

  one_output: assert property (@(posedge clk) disable iff (reset) !(direct_fire && play_fire));
  one_adder: assert property (@(posedge clk) disable iff (reset) !(output_next && play_valid));

endmodule
