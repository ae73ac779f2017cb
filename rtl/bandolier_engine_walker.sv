module bandolier_engine_walker (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic [1:0]  size,
  input  logic [20:0] tree,
  input  logic        step,

  output logic        active,
  output logic [2:0]  column,
  output logic [4:0]  row,
  output logic [7:0]  index,
  output logic        last
);

  // size of the leaf transform unit at a 4x4 block in z-order, as log2 of its width in groups
  function automatic logic [1:0] leaf_level(input logic [5:2] block, input logic [1:0] unit_size,
                                            input logic [20:0] split);
    logic [1:0] child;
    logic [1:0] grandchild;
    logic [4:0] child_bit;
    logic [4:0] grandchild_bit;
    child = unit_size == 2'd2 ? block[5:4] : block[3:2];
    grandchild = block[3:2];
    child_bit = 5'd1 + 5'(child);
    grandchild_bit = 5'd5 + {1'b0, child, grandchild};
    if (!split[0]) begin
      return unit_size + 2'd1;
    end else if (unit_size == 2'd0) begin
      return 2'd0;
    end else if (!split[child_bit]) begin
      return unit_size;
    end else if (unit_size == 2'd1) begin
      return 2'd0;
    end else if (!split[grandchild_bit]) begin
      return 2'd1;
    end else begin
      return 2'd0;
    end
  endfunction

  logic [1:0]  unit_size_held;
  logic [20:0] tree_held;
  logic [5:0]  block_held;
  logic [1:0]  level_held;
  logic [2:0]  tu_column_held;
  logic [4:0]  tu_row_held;
  logic [7:0]  index_held;
  logic        active_held;

  logic        last_column;
  logic        last_row;
  logic [6:0]  block_next;
  logic        unit_end;

  assign last_column = tu_column_held == 3'((1 << level_held) - 1);
  assign last_row = tu_row_held == 5'((4 << level_held) - 1);
  assign block_next = {1'b0, block_held} + 7'(1 << (2 * level_held));
  assign unit_end = block_next == 7'(1 << (2 * unit_size_held + 2));

  always_ff @(posedge clk) begin
    if (reset) begin
      active_held <= 1'b0;
    end else if (start) begin
      active_held <= 1'b1;
    end else if (step && last) begin
      active_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      unit_size_held <= size;
      tree_held <= tree;
      block_held <= '0;
      level_held <= leaf_level(4'd0, size, tree);
      tu_column_held <= '0;
      tu_row_held <= '0;
      index_held <= '0;
    end else if (step) begin
      index_held <= index_held + 8'd1;
      if (!last_column) begin
        tu_column_held <= tu_column_held + 3'd1;
      end else begin
        tu_column_held <= '0;
        if (!last_row) begin
          tu_row_held <= tu_row_held + 5'd1;
        end else begin
          tu_row_held <= '0;
          block_held <= block_next[5:0];
          level_held <= leaf_level(block_next[5:2], unit_size_held, tree_held);
        end
      end
    end
  end

  assign active = active_held;
  assign column = {block_held[4], block_held[2], block_held[0]} + tu_column_held;
  assign row = {block_held[5], block_held[3], block_held[1], 2'b00} + tu_row_held;
  assign index = index_held;
  assign last = last_column & last_row & unit_end;

endmodule
