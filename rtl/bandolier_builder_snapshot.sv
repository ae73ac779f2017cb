module bandolier_builder_snapshot (
  input  logic        clk,

  // one predictor word per shift, word 0 first
  input  logic        shift,
  input  logic        rotate,
  input  logic [59:0] shift_in,
  output logic [59:0] head
);

  // a shift register, so neither a write decoder nor a 64:1 read mux is needed
  logic [59:0] word [64];

  assign head = word[0];

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int i = 0; i < 63; i++) begin
        word[i] <= word[i+1];
      end
      word[63] <= rotate ? word[0] : shift_in;
    end
  end

endmodule
