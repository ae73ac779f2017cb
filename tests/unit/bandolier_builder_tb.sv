`timescale 1ns/1ps

module bandolier_builder_tb;

  logic          clk = 1'b0;
  logic          reset = 1'b1;
  logic          cfg_wpp = 1'b1;
  logic          build_elem_valid = 1'b0;
  logic          build_elem_ready;
  logic [2:0]    build_elem_kind = '0;
  logic [59:0]   build_elem_data = '0;
  logic          palette_size_valid;
  logic          palette_size_ready = 1'b0;
  logic [6:0]    palette_size;
  logic          palette_valid;
  logic          palette_ready = 1'b0;
  logic [1889:0] palette_entries;
  logic [6:0]    palette_count;
  logic          error_palette;
  logic          error_reuse;

  always #0.49 clk = ~clk;

  bandolier_builder dut (.*);

  // reference list and snapshot
  logic [29:0] list [$];
  logic [29:0] snapshot [$];
  bit          save_pending;
  int          expected_sizes [$];
  logic [29:0] expected_palettes [$][$];
  int          expected_palette_errors;
  int          expected_reuse_errors;
  int          seen_palette_errors;
  int          seen_reuse_errors;
  int          failures;
  int          palettes_checked;
  int          cycle;
  bit          fast;

  typedef struct packed {
    logic [2:0]  kind;
    logic [59:0] data;
  } element_t;

  element_t stream [$];

  // element stream with random gaps
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (build_elem_valid & build_elem_ready) begin
      void'(stream.pop_front());
    end
  end

  always @(negedge clk) begin
    if (reset) begin
      build_elem_valid <= 1'b0;
    end else if (stream.size() != 0 && (fast || $urandom_range(0, 9) < 8 || build_elem_valid)) begin
      build_elem_valid <= 1'b1;
      build_elem_kind <= stream[0].kind;
      build_elem_data <= stream[0].data;
    end else begin
      build_elem_valid <= 1'b0;
    end
    palette_size_ready <= fast || $urandom_range(0, 3) != 0;
    palette_ready <= fast || $urandom_range(0, 15) == 0;
  end

  // outputs against the model
  always @(posedge clk) begin
    if (!reset) begin
      if (error_palette) seen_palette_errors++;
      if (error_reuse) seen_reuse_errors++;
      if (palette_size_valid & palette_size_ready) begin
        if (expected_sizes.size() == 0) begin
          $display("BENCH FAIL unexpected palette size %0d", palette_size);
          failures++;
        end else begin
          int n;
          n = expected_sizes.pop_front();
          if (n != palette_size) begin
            $display("BENCH FAIL palette size %0d, expected %0d", palette_size, n);
            failures++;
          end
        end
      end
      if (palette_valid & palette_ready) begin
        if (expected_palettes.size() == 0) begin
          $display("BENCH FAIL unexpected palette");
          failures++;
        end else begin
          logic [29:0] expected [$];
          expected = expected_palettes.pop_front();
          if (palette_count != expected.size()) begin
            $display("BENCH FAIL palette count %0d, expected %0d", palette_count, expected.size());
            failures++;
          end
          for (int i = 0; i < expected.size(); i++) begin
            if (palette_entries[30*i +: 30] !== expected[i]) begin
              $display("BENCH FAIL palette %0d entry %0d is %h, expected %h", palettes_checked, i,
                       palette_entries[30*i +: 30], expected[i]);
              failures++;
            end
          end
          palettes_checked++;
        end
      end
    end
  end

  function automatic logic [29:0] random_entry();
    return {$urandom_range(0, 1023), $urandom_range(0, 1023)} ^ ($urandom() & 30'h3fff_ffff);
  endfunction

  task automatic ctu_start(bit reset_list, bit restore, bit save);
    element_t e;
    e.kind = 3'd0;
    e.data = '0;
    e.data[44] = reset_list;
    e.data[43] = restore;
    e.data[42] = save;
    stream.push_back(e);
    if (save_pending) snapshot = list;
    if (reset_list) list = {};
    if (restore && cfg_wpp) list = snapshot;
    save_pending = save && cfg_wpp;
  endtask

  task automatic initializers(int count);
    element_t e;
    int i;
    i = 0;
    while (i < count) begin
      logic [29:0] a;
      logic [29:0] b;
      a = random_entry();
      b = random_entry();
      e.data = '0;
      if (count - i >= 2 && $urandom_range(0, 1)) begin
        e.kind = 3'd1;
        e.data[29:0] = a;
        e.data[59:30] = b;
        stream.push_back(e);
        if (list.size() >= 127) expected_reuse_errors++;
        if (list.size() < 128) list.push_back(a);
        if (list.size() < 128) list.push_back(b);
        i += 2;
      end else begin
        e.kind = 3'd2;
        e.data[29:0] = a;
        stream.push_back(e);
        if (list.size() < 128) list.push_back(a); else expected_reuse_errors++;
        i += 1;
      end
    end
  endtask

  task automatic palette_cu(int reuse_percent, int num_new, bit beyond);
    element_t e;
    logic [127:0] flags;
    int words;
    int length;
    logic [29:0] palette [$];
    logic [29:0] unused [$];
    logic [29:0] fresh [$];
    logic [29:0] next [$];
    int n;

    length = list.size();
    flags = '0;
    for (int i = 0; i < 128; i++) begin
      flags[i] = ($urandom_range(0, 99) < reuse_percent);
    end
    if (!beyond) begin
      for (int i = length; i < 128; i++) flags[i] = 1'b0;
    end
    words = (length + 31) / 32;
    if (beyond && words < 4) words = words + 1;
    for (int i = 32 * words; i < 128; i++) flags[i] = 1'b0;
    for (int w = 0; w < words; w++) begin
      bit beyond_list;
      beyond_list = 1'b0;
      for (int b = 0; b < 32; b++) begin
        if (flags[32*w+b] && 32*w+b >= length) beyond_list = 1'b1;
      end
      if (beyond_list) expected_reuse_errors++;
    end

    e.kind = 3'd3;
    e.data = '0;
    e.data[49:44] = num_new;
    e.data[43:41] = words;
    stream.push_back(e);
    for (int w = 0; w < words; w++) begin
      e.kind = 3'd4;
      e.data = '0;
      e.data[59:58] = w;
      e.data[31:0] = flags[32*w +: 32];
      stream.push_back(e);
    end

    for (int i = 0; i < num_new; i++) fresh.push_back(random_entry());
    for (int c = 0; c < 3; c++) begin
      for (int j = 0; j < num_new; j += 4) begin
        int count;
        count = (num_new - j > 4) ? 4 : num_new - j;
        e.kind = 3'd5;
        e.data = '0;
        e.data[49:48] = c;
        e.data[47:46] = count - 1;
        e.data[45:40] = j;
        for (int k = 0; k < count; k++) begin
          e.data[10*k +: 10] = fresh[j+k][10*c +: 10];
        end
        stream.push_back(e);
      end
    end
    e.kind = 3'd6;
    e.data = '0;
    stream.push_back(e);

    for (int i = 0; i < length; i++) begin
      if (flags[i]) begin
        if (palette.size() < 63) palette.push_back(list[i]);
      end else begin
        unused.push_back(list[i]);
      end
    end
    for (int i = 0; i < num_new; i++) begin
      if (palette.size() < 63) palette.push_back(fresh[i]);
    end
    n = 0;
    for (int i = 0; i < length; i++) n += flags[i];
    if (n + num_new > 63) expected_palette_errors++;
    expected_sizes.push_back(palette.size());
    expected_palettes.push_back(palette);
    next = palette;
    foreach (unused[i]) begin
      if (next.size() < 128) next.push_back(unused[i]);
    end
    list = next;
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while ((stream.size() != 0 || expected_palettes.size() != 0 || build_elem_valid) && limit < 20000) begin
      @(posedge clk);
      limit++;
    end
    repeat (200) @(posedge clk);
  endtask

  initial begin
    int start;
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);

    // plain reuse over a growing list
    ctu_start(1, 0, 0);
    initializers(9);
    palette_cu(50, 5, 0);
    palette_cu(50, 20, 0);
    palette_cu(30, 40, 0);
    palette_cu(80, 63, 0);
    palette_cu(100, 0, 0);
    palette_cu(0, 63, 0);
    palette_cu(10, 63, 0);
    palette_cu(60, 30, 1);
    drain();

    // snapshot save at the end of a ctu without a palette cu, then restore
    ctu_start(0, 0, 1);
    ctu_start(1, 0, 0);
    palette_cu(50, 10, 0);
    ctu_start(0, 1, 0);
    palette_cu(100, 3, 0);
    drain();

    // a save ctu with palette cus, restore with a reset in the same ctu start
    ctu_start(0, 0, 1);
    palette_cu(40, 12, 0);
    palette_cu(40, 12, 0);
    ctu_start(0, 0, 0);
    palette_cu(20, 50, 0);
    ctu_start(1, 1, 0);
    palette_cu(100, 0, 0);
    palette_cu(100, 0, 0);
    drain();

    // initializers beyond 128 and odd lengths
    ctu_start(1, 0, 0);
    initializers(1);
    initializers(3);
    palette_cu(50, 7, 0);
    initializers(130);
    palette_cu(100, 0, 0);
    drain();

    // without wpp, the flags are ignored
    cfg_wpp = 1'b0;
    ctu_start(0, 0, 1);
    palette_cu(50, 9, 0);
    ctu_start(1, 1, 0);
    palette_cu(100, 0, 0);
    drain();
    cfg_wpp = 1'b1;

    // random traffic
    for (int t = 0; t < 300; t++) begin
      int choice;
      choice = $urandom_range(0, 19);
      if (choice == 0) begin
        ctu_start($urandom_range(0, 3) == 0, $urandom_range(0, 3) == 0, $urandom_range(0, 2) == 0);
        if ($urandom_range(0, 1)) initializers($urandom_range(0, 20));
      end else begin
        palette_cu($urandom_range(0, 100), $urandom_range(0, 63), $urandom_range(0, 9) == 0);
      end
      if (stream.size() > 200) drain();
    end
    drain();

    // a stream of 32-entry palettes over a full list, cycles per cu
    ctu_start(1, 0, 0);
    initializers(128);
    drain();
    fast = 1'b1;
    start = cycle;
    for (int t = 0; t < 16; t++) palette_cu(12, 48, 0);
    drain();
    $display("FIGURE builder_cycles_per_cu %0d", (cycle - start - 200) / 16);

    if (seen_palette_errors != expected_palette_errors) begin
      $display("BENCH FAIL palette errors %0d, expected %0d", seen_palette_errors, expected_palette_errors);
      failures++;
    end
    if (seen_reuse_errors != expected_reuse_errors) begin
      $display("BENCH FAIL reuse errors %0d, expected %0d", seen_reuse_errors, expected_reuse_errors);
      failures++;
    end
    if (expected_palettes.size() != 0 || expected_sizes.size() != 0) begin
      $display("BENCH FAIL %0d palettes outstanding", expected_palettes.size());
      failures++;
    end
    $display("palettes checked %0d", palettes_checked);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
