module bandolier_input_stage #(
  parameter int WIDTH = 192
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Two entries behind a registered ready keep one beat a cycle. While in_ready is high the entry
  // at the write pointer is free, so it captures the port every cycle without looking at
  // in_valid, and the port drives only the two entries' flops.
  logic [1:0][WIDTH-1:0] entry_data;
  logic [1:0]            entry_valid;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  push;
  logic                  pop;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  ready_q;

  // the reset is asserted asynchronously, so the ready drops with it and no beat is taken at
  // the first edge of a reset
  assign in_ready = ready_q & !reset;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (in_ready && write_pointer == 1'(e)) begin
        entry_data[e] <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (push && write_pointer == 1'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if (pop && read_pointer == 1'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      ready_q <= count_next != 2'd2;
    end
  end

  assign out_valid = entry_valid[read_pointer];
  assign out_data = entry_data[read_pointer];

  free_entry: assert property (@(posedge clk) disable iff (reset) !in_ready || !entry_valid[write_pointer]);

endmodule
