module bandolier_writer (
  input  logic            clk,
  input  logic            reset,
  input  logic [2:0]      cfg_wb_stop,

  // write-back port
  input  logic            wb_valid,
  input  logic [119:0]    wb_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]     wb_x,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0]     wb_y,

  // slot owners
  input  logic [1:0]      slot_owned,
  input  logic [1:0][6:0] slot_ctu_x,
  input  logic [1:0][6:0] slot_ctu_y,
  input  logic            current_slot,
  input  logic [1:0]      slot_released,

  // own group, address one cycle ahead of its data
  input  logic            own_next_valid,
  input  logic            own_next_slot,
  input  logic [3:0]      own_next_column,
  input  logic [5:0]      own_next_row,
  input  logic [119:0]    own_data,

  // window write ports
  output logic [7:0]      own_write_enable,
  output logic [7:0]      own_write_word,
  output logic [119:0]    own_write_data,
  output logic [7:0]      wb_write_enable,
  output logic [7:0]      wb_write_word,
  output logic [119:0]    wb_write_data,

  // groups written in this cycle
  output logic            own_write_valid,
  output logic [4:0]      own_write_column,
  output logic [5:0]      own_write_row,
  output logic            wb_write_valid,
  output logic [4:0]      wb_write_column,
  output logic [5:0]      wb_write_row,

  // flow control and events
  output logic            writeback_stop,
  output logic [1:0]      writeback_pending,
  output logic            error_writeback,
  output logic            event_drop
);

  localparam int DEPTH = 8;

  function automatic logic [2:0] bank_of(input logic column_low, input logic [1:0] phase);
    return {phase, column_low};
  endfunction

  function automatic logic [7:0] word_of(input logic slot, input logic [2:0] column_high,
                                         input logic [3:0] row_high);
    return {slot, row_high, column_high};
  endfunction

  // input register
  logic         in_valid;
  logic [119:0] in_data;
  logic [3:0]   in_column;
  logic [5:0]   in_row;
  logic [6:0]   in_ctu_x;
  logic [6:0]   in_ctu_y;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_valid) begin
      in_data <= wb_data;
      in_column <= wb_x[5:2];
      in_row <= wb_y[5:0];
      in_ctu_x <= wb_x[12:6];
      in_ctu_y <= wb_y[12:6];
    end
  end

  // slot check
  logic [1:0] slot_match;
  logic       in_hit;
  logic       in_slot;

  // The core sees a release only through its toggle, which shows in the cycle after the release.
  // A beat on wb_ in the cycle of the release, or in the cycle in which the toggle first shows,
  // was sent before the toggle could be seen and never belongs to the slot's new CTU. Each beat is
  // checked in the cycle after it was on wb_, so a slot matches no beat in the two cycles after
  // its release.
  logic [1:0] released_1;
  logic [1:0] released_2;
  logic [1:0] slot_open;

  always_ff @(posedge clk) begin
    released_1 <= slot_released;
    released_2 <= released_1;
  end

  assign slot_open = slot_owned & ~released_1 & ~released_2;

  for (genvar slot = 0; slot < 2; slot++) begin : g_match
    assign slot_match[slot] = slot_open[slot]
                            & (slot_ctu_x[slot] == in_ctu_x)
                            & (slot_ctu_y[slot] == in_ctu_y);
  end

  // Both slots hold one CTU position only after a release at the position of the CTU before,
  // which waits until that CTU is complete. A beat at that position is then the newer slot's,
  // unless that slot was released in one of the two cycles before.
  assign in_hit = |slot_match;
  assign in_slot = slot_match[current_slot] ? current_slot : ~current_slot;

  // queue
  logic [119:0] queue_data [DEPTH];
  logic         queue_slot [DEPTH];
  logic [3:0]   queue_column [DEPTH];
  logic [5:0]   queue_row [DEPTH];
  logic [DEPTH-1:0] queue_valid;
  logic [2:0]   head;
  logic [2:0]   tail;
  logic [3:0]   count;
  logic         queue_full;
  logic         push;
  logic         pop;
  logic         overflow;

  // a full queue drops the beat even when its head leaves in the same cycle, to keep the
  // arbitration out of the push path
  assign queue_full = count == 4'(DEPTH);
  assign overflow = in_valid & in_hit & queue_full;
  assign push = in_valid & in_hit & ~overflow;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[tail] <= in_data;
      queue_slot[tail] <= in_slot;
      queue_column[tail] <= in_column;
      queue_row[tail] <= in_row;
    end
  end

  logic [3:0] count_next;

  assign count_next = count + 4'(push) - 4'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      queue_valid <= '0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count <= count_next;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (push && tail == 3'(entry)) begin
          queue_valid[entry] <= 1'b1;
        end else if (pop && head == 3'(entry)) begin
          queue_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // head of queue
  logic         head_valid;
  logic         head_slot;
  logic [3:0]   head_column;
  logic [5:0]   head_row;
  logic [2:0]   head_bank;

  assign head_valid = count != 4'd0;
  assign head_slot = queue_slot[head];
  assign head_column = queue_column[head];
  assign head_row = queue_row[head];
  assign head_bank = bank_of(head_column[0], head_row[1:0]);

  // arbitration for the next cycle
  logic         delayed;
  logic         delayed_slot;
  logic [3:0]   delayed_column;
  logic [5:0]   delayed_row;
  logic [119:0] late_data;

  logic         own_schedule;
  logic         own_from_late;
  logic         own_slot;
  logic [3:0]   own_column;
  logic [5:0]   own_row;
  logic [2:0]   own_bank;
  logic         delay_next;
  logic [2:0]   next_bank;

  assign next_bank = bank_of(own_next_column[0], own_next_row[1:0]);

  // A delayed group always goes first, so no group of the block waits more than one cycle. While
  // groups keep arriving behind it, each of them is delayed by one cycle too.
  always_comb begin
    own_schedule = 1'b0;
    own_from_late = 1'b0;
    own_slot = own_next_slot;
    own_column = own_next_column;
    own_row = own_next_row;
    delay_next = 1'b0;
    if (delayed) begin
      own_schedule = 1'b1;
      own_from_late = 1'b1;
      own_slot = delayed_slot;
      own_column = delayed_column;
      own_row = delayed_row;
      delay_next = own_next_valid;
    end else if (own_next_valid) begin
      if (head_valid && head_bank == next_bank) begin
        delay_next = 1'b1;
      end else begin
        own_schedule = 1'b1;
      end
    end
  end

  assign own_bank = bank_of(own_column[0], own_row[1:0]);
  assign pop = head_valid & ~(own_schedule & own_bank == head_bank);

  always_ff @(posedge clk) begin
    if (reset) begin
      delayed <= 1'b0;
    end else begin
      delayed <= delay_next;
    end
  end

  always_ff @(posedge clk) begin
    if (delay_next) begin
      delayed_slot <= own_next_slot;
      delayed_column <= own_next_column;
      delayed_row <= own_next_row;
    end
  end

  always_ff @(posedge clk) begin
    if (delayed) begin
      late_data <= own_data;
    end
  end

  // write registers
  logic       own_late_select;
  logic       wb_write_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      own_write_enable <= '0;
      own_write_valid <= 1'b0;
      wb_write_enable <= '0;
      wb_write_valid <= 1'b0;
    end else begin
      own_write_enable <= own_schedule ? 8'(1) << own_bank : 8'd0;
      own_write_valid <= own_schedule;
      wb_write_enable <= pop ? 8'(1) << head_bank : 8'd0;
      wb_write_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (own_schedule) begin
      own_late_select <= own_from_late;
      own_write_word <= word_of(own_slot, own_column[3:1], own_row[5:2]);
      own_write_column <= {own_slot, own_column};
      own_write_row <= own_row;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      wb_write_word <= word_of(head_slot, head_column[3:1], head_row[5:2]);
      wb_write_data <= queue_data[head];
      wb_write_column <= {head_slot, head_column};
      wb_write_row <= head_row;
      wb_write_slot <= head_slot;
    end
  end

  assign own_write_data = own_late_select ? late_data : own_data;

  // flow control
  // Up to six groups of the block are still on their way when the stop is seen, and each can hold
  // the head back for a cycle. A stop level above four could then overflow the queue, so larger
  // settings act as four.
  logic [2:0] stop_level;

  assign stop_level = cfg_wb_stop > 3'd4 ? 3'd4 : cfg_wb_stop;

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_stop <= 1'b0;
    end else begin
      writeback_stop <= count_next > {1'b0, stop_level};
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_pending
    logic [DEPTH-1:0] entry_in_slot;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      assign entry_in_slot[entry] = queue_valid[entry] & (queue_slot[entry] == 1'(slot));
    end

    assign writeback_pending[slot] = in_valid
                                   | (|entry_in_slot)
                                   | (wb_write_valid & (wb_write_slot == 1'(slot)));
  end

  // drop
  always_ff @(posedge clk) begin
    if (reset) begin
      error_writeback <= 1'b0;
      event_drop <= 1'b0;
    end else begin
      error_writeback <= in_valid & (~in_hit | overflow);
      event_drop <= in_valid & (~in_hit | overflow);
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (reset) !overflow);
  one_own_write: assert property (@(posedge clk) disable iff (reset)
                                 (own_write_enable & (own_write_enable - 8'd1)) == 8'd0);
  disjoint_writes: assert property (@(posedge clk) disable iff (reset)
                                    (own_write_enable & wb_write_enable) == 8'd0);

endmodule
