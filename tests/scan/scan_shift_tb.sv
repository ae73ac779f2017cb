`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int MARGIN = 200;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "instance.svh"

  // both clocks run at the shift period with their rising edges together
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) reg_clk = ~reg_clk;

  localparam int SHIFTS = LONGEST + MARGIN;

  bit stream [CHAINS][SHIFTS + 1];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];
  bit [31:0] state [CHAINS];
  int source;
  logic expected;
  bit pass;
  int failed;

  // xorshift per chain, seeded apart so that swapped chains differ
  function automatic bit next_bit(int chain);
    bit [31:0] value;
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    return value[7];
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 + 32'h9e37_79b9 * (chain + 1);
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end

    // reset with the scan enable already high
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(negedge clk);

    // At step n the clock edges have loaded bits 0 to n - 1, so a chain of
    // length L shows bit n - L, inverted once for every inverting stage on it.
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = shift - chain_length(chain);
        if (source >= 0 && shift > 0) begin
          expected = stream[chain][source] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = shift;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = shift;
          end
        end
        if (shift < SHIFTS) begin
          stream[chain][shift] = next_bit(chain);
          scan_in[chain] = stream[chain][shift];
        end
      end
      if (shift < SHIFTS)
        @(negedge clk);
    end

    // results
    failed = 0;
    $display("chain length parity checked mismatches unknown first_error result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      pass = checked[chain] > 0 && mismatches[chain] == 0 && unknown[chain] == 0;
      $display("%5d %6d %6d %7d %10d %7d %11d %s", chain, chain_length(chain), CHAIN_INVERTS[chain],
               checked[chain], mismatches[chain], unknown[chain], first_error[chain], pass ? "PASS" : "FAIL");
      if (!pass)
        failed++;
    end
    $display("%0d shifts after reset, %0d of %0d chains failed", SHIFTS, failed, CHAINS);
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
