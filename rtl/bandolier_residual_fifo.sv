module bandolier_residual_fifo (
  input  logic           clk,
  input  logic           reset,

  input  logic           res_valid,
  output logic           res_ready,
  input  logic [191:0]   res_data,

  // a group that takes a beat has issued
  input  logic           claim,
  output logic           present,

  // the oldest claimed beat, read two cycles after its claim
  input  logic           read,
  output logic [143:0]   read_data
);

  localparam int DEPTH = 8;

  // Every prediction is 0 to 1023, so a residual beyond -1024 to 1023 clips the same way as its
  // limit. Only 12 bits are stored.
  function automatic logic [11:0] clamp(input logic [15:0] value);
    if ($signed(value) > 16'sd1023) begin
      return 12'h3ff;
    end else if ($signed(value) < -16'sd1024) begin
      return 12'hc00;
    end else begin
      return value[11:0];
    end
  endfunction

  logic [143:0] beat;

  for (genvar value = 0; value < 12; value++) begin : g_clamp
    assign beat[12*value +: 12] = clamp(res_data[16*value +: 16]);
  end

  logic [143:0] storage [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   stored;
  logic [3:0]   stored_next;
  logic [3:0]   unclaimed;
  logic [3:0]   unclaimed_base;
  logic         push;

  assign push = res_valid & res_ready;
  assign stored_next = stored + 4'(push) - 4'(read);
  assign unclaimed_base = unclaimed + 4'(push);

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      unclaimed <= '0;
      res_ready <= 1'b0;
      present <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 3'd1;
      end
      stored <= stored_next;
      unclaimed <= unclaimed_base - 4'(claim);
      res_ready <= stored_next != 4'(DEPTH);
      present <= claim ? unclaimed_base >= 4'd2 : unclaimed_base >= 4'd1;
    end
  end

  assign read_data = storage[read_pointer];

  claim_present: assert property (@(posedge clk) disable iff (reset) !claim || present);
  read_stored: assert property (@(posedge clk) disable iff (reset) !read || stored != 4'd0);

endmodule
