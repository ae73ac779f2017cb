module bandolier_scoreboard (
  input  logic            clk,
  input  logic            reset,

  // lookup of two adjacent groups of one window row, row first
  input  logic            lookup_load,
  input  logic [63:0]     lookup_row_select,
  input  logic [7:0]      lookup_block_select,
  input  logic [5:0]      lookup_row,
  input  logic [31:0]     lookup_column_select,
  output logic [1:0]      lookup_written,
  output logic [1:0]      lookup_expected,

  // region of a CU passed by the front, in 8x8 blocks
  input  logic            announce_valid,
  input  logic            announce_slot,
  input  logic [2:0]      announce_column_first,
  input  logic [2:0]      announce_column_last,
  input  logic [2:0]      announce_row_first,
  input  logic [2:0]      announce_row_last,

  // groups written in this cycle
  input  logic            own_write_valid,
  input  logic [4:0]      own_write_column,
  input  logic [5:0]      own_write_row,
  input  logic            wb_write_valid,
  input  logic [4:0]      wb_write_column,
  input  logic [5:0]      wb_write_row,
  input  logic [1:0]      writeback_pending,
  input  logic            writeback_port_valid,

  // release of the slot that the next CTU takes
  output logic            release_ready,
  input  logic            release_waiting,
  input  logic            release_request,
  input  logic [6:0]      release_ctu_x,
  input  logic [6:0]      release_ctu_y,
  output logic [1:0]      slot_released,

  // slots
  output logic [1:0]      slot_owned,
  output logic [1:0][6:0] slot_ctu_x,
  output logic [1:0][6:0] slot_ctu_y,
  output logic            current_slot
);

  // Every CU covers whole 8x8 blocks, so the expected map holds one bit per block and the
  // written map one bit per group.
  logic [63:0][31:0] written;
  logic [7:0][15:0]  expected;

  // decoders
  logic [63:0] own_row_select;
  logic [31:0] own_column_select;
  logic [63:0] wb_row_select;
  logic [31:0] wb_column_select;
  logic [7:0]  announce_rows;
  logic [15:0] announce_columns;

  assign own_row_select = own_write_valid ? 64'(1) << own_write_row : 64'd0;
  assign own_column_select = 32'(1) << own_write_column;
  assign wb_row_select = wb_write_valid ? 64'(1) << wb_write_row : 64'd0;
  assign wb_column_select = 32'(1) << wb_write_column;

  // row lookup
  // The row is selected by a registered one-hot code and captured in every cycle, so that the
  // select reaches the 2048 map bits without a wide buffer tree and the capture does not wait
  // for the issue decision. A row that waits in the lookup stage moves to a second register,
  // which takes the writes of that row in every cycle.
  logic [31:0] lookup_captured_written_held;
  logic [15:0] lookup_captured_expected_held;
  logic [31:0] lookup_waiting_written_held;
  logic [15:0] lookup_waiting_expected_held;
  logic        lookup_loaded_held;
  logic [5:0]  lookup_row_held;
  logic [31:0] selected_written;
  logic [15:0] selected_expected;
  logic [31:0] load_writes;
  logic [31:0] held_writes;
  logic [31:0] written_row;
  logic [15:0] expected_row;

  always_comb begin
    selected_written = '0;
    for (int row = 0; row < 64; row++) begin
      selected_written = selected_written | (written[row] & {32{lookup_row_select[row]}});
    end
    selected_expected = '0;
    for (int block = 0; block < 8; block++) begin
      selected_expected = selected_expected | (expected[block] & {16{lookup_block_select[block]}});
    end
  end

  assign load_writes = (own_column_select & {32{own_write_valid & own_write_row == lookup_row}})
                     | (wb_column_select & {32{wb_write_valid & wb_write_row == lookup_row}});
  assign held_writes = (own_column_select
                        & {32{own_write_valid & own_write_row == lookup_row_held}})
                     | (wb_column_select
                        & {32{wb_write_valid & wb_write_row == lookup_row_held}});

  // The other slot's columns are the left CTU's only when the CTU before is the left neighbour.
  // Otherwise its blocks read as not expected, so that a read of them is an illegal reference.
  logic        left_in_window;
  logic [15:0] visible_blocks;

  assign visible_blocks = {{8{current_slot | left_in_window}}, {8{~current_slot | left_in_window}}};

  always_ff @(posedge clk) begin
    lookup_captured_written_held <= selected_written | load_writes;
    lookup_captured_expected_held <= selected_expected & visible_blocks;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_loaded_held <= 1'b0;
    end else begin
      lookup_loaded_held <= lookup_load;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_load) begin
      lookup_row_held <= lookup_row;
    end
  end

  assign written_row = lookup_loaded_held ? lookup_captured_written_held
                                          : lookup_waiting_written_held;
  assign expected_row = lookup_loaded_held ? lookup_captured_expected_held
                                           : lookup_waiting_expected_held;

  always_ff @(posedge clk) begin
    lookup_waiting_written_held <= written_row | held_writes;
    lookup_waiting_expected_held <= expected_row;
  end

  // group select, the upper group in the next column
  logic [31:0] upper_column_select;
  logic [31:0] expected_groups;

  assign upper_column_select = {lookup_column_select[30:0], lookup_column_select[31]};
  for (genvar column = 0; column < 32; column++) begin : g_expected_group
    assign expected_groups[column] = expected_row[column / 2];
  end

  assign lookup_written = {|(written_row & upper_column_select),
                           |(written_row & lookup_column_select)};
  assign lookup_expected = {|(expected_groups & upper_column_select),
                            |(expected_groups & lookup_column_select)};

  logic [7:0]  announce_mask;

  assign announce_rows = announce_valid
                       ? (8'hff << announce_row_first)
                         & (8'hff >> (3'd7 - announce_row_last))
                       : 8'd0;
  assign announce_mask = (8'hff << announce_column_first)
                       & (8'hff >> (3'd7 - announce_column_last));
  assign announce_columns = announce_slot ? {announce_mask, 8'd0} : {8'd0, announce_mask};

  // slot state
  logic       started;
  logic       next_slot;
  logic [1:0] slot_clear;

  assign next_slot = started & ~current_slot;
  assign slot_released = release_request ? 2'(1) << next_slot : 2'd0;
  assign slot_clear = slot_released;

  logic [31:0] written_keep;
  logic [15:0] expected_keep;

  assign written_keep = {{16{~slot_clear[1]}}, {16{~slot_clear[0]}}};
  assign expected_keep = {{8{~slot_clear[1]}}, {8{~slot_clear[0]}}};

  // A release never meets a write into its own slot, so the clear needs no priority over the
  // two write ports, and each bit maps to one and-or cell.
  for (genvar row = 0; row < 64; row++) begin : g_written
    always_ff @(posedge clk) begin
      if (reset) begin
        written[row] <= '0;
      end else begin
        written[row] <= (written[row] & written_keep)
                      | (own_column_select & {32{own_row_select[row]}})
                      | (wb_column_select & {32{wb_row_select[row]}});
      end
    end
  end

  for (genvar row = 0; row < 8; row++) begin : g_expected
    always_ff @(posedge clk) begin
      if (reset) begin
        expected[row] <= '0;
      end else begin
        expected[row] <= (expected[row] & expected_keep)
                       | (announce_columns & {16{announce_rows[row]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
      current_slot <= 1'b0;
      slot_owned <= '0;
    end else if (release_request) begin
      started <= 1'b1;
      current_slot <= next_slot;
      slot_owned[next_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (release_request) begin
      slot_ctu_x[next_slot] <= release_ctu_x;
      slot_ctu_y[next_slot] <= release_ctu_y;
    end
  end

  // decided at the release from the CTU that keeps the other slot
  always_ff @(posedge clk) begin
    if (reset) begin
      left_in_window <= 1'b0;
    end else if (release_request) begin
      left_in_window <= slot_owned[current_slot]
                      & slot_ctu_y[current_slot] == release_ctu_y
                      & {1'b0, slot_ctu_x[current_slot]} + 8'd1 == {1'b0, release_ctu_x};
    end
  end

  // release decision
  // A slot is complete when no group of it is expected and still unwritten. Every CU of the old
  // CTU has been announced by the time its slot is asked for, so this is the same as a written
  // count reaching the announced area, and a stream with overlapping CUs can't hang it.
  logic [1:0] slot_complete;

  for (genvar slot = 0; slot < 2; slot++) begin : g_complete
    logic [63:0][15:0] missing;

    for (genvar row = 0; row < 64; row++) begin : g_row
      for (genvar column = 0; column < 16; column++) begin : g_column
        assign missing[row][column] = expected[row / 8][8 * slot + column / 2]
                                    & ~written[row][16 * slot + column];
      end
    end

    assign slot_complete[slot] = ~|missing;
  end

  // A beat names its CTU by position only. A CTU at the position of the CTU before therefore
  // takes its slot only once that CTU is complete with no write-back pending, and from then on a
  // beat at that position is its own.
  logic same_position;

  assign same_position = slot_owned[current_slot]
                       & slot_ctu_x[current_slot] == release_ctu_x
                       & slot_ctu_y[current_slot] == release_ctu_y;

  // An announce or release in this cycle is not yet in the maps, so the flag waits one cycle. It
  // is computed for the CTU_START that waits at the front, which stays there until its release.
  // A beat on the wb_ port is checked against the slot owners in the next cycle, so it holds the
  // flag off in that cycle. It is registered on its own, so that the port reaches one flop and
  // not the completion trees.
  logic release_ready_q;
  logic port_beat_q;

  assign release_ready = release_ready_q & ~port_beat_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_beat_q <= 1'b0;
    end else begin
      port_beat_q <= writeback_port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_ready_q <= 1'b0;
    end else begin
      release_ready_q <= (~slot_owned[next_slot]
                        | (slot_complete[next_slot] & ~writeback_pending[next_slot]))
                     & (~same_position
                        | (slot_complete[current_slot] & ~writeback_pending[current_slot]))
                     & release_waiting
                     & ~announce_valid
                     & ~release_request;
    end
  end

  no_write_at_clear: assert property (@(posedge clk) disable iff (reset)
                                      !(own_write_valid && slot_clear[own_write_column[4]])
                                      && !(wb_write_valid && slot_clear[wb_write_column[4]]));
  request_ready: assert property (@(posedge clk) disable iff (reset)
                                  !release_request || release_ready);

endmodule
