module bandolier_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic capture;
  logic settled;

  // the only asynchronous reset in the design: assertion is immediate, release waits two edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture <= 1'b1;
      settled <= 1'b1;
    end else begin
      capture <= 1'b0;
      settled <= capture;
    end
  end

  assign reset = settled;

endmodule
