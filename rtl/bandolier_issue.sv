module bandolier_issue (
  input  logic       clk,
  input  logic       reset,

  // the candidate that moves in when the stage advances
  input  logic       load_valid,
  input  logic [1:0] load_pending,
  input  logic [7:0] load_request,
  input  logic       load_output,
  input  logic       load_residual,
  input  logic [3:0] load_order,

  // groups of the held candidate written in this cycle
  input  logic [1:0] refresh,

  // resources
  input  logic [7:0] bank_busy,
  input  logic       credit_ok,
  input  logic       writeback_stop,
  input  logic [3:0] palette_done_count,
  input  logic       residual_present,

  output logic       fire,
  output logic       advance,
  output logic [7:0] read,
  output logic       valid,
  output logic [1:0] pending,
  output logic       needs_output,
  output logic       needs_residual
);

  logic       stall_valid_held;
  logic [1:0] stall_pending_held;
  logic [7:0] stall_request_held;
  logic       stall_output_held;
  logic       stall_residual_held;
  logic [3:0] stall_order_held;

  // Every input of the decision is a flop. A group that leaves for the output also needs a
  // credit, no write-back stop, its turn after earlier palette CUs and its residual beat.
  assign fire = stall_valid_held
              & ~|stall_pending_held
              & ~|(stall_request_held & bank_busy)
              & (~stall_output_held
                 | (credit_ok & ~writeback_stop & palette_done_count == stall_order_held
                    & (~stall_residual_held | residual_present)));
  assign advance = ~stall_valid_held | fire;

  // A held candidate without a hazard reads whichever of its banks are free, and keeps only the
  // rest of its request. A pair read that meets the loop's own write then takes two cycles
  // instead of waiting for both banks at once.
  assign read = {8{stall_valid_held & ~|stall_pending_held}} & stall_request_held & ~bank_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      stall_valid_held <= 1'b0;
      stall_pending_held <= '0;
    end else if (advance) begin
      stall_valid_held <= load_valid;
      stall_pending_held <= load_pending;
    end else begin
      stall_pending_held <= stall_pending_held & ~refresh;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stall_request_held <= load_request;
    end else begin
      stall_request_held <= stall_request_held & ~read;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stall_output_held <= load_output;
      stall_residual_held <= load_residual;
      stall_order_held <= load_order;
    end
  end

  assign valid = stall_valid_held;
  assign pending = stall_pending_held;
  assign needs_output = stall_output_held;
  assign needs_residual = stall_residual_held;

endmodule
