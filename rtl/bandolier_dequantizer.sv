module bandolier_dequantizer (
  input  logic        clk,
  input  logic        enable,
  input  logic [13:0] value,
  input  logic [6:0]  scale,
  input  logic [3:0]  shift,
  output logic [9:0]  sample
);

  // product stage
  logic [20:0] product_q;
  logic [3:0]  shift_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      product_q <= {7'd0, value} * {14'd0, scale};
      shift_q <= shift;
    end
  end

  // level shift, rounding and clip to 10 bits
  logic [30:0] shifted;
  logic [25:0] rounded;
  logic        saturated;
  logic        unused_fraction;

  assign shifted = {10'd0, product_q} << shift_q;
  assign rounded = {1'b0, shifted[30:6]} + {25'd0, shifted[5]};
  assign saturated = |rounded[25:10];
  assign unused_fraction = ^shifted[4:0];

  always_ff @(posedge clk) begin
    if (enable) begin
      sample <= saturated ? 10'd1023 : rounded[9:0];
    end
  end

endmodule
