module bandolier_transposer (
  input  logic         clk,
  input  logic         reset,

  input  logic         write_valid,
  output logic         write_ready,
  input  logic [119:0] write_data,

  output logic         read_valid,
  input  logic         read_ready,
  output logic [119:0] read_data,

  output logic         empty
);

  // One 4x4 buffer whose orientation alternates by block: a block written by columns is read by
  // rows, and the next block is written into the rows as they are read. Slot k of a write is then
  // always slot k of the read before it, so both sides run at one group a cycle.
  logic [3:0][3:0][29:0] cell_q;
  logic [1:0]  write_slot_q;
  logic        write_rows_q;
  logic        read_active_q;
  logic [1:0]  read_slot_q;
  logic        read_columns_q;
  logic        read_fire;
  logic        write_fire;
  logic        block_done;

  assign read_valid = read_active_q;
  assign read_fire = read_active_q && read_ready;
  assign write_ready = !read_active_q || write_slot_q < read_slot_q || (write_slot_q == read_slot_q && read_ready);
  assign write_fire = write_valid && write_ready;
  assign block_done = write_fire && write_slot_q == 2'd3;
  assign empty = !read_active_q && write_slot_q == 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot_q <= 2'd0;
      write_rows_q <= 1'b0;
    end else if (write_fire) begin
      write_slot_q <= write_slot_q + 2'd1;
      if (block_done) begin
        write_rows_q <= !write_rows_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active_q <= 1'b0;
      read_slot_q <= 2'd0;
      read_columns_q <= 1'b0;
    end else begin
      if (block_done) begin
        read_active_q <= 1'b1;
        read_slot_q <= 2'd0;
        read_columns_q <= write_rows_q;
      end else if (read_fire) begin
        read_slot_q <= read_slot_q + 2'd1;
        if (read_slot_q == 2'd3) begin
          read_active_q <= 1'b0;
        end
      end
    end
  end

  // write a column (or a row) of the buffer
  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        if (write_fire && !write_rows_q && 2'(column) == write_slot_q) begin
          cell_q[row][column] <= write_data[30 * row +: 30];
        end else if (write_fire && write_rows_q && 2'(row) == write_slot_q) begin
          cell_q[row][column] <= write_data[30 * column +: 30];
        end
      end
    end
  end

  // read a row (or a column)
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (read_columns_q) begin
        read_data[30 * k +: 30] = cell_q[k][read_slot_q];
      end else begin
        read_data[30 * k +: 30] = cell_q[read_slot_q][k];
      end
    end
  end

endmodule
