module bandolier_lanes #(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          reset,

  input  logic          map_valid,
  output logic          map_ready,
  input  logic [12:0]   map_x,
  input  logic [12:0]   map_y,
  input  logic [1:0]    map_size,
  input  logic          map_vertical,
  output logic          map_read_enable,
  output logic [7:0]    map_read_address,
  input  logic [31:0]   map_index_data,
  input  logic [119:0]  map_escape_data,
  output logic          map_release,

  input  logic          palette_valid,
  output logic          palette_ready,
  input  logic [1889:0] palette_entries,
  input  logic [6:0]    palette_count,

  output logic          pal_group_valid,
  input  logic          pal_group_ready,
  output logic [119:0]  pal_group_data,
  output logic [12:0]   pal_group_x,
  output logic [12:0]   pal_group_y,
  output logic          pal_group_last
);

  // three lanes straddle two scan groups, and a third fetch entry keeps their reads going
  localparam int FETCH_DEPTH = (LANES == 3) ? 3 : 2;

  function automatic logic [7:0] final_group(input logic [1:0] size);
    case (size)
      2'd0:    return 8'd15;
      2'd1:    return 8'd63;
      default: return 8'd255;
    endcase
  endfunction

  logic unused_palette_count;

  assign unused_palette_count = ^palette_count;

  // CU start
  logic       start;
  logic       read_active_q;
  logic       read_landing_q;
  logic       read_last_q;
  logic [1:0] fetch_count_q;
  logic [1:0] descriptor_count_q;

  // the palette is replaced only when every lookup of the previous CU is done
  assign start = map_valid && palette_valid && !read_active_q && !read_landing_q && fetch_count_q == 2'd0
                 && descriptor_count_q != 2'd2;
  assign map_ready = start;
  assign palette_ready = start;

  logic [62:0][29:0] palette_q;

  always_ff @(posedge clk) begin
    if (start) begin
      palette_q <= palette_entries;
    end
  end

  // buffer reads
  logic       read_vertical_q;
  logic [1:0] read_size_q;
  logic [7:0] read_group_q;
  logic       read_final;
  logic       fetch_pop;
  logic [2:0] fetch_after;

  assign read_final = read_group_q == final_group(read_size_q);
  assign fetch_after = {1'b0, fetch_count_q} + {2'd0, read_landing_q} - {2'd0, fetch_pop};
  assign map_read_enable = read_active_q && fetch_after < 3'(FETCH_DEPTH);

  // a vertical CU is read in 4x4 blocks, four scan groups (columns) of one block in a row
  always_comb begin
    if (!read_vertical_q) begin
      map_read_address = read_group_q;
    end else begin
      case (read_size_q)
        2'd0:    map_read_address = {4'd0, read_group_q[2], read_group_q[1:0], read_group_q[3]};
        2'd1:    map_read_address = {2'd0, read_group_q[3:2], read_group_q[1:0], read_group_q[5:4]};
        default: map_read_address = {read_group_q[4:2], read_group_q[1:0], read_group_q[7:5]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active_q <= 1'b0;
      read_landing_q <= 1'b0;
      read_last_q <= 1'b0;
    end else begin
      if (start) begin
        read_active_q <= 1'b1;
      end else if (map_read_enable && read_final) begin
        read_active_q <= 1'b0;
      end
      read_landing_q <= map_read_enable;
      read_last_q <= map_read_enable && read_final;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_group_q <= 8'd0;
      read_size_q <= map_size;
      read_vertical_q <= map_vertical;
    end else if (map_read_enable) begin
      read_group_q <= read_group_q + 8'd1;
    end
  end

  assign map_release = read_landing_q && read_last_q;

  // fetch buffer behind the macro read
  // Each position's index is kept decoded to one hot, so that the lookup stage holds only the
  // AND-OR of the palette. An escape or index 63 selects no entry.
  logic [FETCH_DEPTH-1:0][31:0]  fetch_index_q;
  logic [FETCH_DEPTH-1:0][119:0] fetch_escape_q;
  logic [FETCH_DEPTH-1:0][3:0][62:0] fetch_select_q;
  logic [3:0][62:0] landing_select;
  logic [1:0]   fetch_kept;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < 63; e++) begin
        landing_select[p][e] = !map_index_data[24 + p] && map_index_data[6 * p +: 6] == 6'(e);
      end
    end
  end

  assign fetch_kept = fetch_count_q - {1'b0, fetch_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_count_q <= 2'd0;
    end else begin
      fetch_count_q <= fetch_kept + {1'b0, read_landing_q};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < FETCH_DEPTH; e++) begin
      if (read_landing_q && 2'(e) == fetch_kept) begin
        fetch_index_q[e] <= map_index_data;
        fetch_escape_q[e] <= map_escape_data;
        fetch_select_q[e] <= landing_select;
      end else if (fetch_pop && e + 1 < FETCH_DEPTH) begin
        fetch_index_q[e] <= fetch_index_q[e + 1];
        fetch_escape_q[e] <= fetch_escape_q[e + 1];
        fetch_select_q[e] <= fetch_select_q[e + 1];
      end
    end
  end

  // lane window over the fetched scan groups
  logic [1:0]  phase;
  logic [3:0]  window_pixels;
  logic [2:0]  lane_take;
  logic        lookup_advance;
  logic        lookup_valid_q;
  logic        lookup_vertical_q;
  logic [2:0]  lookup_count_q;
  logic [LANES-1:0][29:0] lookup_pixel_q;
  logic        lookup_consumed;

  assign window_pixels = {fetch_count_q, 2'b00} - {2'd0, phase};
  assign lane_take = (window_pixels < 4'(LANES)) ? window_pixels[2:0] : 3'(LANES);
  assign lookup_advance = !lookup_valid_q || lookup_consumed;
  assign fetch_pop = lookup_advance && {1'b0, phase} + lane_take >= 3'd4;

  if (LANES == 4) begin : g_phase_fixed
    assign phase = 2'd0;
  end else begin : g_phase
    logic [1:0] phase_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        phase_q <= 2'd0;
      end else if (lookup_advance) begin
        phase_q <= phase_q + lane_take[1:0];
      end
    end

    assign phase = phase_q;
  end

  // each lane ORs its selected entry, or its escape sample
  function automatic logic [29:0] palette_lookup(input logic [62:0][29:0] entries, input logic [62:0] select,
                                                 input logic escape, input logic [29:0] sample);
    logic [29:0] pixel;
    pixel = sample & {30{escape}};
    for (int e = 0; e < 63; e++) begin
      pixel = pixel | (entries[e] & {30{select[e]}});
    end
    return pixel;
  endfunction

  // palette lookup, one read port per lane
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid_q <= 1'b0;
    end else if (lookup_advance) begin
      lookup_valid_q <= lane_take != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_advance) begin
      lookup_vertical_q <= read_vertical_q;
      lookup_count_q <= lane_take;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0]   source;
    logic [31:0]  index_word;
    logic [119:0] escape_word;
    logic [62:0]  select;

    assign source = {1'b0, phase} + 3'(lane);
    assign index_word = source[2] ? fetch_index_q[1] : fetch_index_q[0];
    assign escape_word = source[2] ? fetch_escape_q[1] : fetch_escape_q[0];
    assign select = source[2] ? fetch_select_q[1][source[1:0]] : fetch_select_q[0][source[1:0]];

    always_ff @(posedge clk) begin
      if (lookup_advance) begin
        lookup_pixel_q[lane] <= palette_lookup(palette_q, select, index_word[24 + 32'(source[1:0])],
                                               escape_word[30 * source[1:0] +: 30]);
      end
    end
  end

  // lane results in groups of four
  logic [LANES-1:0][29:0] lane_pixel;
  logic                   group_valid;
  logic [3:0][29:0]       group_pixel;
  logic                   group_take;

  assign lane_pixel = lookup_pixel_q;

  if (LANES == 4) begin : g_group_direct
    logic [2:0] unused_count;

    assign unused_count = lookup_count_q;
    assign group_valid = lookup_valid_q;
    assign lookup_consumed = group_take;

    always_comb begin
      for (int j = 0; j < 4; j++) begin
        group_pixel[j] = lane_pixel[j];
      end
    end
  end else begin : g_group_assembly
    logic [1:0]  left_count_q;
    logic [2:0][29:0] left_pixel_q;
    logic [2:0]  total;
    logic [29:0] combined [7];

    assign total = {1'b0, left_count_q} + lookup_count_q;
    assign group_valid = lookup_valid_q && total >= 3'd4;
    assign lookup_consumed = total < 3'd4 || group_take;

    always_comb begin
      for (int j = 0; j < 7; j++) begin
        if (j < int'(left_count_q)) begin
          combined[j] = left_pixel_q[j % 3];
        end else begin
          combined[j] = lane_pixel[(j - int'(left_count_q)) % LANES];
        end
      end
      for (int j = 0; j < 4; j++) begin
        group_pixel[j] = combined[j];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        left_count_q <= 2'd0;
      end else if (lookup_valid_q && lookup_consumed) begin
        left_count_q <= (total >= 3'd4) ? 2'(total - 3'd4) : total[1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (lookup_valid_q && lookup_consumed) begin
        for (int j = 0; j < 3; j++) begin
          left_pixel_q[j] <= (total >= 3'd4) ? combined[j + 4] : combined[j];
        end
      end
    end
  end

  // vertical CUs turn through the transposer, horizontal ones pass once it is empty
  logic         out_advance;
  logic         transposer_write_ready;
  logic         transposer_read_valid;
  logic [119:0] transposer_read_data;
  logic         transposer_empty;
  logic [119:0] group_data;
  logic         horizontal_load;
  logic         out_load;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      group_data[30 * j +: 30] = group_pixel[j];
    end
  end

  assign horizontal_load = group_valid && !lookup_vertical_q && transposer_empty && out_advance;
  assign group_take = lookup_vertical_q ? transposer_write_ready : horizontal_load;
  assign out_load = horizontal_load || transposer_read_valid && out_advance;

  bandolier_transposer u_transposer (
    .clk         (clk),
    .reset       (reset),
    .write_valid (group_valid && lookup_vertical_q),
    .write_ready (transposer_write_ready),
    .write_data  (group_data),
    .read_valid  (transposer_read_valid),
    .read_ready  (out_advance),
    .read_data   (transposer_read_data),
    .empty       (transposer_empty)
  );

  // CU positions, from the start of its reads to its last group out
  logic [1:0][12:0] descriptor_x_q;
  logic [1:0][12:0] descriptor_y_q;
  logic [1:0][1:0]  descriptor_size_q;
  logic [1:0]       descriptor_vertical_q;
  logic        descriptor_head_q;
  logic [7:0]  out_group_q;
  logic [1:0]  out_size;
  logic        out_vertical;
  logic [4:0]  offset_x;
  logic [4:0]  offset_y;
  logic        out_final;
  logic        descriptor_pop;
  logic        descriptor_tail;

  assign out_size = descriptor_size_q[descriptor_head_q];
  assign out_vertical = descriptor_vertical_q[descriptor_head_q];
  assign out_final = out_group_q == final_group(out_size);
  assign descriptor_pop = out_load && out_final;
  assign descriptor_tail = descriptor_head_q ^ descriptor_count_q[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_count_q <= 2'd0;
      descriptor_head_q <= 1'b0;
    end else begin
      descriptor_count_q <= descriptor_count_q + {1'b0, start} - {1'b0, descriptor_pop};
      if (descriptor_pop) begin
        descriptor_head_q <= !descriptor_head_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      descriptor_x_q[descriptor_tail] <= map_x;
      descriptor_y_q[descriptor_tail] <= map_y;
      descriptor_size_q[descriptor_tail] <= map_size;
      descriptor_vertical_q[descriptor_tail] <= map_vertical;
    end
  end

  // groups leave in raster order, or in 4x4 blocks for a vertical CU
  always_comb begin
    case ({out_vertical, out_size})
      3'b000: begin
        offset_x = {2'd0, out_group_q[0], 2'd0};
        offset_y = {2'd0, out_group_q[3:1]};
      end
      3'b001: begin
        offset_x = {1'd0, out_group_q[1:0], 2'd0};
        offset_y = {1'd0, out_group_q[5:2]};
      end
      3'b100: begin
        offset_x = {2'd0, out_group_q[2], 2'd0};
        offset_y = {2'd0, out_group_q[3], out_group_q[1:0]};
      end
      3'b101: begin
        offset_x = {1'd0, out_group_q[3:2], 2'd0};
        offset_y = {1'd0, out_group_q[5:4], out_group_q[1:0]};
      end
      3'b110, 3'b111: begin
        offset_x = {out_group_q[4:2], 2'd0};
        offset_y = {out_group_q[7:5], out_group_q[1:0]};
      end
      default: begin
        offset_x = {out_group_q[2:0], 2'd0};
        offset_y = out_group_q[7:3];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_group_q <= 8'd0;
    end else if (out_load) begin
      out_group_q <= out_final ? 8'd0 : out_group_q + 8'd1;
    end
  end

  // Output skid of two entries behind a registered ready, so that the pipeline advances on a
  // local flop and the output merge's ready only reaches the skid's pointers. While out_advance
  // is high the entry at the write pointer is free and takes the next group unconditionally.
  logic [1:0][119:0] skid_data_q;
  logic [1:0][12:0]  skid_x_q;
  logic [1:0][12:0]  skid_y_q;
  logic [1:0]        skid_last_q;
  logic [1:0]        skid_valid_q;
  logic              skid_write_q;
  logic              skid_read_q;
  logic              skid_pop;
  logic [1:0]        skid_count;
  logic [1:0]        skid_count_next;

  assign skid_pop = pal_group_valid && pal_group_ready;
  assign skid_count = {1'b0, skid_valid_q[0]} + {1'b0, skid_valid_q[1]};
  assign skid_count_next = skid_count + 2'(out_load) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (out_advance && skid_write_q == 1'(e)) begin
        skid_data_q[e] <= transposer_read_valid ? transposer_read_data : group_data;
        skid_x_q[e] <= descriptor_x_q[descriptor_head_q] + {8'd0, offset_x};
        skid_y_q[e] <= descriptor_y_q[descriptor_head_q] + {8'd0, offset_y};
        skid_last_q[e] <= out_final;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid_q <= '0;
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
      out_advance <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (out_load && skid_write_q == 1'(e)) begin
          skid_valid_q[e] <= 1'b1;
        end else if (skid_pop && skid_read_q == 1'(e)) begin
          skid_valid_q[e] <= 1'b0;
        end
      end
      if (out_load) begin
        skid_write_q <= !skid_write_q;
      end
      if (skid_pop) begin
        skid_read_q <= !skid_read_q;
      end
      out_advance <= skid_count_next != 2'd2;
    end
  end

  assign pal_group_valid = skid_valid_q[skid_read_q];
  assign pal_group_data = skid_data_q[skid_read_q];
  assign pal_group_x = skid_x_q[skid_read_q];
  assign pal_group_y = skid_y_q[skid_read_q];
  assign pal_group_last = skid_last_q[skid_read_q];

  skid_free: assert property (@(posedge clk) disable iff (reset) !out_advance || !skid_valid_q[skid_write_q]);

endmodule
