module bandolier_builder (
  input  logic          clk,
  input  logic          reset,
  input  logic          cfg_wpp,

  // palette definition elements from the dispatcher
  input  logic          build_elem_valid,
  output logic          build_elem_ready,
  input  logic [2:0]    build_elem_kind,
  input  logic [59:0]   build_elem_data,

  // palette size to the decoder
  output logic          palette_size_valid,
  input  logic          palette_size_ready,
  output logic [6:0]    palette_size,

  // palette to the lanes
  output logic          palette_valid,
  input  logic          palette_ready,
  output logic [1889:0] palette_entries,
  output logic [6:0]    palette_count,

  output logic          error_palette,
  output logic          error_reuse
);

  localparam logic [2:0] BUILD_CTU_START = 3'd0;
  localparam logic [2:0] BUILD_PAIR = 3'd1;
  localparam logic [2:0] BUILD_SINGLE = 3'd2;
  localparam logic [2:0] BUILD_HEADER = 3'd3;
  localparam logic [2:0] BUILD_REUSE = 3'd4;
  localparam logic [2:0] BUILD_VALUES = 3'd5;
  localparam logic [2:0] BUILD_END = 3'd6;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_CTU_SAVE,
    STATE_CTU_RESET,
    STATE_CTU_RESTORE,
    STATE_APPEND,
    STATE_APPEND_MERGE,
    STATE_APPEND_SECOND,
    STATE_FLAGS,
    STATE_COUNT,
    STATE_SIZE,
    STATE_WAIT_PALETTE,
    STATE_READ,
    STATE_WRITE
  } state_t;

  state_t      state;
  logic        current;
  logic [7:0]  list_length;
  logic [7:0]  snapshot_length;
  logic        save_pending;

  logic        build_take;
  logic        ctu_reset;
  logic        ctu_restore;
  logic        ctu_save;
  logic        append_pair;
  logic [29:0] append_first;
  logic [29:0] append_second;
  logic [6:0]  copy_count;

  // predictor list macros
  logic [1:0]  list_read_enable;
  logic [5:0]  list_read_address;
  logic [1:0]  list_write_enable;
  logic [5:0]  list_write_address;
  logic [59:0] list_write_data;
  logic [63:0] list_read_data [2];

  for (genvar i = 0; i < 2; i++) begin : g_list
    bandolier_regfile_64x64 u_regfile (
      .clk(clk),
      .read_enable(list_read_enable[i]),
      .read_address(list_read_address),
      .read_data(list_read_data[i]),
      .write_enable(list_write_enable[i]),
      .write_address(list_write_address),
      .write_data({4'd0, list_write_data})
    );
  end

  // read pipeline: issue, macro access, registered word
  logic        read_issue;
  logic [5:0]  read_issue_address;
  logic        read_returned;
  logic        read_returned_select;
  logic        word_valid;
  logic [59:0] word;
  logic        read_idle;

  assign read_idle = (list_read_enable == 2'b00) & ~read_returned & ~word_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      list_read_enable <= '0;
      read_returned <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      list_read_enable[0] <= read_issue & ~current;
      list_read_enable[1] <= read_issue & current;
      read_returned <= list_read_enable != 2'b00;
      word_valid <= read_returned;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      list_read_address <= read_issue_address;
    end
    read_returned_select <= list_read_enable[1];
    if (read_returned) begin
      word <= read_returned_select ? list_read_data[1][59:0] : list_read_data[0][59:0];
    end
  end

  // write port
  logic        write_issue;
  logic        write_issue_other;
  logic [6:0]  write_issue_address;
  logic [59:0] write_issue_data;
  logic        write_target;

  assign write_target = current ^ write_issue_other;

  always_ff @(posedge clk) begin
    if (reset) begin
      list_write_enable <= '0;
    end else begin
      list_write_enable[0] <= write_issue & ~write_issue_address[6] & ~write_target;
      list_write_enable[1] <= write_issue & ~write_issue_address[6] & write_target;
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      list_write_address <= write_issue_address[5:0];
      list_write_data <= write_issue_data;
    end
  end

  // the snapshot
  logic        snapshot_shift;
  logic        snapshot_rotate;
  logic [59:0] snapshot_head;

  bandolier_builder_snapshot u_snapshot (
    .clk(clk),
    .shift(snapshot_shift),
    .rotate(snapshot_rotate),
    .shift_in(word),
    .head(snapshot_head)
  );

  // reuse flags: mask, popcount, total
  logic [5:0]   num_new;
  logic [127:0] flags;
  logic         mask_valid;
  logic [1:0]   mask_word;
  logic [31:0]  mask_flags;
  logic         count_valid;
  logic [31:0]  count_flags;
  logic         total_valid;
  logic [5:0]   total_count;
  logic [7:0]   reuse_total;
  logic [31:0]  in_list;
  logic [31:0]  beyond_list;
  logic         flags_busy;

  assign flags_busy = mask_valid | count_valid | total_valid;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      in_list[b] = {1'b0, mask_word, 5'(b)} < list_length;
    end
  end

  assign beyond_list = mask_flags & ~in_list;

  function automatic logic [5:0] popcount32(input logic [31:0] bits);
    logic [1:0] level1 [16];
    logic [2:0] level2 [8];
    logic [3:0] level3 [4];
    logic [4:0] level4 [2];
    for (int i = 0; i < 16; i++) begin
      level1[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level4[i] = {1'b0, level3[2*i]} + {1'b0, level3[2*i+1]};
    end
    return {1'b0, level4[0]} + {1'b0, level4[1]};
  endfunction

  // palette sizes
  logic [7:0]  palette_sum;
  logic [6:0]  palette_length;
  logic [5:0]  reuse_kept;
  logic [7:0]  unused_count;
  logic [7:0]  new_length;
  logic [7:0]  new_length_sum;
  logic [6:0]  palette_words;

  assign palette_size = palette_length;
  assign palette_sum = reuse_total + {2'd0, num_new};
  assign new_length_sum = {1'b0, palette_length} + unused_count;
  assign palette_words = (palette_length + 7'd1) >> 1;

  // read pass
  logic [6:0]  read_next;
  logic [6:0]  read_words;
  logic [6:0]  process_word;
  logic        values_done;
  logic        pending_valid;
  logic [29:0] pending;
  logic [6:0]  write_word;
  logic        steal_first;
  logic        boundary_valid;
  logic [29:0] boundary;

  logic        reused_first;
  logic        reused_second;
  logic        second_in_list;
  logic        unused_first;
  logic        unused_second;
  logic [1:0]  unused_number;
  logic [29:0] unused_a;
  logic [29:0] unused_b;
  logic        steal;
  logic [1:0]  pack_number;
  logic [29:0] pack_a;
  logic [29:0] pack_b;
  logic        pack_write;
  logic [59:0] pack_data;
  logic        pending_valid_next;
  logic [29:0] pending_next;

  assign reused_first = flags[0];
  assign reused_second = flags[1];
  assign second_in_list = ~(list_length[0] & (process_word + 7'd1 == read_words));
  assign unused_first = ~reused_first;
  assign unused_second = ~reused_second & second_in_list;
  assign unused_number = {1'b0, unused_first} + {1'b0, unused_second};
  assign unused_a = unused_first ? word[29:0] : word[59:30];
  assign unused_b = word[59:30];
  assign steal = steal_first & (unused_number != 2'd0);

  always_comb begin
    pack_number = steal ? unused_number - 2'd1 : unused_number;
    pack_a = steal ? unused_b : unused_a;
    pack_b = unused_b;
    pack_write = 1'b0;
    pack_data = {pack_a, pending};
    pending_valid_next = pending_valid;
    pending_next = pending;
    if (pack_number == 2'd1) begin
      if (pending_valid) begin
        pack_write = 1'b1;
        pending_valid_next = 1'b0;
      end else begin
        pending_valid_next = 1'b1;
        pending_next = pack_a;
      end
    end else if (pack_number == 2'd2) begin
      pack_write = 1'b1;
      if (pending_valid) begin
        pending_next = pack_b;
      end else begin
        pack_data = {pack_b, pack_a};
      end
    end
  end

  // new values
  logic        value_valid;
  logic        value_write;
  logic        value_take;
  logic        placing;
  logic [1:0]  value_component;
  logic [1:0]  value_phase;
  logic [62:0] value_hits;
  logic [39:0] value_data;
  logic [6:0]  value_slot;
  logic [2:0]  value_count;
  logic [3:0]  value_mask;

  assign value_slot = {1'b0, reuse_kept} + {1'b0, build_elem_data[45:40]};
  assign value_count = {1'b0, build_elem_data[47:46]} + 3'd1;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      value_mask[k] = (3'(k) < value_count) & ({1'b0, build_elem_data[45:40]} + 7'(k) < {1'b0, num_new});
    end
  end

  // values wait for a cycle without a placement, which leaves them the idle read cycles
  assign placing = word_valid & (state == STATE_READ) & (reused_first | reused_second);
  assign value_write = value_valid & ~placing;

  // palette write pass
  logic [31:0] write_select;
  logic [5:0]  write_count;
  logic [59:0] palette_word;
  logic [59:0] palette_word_fixed;

  assign palette_word_fixed = (palette_length[0] & ({1'b0, write_count} == palette_words - 7'd1))
                            ? {boundary_valid ? boundary : 30'd0, palette_word[29:0]}
                            : palette_word;

  // palette store
  logic place_start;

  bandolier_builder_palette u_palette (
    .clk(clk),
    .reset(reset),
    .place_start(place_start),
    .place_valid(placing),
    .place_pair(reused_first & reused_second),
    .place_first(reused_first ? word[29:0] : word[59:30]),
    .place_second(word[59:30]),
    .value_valid(value_write),
    .value_component(value_component),
    .value_phase(value_phase),
    .value_hits(value_hits),
    .value_data(value_data),
    .read_select(write_select),
    .read_word(palette_word),
    .entries(palette_entries)
  );

  // control
  logic read_done;
  logic restore_active;
  logic append_overflow;

  assign read_done = (read_next == read_words) & read_idle & values_done & ~value_valid;
  assign restore_active = ctu_restore & cfg_wpp & (snapshot_length != 8'd0);

  always_comb begin
    build_elem_ready = 1'b0;
    unique case (state)
      STATE_IDLE: build_elem_ready = 1'b1;
      STATE_FLAGS: build_elem_ready = build_elem_kind == BUILD_REUSE;
      STATE_READ: build_elem_ready = ~values_done & (((build_elem_kind == BUILD_VALUES) & (~value_valid | value_write))
                                                     | (build_elem_kind == BUILD_END));
      default: build_elem_ready = 1'b0;
    endcase
  end

  assign build_take = build_elem_valid & build_elem_ready;

  always_comb begin
    read_issue = 1'b0;
    read_issue_address = '0;
    write_issue = 1'b0;
    write_issue_other = 1'b0;
    write_issue_address = '0;
    write_issue_data = '0;
    snapshot_shift = 1'b0;
    snapshot_rotate = 1'b0;
    place_start = 1'b0;
    append_overflow = 1'b0;

    unique case (state)
      STATE_CTU_SAVE: begin
        if (save_pending & ~copy_count[6]) begin
          read_issue = 1'b1;
          read_issue_address = copy_count[5:0];
        end
        snapshot_shift = word_valid;
      end

      STATE_CTU_RESTORE: begin
        if (restore_active & ~copy_count[6]) begin
          write_issue = 1'b1;
          write_issue_address = copy_count;
          write_issue_data = snapshot_head;
          snapshot_shift = 1'b1;
          snapshot_rotate = 1'b1;
        end
      end

      STATE_APPEND: begin
        if (list_length[7]) begin
          append_overflow = 1'b1;
        end else if (~list_length[0]) begin
          write_issue = 1'b1;
          write_issue_address = {1'b0, list_length[6:1]};
          write_issue_data = {append_pair ? append_second : 30'd0, append_first};
        end else begin
          read_issue = 1'b1;
          read_issue_address = list_length[6:1];
        end
      end

      STATE_APPEND_MERGE: begin
        if (word_valid) begin
          write_issue = 1'b1;
          write_issue_address = {1'b0, list_length[6:1]};
          write_issue_data = {append_first, word[29:0]};
          append_overflow = append_pair & (list_length == 8'd127);
        end
      end

      STATE_APPEND_SECOND: begin
        write_issue = 1'b1;
        write_issue_address = {1'b0, list_length[6:1]};
        write_issue_data = {30'd0, append_second};
      end

      STATE_WAIT_PALETTE: begin
        place_start = ~palette_valid;
      end

      STATE_READ: begin
        if (read_next != read_words) begin
          read_issue = 1'b1;
          read_issue_address = read_next[5:0];
        end
        if (word_valid) begin
          write_issue = pack_write;
          write_issue_other = 1'b1;
          write_issue_address = write_word;
          write_issue_data = pack_data;
        end else if (read_done) begin
          write_issue = pending_valid;
          write_issue_other = 1'b1;
          write_issue_address = write_word;
          write_issue_data = {30'd0, pending};
        end
      end

      STATE_WRITE: begin
        if ({1'b0, write_count} != palette_words) begin
          write_issue = 1'b1;
          write_issue_other = 1'b1;
          write_issue_address = {1'b0, write_count};
          write_issue_data = palette_word_fixed;
        end
      end

      default: begin
      end
    endcase
  end

  // state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      current <= 1'b0;
      list_length <= '0;
      snapshot_length <= '0;
      save_pending <= 1'b0;
    end else begin
      unique case (state)
        STATE_IDLE: begin
          if (build_take) begin
            unique case (build_elem_kind)
              BUILD_CTU_START: state <= STATE_CTU_SAVE;
              BUILD_PAIR,
              BUILD_SINGLE: state <= STATE_APPEND;
              BUILD_HEADER: state <= STATE_FLAGS;
              default: state <= STATE_IDLE;
            endcase
          end
        end

        STATE_CTU_SAVE: begin
          if (~save_pending) begin
            state <= STATE_CTU_RESET;
          end else if (copy_count[6] & read_idle) begin
            snapshot_length <= list_length;
            save_pending <= 1'b0;
            state <= STATE_CTU_RESET;
          end
        end

        STATE_CTU_RESET: begin
          if (ctu_reset) begin
            list_length <= '0;
          end
          state <= STATE_CTU_RESTORE;
        end

        // the configuration is sampled here, three cycles after the ctu start was taken,
        // so that a copy made on its picture start has arrived
        STATE_CTU_RESTORE: begin
          if (~restore_active | copy_count[6]) begin
            if (ctu_restore & cfg_wpp) begin
              list_length <= snapshot_length;
            end
            save_pending <= ctu_save & cfg_wpp;
            state <= STATE_IDLE;
          end
        end

        STATE_APPEND: begin
          if (list_length[7]) begin
            state <= STATE_IDLE;
          end else if (~list_length[0]) begin
            list_length <= list_length + (append_pair ? 8'd2 : 8'd1);
            state <= STATE_IDLE;
          end else begin
            state <= STATE_APPEND_MERGE;
          end
        end

        STATE_APPEND_MERGE: begin
          if (word_valid) begin
            list_length <= list_length + 8'd1;
            state <= (append_pair & (list_length != 8'd127)) ? STATE_APPEND_SECOND : STATE_IDLE;
          end
        end

        STATE_APPEND_SECOND: begin
          list_length <= list_length + 8'd1;
          state <= STATE_IDLE;
        end

        STATE_FLAGS: begin
          if (build_elem_valid & (build_elem_kind != BUILD_REUSE)) begin
            state <= STATE_COUNT;
          end
        end

        STATE_COUNT: begin
          if (~flags_busy) begin
            state <= STATE_SIZE;
          end
        end

        STATE_SIZE: begin
          if (~palette_size_valid) begin
            state <= STATE_WAIT_PALETTE;
          end
        end

        STATE_WAIT_PALETTE: begin
          if (~palette_valid) begin
            state <= STATE_READ;
          end
        end

        STATE_READ: begin
          if (read_done) begin
            state <= STATE_WRITE;
          end
        end

        STATE_WRITE: begin
          if ({1'b0, write_count} == palette_words) begin
            list_length <= new_length;
            current <= ~current;
            state <= STATE_IDLE;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // elements taken
  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) & build_take) begin
      ctu_reset <= build_elem_data[44];
      ctu_restore <= build_elem_data[43];
      ctu_save <= build_elem_data[42];
      append_pair <= build_elem_kind == BUILD_PAIR;
      append_first <= build_elem_data[29:0];
      append_second <= build_elem_data[59:30];
    end
    if ((state == STATE_IDLE) & build_take & (build_elem_kind == BUILD_HEADER)) begin
      num_new <= build_elem_data[49:44];
    end
  end

  // copy counter of the snapshot save and restore
  always_ff @(posedge clk) begin
    if (reset | (state == STATE_IDLE) | (state == STATE_CTU_RESET)) begin
      copy_count <= '0;
    end else if (read_issue & (state == STATE_CTU_SAVE)) begin
      copy_count <= copy_count + 7'd1;
    end else if (snapshot_rotate) begin
      copy_count <= copy_count + 7'd1;
    end
  end

  // reuse flags
  always_ff @(posedge clk) begin
    if (reset) begin
      mask_valid <= 1'b0;
      count_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      mask_valid <= (state == STATE_FLAGS) & build_take;
      count_valid <= mask_valid;
      total_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_FLAGS) & build_take) begin
      mask_word <= build_elem_data[59:58];
      mask_flags <= build_elem_data[31:0];
    end
    if (mask_valid) begin
      count_flags <= mask_flags & in_list;
    end
    if (count_valid) begin
      total_count <= popcount32(count_flags);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) & build_take & (build_elem_kind == BUILD_HEADER)) begin
      flags <= '0;
    end else if (mask_valid) begin
      // one constant slice per word, because yosys writes a variable-base slice back as a
      // part-select with a negative base, which verilator reads as base zero
      for (int w = 0; w < 4; w++) begin
        if (mask_word == 2'(w)) begin
          flags[32*w +: 32] <= mask_flags & in_list;
        end
      end
    end else if ((state == STATE_READ) & word_valid) begin
      flags <= flags >> 2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | ((state == STATE_IDLE) & build_take & (build_elem_kind == BUILD_HEADER))) begin
      reuse_total <= '0;
    end else if (total_valid) begin
      reuse_total <= reuse_total + {2'd0, total_count};
    end
  end

  // palette size, once the flags are counted
  always_ff @(posedge clk) begin
    if (reset) begin
      palette_size_valid <= 1'b0;
    end else if ((state == STATE_SIZE) & ~palette_size_valid) begin
      palette_size_valid <= 1'b1;
    end else if (palette_size_ready) begin
      palette_size_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_SIZE) & ~palette_size_valid) begin
      palette_length <= (palette_sum > 8'd63) ? 7'd63 : palette_sum[6:0];
      reuse_kept <= (reuse_total > 8'd63) ? 6'd63 : reuse_total[5:0];
      unused_count <= list_length - reuse_total;
    end
    if (place_start) begin
      new_length <= (new_length_sum > 8'd128) ? 8'd128 : new_length_sum;
    end
  end

  // read pass
  always_ff @(posedge clk) begin
    if (reset) begin
      values_done <= 1'b0;
      pending_valid <= 1'b0;
      steal_first <= 1'b0;
      boundary_valid <= 1'b0;
    end else if (place_start) begin
      values_done <= 1'b0;
      pending_valid <= 1'b0;
      steal_first <= palette_length[0];
      boundary_valid <= 1'b0;
    end else if (state == STATE_READ) begin
      if (build_take & (build_elem_kind == BUILD_END)) begin
        values_done <= 1'b1;
      end
      if (word_valid) begin
        pending_valid <= pending_valid_next;
        if (steal) begin
          steal_first <= 1'b0;
          boundary_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (place_start) begin
      read_next <= '0;
      read_words <= list_length[7:1] + {6'd0, list_length[0]};
      process_word <= '0;
      write_word <= {1'b0, palette_words[5:0]};
    end else if (state == STATE_READ) begin
      if (read_issue) begin
        read_next <= read_next + 7'd1;
      end
      if (word_valid) begin
        process_word <= process_word + 7'd1;
        pending <= pending_next;
        if (steal) begin
          boundary <= unused_a;
        end
      end
      if (write_issue) begin
        write_word <= write_word + 7'd1;
      end
    end
  end

  // new values, registered with their positions ahead of the palette write
  assign value_take = (state == STATE_READ) & build_take & (build_elem_kind == BUILD_VALUES);

  always_ff @(posedge clk) begin
    if (reset) begin
      value_valid <= 1'b0;
    end else if (value_take) begin
      value_valid <= 1'b1;
    end else if (value_write) begin
      value_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (value_take) begin
      value_component <= build_elem_data[49:48];
      value_phase <= value_slot[1:0];
      value_hits <= {59'd0, value_mask} << value_slot;
      value_data <= build_elem_data[39:0];
    end
  end

  // palette list write
  always_ff @(posedge clk) begin
    if (read_done & (state == STATE_READ)) begin
      write_select <= 32'd1;
      write_count <= '0;
    end else if ((state == STATE_WRITE) & write_issue) begin
      write_select <= {write_select[30:0], 1'b0};
      write_count <= write_count + 6'd1;
    end
  end

  // palette to the lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      palette_valid <= 1'b0;
    end else if (read_done & (state == STATE_READ)) begin
      palette_valid <= 1'b1;
    end else if (palette_ready) begin
      palette_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done & (state == STATE_READ)) begin
      palette_count <= palette_length;
    end
  end

  // errors
  always_ff @(posedge clk) begin
    if (reset) begin
      error_palette <= 1'b0;
      error_reuse <= 1'b0;
    end else begin
      error_palette <= (state == STATE_SIZE) & ~palette_size_valid & (palette_sum > 8'd63);
      error_reuse <= (mask_valid & (beyond_list != 32'd0)) | append_overflow;
    end
  end

  // a read and a write never meet on one word of one macro
  for (genvar i = 0; i < 2; i++) begin : g_port_check
    assert property (@(posedge clk) disable iff (reset)
      !(list_read_enable[i] & list_write_enable[i] & (list_read_address == list_write_address)));
  end

endmodule
