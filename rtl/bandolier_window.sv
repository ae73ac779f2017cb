module bandolier_window (
  input  logic           clk,

  // read port: one even and one odd bank of one row phase
  input  logic [7:0]     read_enable,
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

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic         write_enable;
    logic         enable;
    logic [7:0]   address;
    logic [119:0] write_group;
    logic [127:0] write_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] bank_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // a write wins the bank; the engine never issues a read into a written bank
    assign write_enable = own_write_enable[bank] | wb_write_enable[bank];
    assign enable = write_enable | read_enable[bank];

    assign address = own_write_enable[bank] ? own_write_word
                   : wb_write_enable[bank] ? wb_write_word
                   : bank % 2 == 0 ? read_even_word
                   : read_odd_word;

    assign write_group = own_write_enable[bank] ? own_write_data : wb_write_data;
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
