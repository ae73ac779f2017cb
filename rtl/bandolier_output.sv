module bandolier_output (
  input  logic            clk,
  input  logic            reset,

  // palette CUs in decoding order, from the engine's front
  input  logic            palette_order_valid,
  output logic            palette_order_ready,
  input  logic            palette_order_slot,
  input  logic [3:0]      palette_order_ibc_before,

  // palette groups
  input  logic            pal_group_valid,
  output logic            pal_group_ready,
  input  logic [119:0]    pal_group_data,
  input  logic [12:0]     pal_group_x,
  input  logic [12:0]     pal_group_y,
  input  logic            pal_group_last,

  // engine groups, with the address one cycle ahead of the group
  input  logic            ibc_next_valid,
  input  logic            ibc_next_slot,
  input  logic [3:0]      ibc_next_column,
  input  logic [5:0]      ibc_next_row,
  input  logic            ibc_group_valid,
  input  logic [119:0]    ibc_group_data,
  input  logic            ibc_group_slot,
  input  logic [3:0]      ibc_group_column,
  input  logic [5:0]      ibc_group_row,
  input  logic            ibc_group_last,

  // issue control
  input  logic            credit_take,
  output logic            credit_ok,
  output logic [3:0]      palette_done_count,
  input  logic            writeback_stop,

  // slots
  input  logic [1:0][6:0] slot_ctu_x,
  input  logic [1:0][6:0] slot_ctu_y,
  input  logic [1:0]      slot_released,

  // window writer
  output logic            own_next_valid,
  output logic            own_next_slot,
  output logic [3:0]      own_next_column,
  output logic [5:0]      own_next_row,
  output logic [119:0]    own_data,

  // output port
  output logic            out_valid,
  input  logic            out_ready,
  output logic [119:0]    out_data,
  output logic [12:0]     out_x,
  output logic [12:0]     out_y,
  output logic            out_last,
  output logic [1:0]      out_release,

  // events
  output logic            event_group,
  output logic            event_cu_done
);

  localparam int ORDER_DEPTH = 8;
  localparam int FIFO_DEPTH = 8;

  // palette order queue
  logic       order_slot [ORDER_DEPTH];
  logic [3:0] order_ibc_before [ORDER_DEPTH];
  logic [2:0] order_head;
  logic [2:0] order_tail;
  logic [3:0] order_count;
  logic       order_push;
  logic       order_pop;

  assign palette_order_ready = order_count != 4'(ORDER_DEPTH);
  assign order_push = palette_order_valid & palette_order_ready;

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_slot[order_tail] <= palette_order_slot;
      order_ibc_before[order_tail] <= palette_order_ibc_before;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_tail <= order_tail + 3'd1;
      end
      if (order_pop) begin
        order_head <= order_head + 3'd1;
      end
      order_count <= order_count + 4'(order_push) - 4'(order_pop);
    end
  end

  // palette acceptance
  logic [3:0] ibc_done_count;
  logic       palette_turn;
  logic       palette_accept;

  // A palette CU waits until every earlier IBC CU has passed its last group through the adder, so
  // that the two sources reach the writer in decoding order.
  assign palette_turn = (order_count != 4'd0) & (ibc_done_count == order_ibc_before[order_head]);
  assign pal_group_ready = palette_turn & credit_ok & ~writeback_stop;
  assign palette_accept = pal_group_valid & pal_group_ready;
  assign order_pop = palette_accept & pal_group_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      ibc_done_count <= '0;
      palette_done_count <= '0;
    end else begin
      if (ibc_group_valid && ibc_group_last) begin
        ibc_done_count <= ibc_done_count + 4'd1;
      end
      if (order_pop) begin
        palette_done_count <= palette_done_count + 4'd1;
      end
    end
  end

  // palette stages
  // An accepted group waits one cycle before the writer sees its address, so that the writer's
  // arbitration starts from flops and not from the acceptance.
  logic         accepted_valid;
  logic [119:0] accepted_data;
  logic [12:0]  accepted_x;
  logic [12:0]  accepted_y;
  logic         accepted_last;
  logic         accepted_slot;
  logic         palette_valid;
  logic [119:0] palette_data;
  logic [12:0]  palette_x;
  logic [12:0]  palette_y;
  logic         palette_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_valid <= 1'b0;
      palette_valid <= 1'b0;
    end else begin
      accepted_valid <= palette_accept;
      palette_valid <= accepted_valid;
    end
  end

  // the acceptance only qualifies accepted_valid, so that it does not fan out to the data flops
  always_ff @(posedge clk) begin
    accepted_data <= pal_group_data;
    accepted_x <= pal_group_x;
    accepted_y <= pal_group_y;
    accepted_last <= pal_group_last;
    accepted_slot <= order_slot[order_head];
  end

  always_ff @(posedge clk) begin
    if (accepted_valid) begin
      palette_data <= accepted_data;
      palette_x <= accepted_x;
      palette_y <= accepted_y;
      palette_last <= accepted_last;
    end
  end

  // merge
  logic        own_valid;
  logic [12:0] own_x;
  logic [12:0] own_y;
  logic        own_last;

  assign own_next_valid = accepted_valid | ibc_next_valid;
  assign own_next_slot = accepted_valid ? accepted_slot : ibc_next_slot;
  assign own_next_column = accepted_valid ? accepted_x[5:2] : ibc_next_column;
  assign own_next_row = accepted_valid ? accepted_y[5:0] : ibc_next_row;

  assign own_valid = palette_valid | ibc_group_valid;
  assign own_data = palette_valid ? palette_data : ibc_group_data;
  assign own_x = palette_valid ? palette_x : {slot_ctu_x[ibc_group_slot], ibc_group_column, 2'b00};
  assign own_y = palette_valid ? palette_y : {slot_ctu_y[ibc_group_slot], ibc_group_row};
  assign own_last = palette_valid ? palette_last : ibc_group_last;

  // output queue
  logic [119:0] fifo_data [FIFO_DEPTH];
  logic [12:0]  fifo_x [FIFO_DEPTH];
  logic [12:0]  fifo_y [FIFO_DEPTH];
  logic         fifo_last [FIFO_DEPTH];
  logic [2:0]   fifo_head;
  logic [2:0]   fifo_tail;
  logic [3:0]   fifo_count;
  logic         fifo_pop;

  always_ff @(posedge clk) begin
    if (own_valid) begin
      fifo_data[fifo_tail] <= own_data;
      fifo_x[fifo_tail] <= own_x;
      fifo_y[fifo_tail] <= own_y;
      fifo_last[fifo_tail] <= own_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (own_valid) begin
        fifo_tail <= fifo_tail + 3'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 3'd1;
      end
      fifo_count <= fifo_count + 4'(own_valid) - 4'(fifo_pop);
    end
  end

  // output register
  logic fifo_valid;
  logic out_valid_q;
  logic out_advance;
  logic out_transfer;

  // the reset is asserted asynchronously, so the valid drops with it and no group leaves at the
  // first edge of a reset
  assign out_valid = out_valid_q && !reset;
  assign fifo_valid = fifo_count != 4'd0;
  assign out_advance = !out_valid_q || out_ready;
  assign out_transfer = out_valid_q && out_ready;
  assign fifo_pop = fifo_valid && out_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      out_last <= 1'b0;
    end else if (out_advance) begin
      out_valid_q <= fifo_valid;
      out_last <= fifo_valid && fifo_last[fifo_head];
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      out_data <= fifo_data[fifo_head];
      out_x <= fifo_x[fifo_head];
      out_y <= fifo_y[fifo_head];
    end
  end

  // credits
  // A credit is taken when a group issues and returned when it leaves on out_. The engine's issue
  // arrives late in the cycle, so it only selects between two precomputed flags.
  logic [3:0] credit_count;
  logic [3:0] credit_base;

  assign credit_base = credit_count + 4'(out_transfer) - 4'(palette_accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= 4'(FIFO_DEPTH);
      credit_ok <= 1'b0;
    end else begin
      credit_count <= credit_base - 4'(credit_take);
      credit_ok <= credit_take ? credit_base >= 4'd2 : credit_base >= 4'd1;
    end
  end

  // release toggles
  always_ff @(posedge clk) begin
    if (reset) begin
      out_release <= '0;
    end else begin
      out_release <= out_release ^ slot_released;
    end
  end

  // events
  // A transfer is registered here, beside the port, and reaches the counters
  // a cycle later. In r08 the path from out_ready to the counters' event flop
  // crossed the die behind a half-cycle input budget and missed by 46.9 ps.
  logic transfer_q;
  logic transfer_last_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      transfer_q <= 1'b0;
      transfer_last_q <= 1'b0;
      event_group <= 1'b0;
      event_cu_done <= 1'b0;
    end else begin
      transfer_q <= out_transfer;
      transfer_last_q <= out_transfer & out_last;
      event_group <= transfer_q;
      event_cu_done <= transfer_last_q;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (reset)
                                !(own_valid && fifo_count == 4'(FIFO_DEPTH) && !fifo_pop));
  one_source: assert property (@(posedge clk) disable iff (reset)
                               !(palette_valid && ibc_group_valid));
  one_next: assert property (@(posedge clk) disable iff (reset)
                             !(accepted_valid && ibc_next_valid));
  one_taker: assert property (@(posedge clk) disable iff (reset)
                              !(palette_accept && credit_take));

endmodule
