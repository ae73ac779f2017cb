module bandolier_dispatch_unit_check (
  input  logic        clk,
  input  logic        reset,

  // coding unit context, held while its units arrive
  input  logic        clear,
  input  logic [2:0]  cu_x8,
  input  logic [2:0]  cu_y8,
  input  logic [1:0]  cu_size,
  input  logic        ctu_left_edge,

  // one prediction unit element
  input  logic        unit_valid,
  input  logic [1:0]  unit_index,
  input  logic [59:15] unit_data,

  output logic        busy,
  output logic [3:0]  near,
  output logic        conflict,
  output logic [10:0] area_sum
);

  // stage a: element fields
  logic        a_valid;
  logic [1:0]  a_index;
  logic [3:0]  a_x4;
  logic [3:0]  a_y4;
  logic [3:0]  a_w4m1;
  logic [3:0]  a_h4m1;
  logic        a_inter;
  logic [13:0] a_bv_x;
  logic [13:0] a_bv_y;

  // stage b: unit rectangle in the ctu
  logic        b_valid;
  logic [1:0]  b_index;
  logic        b_inter;
  logic [7:0]  b_left;
  logic [7:0]  b_right;
  logic [7:0]  b_top;
  logic [7:0]  b_bottom;
  logic [13:0] b_bv_x;
  logic [13:0] b_bv_y;
  logic [3:0]  b_x4;
  logic [4:0]  b_x4_end;
  logic [3:0]  b_y4;
  logic [4:0]  b_y4_end;
  logic [8:0]  b_area;

  // stage c: reference rectangle in the ctu
  logic        c_valid;
  logic [1:0]  c_index;
  logic        c_inter;
  logic [15:0] c_ref_left;
  logic [15:0] c_ref_right;
  logic        c_ref_above;
  logic [15:0] c_ref_bottom;

  // earlier units of the cu
  logic [3:0]  slot_valid;
  logic [3:0]  slot_x4 [4];
  logic [4:0]  slot_x4_end [4];
  logic [3:0]  slot_y4 [4];
  logic [4:0]  slot_y4_end [4];

  logic [4:0]  cu_units;
  logic [8:0]  b_area_next;
  logic        b_outside;
  logic        b_overlap;
  logic        c_near;
  logic [15:0] ref_left_limit;

  assign busy = a_valid | b_valid | c_valid;
  assign cu_units = 5'd2 << cu_size;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      a_valid <= unit_valid;
      b_valid <= a_valid;
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_valid) begin
      a_index <= unit_index;
      a_x4 <= unit_data[59:56];
      a_y4 <= unit_data[55:52];
      a_w4m1 <= unit_data[51:48];
      a_h4m1 <= unit_data[47:44];
      a_inter <= unit_data[43];
      a_bv_x <= unit_data[42:29];
      a_bv_y <= unit_data[28:15];
    end
  end

  // unit rectangle in samples
  assign b_area_next = ({5'd0, a_w4m1} + 9'd1) * ({5'd0, a_h4m1} + 9'd1);

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_index <= a_index;
      b_inter <= a_inter;
      b_left <= {2'd0, cu_x8, 3'd0} + {2'd0, a_x4, 2'd0};
      b_right <= {2'd0, cu_x8, 3'd0} + {2'd0, a_x4, 2'd0} + {2'd0, a_w4m1, 2'd3};
      b_top <= {2'd0, cu_y8, 3'd0} + {2'd0, a_y4, 2'd0};
      b_bottom <= {2'd0, cu_y8, 3'd0} + {2'd0, a_y4, 2'd0} + {2'd0, a_h4m1, 2'd3};
      b_bv_x <= a_bv_x;
      b_bv_y <= a_bv_y;
      b_x4 <= a_x4;
      b_x4_end <= {1'b0, a_x4} + {1'b0, a_w4m1};
      b_y4 <= a_y4;
      b_y4_end <= {1'b0, a_y4} + {1'b0, a_h4m1};
      b_area <= b_area_next;
    end
  end

  // tiling against the cu and the earlier units
  always_comb begin
    b_outside = (b_x4_end >= cu_units) | (b_y4_end >= cu_units);
    b_overlap = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (slot_valid[j]
          & ({1'b0, b_x4} <= slot_x4_end[j]) & ({1'b0, slot_x4[j]} <= b_x4_end)
          & ({1'b0, b_y4} <= slot_y4_end[j]) & ({1'b0, slot_y4[j]} <= b_y4_end)) begin
        b_overlap = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      slot_valid <= '0;
      conflict <= 1'b0;
      area_sum <= '0;
    end else if (b_valid) begin
      slot_valid[b_index] <= 1'b1;
      conflict <= conflict | b_outside | b_overlap;
      area_sum <= area_sum + {2'd0, b_area};
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      slot_x4[b_index] <= b_x4;
      slot_x4_end[b_index] <= b_x4_end;
      slot_y4[b_index] <= b_y4;
      slot_y4_end[b_index] <= b_y4_end;
    end
  end

  // reference moved by the block vector
  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_index <= b_index;
      c_inter <= b_inter;
      c_ref_left <= {8'd0, b_left} + {{2{b_bv_x[13]}}, b_bv_x};
      c_ref_right <= {8'd0, b_right} + {{2{b_bv_x[13]}}, b_bv_x};
      c_ref_above <= $signed({{2{b_bv_y[13]}}, b_bv_y}) < -$signed({8'd0, b_top});
      c_ref_bottom <= {8'd0, b_bottom} + {{2{b_bv_y[13]}}, b_bv_y};
    end
  end

  // window: this ctu and the one to its left, same rows
  assign ref_left_limit = ctu_left_edge ? 16'sd0 : -16'sd64;
  assign c_near = ~c_inter
                & ($signed(c_ref_left) >= $signed(ref_left_limit))
                & ($signed(c_ref_right) <= 16'sd63)
                & ~c_ref_above
                & ($signed(c_ref_bottom) <= 16'sd63);

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      near <= '0;
    end else if (c_valid) begin
      near[c_index] <= c_near;
    end
  end

endmodule
