module bandolier_dispatch_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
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

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic                    space;
  logic                    push;
  logic                    pop;

  // the ready is a flop so that nothing downstream reaches the input port
  assign in_ready = space & ~reset;
  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign out_valid = count != '0;
  assign out_data = storage[read_pointer];

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 1'b1;
    end else if (pop & ~push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      space <= 1'b0;
    end else begin
      count <= count_next;
      space <= count_next < (POINTER_BITS + 1)'(DEPTH);
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= in_data;
    end
  end

endmodule
