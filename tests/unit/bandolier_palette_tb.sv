`timescale 1ns / 1ps

module bandolier_palette_tb;

  parameter int LANES = 4;

  logic clk;
  logic reset;

  logic          map_elem_valid;
  logic          map_elem_ready;
  logic [1:0]    map_elem_kind;
  logic [59:0]   map_elem_data;
  logic [6:0]    map_elem_ctu_x;
  logic [6:0]    map_elem_ctu_y;
  logic          palette_size_valid;
  logic          palette_size_ready;
  logic [6:0]    palette_size;
  logic          map_valid;
  logic          map_ready;
  logic [12:0]   map_x;
  logic [12:0]   map_y;
  logic [1:0]    map_size;
  logic          map_vertical;
  logic          map_read_enable;
  logic [7:0]    map_read_address;
  logic [31:0]   map_index_data;
  logic [119:0]  map_escape_data;
  logic          map_release;
  logic          error_run;
  logic          error_index;
  logic          error_escape;
  logic          error_element;
  logic          palette_valid;
  logic          palette_ready;
  logic [1889:0] palette_entries;
  logic [6:0]    palette_count;
  logic          pal_group_valid;
  logic          pal_group_ready;
  logic [119:0]  pal_group_data;
  logic [12:0]   pal_group_x;
  logic [12:0]   pal_group_y;
  logic          pal_group_last;

  bandolier_decoder u_decoder (
    .clk                (clk),
    .reset              (reset),
    .map_elem_valid     (map_elem_valid),
    .map_elem_ready     (map_elem_ready),
    .map_elem_kind      (map_elem_kind),
    .map_elem_data      (map_elem_data),
    .map_elem_ctu_x     (map_elem_ctu_x),
    .map_elem_ctu_y     (map_elem_ctu_y),
    .palette_size_valid (palette_size_valid),
    .palette_size_ready (palette_size_ready),
    .palette_size       (palette_size),
    .map_valid          (map_valid),
    .map_ready          (map_ready),
    .map_x              (map_x),
    .map_y              (map_y),
    .map_size           (map_size),
    .map_vertical       (map_vertical),
    .map_read_enable    (map_read_enable),
    .map_read_address   (map_read_address),
    .map_index_data     (map_index_data),
    .map_escape_data    (map_escape_data),
    .map_release        (map_release),
    .error_run          (error_run),
    .error_index        (error_index),
    .error_escape       (error_escape),
    .error_element      (error_element)
  );

  bandolier_lanes #(.LANES(LANES)) u_lanes (
    .clk              (clk),
    .reset            (reset),
    .map_valid        (map_valid),
    .map_ready        (map_ready),
    .map_x            (map_x),
    .map_y            (map_y),
    .map_size         (map_size),
    .map_vertical     (map_vertical),
    .map_read_enable  (map_read_enable),
    .map_read_address (map_read_address),
    .map_index_data   (map_index_data),
    .map_escape_data  (map_escape_data),
    .map_release      (map_release),
    .palette_valid    (palette_valid),
    .palette_ready    (palette_ready),
    .palette_entries  (palette_entries),
    .palette_count    (palette_count),
    .pal_group_valid  (pal_group_valid),
    .pal_group_ready  (pal_group_ready),
    .pal_group_data   (pal_group_data),
    .pal_group_x      (pal_group_x),
    .pal_group_y      (pal_group_y),
    .pal_group_last   (pal_group_last)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // stimulus and expectation queues
  typedef struct packed {
    logic [1:0]  kind;
    logic [59:0] data;
    logic [6:0]  ctu_x;
    logic [6:0]  ctu_y;
  } element_t;

  typedef struct packed {
    logic [119:0] data;
    logic [12:0]  x;
    logic [12:0]  y;
    logic         last;
  } group_t;

  element_t      elements [$];
  logic [6:0]    sizes [$];
  logic [1889:0] palettes [$];
  logic [6:0]    counts [$];
  group_t        expected [$];

  int element_rate = 100;
  int size_rate = 100;
  int palette_rate = 100;
  int ready_rate = 100;
  int cycle = 0;
  int failures = 0;
  int expected_errors = 0;
  int run_errors = 0;
  int index_errors = 0;
  int escape_errors = 0;
  int element_errors = 0;
  int groups_seen = 0;
  int first_cycle = 0;
  bit measure = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // element driver: a word is held until it is taken
  always @(posedge clk) begin
    if (reset) begin
      map_elem_valid <= 1'b0;
    end else begin
      if (map_elem_valid && map_elem_ready) begin
        void'(elements.pop_front());
      end
      if (!(map_elem_valid && !map_elem_ready)) begin
        if (elements.size() > 0 && $urandom_range(99) < element_rate) begin
          element_t next;
          next = elements[0];
          map_elem_valid <= 1'b1;
          map_elem_kind <= next.kind;
          map_elem_data <= next.data;
          map_elem_ctu_x <= next.ctu_x;
          map_elem_ctu_y <= next.ctu_y;
        end else begin
          map_elem_valid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      palette_size_valid <= 1'b0;
    end else begin
      if (palette_size_valid && palette_size_ready) begin
        void'(sizes.pop_front());
      end
      if (!(palette_size_valid && !palette_size_ready)) begin
        if (sizes.size() > 0 && $urandom_range(99) < size_rate) begin
          palette_size_valid <= 1'b1;
          palette_size <= sizes[0];
        end else begin
          palette_size_valid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      palette_valid <= 1'b0;
    end else begin
      if (palette_valid && palette_ready) begin
        void'(palettes.pop_front());
        void'(counts.pop_front());
      end
      if (!(palette_valid && !palette_ready)) begin
        if (palettes.size() > 0 && $urandom_range(99) < palette_rate) begin
          palette_valid <= 1'b1;
          palette_entries <= palettes[0];
          palette_count <= counts[0];
        end else begin
          palette_valid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      pal_group_ready <= 1'b0;
    end else begin
      pal_group_ready <= $urandom_range(99) < ready_rate;
    end
  end

  // output check
  always @(posedge clk) begin
    if (!reset && pal_group_valid && pal_group_ready) begin
      group_t want;
      if (expected.size() == 0) begin
        $display("BENCH FAIL unexpected group at (%0d,%0d)", pal_group_x, pal_group_y);
        failures++;
      end else begin
        want = expected.pop_front();
        if (want.data !== pal_group_data || want.x !== pal_group_x || want.y !== pal_group_y
            || want.last !== pal_group_last) begin
          if (failures < 10) begin
            $display("BENCH FAIL group %0d: got (%0d,%0d) last %0d %h, want (%0d,%0d) last %0d %h",
                     groups_seen, pal_group_x, pal_group_y, pal_group_last, pal_group_data,
                     want.x, want.y, want.last, want.data);
          end
          failures++;
        end
      end
      if (measure && groups_seen == 0) begin
        first_cycle = cycle;
      end
      groups_seen++;
      if (measure && pal_group_last) begin
        $display("FIGURE palette32_cycles %0d", cycle - first_cycle + 1);
        if (cycle - first_cycle + 1 > (1024 + LANES - 1) / LANES + 1) begin
          $display("BENCH FAIL a 32x32 CU took %0d cycles", cycle - first_cycle + 1);
          failures++;
        end
        measure = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!reset && (error_run || error_index || error_escape) && $test$plusargs("trace")) begin
      $display("%0d error run %0d index %0d escape %0d", cycle, error_run, error_index, error_escape);
    end
    if (!reset) begin
      run_errors += int'(error_run);
      index_errors += int'(error_index);
      escape_errors += int'(error_escape);
      element_errors += int'(error_element);
    end
  end

  // reference model
  function automatic int dequantize(int value, int qp);
    int scale [6] = '{40, 45, 51, 57, 64, 72};
    longint sample;
    sample = ((longint'(value) * scale[qp % 6]) << (qp / 6)) + 32;
    sample = sample >> 6;
    return (sample > 1023) ? 1023 : int'(sample);
  endfunction

  typedef enum int {
    CLEAN,
    RUN_LONG,
    RUN_SHORT,
    RUN_ABOVE_FIRST,
    INDEX_HIGH,
    ESCAPE_FEW,
    ESCAPE_MANY,
    ESCAPE_ORDER
  } fault_t;

  task automatic make_cu(int size_code, bit vertical, int count, bit escape_present, int escape_percent,
                         int mean_run, fault_t fault, bit all_escape_first_last, bit end_element = 1'b1);
    int size;
    int total;
    int map_index [32][32];
    bit map_escape [32][32];
    int runs_copy [$];
    int runs_index [$];
    int runs_length [$];
    int position;
    int qp [3];
    logic [29:0] palette [64];
    logic [1889:0] packed_palette;
    int ctu_x;
    int ctu_y;
    int x8;
    int y8;
    int escape_line [$];
    int escape_along [$];
    int values [3][1100];
    int value_count [3];
    int samples [3][32][32];
    bit errors;
    logic [59:0] header;

    size = 8 << size_code;
    total = size * size;
    errors = fault != CLEAN;
    ctu_x = $urandom_range(127);
    ctu_y = $urandom_range(127);
    x8 = $urandom_range(7) & ~((size / 8) - 1);
    y8 = $urandom_range(7) & ~((size / 8) - 1);
    for (int c = 0; c < 3; c++) begin
      qp[c] = $urandom_range(63);
    end
    if ($urandom_range(3) == 0) begin
      qp[0] = 0;
    end
    for (int i = 0; i < 63; i++) begin
      palette[i] = 30'($urandom);
      packed_palette[30 * i +: 30] = palette[i];
    end
    palette[63] = 30'd0;

    // runs in traverse order
    position = 0;
    while (position < total) begin
      int length;
      bit copy;
      int index;
      copy = (position >= size && $urandom_range(99) < 30) ? 1 : 0;
      if (mean_run <= 1) begin
        length = 1;
      end else if ($urandom_range(9) == 0) begin
        length = $urandom_range(total - position, 1);
      end else begin
        length = $urandom_range(2 * mean_run - 1, 1);
      end
      if (length > total - position) begin
        length = total - position;
      end
      if (escape_present && $urandom_range(99) < escape_percent) begin
        index = count;
      end else if (count == 0) begin
        index = escape_present ? count : 0;
      end else begin
        index = $urandom_range(count - 1);
      end
      if (all_escape_first_last && escape_present && (position == 0 || position + length == total)) begin
        copy = 0;
        index = count;
        length = 1;
      end
      runs_copy.push_back(copy);
      runs_index.push_back(index);
      runs_length.push_back(length);
      position += length;
    end
    case (fault)
      RUN_LONG: runs_length[runs_length.size() - 1] += 5;
      RUN_SHORT: begin
        void'(runs_copy.pop_back());
        void'(runs_index.pop_back());
        void'(runs_length.pop_back());
      end
      RUN_ABOVE_FIRST: runs_copy[0] = 1;
      INDEX_HIGH: runs_index[0] = count + 1 + $urandom_range(62 - count);
      default: ;
    endcase

    // map as the specification decodes it
    position = 0;
    for (int r = 0; r < runs_length.size(); r++) begin
      bit copy;
      int index;
      bit escape;
      copy = runs_copy[r] != 0;
      index = runs_index[r];
      if (position >= total) begin
        continue;
      end
      if (copy && position < size) begin
        copy = 0;
        index = 0;
      end
      escape = escape_present && index == count;
      if (!copy && !escape && index >= count) begin
        index = (count == 0) ? 63 : count - 1;
      end
      for (int k = 0; k < runs_length[r] && position < total; k++) begin
        int line;
        int along;
        line = position / size;
        along = (line % 2 == 0) ? position % size : size - 1 - position % size;
        if (copy) begin
          map_index[line][along] = map_index[line - 1][along];
          map_escape[line][along] = map_escape[line - 1][along];
        end else begin
          map_index[line][along] = index;
          map_escape[line][along] = escape;
        end
        position++;
      end
    end
    while (position < total) begin
      int line;
      int along;
      line = position / size;
      along = (line % 2 == 0) ? position % size : size - 1 - position % size;
      map_escape[line][along] = escape_present && count == 0;
      map_index[line][along] = (count == 0 && !escape_present) ? 63 : 0;
      position++;
    end

    // escape values in traverse order
    for (int t = 0; t < total; t++) begin
      int line;
      int along;
      line = t / size;
      along = (line % 2 == 0) ? t % size : size - 1 - t % size;
      if (map_escape[line][along]) begin
        escape_line.push_back(line);
        escape_along.push_back(along);
      end
    end
    for (int c = 0; c < 3; c++) begin
      int number;
      number = escape_line.size();
      if (fault == ESCAPE_FEW && c == 1 && number > 0) begin
        number = number - 1 - $urandom_range(number - 1);
      end
      if (fault == ESCAPE_MANY && c == 2) begin
        number = number + 1 + $urandom_range(5);
      end
      value_count[c] = number;
      for (int e = 0; e < number; e++) begin
        int value;
        case ($urandom_range(3))
          0: value = $urandom_range(16383);
          1: value = $urandom_range(1700);
          2: value = 1636;
          default: value = $urandom_range(40);
        endcase
        values[c][e] = value;
      end
      for (int e = 0; e < escape_line.size(); e++) begin
        samples[c][escape_line[e]][escape_along[e]] = (e < value_count[c]) ? dequantize(values[c][e], qp[c]) : 0;
      end
    end

    // elements
    header = '0;
    header[59:57] = 3'(x8);
    header[56:54] = 3'(y8);
    header[53:52] = 2'(size_code);
    header[51] = vertical;
    header[50] = escape_present;
    header[40:35] = 6'(qp[0]);
    header[34:29] = 6'(qp[1]);
    header[28:23] = 6'(qp[2]);
    elements.push_back('{2'd0, header, 7'(ctu_x), 7'(ctu_y)});
    for (int r = 0; r < runs_length.size(); r++) begin
      logic [59:0] data;
      data = '0;
      data[59] = 1'(runs_copy[r]);
      data[57:48] = 10'(runs_length[r] - 1);
      data[5:0] = 6'(runs_index[r]);
      elements.push_back('{2'd1, data, 7'(ctu_x), 7'(ctu_y)});
    end
    if (fault == ESCAPE_ORDER) begin
      // a Y element after Cb is dropped
      logic [59:0] data;
      data = '0;
      data[59:58] = 2'd1;
      data[13:0] = 14'd5;
      elements.push_back('{2'd2, data, 7'(ctu_x), 7'(ctu_y)});
      data[59:58] = 2'd0;
      elements.push_back('{2'd2, data, 7'(ctu_x), 7'(ctu_y)});
      for (int t = 0; t < escape_line.size(); t++) begin
        samples[0][escape_line[t]][escape_along[t]] = 0;
        samples[1][escape_line[t]][escape_along[t]] = (t == 0) ? dequantize(5, qp[1]) : 0;
        samples[2][escape_line[t]][escape_along[t]] = 0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        int e;
        e = 0;
        while (e < value_count[c]) begin
          logic [59:0] data;
          int number;
          number = $urandom_range(4, 1);
          if (number > value_count[c] - e) begin
            number = value_count[c] - e;
          end
          data = '0;
          data[59:58] = 2'(c);
          data[57:56] = 2'(number - 1);
          for (int k = 0; k < number; k++) begin
            data[14 * k +: 14] = 14'(values[c][e + k]);
          end
          elements.push_back('{2'd2, data, 7'(ctu_x), 7'(ctu_y)});
          e += number;
        end
      end
    end
    if (end_element) begin
      elements.push_back('{2'd3, 60'd0, 7'(ctu_x), 7'(ctu_y)});
    end
    sizes.push_back(7'(count));
    palettes.push_back(packed_palette);
    counts.push_back(7'(count));
    if (errors) begin
      expected_errors++;
    end

    // groups in raster order, or in 4x4 blocks for a vertical CU
    for (int n = 0; n < total / 4; n++) begin
      int row;
      int group;
      group_t want;
      if (vertical) begin
        int blocks;
        blocks = size / 4;
        row = (n / (4 * blocks)) * 4 + n % 4;
        group = (n / 4) % blocks;
      end else begin
        row = n / (size / 4);
        group = n % (size / 4);
      end
      for (int k = 0; k < 4; k++) begin
        int column;
        int line;
        int along;
        column = 4 * group + k;
        line = vertical ? column : row;
        along = vertical ? row : column;
        if (map_escape[line][along]) begin
          want.data[30 * k +: 30] = {10'(samples[2][line][along]), 10'(samples[1][line][along]),
                                     10'(samples[0][line][along])};
        end else begin
          want.data[30 * k +: 30] = palette[map_index[line][along]];
        end
      end
      want.x = 13'(64 * ctu_x + 8 * x8 + 4 * group);
      want.y = 13'(64 * ctu_y + 8 * y8 + row);
      want.last = n == total / 4 - 1;
      expected.push_back(want);
    end
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || elements.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $display("BENCH FAIL %0d groups never left", expected.size());
      failures++;
      expected.delete();
      elements.delete();
    end
  endtask

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    reset = 1'b1;
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);

    if (test == "throughput") begin
      void'($value$plusargs("ready=%d", ready_rate));
      for (int i = 0; i < 4; i++) begin
        make_cu(2, 1'(i % 2), 20 + i, 1'b1, 5, 6, CLEAN, 1'b0);
        wait (u_lanes.map_valid && u_lanes.palette_valid);
        measure = 1'b1;
        groups_seen = 0;
        drain(20000);
        if (measure) begin
          $display("BENCH FAIL no measurement");
          failures++;
        end
      end
    end else if (test == "rate") begin
      string names [4] = '{"long_runs", "single_runs", "escape_quarter", "escape_all"};
      int means [4] = '{1024, 1, 4, 4};
      int percents [4] = '{0, 0, 25, 100};
      for (int i = 0; i < 4; i++) begin
        int start;
        make_cu(2, 1'b0, 40, percents[i] != 0, percents[i], means[i], CLEAN, 1'b0);
        wait (map_elem_valid && map_elem_ready);
        start = cycle;
        wait (map_valid);
        $display("FIGURE decoder_%s_cycles %0d", names[i], cycle - start);
        drain(20000);
      end
    end else if (test == "one") begin
      make_cu(0, 1'b0, 4, 1'b1, 20, 3, CLEAN, 1'b0);
      drain(20000);
    end else if (test == "clean") begin
      element_rate = 90;
      ready_rate = 70;
      for (int i = 0; i < 60; i++) begin
        make_cu($urandom_range(2), 1'($urandom_range(1)), $urandom_range(63, 1), 1'($urandom_range(1)),
                $urandom_range(30), $urandom_range(12, 1), CLEAN, 1'($urandom_range(3) == 0));
      end
      drain(400000);
      if (run_errors + index_errors + escape_errors + element_errors != 0) begin
        $display("BENCH FAIL errors on clean CUs: run %0d index %0d escape %0d element %0d", run_errors,
                 index_errors, escape_errors, element_errors);
        failures++;
      end
    end else if (test == "faults") begin
      fault_t faults [7] = '{RUN_LONG, RUN_SHORT, RUN_ABOVE_FIRST, INDEX_HIGH, ESCAPE_FEW, ESCAPE_MANY, ESCAPE_ORDER};
      int seen [3];
      element_rate = 80;
      ready_rate = 60;
      for (int f = 0; f < 7; f++) begin
        run_errors = 0;
        index_errors = 0;
        escape_errors = 0;
        make_cu($urandom_range(2), 1'($urandom_range(1)), (faults[f] == INDEX_HIGH) ? $urandom_range(40) : $urandom_range(63, 1),
                1'b1, 20, 4, faults[f], faults[f] inside {ESCAPE_FEW, ESCAPE_MANY, ESCAPE_ORDER});
        drain(100000);
        seen = '{run_errors, index_errors, escape_errors};
        $display("fault %s: run %0d index %0d escape %0d", faults[f].name(), seen[0], seen[1], seen[2]);
        if ((faults[f] inside {RUN_LONG, RUN_SHORT, RUN_ABOVE_FIRST}) && seen[0] == 0
            || faults[f] == INDEX_HIGH && seen[1] == 0
            || (faults[f] inside {ESCAPE_FEW, ESCAPE_MANY, ESCAPE_ORDER}) && seen[2] == 0) begin
          $display("BENCH FAIL fault %s not flagged", faults[f].name());
          failures++;
        end
      end
    end else if (test == "tail") begin
      // a CU followed by a pause in the stream leaves before its end element arrives
      element_rate = 90;
      ready_rate = 70;
      for (int i = 0; i < 18; i++) begin
        int kind;
        kind = i % 3;
        make_cu($urandom_range(2), 1'($urandom_range(1)), $urandom_range(63, 1), kind != 1,
                (kind == 0) ? $urandom_range(40) : 0, $urandom_range(8, 1), CLEAN, kind == 0, 1'b0);
        drain(100000);
        elements.push_back('{2'd3, 60'd0, 7'd0, 7'd0});
      end
      make_cu(1, 1'b0, 8, 1'b1, 20, 4, CLEAN, 1'b1);
      drain(100000);
      if (run_errors + index_errors + escape_errors + element_errors != 0) begin
        $display("BENCH FAIL errors on clean CUs: run %0d index %0d escape %0d element %0d", run_errors,
                 index_errors, escape_errors, element_errors);
        failures++;
      end

      // without the end element the next header closes a short map or a short list
      for (int i = 0; i < 30; i++) begin
        fault_t fault;
        fault = ($urandom_range(2) == 0) ? fault_t'($urandom_range(7, 1)) : CLEAN;
        make_cu($urandom_range(2), 1'($urandom_range(1)),
                (fault == INDEX_HIGH) ? $urandom_range(40) : $urandom_range(63),
                1'($urandom_range(1)) || fault inside {ESCAPE_FEW, ESCAPE_MANY, ESCAPE_ORDER},
                $urandom_range(40), $urandom_range(8, 1), fault, 1'($urandom_range(3) == 0),
                1'($urandom_range(1)));
      end
      elements.push_back('{2'd3, 60'd0, 7'd0, 7'd0});
      drain(400000);
    end else if (test == "late") begin
      // runs and escape values that arrive after their CU has left are dropped
      element_rate = 90;
      ready_rate = 70;
      for (int i = 0; i < 12; i++) begin
        bit escapes;
        int seen [4];
        escapes = i % 2 == 0;
        make_cu($urandom_range(2), 1'($urandom_range(1)), $urandom_range(63, 1), escapes,
                escapes ? $urandom_range(40) : 0, $urandom_range(8, 1), CLEAN, escapes, 1'b0);
        drain(100000);
        run_errors = 0;
        index_errors = 0;
        escape_errors = 0;
        element_errors = 0;
        for (int e = 0; e < 1 + i % 3; e++) begin
          logic [59:0] data;
          data = '0;
          if (escapes) begin
            data[59:58] = 2'd2;
            data[57:56] = 2'(e);
            data[13:0] = 14'd1023;
            elements.push_back('{2'd2, data, 7'd0, 7'd0});
            if (e == i % 3) begin
              elements.push_back('{2'd1, 60'd5, 7'd0, 7'd0});
            end
          end else begin
            data[57:48] = 10'(e);
            data[5:0] = 6'(e);
            elements.push_back('{2'd1, data, 7'd0, 7'd0});
          end
        end
        elements.push_back('{2'd3, 60'd0, 7'd0, 7'd0});
        make_cu($urandom_range(2), 1'($urandom_range(1)), $urandom_range(63, 1), 1'b1,
                $urandom_range(30), $urandom_range(8, 1), CLEAN, 1'($urandom_range(1)));
        drain(100000);
        seen = '{run_errors, index_errors, escape_errors, element_errors};
        $display("late %s: run %0d index %0d escape %0d element %0d",
                 escapes ? "escape values and a run" : "runs", seen[0], seen[1], seen[2], seen[3]);
        if (seen[0] == 0
            || escapes && seen[2] == 0
            || !escapes && seen[2] != 0
            || seen[1] != 0
            || seen[3] != 0) begin
          $display("BENCH FAIL late elements flagged wrongly");
          failures++;
        end
      end
      // extra values of the last CU, with no end element behind them
      for (int i = 0; i < 4; i++) begin
        escape_errors = 0;
        make_cu($urandom_range(2), 1'($urandom_range(1)), $urandom_range(63, 1), 1'b1, 20, 4,
                ESCAPE_MANY, 1'b1, 1'b0);
        drain(100000);
        $display("extra escape values at the end: escape %0d", escape_errors);
        if (escape_errors == 0) begin
          $display("BENCH FAIL extra escape values not flagged");
          failures++;
        end
        elements.push_back('{2'd3, 60'd0, 7'd0, 7'd0});
      end

      // extra values at every distance from the completion, with the next header right behind them
      element_rate = 100;
      ready_rate = 100;
      for (int gap = 0; gap < 16; gap++) begin
        logic [59:0] data;
        escape_errors = 0;
        make_cu(0, 1'b0, 8, 1'b1, 0, 4, CLEAN, 1'b1, 1'b0);
        wait (elements.size() == 0);
        repeat (gap) @(posedge clk);
        data = '0;
        data[59:58] = 2'd2;
        data[57:56] = 2'd3;
        repeat (4) elements.push_back('{2'd2, data, 7'd0, 7'd0});
        make_cu(0, 1'b0, 8, 1'b1, 30, 2, CLEAN, 1'b1);
        drain(100000);
        if (escape_errors == 0) begin
          $display("BENCH FAIL extra escape values at distance %0d not flagged", gap);
          failures++;
        end
      end
    end else begin
      element_rate = 70;
      size_rate = 50;
      palette_rate = 50;
      ready_rate = 50;
      for (int i = 0; i < 40; i++) begin
        fault_t fault;
        fault = ($urandom_range(4) == 0) ? fault_t'($urandom_range(6, 1)) : CLEAN;
        make_cu($urandom_range(2), 1'($urandom_range(1)), (fault == INDEX_HIGH) ? $urandom_range(40) : $urandom_range(63),
                1'($urandom_range(1)) || fault inside {ESCAPE_FEW, ESCAPE_MANY, ESCAPE_ORDER},
                $urandom_range(60), $urandom_range(8, 1), fault, 1'($urandom_range(3) == 0));
      end
      drain(800000);
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", failures);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
