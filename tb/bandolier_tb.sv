`timescale 1ns/1ps

module bandolier_tb;

  import bandolier_model_pkg::*;
  import bandolier_stimulus_pkg::*;

  localparam int WATCHDOG_CYCLES = 20000;
  localparam int CYCLE_LIMIT = 400000;
  localparam int PALETTE_STREAM_GAP = 180;
  localparam int RELEASE_HOLD = 40;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ERROR = 12'h00C;
  localparam logic [11:0] ADDRESS_CU_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_GROUP_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_DROP_COUNT = 12'h018;
  localparam logic [11:0] ADDRESS_STALL_COUNT = 12'h01C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_BURSTS,
    READY_STALLS
  } ready_mode_t;

  // clocks and resets
  real period_ns;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 1;
  logic reg_rst_n = 1;

  logic se_valid = 0;
  wire se_ready;
  logic [63:0] se_data = '0;
  logic res_valid = 0;
  wire res_ready;
  logic [191:0] res_data = '0;
  logic wb_valid = 0;
  logic [119:0] wb_data = '0;
  logic [12:0] wb_x = '0;
  logic [12:0] wb_y = '0;
  wire out_valid;
  logic out_ready = 0;
  wire [119:0] out_data;
  wire [12:0] out_x;
  wire [12:0] out_y;
  wire out_last;
  wire [1:0] out_release;
  logic axil_awvalid = 0;
  wire axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic [2:0] axil_awprot = '0;
  logic axil_wvalid = 0;
  wire axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  wire axil_bvalid;
  logic axil_bready = 0;
  wire [1:0] axil_bresp;
  logic axil_arvalid = 0;
  wire axil_arready;
  logic [11:0] axil_araddr = '0;
  logic [2:0] axil_arprot = '0;
  wire axil_rvalid;
  logic axil_rready = 0;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  logic [271:0] ref_in = '0;
  wire [271:0] ref_out;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  bandolier_scc dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .se_valid(se_valid),
    .se_ready(se_ready),
    .se_data(se_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .wb_valid(wb_valid),
    .wb_data(wb_data),
    .wb_x(wb_x),
    .wb_y(wb_y),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_x(out_x),
    .out_y(out_y),
    .out_last(out_last),
    .out_release(out_release),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_awprot(axil_awprot),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_arprot(axil_arprot),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .ref_in(ref_in),
    .ref_out(ref_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.980;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      reg_clk = ~reg_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // bench state
  string test_name;
  int seed;
  bandolier_stimulus stimulus;
  bandolier_random timing;
  typedef class bench_steps;
  bench_steps steps;
  int failures = 0;
  int cycle = 0;
  int progress_cycle = 0;

  int syntax_next = 0;
  bit syntax_taken = 0;
  int syntax_pause = 0;
  int syntax_gap = 0;
  int ctus_accepted = 0;
  int residual_next = 0;
  bit residual_taken = 0;
  int residual_gap = 0;

  int writeback_rate = 60;
  int writeback_prepared = 0;
  int writeback_pending [$];
  bit writeback_sent [$];
  int writeback_outstanding [int];
  int writeback_unsent = 0;
  int writeback_last_cycle [int];
  int writeback_hold_delay = 0;
  int writeback_pause_end = 0;
  writeback_item_t inject [$];
  int drops_expected = 0;
  logic [8:0] bench_errors = '0;

  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 70;
  int burst_left = 0;

  // planned stalls: each entry holds a waiting group for that many cycles
  int stall_plan [$];
  int stall_left = 0;
  int stall_spacing = 1;
  int spacing_left = 0;

  bit mark_seen [int];
  int mark_cycle [int];

  int toggles = 0;
  logic [1:0] release_seen = '0;
  int toggle_cycle [int];
  int groups_transferred = 0;
  int cus_transferred = 0;
  int mismatches = 0;
  int mismatch_by_source [string];
  int cu_first [int];
  int cu_last [int];
  int cu_done [int];
  bit writeback_in_order = 0;

  bit out_waiting = 0;
  logic [119:0] out_held_data;
  logic [12:0] out_held_x;
  logic [12:0] out_held_y;
  logic out_held_last;

  int core_reset_edges = 0;
  int core_release_edges = 99;
  int reg_release_edges = 99;
  bit checking = 1;

  function automatic void fail(string text);
    failures++;
    if (failures <= 30) $display("BENCH FAIL test=%s seed=%0d cycle=%0d: %s", test_name, seed, cycle, text);
  endfunction

  // every write-back beat generated so far is counted against its CTU
  function automatic void account_writeback();
    for (int k = writeback_sent.size(); k < stimulus.writeback.size(); k++) begin
      int ctu = stimulus.writeback[k].ctu;
      writeback_sent.push_back(0);
      if (!writeback_outstanding.exists(ctu)) writeback_outstanding[ctu] = 0;
      writeback_outstanding[ctu]++;
      writeback_unsent++;
    end
  endfunction

  function automatic bit syntax_allowed(int index);
    syntax_item_t item = stimulus.syntax[index];
    if (item.wait_writeback < 0) return 1;
    account_writeback();
    if (toggles <= item.wait_writeback) return 0;
    return !(writeback_outstanding.exists(item.wait_writeback) && writeback_outstanding[item.wait_writeback] > 0);
  endfunction

  // write-back beats of every released CTU become available
  function automatic void release_writeback();
    account_writeback();
    while (writeback_prepared < stimulus.writeback.size() &&
           stimulus.writeback[writeback_prepared].ctu < toggles) begin
      writeback_pending.push_back(writeback_prepared);
      writeback_prepared++;
    end
  endfunction

  function automatic void start_phase();
    release_writeback();
  endfunction

  function automatic bit writeback_available(int index);
    writeback_item_t item = stimulus.writeback[index];
    if (item.hold_mark <= 0) return 1;
    if (!mark_seen.exists(item.hold_mark)) return 0;
    return cycle >= mark_cycle[item.hold_mark] + writeback_hold_delay;
  endfunction

  // slot owners as the bench sees them
  function automatic bit ctu_holds_slot(int x, int y);
    for (int k = toggles - 2; k < toggles; k++)
      if (k >= 0 && stimulus.ctu_column[k] == x / 64 && stimulus.ctu_row[k] == y / 64) return 1;
    return 0;
  endfunction

  // drivers
  always @(negedge clk) begin
    if (syntax_taken) begin
      se_valid = 0;
      syntax_taken = 0;
    end
    if (!rst_n) begin
      se_valid = 0;
    end else if (!se_valid) begin
      if (syntax_pause > 0) syntax_pause--;
      else if (syntax_next < stimulus.syntax.size() && syntax_allowed(syntax_next) && !timing.chance(syntax_gap)) begin
        se_valid = 1;
        se_data = stimulus.syntax[syntax_next].word;
      end
    end

    if (residual_taken) begin
      res_valid = 0;
      residual_taken = 0;
    end
    if (!rst_n) begin
      res_valid = 0;
    end else if (!res_valid) begin
      if (residual_next < stimulus.residual.size() && !timing.chance(residual_gap)) begin
        res_valid = 1;
        res_data = stimulus.residual[residual_next];
      end
    end

    wb_valid = 0;
    if (inject.size() > 0) begin
      automatic writeback_item_t item = inject.pop_front();
      wb_valid = 1;
      wb_x = 13'(item.x);
      wb_y = 13'(item.y);
      wb_data = item.data;
    end else if (rst_n && writeback_pending.size() > 0 && cycle >= writeback_pause_end && timing.chance(writeback_rate)) begin
      automatic int start = writeback_in_order ? 0 : timing.range(0, writeback_pending.size() - 1);
      for (int k = 0; k < writeback_pending.size(); k++) begin
        automatic int slot = (start + k) % writeback_pending.size();
        automatic int index = writeback_pending[slot];
        if (writeback_available(index)) begin
          automatic writeback_item_t item = stimulus.writeback[index];
          wb_valid = 1;
          wb_x = 13'(item.x) | 13'(timing.range(0, 3));
          wb_y = 13'(item.y);
          wb_data = item.data;
          writeback_pending.delete(slot);
          writeback_sent[index] = 1;
          writeback_outstanding[item.ctu]--;
          writeback_unsent--;
          writeback_last_cycle[item.ctu] = cycle;
          progress_cycle = cycle;
          break;
        end
      end
    end

    case (ready_mode)
      READY_HIGH: out_ready = 1;
      READY_LOW: out_ready = 0;
      READY_RANDOM: out_ready = timing.chance(ready_percent);
      READY_STALLS: begin
        if (stall_left == 0 && spacing_left > 0) spacing_left--;
        if (stall_left == 0 && spacing_left == 0 && stall_plan.size() > 0 && out_valid) begin
          stall_left = stall_plan.pop_front();
          spacing_left = stall_spacing;
        end
        out_ready = stall_left == 0;
        if (stall_left > 0 && out_valid) stall_left--;
      end
      default: begin
        if (burst_left == 0) begin
          burst_left = timing.range(1, 40);
          out_ready = timing.chance(60);
        end
        burst_left--;
      end
    endcase
  end

  // monitor
  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      if (se_valid && se_ready) fail($sformatf("syntax element accepted at edge %0d of a reset of the core", core_reset_edges));
      if (res_valid && res_ready) fail($sformatf("residual beat accepted at edge %0d of a reset of the core", core_reset_edges));
      if (out_valid && out_ready) fail($sformatf("group transferred at edge %0d of a reset of the core", core_reset_edges));
      if (core_reset_edges >= 2) begin
        if (se_ready || res_ready) fail("se_ready or res_ready high during a reset of the core");
        if (out_valid) fail("out_valid high during a reset of the core");
        if (out_release != 2'b00) fail("out_release not cleared by a reset of the core");
      end
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 99) core_release_edges++;
      if (core_release_edges <= 2 && ((se_valid && se_ready) || (res_valid && res_ready)))
        fail($sformatf("transfer accepted at edge %0d after the core reset ended", core_release_edges));
      if (core_release_edges <= 2 && out_valid)
        fail($sformatf("out_valid high at edge %0d after the core reset ended", core_release_edges));
    end

    if (rst_n && se_valid && se_ready && !syntax_taken) begin
      automatic syntax_item_t item = stimulus.syntax[syntax_next];
      syntax_taken = 1;
      if (item.mark > 0) begin
        mark_seen[item.mark] = 1;
        mark_cycle[item.mark] = cycle;
      end
      if (item.word[63:60] == TYPE_CTU_START) ctus_accepted++;
      syntax_pause = item.pause;
      syntax_next++;
      progress_cycle = cycle;
    end
    if (rst_n && res_valid && res_ready && !residual_taken) begin
      residual_taken = 1;
      residual_next++;
      progress_cycle = cycle;
    end

    // release toggles in CTU order
    account_writeback();
    if (rst_n && core_release_edges >= 2) begin
      automatic logic [1:0] changed = out_release ^ release_seen;
      for (int pass = 0; pass < 2; pass++) begin
        automatic int slot = toggles % 2;
        if (changed[slot]) begin
          changed[slot] = 0;
          if (toggles >= ctus_accepted) fail($sformatf("release toggle %0d before its CTU_START was taken", toggles));
          if (toggles >= 2 && writeback_outstanding.exists(toggles - 2) && writeback_outstanding[toggles - 2] > 0)
            fail($sformatf("CTU %0d released while %0d write-back beats of CTU %0d were still unsent", toggles,
                           writeback_outstanding[toggles - 2], toggles - 2));
          toggle_cycle[toggles] = cycle;
          toggles++;
          progress_cycle = cycle;
        end
      end
      if (changed != 0) fail($sformatf("release toggle on slot %0d out of CTU order (toggle %0d)", changed[1], toggles));
      release_seen = out_release;
      release_writeback();
    end

    if (rst_n && out_valid && out_ready) begin
      progress_cycle = cycle;
      groups_transferred++;
      if (out_last) cus_transferred++;
      if (checking) check_group();
    end

    // a waiting group is held unchanged until it is taken
    if (rst_n && out_waiting && (!out_valid || out_data != out_held_data || out_x != out_held_x ||
                                 out_y != out_held_y || out_last != out_held_last))
      fail($sformatf("group at (%0d,%0d) withdrawn or changed while out_ready was low", out_held_x, out_held_y));
    out_waiting = rst_n && out_valid && !out_ready;
    out_held_data = out_data;
    out_held_x = out_x;
    out_held_y = out_y;
    out_held_last = out_last;

    if (cycle - progress_cycle > WATCHDOG_CYCLES) begin
      if (stimulus.model.expected.size() > 0)
        $display("waiting for group (%0d,%0d) of CU %0d, CTU %0d", stimulus.model.expected[0].x,
                 stimulus.model.expected[0].y, stimulus.model.expected[0].cu, stimulus.model.expected[0].ctu);
      foreach (writeback_outstanding[ctu])
        if (writeback_outstanding[ctu] > 0) $display("CTU %0d has %0d write-back beats unsent", ctu, writeback_outstanding[ctu]);
      fail($sformatf("watchdog: no progress for %0d cycles (syntax %0d/%0d, residual %0d/%0d, groups left %0d, toggles %0d of %0d CTUs)",
                     WATCHDOG_CYCLES, syntax_next, stimulus.syntax.size(), residual_next, stimulus.residual.size(),
                     stimulus.model.expected.size(), toggles, stimulus.ctu_count));
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail("cycle limit reached");
      finish_run();
    end
  end

  function automatic void check_group();
    group_t group;
    if (stimulus.model.expected.size() == 0) begin
      fail($sformatf("unexpected group at (%0d,%0d) data %h", out_x, out_y, out_data));
      return;
    end
    group = stimulus.model.expected.pop_front();
    if (!cu_first.exists(group.cu)) cu_first[group.cu] = cycle;
    cu_last[group.cu] = cycle;
    if (group.last) cu_done[group.cu] = cycle;
    if (group.ctu >= toggles) fail($sformatf("group (%0d,%0d) of CTU %0d left before the CTU's release toggle",
                                             group.x, group.y, group.ctu));
    if (out_x != 13'(group.x) || out_y != 13'(group.y) || out_last != group.last || out_data != group.data) begin
      mismatches++;
      if (!mismatch_by_source.exists(group.source)) mismatch_by_source[group.source] = 0;
      mismatch_by_source[group.source]++;
      if (mismatches <= 8) begin
        fail($sformatf("group %0d (CU %0d, %s, CTU %0d): expected (%0d,%0d) last %0d data %h, got (%0d,%0d) last %0d data %h",
                       groups_transferred - 1, group.cu, group.source, group.ctu, group.x, group.y, group.last, group.data,
                       out_x, out_y, out_last, out_data));
        for (int k = 0; k < 4; k++)
          if (out_data[30 * k +: 30] != group.data[30 * k +: 30])
            $display("  pixel %0d: expected Y %0d Cb %0d Cr %0d, got Y %0d Cb %0d Cr %0d", k,
                     group.data[30 * k +: 10], group.data[30 * k + 10 +: 10], group.data[30 * k + 20 +: 10],
                     out_data[30 * k +: 10], out_data[30 * k + 10 +: 10], out_data[30 * k + 20 +: 10]);
      end else begin
        failures++;
      end
    end
  endfunction

  // passthrough
  logic [271:0] ref_history [3];
  always @(posedge clk) begin
    if (cycle > 4 && ref_out !== ref_history[1]) fail("ref_out is not ref_in delayed by two cycles");
    ref_history[2] = ref_history[1];
    ref_history[1] = ref_history[0];
    ref_history[0] = ref_in;
  end
  always @(negedge clk) ref_in = {ref_in[239:0], 32'(timing.next())};

  // reg_clk edges after a register reset
  always @(posedge reg_clk) begin
    if (!reg_rst_n) reg_release_edges = 0;
    else if (reg_release_edges < 99) reg_release_edges++;
    if (!reg_rst_n && ((axil_arvalid && axil_arready) || (axil_awvalid && axil_awready) || (axil_wvalid && axil_wready) ||
                       (axil_bvalid && axil_bready) || (axil_rvalid && axil_rready)))
      fail("AXI transfer completed while the register reset was asserted");
    if (reg_rst_n && reg_release_edges <= 2 &&
        ((axil_arvalid && axil_arready) || (axil_awvalid && axil_awready) || (axil_wvalid && axil_wready)))
      fail($sformatf("AXI transfer accepted at reg_clk edge %0d after the register reset ended", reg_release_edges));
  end

  task automatic finish_run();
    foreach (mismatch_by_source[source])
      $display("mismatching groups of %s: %0d", source, mismatch_by_source[source]);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL test=%s seed=%0d: %0d failures", test_name, seed, failures);
    $finish;
  endtask

  // AXI4-Lite master, one process serving every request
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
  } axi_request_t;

  axi_request_t axi_requests [$];
  int axi_issued = 0;
  int axi_completed = 0;
  logic [31:0] axi_result_data;
  logic [1:0] axi_result_response;

  initial begin : axi_master
    forever begin
      axi_request_t request;
      int wait_cycles;
      @(negedge clk);
      if (axi_requests.size() == 0 || !reg_clk) continue;
      request = axi_requests.pop_front();
      wait_cycles = 0;
      if (request.write) begin
        automatic bit address_done = 0;
        automatic bit data_done = 0;
        axil_awaddr = request.address;
        axil_awprot = 3'(timing.next());
        axil_wdata = request.data;
        axil_wstrb = request.strobe;
        axil_awvalid = (request.order != 2);
        axil_wvalid = (request.order != 1);
        axil_bready = 0;
        while (!(address_done && data_done) && wait_cycles < 200) begin
          bit address_fire;
          bit data_fire;
          @(posedge reg_clk);
          address_fire = axil_awvalid && axil_awready;
          data_fire = axil_wvalid && axil_wready;
          if (axil_bvalid) fail("AXI write response before address and data were both taken");
          @(negedge clk);
          if (address_fire) begin
            address_done = 1;
            axil_awvalid = 0;
          end
          if (data_fire) begin
            data_done = 1;
            axil_wvalid = 0;
          end
          if (request.order == 1 && address_done && !data_done) axil_wvalid = 1;
          if (request.order == 2 && data_done && !address_done) axil_awvalid = 1;
          wait_cycles++;
        end
        axil_bready = timing.chance(60);
        while (wait_cycles < 200) begin
          bit response_fire;
          @(posedge reg_clk);
          response_fire = axil_bvalid && axil_bready;
          axi_result_response = axil_bresp;
          @(negedge clk);
          if (response_fire) break;
          axil_bready = axil_bready || timing.chance(50);
          wait_cycles++;
        end
        axil_bready = 0;
        axil_awvalid = 0;
        axil_wvalid = 0;
      end else begin
        axil_araddr = request.address;
        axil_arprot = 3'(timing.next());
        axil_arvalid = 1;
        while (wait_cycles < 200) begin
          bit address_fire;
          @(posedge reg_clk);
          address_fire = axil_arvalid && axil_arready;
          @(negedge clk);
          wait_cycles++;
          if (address_fire) break;
        end
        axil_arvalid = 0;
        axil_rready = timing.chance(60);
        while (wait_cycles < 200) begin
          bit data_fire;
          @(posedge reg_clk);
          data_fire = axil_rvalid && axil_rready;
          axi_result_data = axil_rdata;
          axi_result_response = axil_rresp;
          @(negedge clk);
          if (data_fire) break;
          axil_rready = axil_rready || timing.chance(50);
          wait_cycles++;
        end
        axil_rready = 0;
      end
      if (wait_cycles >= 200) fail($sformatf("AXI %s of %h did not complete", request.write ? "write" : "read",
                                             request.address));
      axi_completed++;
    end
  end

  `include "bandolier_tb_steps.svh"


  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    #0.1;
    rst_n = 0;
    reg_rst_n = 0;
    stimulus = new(seed);
    timing = new(seed + 1000);
    steps = new();
    steps.model_selftest();

    repeat (4) @(posedge clk);
    reg_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    repeat (6) @(posedge clk);

    case (test_name)
      "palette": steps.test_palette();
      "wpp": steps.test_wpp();
      "ibc": steps.test_ibc();
      "writeback": steps.test_writeback();
      "errors": steps.test_errors();
      "registers": steps.test_registers();
      "resets": steps.test_resets();
      "window": steps.test_window();
      "workload": steps.test_workload();
      default: steps.test_random();
    endcase

    finish_run();
  end

endmodule
