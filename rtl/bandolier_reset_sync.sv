module bandolier_reset_sync #(
  parameter bit FOLLOWER = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic leader = 1'b1,
  output logic reset
);

  logic settled;

  // the only asynchronous resets in the design: assertion is immediate, release is synchronous
  if (!FOLLOWER) begin : g_synchronizer
    logic capture;

    // release waits two edges
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        capture <= 1'b1;
        settled <= 1'b1;
      end else begin
        capture <= 1'b0;
        settled <= capture;
      end
    end

    logic unused_leader;

    assign unused_leader = leader;
  end else begin : g_follower
    // One more stage behind a synchronizer's output gives a unit a reset flop of its own. Every
    // follower of one leader is released at the same edge.
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        settled <= 1'b1;
      end else begin
        settled <= leader;
      end
    end
  end

  assign reset = settled;

endmodule
