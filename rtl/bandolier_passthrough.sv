module bandolier_passthrough #(
  parameter int WIDTH = 272
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] ref_in,
  output logic [WIDTH-1:0] ref_out
);

  logic [WIDTH-1:0] stage_one;
  logic [WIDTH-1:0] stage_two;

  // no reset, so neither domain reset disturbs the bus
  always_ff @(posedge clk) begin
    stage_one <= ref_in;
    stage_two <= stage_one;
  end

  assign ref_out = stage_two;

endmodule
