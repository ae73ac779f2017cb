module bandolier_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage_one;
  logic stage_two;

  // the only asynchronous reset in the design: assertion is immediate, release waits two edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_one <= 1'b1;
      stage_two <= 1'b1;
    end else begin
      stage_one <= 1'b0;
      stage_two <= stage_one;
    end
  end

  assign reset = stage_two;

endmodule
