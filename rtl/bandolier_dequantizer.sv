module bandolier_dequantizer (
  input  logic        clk,
  input  logic        enable,
  input  logic [13:0] value,
  input  logic [2:0]  phase,
  input  logic [3:0]  shift,
  output logic [9:0]  sample
);

  // The six level scales (40, 45, 51, 57, 64, 72) have at most four bits set, so the product is
  // two sums of two shifted values, added in the next stage.
  logic [19:0] upper_first;
  logic [19:0] upper_second;
  logic [17:0] lower_first;
  logic [17:0] lower_second;

  always_comb begin
    upper_first = {1'd0, value, 5'd0};
    upper_second = 20'd0;
    lower_first = 18'd0;
    lower_second = 18'd0;
    case (phase)
      3'd0: begin
        lower_first = {1'd0, value, 3'd0};
      end
      3'd1: begin
        upper_second = {3'd0, value, 3'd0};
        lower_first = {2'd0, value, 2'd0};
        lower_second = {4'd0, value};
      end
      3'd2: begin
        upper_second = {2'd0, value, 4'd0};
        lower_first = {3'd0, value, 1'd0};
        lower_second = {4'd0, value};
      end
      3'd3: begin
        upper_second = {2'd0, value, 4'd0};
        lower_first = {1'd0, value, 3'd0};
        lower_second = {4'd0, value};
      end
      3'd4: begin
        upper_first = {value, 6'd0};
      end
      default: begin
        upper_first = {value, 6'd0};
        lower_first = {1'd0, value, 3'd0};
      end
    endcase
  end

  logic [19:0] upper_q;
  logic [17:0] lower_q;
  logic [3:0]  partial_shift_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      upper_q <= upper_first + upper_second;
      lower_q <= lower_first + lower_second;
      partial_shift_q <= shift;
    end
  end

  // product
  logic [20:0] product_q;
  logic [3:0]  product_shift_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      product_q <= {1'd0, upper_q} + {3'd0, lower_q};
      product_shift_q <= partial_shift_q;
    end
  end

  // level shift, rounding and clip to 10 bits
  logic [30:0] shifted;
  logic        saturated;
  logic        unused_fraction;

  assign shifted = {10'd0, product_q} << product_shift_q;
  assign saturated = |shifted[30:16] || (&shifted[15:6] && shifted[5]);
  assign unused_fraction = ^shifted[4:0];

  always_ff @(posedge clk) begin
    if (enable) begin
      sample <= saturated ? 10'd1023 : shifted[15:6] + {9'd0, shifted[5]};
    end
  end

endmodule
