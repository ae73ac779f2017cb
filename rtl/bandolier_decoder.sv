module bandolier_decoder (
  input  logic         clk,
  input  logic         reset,

  input  logic         map_elem_valid,
  output logic         map_elem_ready,
  input  logic [1:0]   map_elem_kind,
  input  logic [59:0]  map_elem_data,
  input  logic [6:0]   map_elem_ctu_x,
  input  logic [6:0]   map_elem_ctu_y,

  input  logic         palette_size_valid,
  output logic         palette_size_ready,
  input  logic [6:0]   palette_size,

  output logic         map_valid,
  input  logic         map_ready,
  output logic [12:0]  map_x,
  output logic [12:0]  map_y,
  output logic [1:0]   map_size,
  output logic         map_vertical,
  input  logic         map_read_enable,
  input  logic [7:0]   map_read_address,
  output logic [31:0]  map_index_data,
  output logic [119:0] map_escape_data,
  input  logic         map_release,

  output logic         error_run,
  output logic         error_index,
  output logic         error_escape,
  output logic         error_element
);

  localparam logic [1:0] ELEMENT_HEADER = 2'd0;
  localparam logic [1:0] ELEMENT_RUN    = 2'd1;
  localparam logic [1:0] ELEMENT_ESCAPE = 2'd2;
  localparam logic [1:0] ELEMENT_END    = 2'd3;

  localparam int QUEUE_DEPTH = 8;

  typedef enum logic [2:0] {
    DECODE_IDLE,
    DECODE_SIZE,
    DECODE_RUNS,
    DECODE_ESCAPES,
    DECODE_FINISH
  } decode_state_t;

  typedef enum logic [2:0] {
    PLACE_OFF,
    PLACE_GROUP,
    PLACE_CAPTURE,
    PLACE_MERGE,
    PLACE_DRAIN
  } place_state_t;

  function automatic logic [7:0] group_address(input logic [1:0] size, input logic [4:0] line,
                                               input logic [2:0] group);
    case (size)
      2'd0:    return {4'd0, line[2:0], group[0]};
      2'd1:    return {2'd0, line[3:0], group[1:0]};
      default: return {line, group};
    endcase
  endfunction

  function automatic logic [3:0] qp_period(input logic [5:0] qp);
    logic [3:0] period;
    period = 4'd0;
    for (int i = 1; i <= 10; i++) begin
      if (qp >= 6'(6 * i)) begin
        period = 4'(i);
      end
    end
    return period;
  endfunction

  function automatic logic [2:0] qp_phase(input logic [5:0] qp);
    return 3'(qp - 6'(6 * qp_period(qp)));
  endfunction

  // lowest set bit, isolated and encoded so that the search stays shallow
  function automatic logic [4:0] lowest_line(input logic [31:0] bits);
    logic [31:0] lowest;
    logic [4:0]  index;
    lowest = bits & (~bits + 32'd1);
    index = 5'd0;
    for (int b = 0; b < 5; b++) begin
      for (int l = 0; l < 32; l++) begin
        if (((l >> b) & 1) == 1) begin
          index[b] = index[b] | lowest[l];
        end
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] lowest_quad(input logic [7:0] bits);
    logic [7:0] lowest;
    logic [2:0] index;
    lowest = bits & (~bits + 8'd1);
    index = 3'd0;
    for (int b = 0; b < 3; b++) begin
      for (int q = 0; q < 8; q++) begin
        if (((q >> b) & 1) == 1) begin
          index[b] = index[b] | lowest[q];
        end
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  decode_state_t decode_state_q;
  place_state_t  place_state_q;

  logic          element_take;
  logic          is_header;
  logic          is_run;
  logic          is_escape;
  logic          is_end;

  assign is_header = map_elem_kind == ELEMENT_HEADER;
  assign is_run = map_elem_kind == ELEMENT_RUN;
  assign is_escape = map_elem_kind == ELEMENT_ESCAPE;
  assign is_end = map_elem_kind == ELEMENT_END;

  // buffer ownership
  logic        decode_buffer_q;
  logic        lane_buffer_q;
  logic [1:0]  buffer_busy_q;
  logic [1:0]  buffer_complete_q;
  logic [1:0][12:0] buffer_x_q;
  logic [1:0][12:0] buffer_y_q;
  logic [1:0][1:0]  buffer_size_q;
  logic [1:0]       buffer_vertical_q;
  logic        header_take;
  logic        map_done;

  assign header_take = element_take && is_header && decode_state_q == DECODE_IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_buffer_q <= 1'b0;
      lane_buffer_q <= 1'b0;
      buffer_busy_q <= 2'b00;
      buffer_complete_q <= 2'b00;
    end else begin
      if (header_take) begin
        buffer_busy_q[decode_buffer_q] <= 1'b1;
      end
      if (map_done) begin
        buffer_complete_q[decode_buffer_q] <= 1'b1;
        decode_buffer_q <= !decode_buffer_q;
      end
      if (map_valid && map_ready) begin
        buffer_complete_q[lane_buffer_q] <= 1'b0;
      end
      if (map_release) begin
        buffer_busy_q[lane_buffer_q] <= 1'b0;
        lane_buffer_q <= !lane_buffer_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      buffer_x_q[decode_buffer_q] <= {map_elem_ctu_x, map_elem_data[59:57], 3'd0};
      buffer_y_q[decode_buffer_q] <= {map_elem_ctu_y, map_elem_data[56:54], 3'd0};
      buffer_size_q[decode_buffer_q] <= (map_elem_data[53:52] == 2'd3) ? 2'd2 : map_elem_data[53:52];
      buffer_vertical_q[decode_buffer_q] <= map_elem_data[51];
    end
  end

  assign map_valid = buffer_complete_q[lane_buffer_q];
  assign map_x = buffer_x_q[lane_buffer_q];
  assign map_y = buffer_y_q[lane_buffer_q];
  assign map_size = buffer_size_q[lane_buffer_q];
  assign map_vertical = buffer_vertical_q[lane_buffer_q];

  // CU parameters
  logic [1:0] cu_size_q;
  logic       cu_escape_present_q;
  logic [6:0] cu_count_q;
  logic [2:0][2:0] escape_phase_q;
  logic [2:0][3:0] escape_shift_q;
  logic       zero_escape_q;
  logic [5:0] zero_index_q;
  logic       zero_error_q;

  always_ff @(posedge clk) begin
    if (header_take) begin
      cu_size_q <= (map_elem_data[53:52] == 2'd3) ? 2'd2 : map_elem_data[53:52];
      cu_escape_present_q <= map_elem_data[50];
      escape_phase_q[0] <= qp_phase(map_elem_data[40:35]);
      escape_phase_q[1] <= qp_phase(map_elem_data[34:29]);
      escape_phase_q[2] <= qp_phase(map_elem_data[28:23]);
      escape_shift_q[0] <= qp_period(map_elem_data[40:35]);
      escape_shift_q[1] <= qp_period(map_elem_data[34:29]);
      escape_shift_q[2] <= qp_period(map_elem_data[28:23]);
    end
  end

  always_ff @(posedge clk) begin
    if (palette_size_valid && palette_size_ready) begin
      cu_count_q <= palette_size;
    end
  end

  assign palette_size_ready = decode_state_q == DECODE_SIZE;

  // run position in scan-line coordinates
  logic [10:0] position_q;
  logic [4:0]  position_line;
  logic [2:0]  position_quad;
  logic [1:0]  position_offset;
  logic        position_odd;
  logic [2:0]  group_mask;
  logic [2:0]  position_group;
  logic        map_full;
  logic        map_full_next;

  always_comb begin
    case (cu_size_q)
      2'd0: begin
        position_line = {2'd0, position_q[5:3]};
        position_quad = {2'd0, position_q[2]};
        group_mask = 3'd1;
        map_full = position_q[6];
      end
      2'd1: begin
        position_line = {1'd0, position_q[7:4]};
        position_quad = {1'd0, position_q[3:2]};
        group_mask = 3'd3;
        map_full = position_q[8];
      end
      default: begin
        position_line = position_q[9:5];
        position_quad = position_q[4:2];
        group_mask = 3'd7;
        map_full = position_q[10];
      end
    endcase
  end

  assign position_offset = position_q[1:0];
  assign position_odd = position_line[0];
  assign position_group = position_odd ? (group_mask ^ position_quad) : position_quad;

  // current run
  logic        run_active_q;
  logic        run_copy_above_q;
  logic        run_fill_q;
  logic [5:0]  run_index_q;
  logic        run_escape_q;
  logic [10:0] run_remaining_q;

  // one segment a cycle: the part of the run that falls into the current scan group
  logic [2:0]  segment_room;
  logic [2:0]  segment_take;
  logic [3:0]  segment_end;
  logic [3:0]  traverse_mask;
  logic [3:0]  lane_mask;
  logic [10:0] position_after;
  logic        quad_done;
  logic        run_finishing;
  logic        run_slot_free;

  assign segment_room = 3'd4 - {1'b0, position_offset};

  always_comb begin
    if (!run_active_q || map_full) begin
      segment_take = 3'd0;
    end else if (run_remaining_q < {8'd0, segment_room}) begin
      segment_take = run_remaining_q[2:0];
    end else begin
      segment_take = segment_room;
    end
  end

  assign segment_end = {2'd0, position_offset} + {1'b0, segment_take};

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      traverse_mask[t] = (4'(t) >= {2'd0, position_offset}) && (4'(t) < segment_end);
    end
    for (int j = 0; j < 4; j++) begin
      lane_mask[j] = position_odd ? traverse_mask[3 - j] : traverse_mask[j];
    end
  end

  assign position_after = position_q + {8'd0, segment_take};

  always_comb begin
    case (cu_size_q)
      2'd0:    map_full_next = position_after[6];
      2'd1:    map_full_next = position_after[8];
      default: map_full_next = position_after[10];
    endcase
  end

  assign quad_done = segment_take != 3'd0 && position_after[1:0] == 2'd0;
  assign run_finishing = run_active_q && (map_full || run_remaining_q == {8'd0, segment_take});
  assign run_slot_free = !run_active_q || run_finishing;

  // previous scan line, {escape, index} per position
  logic [7:0][3:0][6:0] line_entry_q;
  logic [6:0] quad_value [4];
  logic [3:0] quad_flags;
  logic       above_first_line;

  // a copy-above run that starts in the first scan line is taken as a copy-index run of index 0
  assign above_first_line = run_active_q && run_copy_above_q && position_line == 5'd0 && !map_full;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (!lane_mask[j]) begin
        quad_value[j] = line_entry_q[position_group][j];
      end else if (above_first_line) begin
        quad_value[j] = {zero_escape_q, zero_index_q};
      end else if (run_copy_above_q) begin
        quad_value[j] = line_entry_q[position_group][j];
      end else begin
        quad_value[j] = {run_escape_q, run_index_q};
      end
      quad_flags[j] = quad_value[j][6];
    end
  end

  always_ff @(posedge clk) begin
    if (segment_take != 3'd0) begin
      for (int j = 0; j < 4; j++) begin
        line_entry_q[position_group][j] <= quad_value[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || header_take) begin
      position_q <= 11'd0;
    end else begin
      position_q <= position_after;
    end
  end

  // run intake and index check
  logic        run_take;
  logic        fill_start;
  logic [5:0]  check_index;
  logic        check_escape;
  logic        check_in_range;
  logic [5:0]  clean_index;
  logic        index_error;

  assign run_take = element_take && is_run && decode_state_q == DECODE_RUNS;
  assign fill_start = map_elem_valid && !is_run && decode_state_q == DECODE_RUNS && !run_active_q
                      && !map_full;

  assign check_index = map_elem_data[5:0];
  assign check_escape = cu_escape_present_q && {1'b0, check_index} == cu_count_q;
  assign check_in_range = {1'b0, check_index} < cu_count_q;

  always_comb begin
    if (check_escape || check_in_range) begin
      clean_index = check_index;
    end else if (cu_count_q == 7'd0) begin
      clean_index = 6'd63;
    end else begin
      clean_index = cu_count_q[5:0] - 6'd1;
    end
  end

  assign index_error = run_take && !map_elem_data[59] && !check_escape && !check_in_range;

  // index 0 after its check, for the fill of a short map and for copy-above in the first scan line
  always_ff @(posedge clk) begin
    if (palette_size_valid && palette_size_ready) begin
      zero_escape_q <= cu_escape_present_q && palette_size == 7'd0;
      zero_index_q <= (palette_size == 7'd0 && !cu_escape_present_q) ? 6'd63 : 6'd0;
      zero_error_q <= palette_size == 7'd0 && !cu_escape_present_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run_active_q <= 1'b0;
    end else if (run_take || fill_start) begin
      run_active_q <= 1'b1;
    end else if (run_finishing) begin
      run_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (run_take) begin
      run_copy_above_q <= map_elem_data[59];
      run_fill_q <= 1'b0;
      run_index_q <= clean_index;
      run_escape_q <= check_escape;
      run_remaining_q <= {1'b0, map_elem_data[57:48]} + 11'd1;
    end else if (fill_start) begin
      run_copy_above_q <= 1'b0;
      run_fill_q <= 1'b1;
      run_index_q <= zero_index_q;
      run_escape_q <= zero_escape_q;
      run_remaining_q <= 11'd1024;
    end else begin
      if (above_first_line) begin
        run_copy_above_q <= 1'b0;
        run_index_q <= zero_index_q;
        run_escape_q <= zero_escape_q;
      end
      run_remaining_q <= run_remaining_q - {8'd0, segment_take};
    end
  end

  // escapes present in the map, by scan group and by scan line
  logic [31:0][7:0] escape_group_q;
  logic [31:0] escape_line_q;
  logic        escape_any_q;

  always_ff @(posedge clk) begin
    if (reset || header_take) begin
      escape_group_q <= '0;
      escape_line_q <= 32'd0;
      escape_any_q <= 1'b0;
    end else if (quad_done && quad_flags != 4'd0) begin
      escape_group_q[position_line][position_group] <= 1'b1;
      escape_line_q[position_line] <= 1'b1;
      escape_any_q <= 1'b1;
    end
  end

  // escape value intake and dequantizers
  logic        intake_advance;
  logic        intake_take;
  logic        intake_marker;
  logic        intake_drop;
  logic [1:0]  intake_component;
  logic [1:0]  intake_last_component_q;
  logic        intake_valid_q;
  logic        intake_marker_q;
  logic [1:0]  intake_component_q;
  logic [2:0]  intake_count_q;
  logic [3:0][13:0] intake_value_q;
  logic [2:0]  intake_phase_q;
  logic [3:0]  intake_shift_q;
  logic        partial_valid_q;
  logic        partial_marker_q;
  logic [1:0]  partial_component_q;
  logic [2:0]  partial_count_q;
  logic        product_valid_q;
  logic        product_marker_q;
  logic [1:0]  product_component_q;
  logic [2:0]  product_count_q;
  logic        sample_valid_q;
  logic        sample_marker_q;
  logic [1:0]  sample_component_q;
  logic [2:0]  sample_count_q;
  logic [3:0][9:0] sample_value;
  logic [3:0]  queue_count_q;
  logic        queue_room;

  assign queue_room = queue_count_q <= 4'(QUEUE_DEPTH - 4);
  assign intake_advance = !sample_valid_q || queue_room;
  assign intake_component = map_elem_data[59:58];

  // a header or run-free end also closes the escape list, so a missing end element can't hang the CU
  assign intake_take = decode_state_q == DECODE_ESCAPES && map_elem_valid && intake_advance
                       && (is_escape || is_end || is_header);
  assign intake_marker = intake_take && !is_escape;
  assign intake_drop = intake_take && is_escape
                       && (intake_component == 2'd3 || intake_component < intake_last_component_q);

  // a CU that completes on its own may leave extra values in the intake, and they must not reach
  // the next CU's queue
  always_ff @(posedge clk) begin
    if (reset || map_done) begin
      intake_valid_q <= 1'b0;
      partial_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      sample_valid_q <= 1'b0;
    end else if (intake_advance) begin
      intake_valid_q <= intake_take && !intake_drop;
      partial_valid_q <= intake_valid_q;
      product_valid_q <= partial_valid_q;
      sample_valid_q <= product_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || header_take) begin
      intake_last_component_q <= 2'd0;
    end else if (intake_take && is_escape && !intake_drop) begin
      intake_last_component_q <= intake_component;
    end
  end

  always_ff @(posedge clk) begin
    if (intake_advance) begin
      intake_marker_q <= intake_marker;
      intake_component_q <= intake_component;
      intake_count_q <= {1'b0, map_elem_data[57:56]} + 3'd1;
      for (int k = 0; k < 4; k++) begin
        intake_value_q[k] <= map_elem_data[14 * k +: 14];
      end
      intake_phase_q <= escape_phase_q[(intake_component == 2'd3) ? 2'd0 : intake_component];
      intake_shift_q <= escape_shift_q[(intake_component == 2'd3) ? 2'd0 : intake_component];
      partial_marker_q <= intake_marker_q;
      partial_component_q <= intake_component_q;
      partial_count_q <= intake_count_q;
      product_marker_q <= partial_marker_q;
      product_component_q <= partial_component_q;
      product_count_q <= partial_count_q;
      sample_marker_q <= product_marker_q;
      sample_component_q <= product_component_q;
      sample_count_q <= product_count_q;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_dequantizer
    bandolier_dequantizer u_dequantizer (
      .clk    (clk),
      .enable (intake_advance),
      .value  (intake_value_q[k]),
      .phase  (intake_phase_q),
      .shift  (intake_shift_q),
      .sample (sample_value[k])
    );
  end

  // sample queue, in arrival order
  logic [QUEUE_DEPTH-1:0]      queue_marker_q;
  logic [QUEUE_DEPTH-1:0][1:0] queue_component_q;
  logic [QUEUE_DEPTH-1:0][9:0] queue_sample_q;
  logic [2:0]                  queue_head_q;
  logic [2:0]                  queue_tail_q;
  logic [2:0]                  queue_pop;
  logic [2:0]                  queue_push;
  logic [3:0]                  head_marker;
  logic [3:0][1:0]             head_component;
  logic [3:0][9:0]             head_sample;
  logic [3:0]                  head_present;

  assign queue_push = (sample_valid_q && intake_advance) ? (sample_marker_q ? 3'd1 : sample_count_q) : 3'd0;

  always_ff @(posedge clk) begin
    if (reset || header_take) begin
      queue_count_q <= 4'd0;
      queue_head_q <= 3'd0;
      queue_tail_q <= 3'd0;
    end else begin
      queue_count_q <= queue_count_q - {1'b0, queue_pop} + {1'b0, queue_push};
      queue_head_q <= queue_head_q + queue_pop;
      queue_tail_q <= queue_tail_q + queue_push;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic [2:0] offset;
      offset = 3'(i) - queue_tail_q;
      if (offset < queue_push) begin
        queue_marker_q[i] <= sample_marker_q;
        queue_component_q[i] <= sample_component_q;
        queue_sample_q[i] <= sample_value[offset[1:0]];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      head_marker[t] = queue_marker_q[queue_head_q + 3'(t)];
      head_component[t] = queue_component_q[queue_head_q + 3'(t)];
      head_sample[t] = queue_sample_q[queue_head_q + 3'(t)];
      head_present[t] = 4'(t) < queue_count_q;
    end
  end

  // escape group search in traverse order
  logic        search_restart;
  logic        search_stop;
  logic        search_active_q;
  logic [4:0]  search_line_q;
  logic [3:0]  search_quad_q;
  logic        next_valid_q;
  logic [7:0]  next_address_q;
  logic        next_odd_q;
  logic        next_take;
  logic        search_step;
  logic [7:0]  search_bits;
  logic [7:0]  search_candidates;
  logic        search_found;
  logic [2:0]  search_quad;
  logic [2:0]  search_group;
  logic [31:0] later_lines;
  logic        later_found;
  logic [4:0]  later_line;

  assign search_step = search_active_q && !next_valid_q && !search_restart;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      if (3'(q) > group_mask) begin
        search_bits[q] = 1'b0;
      end else if (search_line_q[0]) begin
        search_bits[q] = escape_group_q[search_line_q][group_mask ^ 3'(q)];
      end else begin
        search_bits[q] = escape_group_q[search_line_q][q];
      end
      search_candidates[q] = search_bits[q] && 4'(q) >= search_quad_q;
    end
    for (int l = 0; l < 32; l++) begin
      later_lines[l] = escape_line_q[l] && 5'(l) > search_line_q;
    end
  end

  assign search_found = search_candidates != 8'd0;
  assign search_quad = lowest_quad(search_candidates);
  assign later_found = later_lines != 32'd0;
  assign later_line = lowest_line(later_lines);

  assign search_group = search_line_q[0] ? (group_mask ^ search_quad) : search_quad;

  always_ff @(posedge clk) begin
    if (reset) begin
      search_active_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else if (search_restart) begin
      search_active_q <= escape_any_q;
      next_valid_q <= 1'b0;
    end else if (search_stop) begin
      search_active_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      if (search_step && !search_found && !later_found) begin
        search_active_q <= 1'b0;
      end
      if (search_step && search_found) begin
        next_valid_q <= 1'b1;
      end else if (next_take) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_restart) begin
      search_line_q <= 5'd0;
      search_quad_q <= 4'd0;
    end else if (search_step) begin
      if (search_found) begin
        search_quad_q <= {1'b0, search_quad} + 4'd1;
      end else begin
        search_line_q <= later_line;
        search_quad_q <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_step && search_found) begin
      next_address_q <= group_address(cu_size_q, search_line_q, search_group);
      next_odd_q <= search_line_q[0];
    end
  end

  // read-modify-write of escape words, one component pass at a time
  logic [1:0]   pass_component_q;
  logic         pass_complete_q;
  logic [7:0]   place_address_q;
  logic         place_odd_q;
  logic [3:0]   place_flags_q;
  logic [2:0]   place_need_q;
  logic [3:0]   place_ok;
  logic [119:0] place_word_q;
  logic [31:0]  index_read_data [2];
  logic [127:0] escape_read_data [2];
  logic [2:0]   place_ready;
  logic         place_other;
  logic         place_write;
  logic         place_missing;
  logic [2:0]   place_used;
  logic [119:0] place_merged;
  logic         escape_write_q;
  logic         drain_marker;
  logic         drain_extra;
  logic         drain_next_pass;
  logic         pass_start;
  logic         pass_finish;
  logic         plain_done;
  logic         escapes_done;
  logic         intake_leftover;
  logic         escapes_waiting;

  // samples of this pass at the head of the queue, and whether something else follows them
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      place_ok[t] = head_present[t] && !head_marker[t] && head_component[t] == pass_component_q;
    end
    if (!place_ok[0]) begin
      place_ready = 3'd0;
    end else if (!place_ok[1]) begin
      place_ready = 3'd1;
    end else if (!place_ok[2]) begin
      place_ready = 3'd2;
    end else if (!place_ok[3]) begin
      place_ready = 3'd3;
    end else begin
      place_ready = 3'd4;
    end
    place_other = 1'b0;
    for (int t = 0; t < 4; t++) begin
      if (3'(t) == place_ready && head_present[t]) begin
        place_other = 1'b1;
      end
    end
  end

  assign place_missing = place_ready < place_need_q && place_other;
  assign place_write = place_state_q == PLACE_MERGE && (place_ready >= place_need_q || place_other);
  assign place_used = place_missing ? place_ready : place_need_q;

  // The j-th escape position in traverse order takes the j-th sample. A rank is always below the
  // group's need, so a rank below the ready count also covers a pass that ends on a missing value.
  always_comb begin
    logic [1:0] rank;
    for (int j = 0; j < 4; j++) begin
      rank = 2'd0;
      for (int i = 0; i < 4; i++) begin
        if (place_flags_q[i] && (place_odd_q ? i > j : i < j)) begin
          rank = rank + 2'd1;
        end
      end
      for (int c = 0; c < 3; c++) begin
        if (2'(c) != pass_component_q || !place_flags_q[j]) begin
          place_merged[30 * j + 10 * c +: 10] = (pass_component_q == 2'd0) ? 10'd0
                                                : place_word_q[30 * j + 10 * c +: 10];
        end else if ({1'b0, rank} < place_ready) begin
          place_merged[30 * j + 10 * c +: 10] = head_sample[rank];
        end else begin
          place_merged[30 * j + 10 * c +: 10] = 10'd0;
        end
      end
    end
  end

  assign drain_marker = place_state_q == PLACE_DRAIN && head_present[0] && head_marker[0];
  assign drain_extra = place_state_q == PLACE_DRAIN && head_present[0] && !head_marker[0]
                       && head_component[0] == pass_component_q;
  assign drain_next_pass = place_state_q == PLACE_DRAIN && head_present[0] && !head_marker[0]
                           && head_component[0] != pass_component_q;
  assign pass_start = decode_state_q == DECODE_RUNS && map_full && !run_active_q;
  assign pass_finish = place_state_q == PLACE_GROUP && !next_valid_q && !search_active_q;
  assign search_restart = pass_start || drain_next_pass;

  // a missing value ends its pass, so the search stops there
  assign search_stop = place_write && place_missing;
  // in the Cb and Cr passes the read waits for the escape buffer port while a write is pending
  assign next_take = place_state_q == PLACE_GROUP && next_valid_q
                     && !(escape_write_q && pass_component_q != 2'd0);
  // The end element comes only when the next group starts, so a CU does not wait for it. A map
  // without escapes is done when it is full, and one with escapes when the Cr pass has placed every
  // escape position (a short Y or Cb pass was already closed by the next component). The marker
  // still closes a short map or a short Cr list.
  assign plain_done = pass_start && !escape_any_q;
  assign escapes_done = pass_finish && pass_component_q == 2'd2;
  assign map_done = drain_marker || plain_done || escapes_done;

  // placement that can't go on without further escape values
  assign escapes_waiting = !(intake_valid_q || partial_valid_q || product_valid_q || sample_valid_q)
                           && (place_state_q == PLACE_MERGE && !place_write
                               || place_state_q == PLACE_DRAIN && !head_present[0]);

  // values still in the intake when the Cr pass is done are extra
  assign intake_leftover = intake_valid_q && !intake_marker_q
                           || partial_valid_q && !partial_marker_q
                           || product_valid_q && !product_marker_q
                           || sample_valid_q && !sample_marker_q
                           || head_present[0] && !head_marker[0]
                           || intake_take && is_escape;

  always_comb begin
    if (place_write) begin
      queue_pop = place_used;
    end else if (drain_marker || drain_extra) begin
      queue_pop = 3'd1;
    end else begin
      queue_pop = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      place_state_q <= PLACE_OFF;
    end else begin
      case (place_state_q)
        PLACE_GROUP: begin
          if (next_take) begin
            place_state_q <= PLACE_CAPTURE;
          end else if (escapes_done) begin
            place_state_q <= PLACE_OFF;
          end else if (pass_finish) begin
            place_state_q <= PLACE_DRAIN;
          end
        end
        PLACE_CAPTURE: begin
          place_state_q <= PLACE_MERGE;
        end
        PLACE_MERGE: begin
          if (place_write) begin
            place_state_q <= place_missing ? PLACE_DRAIN : PLACE_GROUP;
          end
        end
        PLACE_DRAIN: begin
          if (drain_marker) begin
            place_state_q <= PLACE_OFF;
          end else if (drain_next_pass) begin
            place_state_q <= PLACE_GROUP;
          end
        end
        default: begin
          if (pass_start && escape_any_q) begin
            place_state_q <= PLACE_GROUP;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_component_q <= 2'd0;
      pass_complete_q <= 1'b0;
    end else if (drain_next_pass) begin
      pass_component_q <= head_component[0];
      pass_complete_q <= 1'b0;
    end else if (pass_finish) begin
      pass_complete_q <= 1'b1;
    end
  end

  // The merged word goes back into the capture register and is written a cycle later, straight
  // from flops. The next capture and the next address come after that write.
  always_ff @(posedge clk) begin
    if (reset) begin
      escape_write_q <= 1'b0;
    end else begin
      escape_write_q <= place_write;
    end
  end

  always_ff @(posedge clk) begin
    if (next_take) begin
      place_address_q <= next_address_q;
      place_odd_q <= next_odd_q;
    end
  end

  always_ff @(posedge clk) begin
    if (place_state_q == PLACE_CAPTURE) begin
      place_flags_q <= index_read_data[decode_buffer_q][27:24];
      place_need_q <= count_ones(index_read_data[decode_buffer_q][27:24]);
    end
  end

  always_ff @(posedge clk) begin
    if (place_state_q == PLACE_CAPTURE) begin
      place_word_q <= escape_read_data[decode_buffer_q][119:0];
    end else if (place_write) begin
      place_word_q <= place_merged;
    end
  end

  // decoder state
  always_ff @(posedge clk) begin
    if (reset) begin
      decode_state_q <= DECODE_IDLE;
    end else begin
      case (decode_state_q)
        DECODE_IDLE: begin
          if (header_take) begin
            decode_state_q <= DECODE_SIZE;
          end
        end
        DECODE_SIZE: begin
          if (palette_size_valid) begin
            decode_state_q <= DECODE_RUNS;
          end
        end
        DECODE_RUNS: begin
          if (plain_done) begin
            decode_state_q <= DECODE_IDLE;
          end else if (pass_start) begin
            decode_state_q <= DECODE_ESCAPES;
          end
        end
        DECODE_ESCAPES: begin
          if (escapes_done) begin
            decode_state_q <= DECODE_IDLE;
          end else if (intake_marker) begin
            decode_state_q <= DECODE_FINISH;
          end
        end
        default: begin
          if (map_done) begin
            decode_state_q <= DECODE_IDLE;
          end
        end
      endcase
    end
  end

  // elements: headers wait for a free buffer, escape values for room in the intake. Runs and escape
  // values of a CU that completed on its own are dropped in the idle state.
  // A run behind a full map waits until the escape values ahead of it are placed. It is then either
  // after a complete map (idle state) or out of place among the escape values, whatever the timing.
  always_comb begin
    case (decode_state_q)
      DECODE_IDLE:    map_elem_ready = !is_header || !buffer_busy_q[decode_buffer_q];
      DECODE_RUNS:    map_elem_ready = is_run && run_slot_free && !map_full_next;
      DECODE_ESCAPES: map_elem_ready = is_run ? escapes_waiting : intake_advance && !is_header;
      default:        map_elem_ready = 1'b0;
    endcase
  end

  assign element_take = map_elem_valid && map_elem_ready;

  // buffer ports
  logic         decode_index_enable;
  logic         decode_index_write;
  logic [7:0]   decode_index_address;
  logic [31:0]  decode_index_data;
  logic         decode_escape_enable;
  logic         decode_escape_write;
  logic [7:0]   decode_escape_address;
  logic [127:0] decode_escape_data;
  logic [7:0]   quad_address;

  assign quad_address = group_address(cu_size_q, position_line, position_group);

  always_comb begin
    decode_index_data = {4'd0, quad_flags, quad_value[3][5:0], quad_value[2][5:0], quad_value[1][5:0],
                         quad_value[0][5:0]};
    decode_escape_data = {8'd0, place_word_q};
    if (quad_done) begin
      decode_index_enable = 1'b1;
      decode_index_write = 1'b1;
      decode_index_address = quad_address;
      decode_escape_enable = quad_flags != 4'd0;
      decode_escape_write = 1'b1;
      decode_escape_address = quad_address;
      decode_escape_data = 128'd0;
    end else begin
      decode_index_enable = next_take;
      decode_index_write = 1'b0;
      decode_index_address = next_address_q;
      decode_escape_enable = next_take && pass_component_q != 2'd0 || escape_write_q;
      decode_escape_write = escape_write_q;
      decode_escape_address = escape_write_q ? place_address_q : next_address_q;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_index
    logic lane_access;
    logic decode_access;

    assign lane_access = map_read_enable && lane_buffer_q == 1'(b);
    assign decode_access = decode_index_enable && decode_buffer_q == 1'(b);

    bandolier_sram_256x32 u_sram (
      .clk          (clk),
      .enable       (lane_access || decode_access),
      .write_enable (decode_access && decode_index_write),
      .address      (lane_access ? map_read_address : decode_index_address),
      .write_data   (decode_index_data),
      .read_data    (index_read_data[b])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : g_escape
    logic lane_access;
    logic decode_access;

    assign lane_access = map_read_enable && lane_buffer_q == 1'(b);
    assign decode_access = decode_escape_enable && decode_buffer_q == 1'(b);

    bandolier_sram_256x128 u_sram (
      .clk          (clk),
      .enable       (lane_access || decode_access),
      .write_enable (decode_access && decode_escape_write),
      .address      (lane_access ? map_read_address : decode_escape_address),
      .write_data   (decode_escape_data),
      .read_data    (escape_read_data[b])
    );
  end

  assign map_index_data = index_read_data[lane_buffer_q];
  assign map_escape_data = escape_read_data[lane_buffer_q][119:0];

  // error pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      error_run <= 1'b0;
      error_index <= 1'b0;
      error_escape <= 1'b0;
      error_element <= 1'b0;
    end else begin
      error_run <= fill_start
                   || above_first_line
                   || run_active_q && map_full && !run_fill_q
                   || element_take && is_run && decode_state_q == DECODE_IDLE;
      error_index <= index_error || (fill_start || above_first_line) && zero_error_q;
      error_escape <= intake_drop
                      || element_take && is_escape && decode_state_q == DECODE_IDLE
                      || escapes_done && intake_leftover
                      || place_write && place_missing
                      || drain_extra
                      || drain_marker && escape_any_q && !(pass_component_q == 2'd2 && pass_complete_q)
                      || drain_next_pass && escape_any_q
                         && (!pass_complete_q || head_component[0] != pass_component_q + 2'd1);
      error_element <= element_take && is_run && decode_state_q == DECODE_ESCAPES;
    end
  end

  // the previous CU's intake is empty when the next header is taken
  intake_empty: assert property (@(posedge clk) disable iff (reset)
    header_take |-> !(intake_valid_q || partial_valid_q || product_valid_q || sample_valid_q));

endmodule
