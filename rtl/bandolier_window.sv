module bandolier_window (
  input  logic           clk,
  input  logic           reset,

  // copy of the engine's issue stage
  input  logic           stall_load_valid,
  input  logic [1:0]     stall_load_pending,
  input  logic [7:0]     stall_load_request,
  input  logic           stall_load_output,
  input  logic           stall_load_residual,
  input  logic [3:0]     stall_load_order,
  input  logic [1:0]     stall_refresh,
  input  logic           credit_ok,
  input  logic           writeback_stop,
  input  logic [3:0]     palette_done_count,
  input  logic           residual_present,

  // read port, one even and one odd bank of one row phase
  input  logic [7:0]     read_even_word,
  input  logic [7:0]     read_odd_word,
  output logic [959:0]   read_data,

  // write ports, one-hot bank enables
  input  logic [7:0]     own_write_enable,
  input  logic [7:0]     own_write_word,
  input  logic [119:0]   own_write_data,
  input  logic [7:0]     wb_write_enable,
  input  logic [7:0]     wb_write_word,
  input  logic [119:0]   wb_write_data
);

  // The read enables come from this copy of the engine's issue stage, which makes the same
  // decision from its own flops, so the stall reaches the macros without the engine's fanout.
  logic [7:0] read_enable;

  /* verilator lint_off PINCONNECTEMPTY */
  bandolier_issue u_issue (
    .clk                (clk),
    .reset              (reset),
    .load_valid         (stall_load_valid),
    .load_pending       (stall_load_pending),
    .load_request       (stall_load_request),
    .load_output        (stall_load_output),
    .load_residual      (stall_load_residual),
    .load_order         (stall_load_order),
    .refresh            (stall_refresh),
    .bank_busy          (own_write_enable | wb_write_enable),
    .credit_ok          (credit_ok),
    .writeback_stop     (writeback_stop),
    .palette_done_count (palette_done_count),
    .residual_present   (residual_present),
    .fire               (),
    .advance            (),
    .read               (read_enable),
    .valid              (),
    .pending            (),
    .needs_output       (),
    .needs_residual     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic         write_enable;
    logic         enable;
    logic [7:0]   address;
    logic [119:0] write_group;
    logic [127:0] write_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] bank_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // a write wins the bank, and the issue stage never reads a bank that is written
    assign write_enable = own_write_enable[bank] | wb_write_enable[bank];
    assign enable = write_enable | read_enable[bank];

    assign address = own_write_enable[bank] ? own_write_word
                   : wb_write_enable[bank] ? wb_write_word
                   : bank % 2 == 0 ? read_even_word
                   : read_odd_word;

    // the two write ports never meet on one bank, and an idle bank sees zero data
    assign write_group = (own_write_data & {120{own_write_enable[bank]}})
                       | (wb_write_data & {120{wb_write_enable[bank]}});
    assign write_data = {8'd0, write_group};

    bandolier_sram_256x128 u_sram (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (bank_data)
    );

    assign read_data[120*bank +: 120] = bank_data[119:0];
  end

endmodule
