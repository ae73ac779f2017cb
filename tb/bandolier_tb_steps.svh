  // test sequences run as class methods, which Verilator compiles once instead of inlining at every call
  class bench_steps;

    task axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, input int order = -1);
      axi_request_t request;
      int ticket;
      request.write = 1;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      request.order = (order < 0) ? timing.range(0, 2) : order;
      axi_requests.push_back(request);
      ticket = ++axi_issued;
      while (axi_completed < ticket) @(posedge clk);
      response = axi_result_response;
    endtask

    task axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      axi_request_t request;
      int ticket;
      request.write = 0;
      request.address = address;
      request.order = 0;
      axi_requests.push_back(request);
      ticket = ++axi_issued;
      while (axi_completed < ticket) @(posedge clk);
      data = axi_result_data;
      response = axi_result_response;
    endtask

    task read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input string name);
      logic [31:0] data;
      logic [1:0] response;
      axi_read(address, data, response);
      if (response != OKAY) fail($sformatf("%s read response %0d", name, response));
      if ((data & mask) != (expected & mask))
        fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
    endtask

    task write_config(logic [31:0] value);
      logic [1:0] response;
      axi_write(ADDRESS_CONFIG, value, 4'b1111, response);
      if (response != OKAY) fail("CONFIG write response not OKAY");
      stimulus.model.config_register = value & 32'h73;
    endtask

    task clear_errors();
      logic [1:0] response;
      axi_write(ADDRESS_ERROR, 32'h1FF, 4'b1111, response);
      if (response != OKAY) fail("ERROR write response not OKAY");
      stimulus.model.errors = '0;
      bench_errors = '0;
    endtask

    // phases
    function bit idle();
      account_writeback();
      if (writeback_unsent > 0) return 0;
      return syntax_next == stimulus.syntax.size() && !se_valid && residual_next == stimulus.residual.size() &&
             !res_valid && stimulus.model.expected.size() == 0 && toggles == stimulus.ctu_count && inject.size() == 0;
    endfunction

    task wait_idle(string phase);
      int start = cycle;
      start_phase();
      while (!idle()) @(posedge clk);
      repeat (30) @(posedge clk);
      $display("phase %s done in %0d cycles", phase, cycle - start);
    endtask

    task check_registers(string phase, bit check_idle_status = 1);
      logic [31:0] expected_status;
      read_expect(ADDRESS_ERROR, 32'(stimulus.model.errors | bench_errors), 32'h1FF, {phase, " ERROR"});
      read_expect(ADDRESS_CU_COUNT, stimulus.model.cus_left, '1, {phase, " CU_COUNT"});
      read_expect(ADDRESS_GROUP_COUNT, groups_transferred, '1, {phase, " GROUP_COUNT"});
      read_expect(ADDRESS_DROP_COUNT, drops_expected, '1, {phase, " DROP_COUNT"});
      if (groups_transferred != stimulus.model.groups_left)
        fail($sformatf("%s: %0d groups transferred, model predicted %0d", phase, groups_transferred,
                       stimulus.model.groups_left));
      if (cus_transferred != stimulus.model.cus_left)
        fail($sformatf("%s: %0d CUs ended on out_, model predicted %0d", phase, cus_transferred,
                       stimulus.model.cus_left));
      if (check_idle_status) begin
        expected_status = '0;
        expected_status[3:2] = toggles >= 2 ? 2'b11 : (toggles == 1 ? 2'b01 : 2'b00);
        expected_status[5:4] = out_release;
        read_expect(ADDRESS_STATUS, expected_status, 32'h3F, {phase, " STATUS"});
      end
    endtask

    task core_reset_start();
      @(negedge clk);
      rst_n = 0;
      se_valid = 0;
      res_valid = 0;
      syntax_taken = 0;
      residual_taken = 0;
    endtask

    // drops every queued transfer, as the core does
    task core_reset_clear();
      stimulus.restart();
      syntax_next = 0;
      residual_next = 0;
      syntax_pause = 0;
      ctus_accepted = 0;
      writeback_prepared = 0;
      writeback_pending.delete();
      writeback_sent.delete();
      writeback_outstanding.delete();
      writeback_unsent = 0;
      writeback_last_cycle.delete();
      inject.delete();
      toggles = 0;
      release_seen = '0;
      groups_transferred = 0;
      cus_transferred = 0;
      drops_expected = 0;
      bench_errors = '0;
      mark_seen.delete();
      mark_cycle.delete();
      toggle_cycle.delete();
    endtask

    // the first element is presented in the first cycle after the reset
    task core_reset_end();
      @(negedge clk);
      rst_n = 1;
      start_phase();
      if (syntax_next < stimulus.syntax.size()) begin
        se_valid = 1;
        se_data = stimulus.syntax[syntax_next].word;
      end
    endtask

    task inject_writeback(int x, int y, logic [119:0] data, bit dropped);
      writeback_item_t item;
      item.x = x;
      item.y = y;
      item.data = data;
      item.ctu = -1;
      item.hold_mark = 0;
      inject.push_back(item);
      if (dropped) begin
        drops_expected++;
        bench_errors[ERROR_WRITEBACK] = 1;
      end
    endtask

    task timing_profile(int profile);
      case (profile)
        0: begin
          syntax_gap = 0;
          residual_gap = 0;
          writeback_rate = 100;
          ready_mode = READY_HIGH;
        end
        1: begin
          syntax_gap = 20;
          residual_gap = 20;
          writeback_rate = 60;
          ready_mode = READY_RANDOM;
          ready_percent = 70;
        end
        2: begin
          syntax_gap = 50;
          residual_gap = 60;
          writeback_rate = 30;
          ready_mode = READY_BURSTS;
        end
        default: begin
          syntax_gap = timing.range(0, 40);
          residual_gap = timing.range(0, 40);
          writeback_rate = timing.range(20, 100);
          case (timing.range(0, 2))
            0: ready_mode = READY_HIGH;
            1: ready_mode = READY_RANDOM;
            default: ready_mode = READY_BURSTS;
          endcase
          ready_percent = timing.range(30, 95);
        end
      endcase
    endtask

    // fixed stream with results worked out by hand from the interface formulas
    function void selftest_expect(bandolier_model model, int index, int x, int y, bit last,
                                            logic [29:0] pixel0, logic [29:0] pixel1, logic [29:0] pixel2,
                                            logic [29:0] pixel3);
      group_t group = model.expected[index];
      logic [119:0] data = {pixel3, pixel2, pixel1, pixel0};
      if (group.x != x || group.y != y || group.last != last || group.data != data)
        fail($sformatf("model self-test group %0d: (%0d,%0d) last %0d data %h, typed-in (%0d,%0d) last %0d data %h",
                       index, group.x, group.y, group.last, group.data, x, y, last, data));
    endfunction

    function logic [63:0] selftest_word(logic [3:0] kind, logic [59:0] fields);
      return {kind, fields};
    endfunction

    function void model_selftest();
      bandolier_model model = new();
      position_queue_t order;
      logic [29:0] entry0 = pixel(100, 200, 300);
      logic [29:0] entry1 = pixel(400, 500, 600);
      logic [29:0] added = pixel(7, 8, 9);
      logic [191:0] beat;
      logic [63:0] word;

      // dequantizer and transform order
      if (dequantize(1636, 0) != 1023) fail("model self-test: 1636 at qP 0");
      if (dequantize(1635, 0) != 1022) fail("model self-test: 1635 at qP 0");
      if (dequantize(1, 63) != 912) fail("model self-test: 1 at qP 63");
      if (dequantize(2, 63) != 1023) fail("model self-test: 2 at qP 63");
      if (dequantize(3, 6) != 4) fail("model self-test: 3 at qP 6");
      if (dequantize(16383, 63) != 1023) fail("model self-test: 16383 at qP 63");
      order = bandolier_model::residual_order(0, 0, 16, 84'b11);
      if (order.size() != 64 || order[3].x != 0 || order[3].y != 3 || order[4].x != 4 || order[4].y != 0 ||
          order[16].x != 8 || order[16].y != 0 || order[17].x != 12 || order[17].y != 0 ||
          order[48].x != 8 || order[48].y != 8)
        fail("model self-test: transform order of a 16x16 CU");
      order = bandolier_model::residual_order(0, 0, 64, '0);
      if (order[8].x != 0 || order[8].y != 1 || order[256].x != 32 || order[256].y != 0)
        fail("model self-test: quarter order of a 64x64 CU");

      // CTU, initializers
      model.element(selftest_word(TYPE_CTU_START, {7'd0, 7'd0, 1'b1, 1'b1, 1'b0, 1'b0, 42'd0}));
      model.element(selftest_word(TYPE_PREDICTOR_PAIR, {entry1, entry0}));

      // 8x8 horizontal palette CU: palette {entry1, added}, escape index 2
      word = '0;
      word[63:60] = TYPE_PALETTE_CU;
      word[50] = 1;
      word[49:44] = 1;
      word[43:41] = 1;
      word[40:35] = 0;
      word[34:29] = 6;
      word[28:23] = 63;
      model.element(word);
      model.element(selftest_word(TYPE_REUSE_FLAGS, {2'd0, 26'd0, 32'b10}));
      model.element(selftest_word(TYPE_PALETTE_VALUES, {2'd0, 2'd0, 42'd0, 14'd7}));
      model.element(selftest_word(TYPE_PALETTE_VALUES, {2'd1, 2'd0, 42'd0, 14'd8}));
      model.element(selftest_word(TYPE_PALETTE_VALUES, {2'd2, 2'd0, 42'd0, 14'd9}));
      model.element(selftest_word(TYPE_RUN, {1'b0, 1'b0, 10'd0, 42'd0, 6'd2}));
      model.element(selftest_word(TYPE_RUN, {1'b0, 1'b0, 10'd6, 42'd0, 6'd0}));
      model.element(selftest_word(TYPE_RUN, {1'b1, 1'b0, 10'd7, 42'd0, 6'd0}));
      model.element(selftest_word(TYPE_RUN, {1'b0, 1'b0, 10'd47, 42'd0, 6'd1}));
      model.element(selftest_word(TYPE_ESCAPE_VALUES, {2'd0, 2'd1, 28'd0, 14'd5, 14'd1636}));
      model.element(selftest_word(TYPE_ESCAPE_VALUES, {2'd1, 2'd1, 28'd0, 14'd1000, 14'd3}));
      model.element(selftest_word(TYPE_ESCAPE_VALUES, {2'd2, 2'd1, 28'd0, 14'd0, 14'd1}));
      if (model.expected.size() != 16) fail("model self-test: first palette CU incomplete");
      if (model.predictor.size() != 3 || model.predictor[0] != entry1 || model.predictor[1] != added ||
          model.predictor[2] != entry0)
        fail("model self-test: predictor list after the first palette CU");

      // 8x8 vertical palette CU: palette {entry1, entry0}
      word = '0;
      word[63:60] = TYPE_PALETTE_CU;
      word[59:57] = 1;
      word[51] = 1;
      word[43:41] = 1;
      model.element(word);
      model.element(selftest_word(TYPE_REUSE_FLAGS, {2'd0, 26'd0, 32'b101}));
      model.element(selftest_word(TYPE_RUN, {1'b0, 1'b0, 10'd7, 42'd0, 6'd1}));
      model.element(selftest_word(TYPE_RUN, {1'b0, 1'b0, 10'd3, 42'd0, 6'd0}));
      model.element(selftest_word(TYPE_RUN, {1'b1, 1'b0, 10'd51, 42'd0, 6'd0}));
      if (model.predictor.size() != 3 || model.predictor[0] != entry1 || model.predictor[1] != entry0 ||
          model.predictor[2] != added)
        fail("model self-test: predictor list after the second palette CU");

      // 8x8 IBC CU copying the first CU, four 4x4 transform units
      model.element(selftest_word(TYPE_IBC_CU, {3'd2, 3'd0, 2'd0, 1'b1, 1'b0, 2'd0, 48'd0}));
      model.element(selftest_word(TYPE_PREDICTION_UNIT, {4'd0, 4'd0, 4'd1, 4'd1, 1'b0, 14'h3FF0, 14'd0, 15'd0}));
      for (int g = 0; g < 16; g++) begin
        beat = '0;
        for (int k = 0; k < 12; k++) beat[16 * k +: 16] = (g == 0) ? -16'sd5 : ((g == 1) ? 16'sd100 : 16'sd0);
        model.residual.push_back(beat);
      end
      model.element(selftest_word(TYPE_TRANSFORM_TREE, {2'd0, 37'd0, 21'd1}));
      model.element(selftest_word(TYPE_EXTERNAL_CU, {3'd3, 3'd0, 2'd0, 52'd0}));

      if (model.expected.size() != 48) fail($sformatf("model self-test: %0d groups", model.expected.size()));
      selftest_expect(model, 0, 0, 0, 0, pixel(1023, 4, 912), entry1, entry1, entry1);
      selftest_expect(model, 1, 4, 0, 0, entry1, entry1, entry1, entry1);
      selftest_expect(model, 2, 0, 1, 0, pixel(3, 1023, 0), entry1, entry1, entry1);
      selftest_expect(model, 4, 0, 2, 0, added, added, added, added);
      selftest_expect(model, 15, 4, 7, 1, added, added, added, added);
      selftest_expect(model, 16, 8, 0, 0, entry0, entry0, entry0, entry0);
      selftest_expect(model, 20, 12, 0, 0, entry0, entry0, entry0, entry0);
      selftest_expect(model, 24, 8, 4, 0, entry0, entry1, entry1, entry1);
      selftest_expect(model, 31, 12, 7, 1, entry1, entry1, entry1, entry1);
      selftest_expect(model, 32, 16, 0, 0, pixel(1018, 0, 907), pixel(395, 495, 595), pixel(395, 495, 595),
                      pixel(395, 495, 595));
      selftest_expect(model, 33, 16, 1, 0, pixel(103, 1023, 100), pixel(500, 600, 700), pixel(500, 600, 700),
                      pixel(500, 600, 700));
      selftest_expect(model, 36, 20, 0, 0, entry1, entry1, entry1, entry1);
      selftest_expect(model, 42, 16, 6, 0, added, added, added, added);
      selftest_expect(model, 47, 20, 7, 1, added, added, added, added);
      if (model.errors != 0) fail($sformatf("model self-test: error bits %b", model.errors));
      if (!model.is_decoded(24, 0) || model.is_decoded(32, 0)) fail("model self-test: decoded regions");
      if (failures == 0) $display("model self-test passed");
    endfunction

    // spec helpers
    function palette_spec plain_palette(int x8, int y8, int size_code, bit vertical, bit escape,
                                                  int entries);
      palette_spec spec = new();
      spec.x8 = x8;
      spec.y8 = y8;
      spec.size_code = size_code;
      spec.vertical = vertical;
      spec.escape = escape;
      spec.qp = '{30, 30, 30};
      foreach (spec.reuse[k]) spec.reuse[k] = 0;
      spec.reuse_words = 0;
      repeat (entries) spec.new_entries.push_back(stimulus.random_pixel());
      spec.palette_count = entries;
      spec.wrong_component = -1;
      foreach (spec.map[y, x]) spec.map[y][x] = 0;
      return spec;
    endfunction

    function void set_reuse(palette_spec spec, int entry);
      int reused = 0;
      spec.reuse[entry] = 1;
      foreach (spec.reuse[k])
        if (spec.reuse[k]) begin
          reused++;
          if (spec.reuse_words < k / 32 + 1) spec.reuse_words = k / 32 + 1;
        end
      spec.palette_count = reused + spec.new_entries.size();
      stimulus.palette_random_map(spec, spec.escape ? 4 : 0);
    endfunction

    function void set_escapes(palette_spec spec, int values [$]);
      for (int component = 0; component < 3; component++)
        for (int k = 0; k < spec.escape_count[component]; k++)
          spec.escapes[component][k] = values[(k + component) % values.size()];
    endfunction

    function unit_t make_unit(int x4, int y4, int w4, int h4, int bv_x, int bv_y, bit inter = 0);
      unit_t unit;
      unit.x4 = x4;
      unit.y4 = y4;
      unit.w4 = w4;
      unit.h4 = h4;
      unit.bv_x = bv_x;
      unit.bv_y = bv_y;
      unit.inter = inter;
      return unit;
    endfunction

    function ibc_spec plain_ibc(int x8, int y8, int size_code, bit residual, logic [83:0] trees = '0);
      ibc_spec spec = new();
      spec.x8 = x8;
      spec.y8 = y8;
      spec.size_code = size_code;
      spec.residual = residual;
      spec.zero_residual = 0;
      spec.residual_range = 40;
      spec.trees = trees;
      return spec;
    endfunction

    function int ibc_copy(int x8, int y8, int size_code, int bv_x, int bv_y, bit residual, int mark = 0,
                                    logic [83:0] trees = '0);
      ibc_spec spec = plain_ibc(x8, y8, size_code, residual, trees);
      int size4 = (8 << size_code) / 4;
      spec.units.push_back(make_unit(0, 0, size4, size4, bv_x, bv_y));
      return stimulus.ibc_emit(spec, mark);
    endfunction

    function ctu_recipe recipe_of(int palette, int ibc, int external);
      ctu_recipe recipe = new();
      recipe.palette_weight = palette;
      recipe.ibc_weight = ibc;
      recipe.external_weight = external;
      return recipe;
    endfunction

    task phase_end(string name);
      wait_idle(name);
      check_registers(name);
    endtask

    task random_picture(int columns, int rows, ctu_recipe recipe, bit reset_predictor = 1);
      stimulus.picture_columns = columns;
      stimulus.picture_rows = rows;
      for (int row = 0; row < rows; row++)
        for (int column = 0; column < columns; column++) begin
          stimulus.ctu_start(column, row, column == 0 && row == 0, reset_predictor && column == 0 && row == 0);
          if (reset_predictor && column == 0 && row == 0) stimulus.random_initializers(stimulus.random.range(0, 40));
          stimulus.random_ctu(recipe);
        end
    endtask

    // palette CUs of every size, both scans, escapes at the qP limits
    task test_palette();
      palette_spec spec;
      ctu_recipe recipe = recipe_of(80, 10, 10);
      stimulus.picture_columns = 2;
      stimulus.picture_rows = 2;
      timing_profile(1);

      stimulus.ctu_start(0, 0, 1, 1);
      stimulus.random_initializers(20);

      // escape at the first and at the last scan position of back-to-back CUs
      spec = plain_palette(0, 0, 0, 0, 1, 2);
      spec.map[0][0] = 2;
      stimulus.palette_encode(spec);
      void'(stimulus.palette_emit(spec));
      spec = plain_palette(1, 0, 0, 0, 1, 3);
      spec.map[7][0] = 3;
      stimulus.palette_encode(spec);
      void'(stimulus.palette_emit(spec));
      spec = stimulus.palette_random(0, 1, 0, 50, 60);
      spec.vertical = 1;
      stimulus.palette_encode(spec);
      void'(stimulus.palette_emit(spec));
      spec = plain_palette(1, 1, 0, 1, 0, 1);
      stimulus.palette_encode(spec);
      void'(stimulus.palette_emit(spec));

      // escapes at qP 0 and at the highest qP
      spec = stimulus.palette_random(2, 0, 1, 100, 30);
      spec.vertical = 0;
      spec.qp = '{0, 0, 0};
      stimulus.palette_random_map(spec, 25);
      set_escapes(spec, '{1636, 1635, 0, 16383, 1, 817});
      void'(stimulus.palette_emit(spec));
      spec = stimulus.palette_random(0, 2, 1, 0, 50);
      spec.vertical = 1;
      stimulus.palette_encode(spec);
      void'(stimulus.palette_emit(spec));
      spec = stimulus.palette_random(2, 2, 1, 100, 30);
      spec.vertical = 1;
      spec.qp = '{63, 63, 63};
      stimulus.palette_random_map(spec, 25);
      set_escapes(spec, '{0, 1, 2, 16383, 1, 0});
      void'(stimulus.palette_emit(spec));
      spec = stimulus.palette_random(4, 0, 2, 30, 50, 20);
      spec.vertical = 0;
      stimulus.palette_encode(spec);
      void'(stimulus.palette_emit(spec));

      // all-escape 32x32 CUs at qP 0 and at qP 63
      spec = plain_palette(0, 4, 2, 1, 1, 1);
      spec.qp = '{0, 0, 0};
      foreach (spec.map[y, x]) spec.map[y][x] = 1;
      stimulus.palette_encode(spec);
      set_escapes(spec, '{1636, 16383, 0, 1635, 1637, 800, 1});
      void'(stimulus.palette_emit(spec));
      spec = plain_palette(4, 4, 2, 0, 1, 0);
      spec.qp = '{63, 62, 51};
      stimulus.palette_encode(spec);
      set_escapes(spec, '{0, 1, 2, 16383, 3});
      void'(stimulus.palette_emit(spec));

      // full predictor list and wide reuse
      stimulus.ctu_start(1, 0, 0, 1);
      stimulus.random_initializers(128);
      for (int k = 0; k < 4; k++) begin
        spec = stimulus.palette_random(4 * (k % 2), 4 * (k / 2), 2, 20, 30, 12);
        for (int entry = 96; entry < 128; entry += 7) set_reuse(spec, entry);
        spec.reuse_words = 4;
        void'(stimulus.palette_emit(spec));
      end

      stimulus.ctu_start(0, 1, 0);
      stimulus.random_ctu(recipe);
      stimulus.ctu_start(1, 1, 0);
      stimulus.random_ctu(recipe);
      phase_end("palette");

      // a second picture under output bursts
      timing_profile(2);
      random_picture(2, 1, recipe, 0);
      phase_end("palette bursts");

      palette_stream();
    endtask

    // back-to-back palette CUs of mixed sizes, with and without escapes
    function void palette_stream_ctu(int column, int row, bit only32, ref int cus [$]);
      stimulus.ctu_start(column, row, 0);
      for (int quarter = 0; quarter < 4; quarter++) begin
        int x8 = 4 * (quarter % 2);
        int y8 = 4 * (quarter / 2);
        if (only32) begin
          palette_spec spec = stimulus.palette_random(x8, y8, 2, quarter % 2 == 0 ? 100 : 0, 30, 12);
          foreach (spec.map[y, x]) spec.map[y][x] = (x / 8 + y / 8 + quarter) % spec.palette_count;
          if (spec.escape)
            for (int k = 0; k < 6; k++) spec.map[(7 * k + 3) % 32][(11 * k + 5) % 32] = spec.palette_count;
          stimulus.palette_encode(spec);
          cus.push_back(stimulus.palette_emit(spec));
        end else begin
          for (int k = 0; k < 4; k++) begin
            int size_code = stimulus.random.range(0, 1);
            if (size_code == 1) begin
              cus.push_back(stimulus.palette_emit(stimulus.palette_random(x8 + 2 * (k % 2), y8 + 2 * (k / 2), 1, 40, 30, 8)));
            end else begin
              for (int j = 0; j < 4; j++)
                cus.push_back(stimulus.palette_emit(stimulus.palette_random(x8 + 2 * (k % 2) + j % 2,
                                                                            y8 + 2 * (k / 2) + j / 2, 0, 40, 30, 6)));
            end
          end
        end
      end
    endfunction

    // The two index-map and escape buffers let the decoder fill one while the lanes read the other,
    // so with out_ready high a 32x32 CU whose map is complete follows the CU before it at the
    // peak rate. The gap is measured between 32x32 CUs from the third on, whose map goes into
    // the buffer that the CU two before it has left.
    task palette_stream();
      int cus32 [$];
      int mixed [$];
      int worst = 0;
      int span;
      timing_profile(0);
      stimulus.picture_columns = 2;
      stimulus.picture_rows = 2;
      stimulus.ctu_start(0, 0, 1, 1);
      stimulus.random_initializers(40);
      void'(stimulus.palette_cu(0, 0, 2));
      palette_stream_ctu(1, 0, 1, cus32);
      palette_stream_ctu(0, 1, 1, cus32);
      phase_end("palette stream");
      for (int k = 2; k < cus32.size(); k++) begin
        int gap = cu_first[cus32[k]] - cu_last[cus32[k - 1]] - 1;
        if (gap > worst) worst = gap;
      end
      span = cu_last[cus32[cus32.size() - 1]] - cu_first[cus32[0]] + 1;
      $display("palette stream: %0d CUs of 32x32 in %0d cycles, largest gap %0d cycles", cus32.size(), span, worst);
      if (worst > PALETTE_STREAM_GAP)
        fail($sformatf("a 32x32 palette CU followed the CU before it after %0d idle cycles", worst));

      // mixed sizes under random back-pressure
      timing_profile(1);
      ready_percent = 50;
      palette_stream_ctu(1, 1, 0, mixed);
      palette_stream_ctu(0, 0, 0, mixed);
      phase_end("palette stream back-pressure");
    endtask

    // WPP snapshot save and restore
    task test_wpp();
      palette_spec spec;
      ctu_recipe recipe = recipe_of(30, 40, 30);
      timing_profile(1);
      write_config(32'h23);
      stimulus.picture_columns = 4;
      stimulus.picture_rows = 3;

      // row 0: a restore before any save gives an empty list
      stimulus.ctu_start(0, 0, 1, 1);
      stimulus.random_initializers(10);
      void'(stimulus.palette_cu(0, 0, 1));
      void'(stimulus.palette_cu(2, 0, 1));
      stimulus.ctu_start(1, 0, 0, 0, 1, 1);
      spec = plain_palette(0, 0, 1, 0, 0, 3);
      spec.reuse[0] = 1;
      spec.reuse_words = 1;
      stimulus.palette_random_map(spec, 0);
      void'(stimulus.palette_emit(spec));
      void'(stimulus.palette_cu(2, 0, 1));
      void'(stimulus.palette_cu(0, 2, 2));
      for (int column = 2; column < 4; column++) begin
        stimulus.ctu_start(column, 0, 0);
        void'(stimulus.palette_cu(0, 0, 2));
        void'(stimulus.palette_cu(4, 0, 1));
      end

      // row 1: the first CU reuses entry 0 of the snapshot, the second CTU holds no palette CU
      stimulus.ctu_start(0, 1, 0, 0, 1, 0);
      spec = stimulus.palette_random(0, 0, 2, 30, 30);
      set_reuse(spec, 0);
      void'(stimulus.palette_emit(spec));
      void'(stimulus.ibc_cu(4, 0, 2, recipe));
      stimulus.ctu_start(1, 1, 0, 0, 0, 1);
      stimulus.external_cu(0, 0, 2);
      void'(stimulus.ibc_cu(4, 0, 2, recipe));
      stimulus.external_cu(0, 4, 1);
      for (int column = 2; column < 4; column++) begin
        stimulus.ctu_start(column, 1, 0);
        void'(stimulus.palette_cu(0, 0, 2));
        void'(stimulus.palette_cu(4, 4, 1));
      end

      // row 2: the snapshot holds the list after CTU (0,1)
      stimulus.ctu_start(0, 2, 0, 0, 1, 0);
      spec = stimulus.palette_random(0, 0, 1, 30, 30);
      set_reuse(spec, 0);
      set_reuse(spec, 1);
      void'(stimulus.palette_emit(spec));
      stimulus.ctu_start(1, 2, 0);
      void'(stimulus.palette_cu(0, 0, 1));
      phase_end("wpp");
      clear_errors();

      // with WPP off the flags are ignored
      write_config(32'h21);
      stimulus.picture_columns = 2;
      stimulus.picture_rows = 2;
      stimulus.ctu_start(0, 0, 1, 0, 0, 1);
      void'(stimulus.palette_cu(0, 0, 2));
      stimulus.ctu_start(1, 0, 0, 0, 0, 1);
      void'(stimulus.palette_cu(0, 0, 2));
      stimulus.ctu_start(0, 1, 0, 0, 1, 0);
      spec = stimulus.palette_random(0, 0, 2, 30, 30);
      set_reuse(spec, 0);
      void'(stimulus.palette_emit(spec));
      stimulus.ctu_start(1, 1, 0, 0, 1, 1);
      spec = stimulus.palette_random(0, 0, 1, 30, 30);
      set_reuse(spec, 0);
      void'(stimulus.palette_emit(spec));
      phase_end("wpp off");
      write_config(32'h23);
      snapshot_restored_twice();
    endtask

    // a 32x32 CU that reuses the given list positions and shows every palette index, in index order
    function void reuse_and_show(int x8, int y8, int first, int count);
      palette_spec spec = plain_palette(x8, y8, 2, 0, 0, 0);
      for (int k = first; k < first + count; k++) spec.reuse[k] = 1;
      spec.reuse_words = (first + count + 31) / 32;
      spec.palette_count = count;
      foreach (spec.map[y, x]) spec.map[y][x] = (2 * y + x / 16) % count;
      stimulus.palette_encode(spec);
      void'(stimulus.palette_emit(spec));
    endfunction

    // every entry of a full list, by position, after a restore
    function void show_list();
      reuse_and_show(0, 0, 0, 4);
      reuse_and_show(4, 0, 0, 63);
      reuse_and_show(0, 4, 63, 63);
      reuse_and_show(4, 4, 126, 2);
    endfunction

    // one snapshot of 128 distinct entries restored in two rows, with no save in between
    task snapshot_restored_twice();
      logic [29:0] entries [$];
      stimulus.picture_columns = 2;
      stimulus.picture_rows = 3;
      for (int k = 0; k < 128; k++) entries.push_back({10'(stimulus.random.next()), 10'(stimulus.random.next()), 10'(8 * k + 3)});
      stimulus.ctu_start(0, 0, 1, 1);
      stimulus.initializers(entries);
      stimulus.external_cu(0, 0, 3);
      stimulus.ctu_start(1, 0, 0, 0, 0, 1);
      stimulus.external_cu(0, 0, 3);
      for (int row = 1; row < 3; row++) begin
        stimulus.ctu_start(0, row, 0, 0, 1, 0);
        show_list();
        stimulus.ctu_start(1, row, 0);
        stimulus.external_cu(0, 0, 3);
      end
      phase_end("wpp snapshot restored twice");
    endtask

    // IBC content of one picture, run in either engine mode
    task ibc_picture(bit prefetch);
      ibc_spec spec;
      ctu_recipe recipe = recipe_of(25, 55, 20);
      recipe.dependent_percent = 60;
      recipe.far_percent = 20;
      recipe.inter_percent = 10;
      write_config(prefetch ? 32'h23 : 32'h22);
      stimulus.picture_columns = 3;
      stimulus.picture_rows = 2;

      stimulus.ctu_start(0, 0, 1, 1);
      stimulus.random_initializers(16);
      stimulus.random_ctu(recipe);
      stimulus.ctu_start(1, 0, 0);
      stimulus.random_ctu(recipe);
      stimulus.ctu_start(2, 0, 0);
      stimulus.random_ctu(recipe);
      stimulus.ctu_start(0, 1, 0);
      stimulus.random_ctu(recipe);

      stimulus.ctu_start(1, 1, 0);
      // near PU in the left CTU beside a far PU in the CTU above
      spec = plain_ibc(0, 0, 1, 1, 84'h1);
      spec.units.push_back(make_unit(0, 0, 2, 4, -16, 0));
      spec.units.push_back(make_unit(2, 0, 2, 4, -8, -32));
      void'(stimulus.ibc_emit(spec));
      // near PU beside an inter PU
      spec = plain_ibc(2, 0, 1, 1, 84'h3);
      spec.units.push_back(make_unit(0, 0, 4, 2, -16, 0));
      spec.units.push_back(make_unit(0, 2, 4, 2, 0, 0, 1));
      void'(stimulus.ibc_emit(spec));
      // every PU far: written back
      spec = plain_ibc(0, 2, 1, 1);
      spec.units.push_back(make_unit(0, 0, 4, 4, 0, -64));
      void'(stimulus.ibc_emit(spec));
      // far upper PU, near lower PU, residual flag without coded residual
      spec = plain_ibc(2, 2, 1, 1);
      spec.zero_residual = 1;
      spec.units.push_back(make_unit(0, 0, 4, 2, 8, -40));
      spec.units.push_back(make_unit(0, 2, 4, 2, -32, 0));
      void'(stimulus.ibc_emit(spec));
      // 32x32 with a mixed transform tree and mixed PUs
      spec = plain_ibc(4, 0, 2, 1, 84'h8_0215);
      spec.units.push_back(make_unit(0, 0, 4, 4, -64, 0));
      spec.units.push_back(make_unit(4, 0, 4, 4, -32, 8));
      spec.units.push_back(make_unit(0, 4, 4, 4, 0, -48));
      spec.units.push_back(make_unit(4, 4, 4, 4, 0, 0, 1));
      void'(stimulus.ibc_emit(spec));
      void'(stimulus.ibc_cu(0, 4, 2, recipe));
      // dependent on the CU right before it
      void'(ibc_copy(4, 4, 2, -32, -2, 1, 0, 84'h2_0001));

      stimulus.ctu_start(2, 1, 0);
      // 64x64 CU from the left CTU, residual in quarters
      void'(ibc_copy(0, 0, 3, -64, 0, 1, 0, {21'h1, 21'h1E, 21'h0, 21'h3}));
      phase_end(prefetch ? "ibc prefetch" : "ibc direct");
    endtask

    function void level_palette(int x8, int y8, int level);
      palette_spec spec = plain_palette(x8, y8, 0, 0, 0, 1);
      spec.new_entries[0] = pixel(level, level, level);
      stimulus.palette_encode(spec);
      void'(stimulus.palette_emit(spec));
    endfunction

    function void limit_copy(int x8, int y8, int bv_x, int bv_y, int values [$], int first);
      ibc_spec spec = plain_ibc(x8, y8, 0, 1);
      spec.units.push_back(make_unit(0, 0, 2, 2, bv_x, bv_y));
      spec.fixed_residual = values;
      spec.fixed_next = first;
      void'(stimulus.ibc_emit(spec));
    endfunction

    // Residual samples at and around the clamp limits of -1024 and 1023, added to predictions of
    // 0, 1023 and 512 that 8x8 IBC CUs copy from one-entry palette CUs.
    task residual_limits();
      int limits [$] = '{-32768, -2048, -1025, -1024, -1023, -1022, -1, 0, 1, 1022, 1023, 1024, 1025, 2047, 32767};
      timing_profile(0);
      stimulus.picture_columns = 1;
      stimulus.picture_rows = 1;
      stimulus.ctu_start(0, 0, 1, 1);
      level_palette(0, 0, 0);
      level_palette(1, 0, 1023);
      limit_copy(0, 1, 0, -8, limits, 0);
      limit_copy(1, 1, 0, -8, limits, 7);
      level_palette(2, 0, 512);
      limit_copy(3, 0, -8, 0, limits, 3);
      phase_end("residual at the clamp limits");
    endtask

    task test_ibc();
      timing_profile(1);
      ibc_picture(1);
      timing_profile(0);
      ibc_picture(0);
      timing_profile(3);
      ibc_picture(1);
      write_config(32'h23);
      residual_limits();
    endtask

    // write-back ordering around slot releases
    task test_writeback();
      ctu_recipe recipe = recipe_of(40, 40, 20);
      int mark_back_pressure;
      int mark_late;
      int mark_leaving;
      int early_sent = 0;
      timing_profile(1);
      write_config(32'h23);
      stimulus.picture_columns = 4;
      stimulus.picture_rows = 3;
      mark_late = stimulus.new_mark();
      mark_back_pressure = stimulus.new_mark();
      mark_leaving = stimulus.new_mark();
      writeback_hold_delay = 150;

      // CTU 0: one external CU written back late, after CTU 2 has started
      stimulus.ctu_start(0, 0, 1, 1);
      stimulus.random_initializers(8);
      void'(stimulus.palette_cu(0, 0, 2));
      stimulus.external_cu(4, 0, 2);
      stimulus.external_cu(0, 4, 2, mark_late);
      void'(ibc_copy(4, 4, 2, -32, -32, 1));

      // CTU 1: the last CU reads the left CTU under back-pressure, nothing reads the late CU
      stimulus.ctu_start(1, 0, 0);
      stimulus.random_region(0, 0, 2, recipe_of(50, 0, 50));
      stimulus.external_cu(4, 0, 2);
      void'(stimulus.palette_cu(0, 4, 2));
      void'(ibc_copy(4, 4, 2, -96, -32, 1, mark_back_pressure));

      // CTU 2: takes the slot of CTU 0
      stimulus.ctu_start(2, 0, 0, 0, 0, 0, mark_late);
      stimulus.external_cu(0, 0, 2);
      void'(stimulus.palette_cu(4, 0, 2));
      void'(stimulus.palette_cu(0, 4, 2));
      void'(ibc_copy(4, 4, 2, -32, 0, 1));

      // CTU 3: write-back complete before the CU is announced
      stimulus.ctu_start(3, 0, 0);
      begin
        logic [63:0] word = '0;
        word[63:60] = TYPE_EXTERNAL_CU;
        word[53:52] = 2;
        stimulus.external_data(64 * 3, 0, 32, 32, -1);
        stimulus.emit(word, 0, 3);
      end
      void'(ibc_copy(4, 0, 2, -32, 0, 1));
      stimulus.external_cu(0, 4, 2);
      void'(ibc_copy(4, 4, 2, -32, 0, 0));

      // CTU 4: palette CU still leaving when CTU 6 would take the slot
      stimulus.ctu_start(0, 1, 0);
      stimulus.random_region(0, 0, 2, recipe);
      stimulus.random_region(4, 0, 2, recipe);
      stimulus.random_region(0, 4, 2, recipe);
      void'(stimulus.palette_emit(stimulus.palette_random(4, 4, 2), mark_leaving));
      stimulus.ctu_start(1, 1, 0);
      stimulus.external_cu(0, 0, 3);
      stimulus.ctu_start(2, 1, 0);
      stimulus.external_cu(4, 4, 2);
      void'(ibc_copy(0, 4, 2, 32, 0, 1));
      stimulus.random_region(0, 0, 2, recipe);
      stimulus.random_region(4, 0, 2, recipe);

      // consecutive inter-only CTUs
      stimulus.ctu_start(3, 1, 0);
      stimulus.external_cu(0, 0, 2);
      stimulus.external_cu(4, 4, 1);
      for (int column = 0; column < 3; column++) begin
        stimulus.ctu_start(column, 2, 0);
        stimulus.external_cu(4, 0, 2);
      end
      stimulus.ctu_start(3, 2, 0);
      void'(stimulus.palette_cu(0, 0, 2));
      void'(ibc_copy(4, 0, 2, -64, 0, 1));

      fork
        begin
          while (!mark_seen.exists(mark_back_pressure)) @(posedge clk);
          ready_mode = READY_LOW;
          repeat (60) @(posedge clk);
          for (int k = 0; k < 8; k++) begin
            if (toggles <= 2) begin
              inject_writeback(128 + 4 * k, 2 * k, '1, 1);
              early_sent++;
            end
            @(posedge clk);
          end
          repeat (200) @(posedge clk);
          ready_mode = READY_RANDOM;
        end
        begin
          while (!mark_seen.exists(mark_leaving)) @(posedge clk);
          ready_mode = READY_LOW;
          repeat (700) @(posedge clk);
          ready_mode = READY_RANDOM;
        end
      join_none
      phase_end("writeback ordering");
      if (early_sent == 0) fail("the early write-back case was not reached: CTU 2 released before the beats were sent");
      if (!mark_seen.exists(mark_late) || !toggle_cycle.exists(2) || toggle_cycle[2] <= mark_cycle[mark_late])
        fail("CTU 2 released before its CTU_START was taken");
      else $display("CTU 2 released %0d cycles after its CTU_START", toggle_cycle[2] - mark_cycle[mark_late]);
      writeback_hold_delay = 0;
      clear_errors();

      // stop levels under heavy write-back
      for (int level = 0; level < 3; level++) begin
        logic [31:0] values [3] = '{32'h02, 32'h43, 32'h73};
        write_config(values[level]);
        timing_profile(0);
        ready_mode = READY_RANDOM;
        ready_percent = 80;
        random_picture(2, 1, recipe_of(30, 40, 30), level == 0);
        phase_end($sformatf("writeback stop %0d", values[level][6:4]));
      end
      write_config(32'h23);
      test_write_back_at_release();
      test_write_back_at_position_release();
    endtask

    // malformed syntax of every class
    task error_phase(string name, logic [8:0] expected);
      wait_idle(name);
      if ((stimulus.model.errors | bench_errors) != expected)
        fail($sformatf("%s: the model predicts error bits %b, the case was written for %b", name,
                       stimulus.model.errors | bench_errors, expected));
      check_registers(name);
      clear_errors();
      read_expect(ADDRESS_ERROR, 0, 32'h1FF, {name, " ERROR after clear"});
    endtask

    task test_errors();
      palette_spec spec;
      ibc_spec unit_spec;
      run_t item;
      logic [63:0] word;
      timing_profile(1);
      stimulus.picture_columns = 2;
      stimulus.picture_rows = 3;
      stimulus.ctu_start(0, 0, 1, 1);
      stimulus.random_initializers(40);
      error_phase("clean start", '0);

      // more than 63 entries
      spec = plain_palette(0, 0, 1, 0, 1, 40);
      for (int k = 0; k < 30; k++) spec.reuse[k] = 1;
      spec.reuse_words = 1;
      spec.palette_count = 63;
      stimulus.palette_random_map(spec, 5);
      void'(stimulus.palette_emit(spec));
      error_phase("palette", 9'b1 << ERROR_PALETTE);

      // run past the end, copy-above in the first line, runs that end early
      spec = stimulus.palette_random(2, 0, 0, 0);
      item = spec.runs.pop_back();
      item.length += 5;
      spec.runs.push_back(item);
      void'(stimulus.palette_emit(spec));
      spec = plain_palette(3, 0, 0, 1, 0, 2);
      item.copy_above = 1;
      item.length = 3;
      item.index = 0;
      spec.runs.push_back(item);
      item.copy_above = 0;
      item.length = 61;
      item.index = 1;
      spec.runs.push_back(item);
      void'(stimulus.palette_emit(spec));
      spec = plain_palette(2, 1, 0, 0, 0, 2);
      item.length = 40;
      spec.runs.push_back(item);
      void'(stimulus.palette_emit(spec));
      stimulus.external_cu(3, 1, 0);
      error_phase("run", 9'b1 << ERROR_RUN);

      // index above the palette
      spec = plain_palette(0, 2, 0, 0, 0, 3);
      item.length = 64;
      item.index = 10;
      spec.runs.push_back(item);
      void'(stimulus.palette_emit(spec));
      spec = plain_palette(1, 2, 0, 1, 1, 2);
      foreach (spec.map[y, x]) spec.map[y][x] = (x + y) % 4 == 0 ? 2 : 3;
      stimulus.palette_encode(spec);
      void'(stimulus.palette_emit(spec));
      spec = plain_palette(3, 2, 0, 0, 0, 0);
      stimulus.palette_encode(spec);
      void'(stimulus.palette_emit(spec));
      error_phase("index", 9'b1 << ERROR_INDEX);

      // fewer and more escape values
      spec = plain_palette(0, 3, 0, 0, 1, 2);
      spec.map[1][1] = 2;
      spec.map[4][5] = 2;
      spec.map[7][7] = 2;
      stimulus.palette_encode(spec);
      spec.escape_count[2]--;
      void'(stimulus.palette_emit(spec));
      stimulus.external_cu(1, 3, 0);
      spec = plain_palette(2, 2, 0, 1, 1, 2);
      spec.map[0][3] = 2;
      spec.map[6][2] = 2;
      stimulus.palette_encode(spec);
      spec.escapes[0][spec.escape_count[0]] = 77;
      spec.escape_count[0]++;
      void'(stimulus.palette_emit(spec));
      error_phase("escape", 9'b1 << ERROR_ESCAPE);

      // initializer beyond 128, reuse flag beyond the list
      stimulus.ctu_start(1, 0, 0, 1);
      stimulus.random_initializers(131);
      void'(stimulus.palette_cu(0, 0, 0));
      error_phase("initializer", 9'b1 << ERROR_REUSE);
      spec = plain_palette(1, 0, 0, 0, 0, 1);
      for (int k = 0; k < 70; k++) spec.reuse[k] = 1;
      spec.reuse_words = 3;
      spec.palette_count = 63;
      stimulus.palette_random_map(spec, 0);
      void'(stimulus.palette_emit(spec));
      error_phase("reuse of more than 63 entries", 9'b1 << ERROR_PALETTE);
      stimulus.ctu_start(0, 1, 0, 1);
      stimulus.random_initializers(10);
      spec = plain_palette(0, 0, 0, 0, 0, 2);
      spec.reuse[20] = 1;
      spec.reuse[100] = 1;
      spec.reuse_words = 4;
      spec.palette_count = 2;
      stimulus.palette_random_map(spec, 0);
      void'(stimulus.palette_emit(spec));
      error_phase("reuse flag", 9'b1 << ERROR_REUSE);

      // reserved types, elements out of place, a 64x64 palette CU, a wrong component
      stimulus.reserved(4'h0);
      stimulus.external_cu(1, 0, 0);
      stimulus.reserved(4'hD);
      word = '0;
      word[63:60] = TYPE_RUN;
      word[57:48] = 3;
      stimulus.emit(word);
      stimulus.reserved(4'hE);
      word = '0;
      word[63:60] = TYPE_PREDICTOR_PAIR;
      stimulus.emit(word);
      spec = stimulus.palette_random(0, 1, 0, 30, 20);
      spec.wrong_component = 1;
      if (spec.new_entries.size() == 0) spec.new_entries.push_back(stimulus.random_pixel());
      spec.palette_count = spec.new_entries.size();
      foreach (spec.reuse[k]) if (spec.reuse[k]) spec.palette_count++;
      stimulus.palette_random_map(spec, 3);
      void'(stimulus.palette_emit(spec));
      stimulus.reserved(4'hF);
      spec = stimulus.palette_random(4, 4, 2, 30, 20);
      spec.size_code = 3;
      void'(stimulus.palette_emit(spec));
      error_phase("element", 9'b1 << ERROR_ELEMENT);

      // elements out of place inside a CU are ignored
      spec = plain_palette(2, 0, 0, 0, 0, 2);
      foreach (spec.map[y, x]) spec.map[y][x] = y / 4;
      stimulus.palette_encode(spec);
      stimulus.insert_after(4, 64'hE000_0000_0000_1234);
      void'(stimulus.palette_emit(spec));
      spec = plain_palette(3, 0, 0, 1, 0, 2);
      foreach (spec.map[y, x]) spec.map[y][x] = x / 4;
      stimulus.palette_encode(spec);
      word = '0;
      word[63:60] = TYPE_PREDICTION_UNIT;
      word[51:48] = 1;
      stimulus.insert_after(4, word);
      void'(stimulus.palette_emit(spec));
      spec = plain_palette(2, 1, 0, 0, 0, 1);
      spec.reuse[0] = 1;
      spec.reuse_words = 1;
      spec.palette_count = 2;
      stimulus.palette_random_map(spec, 0);
      word = '0;
      word[63:60] = TYPE_REUSE_FLAGS;
      word[59:58] = 1;
      word[0] = 1;
      stimulus.insert_after(0, word);
      void'(stimulus.palette_emit(spec));
      spec = plain_palette(0, 2, 0, 1, 0, 2);
      stimulus.palette_random_map(spec, 0);
      word = '0;
      word[63:60] = TYPE_PALETTE_VALUES;
      word[13:0] = 99;
      stimulus.insert_after(3, word);
      void'(stimulus.palette_emit(spec));
      word = '0;
      word[63:60] = TYPE_PREDICTION_UNIT;
      word[51:48] = 1;
      word[47:44] = 1;
      stimulus.insert_after(1, word);
      void'(ibc_copy(1, 2, 0, -8, 0, 1));
      error_phase("element in a CU", 9'b1 << ERROR_ELEMENT);

      // near reference to a group not yet written
      void'(ibc_copy(1, 1, 0, 16, 0, 1));
      error_phase("reference", 9'b1 << ERROR_REFERENCE);

      // write-back into a CTU that holds no slot
      @(negedge clk);
      inject_writeback(4000, 4000, '1, 1);
      inject_writeback(64, 64, '0, 1);
      error_phase("writeback", 9'b1 << ERROR_WRITEBACK);

      // PUs that do not tile, and an upstream PU without residual
      unit_spec = plain_ibc(4, 0, 1, 1, 84'h1);
      unit_spec.units.push_back(make_unit(0, 0, 4, 2, -32, 0));
      unit_spec.units.push_back(make_unit(0, 0, 2, 2, -32, 8));
      void'(stimulus.ibc_emit(unit_spec));
      unit_spec = plain_ibc(6, 0, 0, 0);
      unit_spec.units.push_back(make_unit(0, 0, 1, 2, -48, 0));
      unit_spec.units.push_back(make_unit(1, 0, 1, 2, 0, 0, 1));
      void'(stimulus.ibc_emit(unit_spec));
      error_phase("unit", 9'b1 << ERROR_UNIT);

      // a transform tree of the wrong quarter
      stimulus.ctu_start(1, 1, 0);
      void'(stimulus.palette_cu(0, 0, 2));
      word = '0;
      word[63:60] = TYPE_TRANSFORM_TREE;
      word[59:58] = 2;
      word[0] = 1;
      stimulus.insert_after(1, word);
      void'(ibc_copy(4, 0, 2, -32, 0, 1, 0, 84'h1));
      error_phase("tree quarter", 9'b1 << ERROR_ELEMENT);

      reuse_beyond_list();
      wrong_tree_quarters();
      incomplete_elements();

      // decoding goes on normally afterwards
      stimulus.ctu_start(0, 2, 0);
      stimulus.random_ctu(recipe_of(40, 40, 20));
      error_phase("after errors", '0);
    endtask

    function logic [63:0] palette_word(int x8, int y8, bit escape, int entries, int words);
      return {TYPE_PALETTE_CU, 3'(x8), 3'(y8), 2'd0, 1'b0, escape, 6'(entries), 3'(words), 18'd0, 23'd0};
    endfunction

    function logic [63:0] values_word(logic [3:0] kind, int component, int value);
      return {kind, 2'(component), 2'd0, 42'd0, 14'(value)};
    endfunction

    function logic [63:0] run_word(int index, int length);
      return {TYPE_RUN, 2'b00, 10'(length - 1), 42'd0, 6'(index)};
    endfunction

    function logic [63:0] unit_word(int y4, int bv_x, int bv_y);
      return {TYPE_PREDICTION_UNIT, 4'd0, 4'(y4), 4'd3, 4'd1, 1'b0, 14'(bv_x), 14'(bv_y), 15'd0};
    endfunction

    task emit_values();
      for (int component = 0; component < 3; component++)
        stimulus.emit(values_word(TYPE_PALETTE_VALUES, component, 100 * component + 50));
    endtask

    // elements left out of a CU, or slipped in where the CU has no place for them
    task incomplete_elements();
      stimulus.ctu_start(2, 1, 0, 1);
      stimulus.random_initializers(8);
      error_phase("incomplete: start", '0);

      stimulus.emit(palette_word(0, 0, 0, 6, 0));
      stimulus.emit({TYPE_PALETTE_VALUES, 2'd0, 2'd3, 14'd500, 14'd400, 14'd300, 14'd200});
      stimulus.emit({TYPE_PALETTE_VALUES, 2'd0, 2'd1, 28'd0, 14'd700, 14'd600});
      stimulus.emit(run_word(5, 32));
      stimulus.emit(run_word(1, 32));
      error_phase("palette values of Cb and Cr left out", 9'b1 << ERROR_ELEMENT);

      stimulus.emit(palette_word(1, 3, 0, 1, 0));
      emit_values();
      stimulus.emit({TYPE_RUN, 2'b10, 10'd7, 42'd0, 6'd0});
      stimulus.emit(run_word(0, 56));
      error_phase("copy-above run over the first line", 9'b1 << ERROR_RUN);

      stimulus.emit(palette_word(1, 0, 0, 1, 2));
      stimulus.emit({TYPE_REUSE_FLAGS, 2'd0, 26'd0, 32'h3});
      emit_values();
      stimulus.emit(run_word(2, 64));
      error_phase("second reuse word left out", 9'b1 << ERROR_ELEMENT);

      stimulus.emit(palette_word(2, 0, 0, 1, 5));
      for (int word = 0; word < 4; word++) stimulus.emit({TYPE_REUSE_FLAGS, 2'(word), 26'd0, 32'(word == 0)});
      emit_values();
      stimulus.emit(run_word(1, 64));
      error_phase("five reuse words", 9'b1 << ERROR_ELEMENT);

      stimulus.emit(palette_word(3, 0, 1, 1, 0));
      emit_values();
      stimulus.emit(values_word(TYPE_ESCAPE_VALUES, 0, 99));
      error_phase("escape values without runs", 9'b1 << ERROR_RUN | 9'b1 << ERROR_ESCAPE);

      stimulus.emit(palette_word(0, 1, 0, 1, 0));
      emit_values();
      stimulus.external_cu(1, 1, 0);
      error_phase("no runs before the next CU", 9'b1 << ERROR_RUN);

      stimulus.emit(palette_word(2, 1, 1, 1, 0));
      emit_values();
      stimulus.emit(run_word(1, 1));
      stimulus.emit(run_word(0, 63));
      stimulus.emit(values_word(TYPE_ESCAPE_VALUES, 0, 99));
      stimulus.emit(run_word(0, 4));
      stimulus.emit(values_word(TYPE_ESCAPE_VALUES, 1, 98));
      stimulus.emit(values_word(TYPE_ESCAPE_VALUES, 2, 97));
      error_phase("run among the escape values", 9'b1 << ERROR_ELEMENT);

      stimulus.emit(palette_word(2, 2, 1, 1, 0));
      emit_values();
      stimulus.emit(run_word(1, 1));
      stimulus.emit(run_word(0, 63));
      stimulus.emit(run_word(0, 2));
      for (int component = 0; component < 3; component++)
        stimulus.emit(values_word(TYPE_ESCAPE_VALUES, component, 90 + component));
      error_phase("run behind a full map that waits for escape values", 9'b1 << ERROR_ELEMENT);

      stimulus.emit(palette_word(1, 2, 1, 1, 0));
      emit_values();
      stimulus.emit(run_word(1, 1));
      stimulus.emit(run_word(0, 63));
      for (int component = 0; component < 3; component++)
        stimulus.emit(values_word(TYPE_ESCAPE_VALUES, component, 90 + component));
      stimulus.emit(run_word(0, 2));
      stimulus.emit(values_word(TYPE_ESCAPE_VALUES, 2, 80));
      error_phase("run and escape values after a map with escapes", 9'b1 << ERROR_RUN | 9'b1 << ERROR_ESCAPE);

      stimulus.emit(palette_word(3, 1, 0, 1, 0));
      emit_values();
      stimulus.emit(run_word(0, 64));
      stimulus.emit(run_word(0, 2));
      error_phase("run after a complete map", 9'b1 << ERROR_RUN);

      stimulus.emit(palette_word(0, 2, 0, 1, 0));
      emit_values();
      stimulus.emit(run_word(0, 64));
      stimulus.emit(values_word(TYPE_ESCAPE_VALUES, 0, 99));
      error_phase("escape values after a complete map", 9'b1 << ERROR_ESCAPE);

      void'(stimulus.palette_cu(4, 0, 1));
      stimulus.emit({TYPE_IBC_CU, 3'd6, 3'd0, 2'd1, 1'b0, 1'b0, 2'd1, 48'd0});
      stimulus.emit(unit_word(0, -16, 0));
      stimulus.emit(run_word(0, 4));
      stimulus.emit(unit_word(2, -16, 0));
      error_phase("run inside an IBC CU", 9'b1 << ERROR_ELEMENT);

      stimulus.emit({TYPE_IBC_CU, 3'd4, 3'd2, 2'd1, 1'b0, 1'b0, 2'd1, 48'd0});
      stimulus.emit(unit_word(0, 0, -16));
      stimulus.external_cu(6, 2, 1);
      error_phase("IBC CU closed before its second PU", 9'b1 << ERROR_UNIT | 9'b1 << ERROR_ELEMENT);

      // A tree ahead of the second PU is taken and ends the PUs. A tree of zero gives the order
      // that the model keeps when it ignores the tree.
      stimulus.emit({TYPE_IBC_CU, 3'd6, 3'd2, 2'd1, 1'b1, 1'b0, 2'd1, 48'd0});
      stimulus.emit(unit_word(0, -16, 0));
      stimulus.emit({TYPE_TRANSFORM_TREE, 60'd0});
      for (int group = 0; group < 64; group++) begin
        logic [191:0] beat;
        for (int lane = 0; lane < 12; lane++) beat[16 * lane +: 16] = 16'(stimulus.random.range(-40, 40));
        stimulus.residual.push_back(beat);
        stimulus.model.residual.push_back(beat);
      end
      stimulus.external_cu(6, 4, 1);
      error_phase("tree ahead of the second PU", 9'b1 << ERROR_UNIT | 9'b1 << ERROR_ELEMENT);
    endtask

    // Reuse flags just beyond lists of 0 to 12 and of 30 to 34 entries, beside flags that are in the
    // list, then every flag of all four words set over short lists. The map shows every palette
    // index, so an extra entry taken in shifts the new entries.
    task reuse_beyond_list();
      int lengths [$];
      int column = 0;
      for (int length = 0; length <= 12; length++) lengths.push_back(length);
      for (int length = 30; length <= 34; length++) lengths.push_back(length);
      lengths.push_back(0);
      lengths.push_back(9);
      foreach (lengths[k]) begin
        palette_spec spec = plain_palette(0, 0, 0, k % 2, 0, 2);
        int length = lengths[k];
        stimulus.ctu_start(column % 4, 3, 0, 1);
        column++;
        stimulus.random_initializers(length);
        for (int entry = 0; entry < length; entry += 3) spec.reuse[entry] = 1;
        spec.palette_count = 2 + (length + 2) / 3;
        if (k < lengths.size() - 2) begin
          spec.reuse[length] = 1;
          spec.reuse_words = length / 32 + 1;
        end else begin
          for (int entry = length; entry < PREDICTOR_LIMIT; entry++) spec.reuse[entry] = 1;
          spec.reuse_words = 4;
        end
        foreach (spec.map[y, x]) spec.map[y][x] = (8 * y + x) % spec.palette_count;
        stimulus.palette_encode(spec);
        void'(stimulus.palette_emit(spec));
        error_phase($sformatf("reuse flag beyond %0d entries", length), 9'b1 << ERROR_REUSE);
      end
    endtask

    // A 64x64 IBC CU whose second tree element names quarter 0, 1 or 3, or whose first names a
    // quarter other than 0. Such an element is ignored, so the quarters that it would have set
    // take no split, and the residual is sent in that order.
    task wrong_tree_quarters();
      int wrong [6] = '{0, 1, 3, 1, 2, 3};
      for (int k = 0; k < 6; k++) begin
        ibc_spec spec = plain_ibc(0, 0, 3, 1);
        if (k % 3 == 0) begin
          stimulus.ctu_start(0, 2 + k / 3, 0);
          stimulus.external_cu(0, 0, 3);
        end
        stimulus.ctu_start(k % 3 + 1, 2 + k / 3, 0);
        spec.units.push_back(make_unit(0, 0, 16, 16, -64, 0));
        spec.sent_differs = 1;
        spec.sent = {42'h3FF_FFFF_FFFF, 21'h1F, 21'h1};
        if (k < 3) begin
          spec.quarters[1] = wrong[k];
          spec.trees = {42'd0, spec.sent[41:0]};
        end else begin
          spec.quarters[0] = wrong[k];
          spec.trees = '0;
        end
        void'(stimulus.ibc_emit(spec));
      end
      stimulus.ctu_start(0, 1, 0);
      stimulus.external_cu(0, 0, 3);
      error_phase("tree quarters of a 64x64 CU", 9'b1 << ERROR_ELEMENT);
    endtask

    // register file, strobes, unmapped addresses and sampling of one-cycle events
    task check_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected,
                               string name, int order = -1);
      logic [1:0] response;
      axi_write(address, data, strobe, response, order);
      if (response != expected) fail($sformatf("%s: write response %0d, expected %0d", name, response, expected));
    endtask

    task test_registers();
      logic [31:0] data;
      logic [1:0] response;
      int results [$];
      int mark_stall;
      logic [11:0] unmapped [6] = '{12'h020, 12'h024, 12'h100, 12'h404, 12'h800, 12'hFFC};
      timing_profile(1);

      read_expect(ADDRESS_ID, 32'h4253_4301, '1, "ID");
      read_expect(ADDRESS_CONFIG, 32'h23, '1, "CONFIG after reset");
      read_expect(ADDRESS_STATUS, 0, '1, "STATUS after reset");
      read_expect(ADDRESS_ERROR, 0, '1, "ERROR after reset");
      read_expect(ADDRESS_CU_COUNT, 0, '1, "CU_COUNT after reset");
      read_expect(ADDRESS_GROUP_COUNT, 0, '1, "GROUP_COUNT after reset");
      read_expect(ADDRESS_DROP_COUNT, 0, '1, "DROP_COUNT after reset");
      read_expect(ADDRESS_STALL_COUNT, 0, '1, "STALL_COUNT after reset");

      // CONFIG fields, reserved bits and strobes, in every channel order
      for (int order = 0; order < 3; order++) begin
        check_write(ADDRESS_CONFIG, 32'h51 + order, 4'b1111, OKAY, "CONFIG", order);
        read_expect(ADDRESS_CONFIG, 32'h51 + order, '1, "CONFIG written");
      end
      check_write(ADDRESS_CONFIG, 32'hFFFF_FFFF, 4'b1111, OKAY, "CONFIG all ones");
      read_expect(ADDRESS_CONFIG, 32'h73, '1, "CONFIG reserved bits");
      check_write(ADDRESS_CONFIG, 32'h0, 4'b0000, OKAY, "CONFIG no strobe");
      read_expect(ADDRESS_CONFIG, 32'h73, '1, "CONFIG after a write without strobes");
      check_write(ADDRESS_CONFIG, 32'h0, 4'b1110, OKAY, "CONFIG upper strobes");
      read_expect(ADDRESS_CONFIG, 32'h73, '1, "CONFIG after upper strobes");
      check_write(ADDRESS_CONFIG, 32'h20, 4'b0001, OKAY, "CONFIG low strobe");
      read_expect(ADDRESS_CONFIG, 32'h20, '1, "CONFIG after the low strobe");

      // read-only registers ignore writes
      check_write(ADDRESS_ID, 32'h0, 4'b1111, OKAY, "ID");
      check_write(ADDRESS_STATUS, 32'hFF, 4'b1111, OKAY, "STATUS");
      check_write(ADDRESS_CU_COUNT, 32'h55, 4'b1111, OKAY, "CU_COUNT");
      check_write(ADDRESS_GROUP_COUNT, 32'h55, 4'b1111, OKAY, "GROUP_COUNT");
      check_write(ADDRESS_DROP_COUNT, 32'h55, 4'b1111, OKAY, "DROP_COUNT");
      check_write(ADDRESS_STALL_COUNT, 32'h55, 4'b1111, OKAY, "STALL_COUNT");
      read_expect(ADDRESS_ID, 32'h4253_4301, '1, "ID after a write");
      read_expect(ADDRESS_CU_COUNT, 0, '1, "CU_COUNT after a write");
      read_expect(ADDRESS_STALL_COUNT, 0, '1, "STALL_COUNT after a write");

      // unmapped addresses
      foreach (unmapped[k]) begin
        logic [11:0] address = unmapped[k];
        axi_read(address, data, response);
        if (response != SLVERR || data != 0)
          fail($sformatf("unmapped read of %h: data %h response %0d", address, data, response));
        check_write(address, 32'h13, 4'b1111, SLVERR, $sformatf("unmapped write of %h", address));
      end
      read_expect(ADDRESS_CONFIG, 32'h20, '1, "CONFIG after unmapped writes");
      write_config(32'h23);

      // one-cycle errors and counted events on even and odd cycles
      for (int parity = 0; parity < 2; parity++) begin
        @(negedge clk);
        if ((cycle % 2) != parity) @(negedge clk);
        inject_writeback(4000, 8, '0, 1);
        repeat (8) @(posedge clk);
        read_expect(ADDRESS_ERROR, 32'h80, '1, $sformatf("ERROR after one drop on parity %0d", parity));
        read_expect(ADDRESS_DROP_COUNT, drops_expected, '1, "DROP_COUNT after one drop");
        clear_errors();
        read_expect(ADDRESS_ERROR, 0, '1, "ERROR cleared");
      end
      @(negedge clk);
      for (int k = 0; k < 7; k++) inject_writeback(8000, 8 * k, '0, 1);
      repeat (12) @(posedge clk);
      read_expect(ADDRESS_DROP_COUNT, drops_expected, '1, "DROP_COUNT after a burst of drops");

      // a clear meeting a new error: the bit is set from the clear cycle on
      for (int offset = 0; offset < 24; offset++) begin
        clear_errors();
        fork
          begin
            logic [1:0] write_response;
            axi_write(ADDRESS_ERROR, 32'h80, 4'b0001, write_response, 0);
          end
          begin
            repeat (offset) @(negedge clk);
            inject_writeback(4000, 16, '0, 1);
          end
        join
        repeat (8) @(posedge clk);
        axi_read(ADDRESS_ERROR, data, response);
        results.push_back(data[ERROR_WRITEBACK]);
      end
      for (int k = 1; k < results.size(); k++)
        if (results[k] < results[k - 1]) fail($sformatf("W1C sweep: error at offset %0d cleared, at %0d kept", k, k - 1));
      if (results[0] != 0 || results[results.size() - 1] != 1)
        fail($sformatf("W1C sweep did not reach both outcomes: %p", results));
      $display("W1C sweep: %p", results);
      read_expect(ADDRESS_DROP_COUNT, drops_expected, '1, "DROP_COUNT after the sweep");

      // byte strobes of ERROR
      stimulus.picture_columns = 1;
      stimulus.picture_rows = 1;
      stimulus.ctu_start(0, 0, 1, 1);
      stimulus.random_initializers(4);
      stimulus.reserved(4'hF);
      stimulus.external_cu(0, 0, 1);
      begin
        ibc_spec spec = plain_ibc(2, 0, 1, 1);
        spec.units.push_back(make_unit(0, 0, 4, 2, -16, 0));
        void'(stimulus.ibc_emit(spec));
      end
      @(negedge clk);
      inject_writeback(4000, 4000, '0, 1);
      wait_idle("strobes");
      read_expect(ADDRESS_ERROR, 32'h1A0, '1, "ERROR before strobed clears");
      check_write(ADDRESS_ERROR, 32'h1FF, 4'b0010, OKAY, "ERROR upper byte");
      read_expect(ADDRESS_ERROR, 32'h0A0, '1, "ERROR after clearing byte 1");
      check_write(ADDRESS_ERROR, 32'h020, 4'b0001, OKAY, "ERROR one bit");
      read_expect(ADDRESS_ERROR, 32'h080, '1, "ERROR after clearing bit 5");
      check_write(ADDRESS_ERROR, 32'hFFFF_FFFF, 4'b1100, OKAY, "ERROR high strobes");
      read_expect(ADDRESS_ERROR, 32'h080, '1, "ERROR after high strobes");
      clear_errors();
      check_registers("strobes");

      // a near read waiting for write-back counts stall cycles and shows busy
      mark_stall = stimulus.new_mark();
      writeback_hold_delay = 300;
      stimulus.external_cu(4, 0, 1, mark_stall);
      void'(ibc_copy(6, 0, 1, -16, 0, 1, mark_stall));
      void'(stimulus.palette_cu(4, 2, 1));
      start_phase();
      while (!mark_seen.exists(mark_stall)) @(posedge clk);
      repeat (150) @(posedge clk);
      read_expect(ADDRESS_STATUS, 32'h2, 32'h3, "STATUS busy while a read waits");
      wait_idle("stall");
      writeback_hold_delay = 0;
      axi_read(ADDRESS_STALL_COUNT, data, response);
      if (data < 100) fail($sformatf("STALL_COUNT is %0d after a read waited about 300 cycles", data));
      check_registers("stall");
    endtask

    // resets alone in mid-traffic, and a transfer in the first cycle after each
    task test_resets();
      logic [31:0] data;
      logic [1:0] response;
      palette_spec spec;
      ctu_recipe recipe = recipe_of(40, 40, 20);
      int target;
      timing_profile(1);

      // reset of the core in mid-picture
      random_picture(2, 2, recipe);
      start_phase();
      target = stimulus.model.expected.size() / 3;
      while (groups_transferred < target) @(posedge clk);
      core_reset_start();
      repeat (3) @(negedge clk);
      inject_writeback(0, 0, '1, 0);
      inject_writeback(64, 4, '1, 0);
      read_expect(ADDRESS_STATUS, 1, 32'h1, "STATUS in a reset of the core");
      read_expect(ADDRESS_ERROR, 0, '1, "ERROR in a reset of the core");
      read_expect(ADDRESS_GROUP_COUNT, 0, '1, "GROUP_COUNT in a reset of the core");
      read_expect(ADDRESS_CU_COUNT, 0, '1, "CU_COUNT in a reset of the core");
      read_expect(ADDRESS_DROP_COUNT, 0, '1, "DROP_COUNT in a reset of the core");
      core_reset_clear();
      syntax_gap = 0;
      random_picture(2, 1, recipe);
      core_reset_end();
      phase_end("after the core reset");

      // reset of the register domain in mid-picture: the core keeps CONFIG with WPP off
      write_config(32'h20);
      stimulus.picture_columns = 2;
      stimulus.picture_rows = 2;
      stimulus.ctu_start(0, 0, 1, 1);
      stimulus.random_initializers(12);
      void'(stimulus.palette_cu(0, 0, 2));
      void'(stimulus.palette_cu(4, 0, 2));
      stimulus.ctu_start(1, 0, 0, 0, 0, 1);
      void'(stimulus.palette_cu(0, 0, 2));
      void'(stimulus.palette_cu(4, 4, 2));
      stimulus.ctu_start(0, 1, 0, 0, 1, 0);
      spec = stimulus.palette_random(0, 0, 2, 30, 30);
      set_reuse(spec, 0);
      void'(stimulus.palette_emit(spec));
      stimulus.random_region(4, 0, 2, recipe);
      stimulus.ctu_start(1, 1, 0);
      stimulus.random_ctu(recipe);
      start_phase();
      while (groups_transferred < 600) @(posedge clk);
      axil_bready = 0;
      @(negedge clk);
      while (!reg_clk) @(negedge clk);
      axil_awaddr = ADDRESS_CONFIG;
      axil_wdata = 32'h03;
      axil_wstrb = 4'hF;
      axil_awvalid = 1;
      axil_wvalid = 1;
      @(posedge reg_clk);
      @(negedge clk);
      reg_rst_n = 0;
      @(posedge reg_clk);
      @(negedge clk);
      axil_awvalid = 0;
      axil_wvalid = 0;
      for (int k = 0; k < 4; k++) begin
        @(posedge reg_clk);
        if (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid)
          fail("AXI ready or valid output high in a register reset");
      end
      stimulus.model.reset_register();
      @(negedge clk);
      while (!reg_clk) @(negedge clk);
      reg_rst_n = 1;
      axil_araddr = ADDRESS_CONFIG;
      axil_arvalid = 1;
      axil_rready = 1;
      begin
        int edges = 0;
        bit taken = 0;
        while (!taken) begin
          @(posedge reg_clk);
          edges++;
          taken = axil_arvalid && axil_arready;
          if (taken && edges <= 2) fail("read taken within two edges of the register reset");
          if (edges > 40) begin
            fail("read after the register reset never taken");
            break;
          end
        end
        @(negedge clk);
        axil_arvalid = 0;
        edges = 0;
        while (1) begin
          @(posedge reg_clk);
          if (axil_rvalid) begin
            if (axil_rdata != 32'h23 || axil_rresp != OKAY)
              fail($sformatf("CONFIG reads %h after the register reset, expected 23", axil_rdata));
            break;
          end
          if (++edges > 40) begin
            fail("read data after the register reset never came");
            break;
          end
        end
        @(negedge clk);
      end
      axil_rready = 0;
      axil_arvalid = 0;
      phase_end("after the register reset");

      // a restore after a core reset starts from an empty list
      core_reset_start();
      repeat (4) @(negedge clk);
      core_reset_clear();
      stimulus.picture_columns = 1;
      stimulus.picture_rows = 1;
      stimulus.emit(run_word(0, 16));
      stimulus.ctu_start(0, 0, 1, 0, 1, 0);
      spec = plain_palette(0, 0, 1, 0, 0, 2);
      spec.reuse[0] = 1;
      spec.reuse_words = 1;
      stimulus.palette_random_map(spec, 0);
      void'(stimulus.palette_emit(spec));
      core_reset_end();
      phase_end("restore after reset");
      if (!stimulus.model.errors[ERROR_ELEMENT]) fail("the run ahead of the first CTU_START was not predicted as misplaced");
      clear_errors();
      read_expect(ADDRESS_STATUS, 32'h4, 32'h3F & ~32'h30, "STATUS after one CTU");
      register_reset_under_transfers();
      core_reset_under_transfers();
      core_reset_under_output();
      output_stalls();
    endtask

    // The monitors fail any handshake at a reg_clk edge while reg_rst_n is low. Each reset is
    // asserted half a clk cycle before a reg_clk edge, in the register cycle whose valids and
    // readies would otherwise complete a transfer at that edge.
    task register_reset_pulse(string name);
      @(negedge clk);
      if (reg_clk) fail($sformatf("%s: reset not aligned to the second half of a register cycle", name));
      reg_rst_n = 0;
      repeat (3) @(posedge reg_clk);
      @(negedge clk);
      axil_awvalid = 0;
      axil_wvalid = 0;
      axil_arvalid = 0;
      axil_bready = 0;
      axil_rready = 0;
      stimulus.model.reset_register();
      while (!reg_clk) @(negedge clk);
      reg_rst_n = 1;
      repeat (4) @(posedge reg_clk);
      read_expect(ADDRESS_CONFIG, 32'h23, '1, {name, ": CONFIG after the register reset"});
      read_expect(ADDRESS_ID, 32'h4253_4301, '1, {name, ": ID after the register reset"});
    endtask

    task register_reset_under_transfers();
      int edges = 0;
      while (axi_requests.size() > 0 || axi_completed < axi_issued) @(posedge clk);

      // write address, write data and read address offered to an idle slave
      @(negedge clk);
      while (!reg_clk) @(negedge clk);
      axil_awaddr = ADDRESS_CONFIG;
      axil_wdata = 32'h0;
      axil_wstrb = 4'hF;
      axil_araddr = ADDRESS_ID;
      axil_awvalid = 1;
      axil_wvalid = 1;
      axil_arvalid = 1;
      register_reset_pulse("reset under address and data");

      // both responses pending, then taken in the cycle of the reset
      @(negedge clk);
      while (!reg_clk) @(negedge clk);
      axil_awaddr = ADDRESS_CONFIG;
      axil_wdata = 32'h23;
      axil_wstrb = 4'hF;
      axil_araddr = ADDRESS_ID;
      axil_awvalid = 1;
      axil_wvalid = 1;
      axil_arvalid = 1;
      while (axil_awvalid || axil_wvalid || axil_arvalid || !axil_bvalid || !axil_rvalid) begin
        bit address_fire;
        bit data_fire;
        bit read_fire;
        @(posedge reg_clk);
        address_fire = axil_awvalid && axil_awready;
        data_fire = axil_wvalid && axil_wready;
        read_fire = axil_arvalid && axil_arready;
        @(negedge clk);
        if (address_fire) axil_awvalid = 0;
        if (data_fire) axil_wvalid = 0;
        if (read_fire) axil_arvalid = 0;
        if (++edges > 40) begin
          fail("write and read before the register reset did not complete");
          break;
        end
      end
      while (!reg_clk) @(negedge clk);
      axil_bready = 1;
      axil_rready = 1;
      register_reset_pulse("reset under both responses");
    endtask

    // rst_n asserted between clk edges while a syntax element and a residual beat are offered
    task core_reset_under_transfers();
      ctu_recipe recipe = recipe_of(20, 70, 10);
      bit offered = 0;
      timing_profile(0);
      write_config(32'h23);
      stimulus.picture_columns = 2;
      stimulus.picture_rows = 1;
      random_picture(2, 1, recipe);
      start_phase();
      while (!offered) begin
        @(negedge clk);
        #(period_ns / 4.0);
        offered = se_valid && res_valid && se_ready && res_ready && !syntax_taken && !residual_taken &&
                  syntax_next > 20;
        if (syntax_next >= stimulus.syntax.size() || residual_next >= stimulus.residual.size()) break;
      end
      if (!offered) fail("no cycle offered a syntax element and a residual beat together");
      rst_n = 0;
      @(negedge clk);
      se_valid = 0;
      res_valid = 0;
      syntax_taken = 0;
      residual_taken = 0;
      repeat (4) @(negedge clk);
      core_reset_clear();
      random_picture(2, 1, recipe);
      core_reset_end();
      phase_end("after a reset under transfers");
      timing_profile(1);
    endtask

    // Stalls of 1 to 12 cycles on out_, four beyond the output FIFO's eight entries and its output
    // register, so that the FIFO fills and the credits run out.
    task plan_stalls(bit descending);
      for (int length = 1; length <= 12; length++) stall_plan.push_back(descending ? 13 - length : length);
    endtask

    task stalls_end(string name);
      phase_end(name);
      if (stall_plan.size() > 0) fail($sformatf("%s: %0d planned stalls did not take place", name, stall_plan.size()));
    endtask

    // Both counters are read while a group waits on out_ for 120 cycles, so no transfer is still on
    // its way to them.
    task counters_in_stall(string name);
      int start = cycle;
      stall_plan.push_front(120);
      while (stall_left <= 100 || stall_left > 116) begin
        @(posedge clk);
        if (cycle - start > 5000) begin
          fail($sformatf("%s: the long stall did not start", name));
          return;
        end
      end
      read_expect(ADDRESS_GROUP_COUNT, groups_transferred, '1, {name, ": GROUP_COUNT in a stall"});
      read_expect(ADDRESS_CU_COUNT, cus_transferred, '1, {name, ": CU_COUNT in a stall"});
      if (stall_left == 0) fail($sformatf("%s: the stall ended before both counters were read", name));
    endtask

    // out_ready low from the first cycle after each reset, then planned stalls
    task output_stalls();
      ctu_recipe recipe = recipe_of(60, 30, 10);
      timing_profile(0);
      write_config(32'h23);

      // after a reset of the core
      core_reset_start();
      ready_mode = READY_STALLS;
      stall_spacing = 2;
      spacing_left = 0;
      stall_left = 5;
      stall_plan.delete();
      repeat (4) @(negedge clk);
      core_reset_clear();
      random_picture(2, 1, recipe);
      plan_stalls(0);
      core_reset_end();
      while (groups_transferred < 200) @(posedge clk);
      counters_in_stall("stalls after a core reset");
      plan_stalls(1);
      stalls_end("stalls after a core reset");

      // across a reset of the register domain, with the core decoding
      stall_spacing = 1;
      random_picture(2, 1, recipe);
      plan_stalls(0);
      start_phase();
      while (groups_transferred < 150) @(posedge clk);
      while (axi_requests.size() > 0 || axi_completed < axi_issued) @(posedge clk);
      @(negedge clk);
      while (!reg_clk) @(negedge clk);
      @(negedge clk);
      reg_rst_n = 0;
      repeat (3) @(posedge reg_clk);
      @(negedge clk);
      stimulus.model.reset_register();
      while (!reg_clk) @(negedge clk);
      reg_rst_n = 1;
      stall_left = 7;
      out_ready = 0;
      counters_in_stall("stalls across a register reset");
      plan_stalls(1);
      stalls_end("stalls across a register reset");

      // a reset of the core while a group waits, then a new picture
      stall_spacing = 3;
      random_picture(2, 1, recipe);
      plan_stalls(1);
      start_phase();
      while (groups_transferred < 150) @(posedge clk);
      stall_plan.push_front(40);
      while (stall_left < 30) @(posedge clk);
      if (!out_valid) fail("no group waiting on out_ when the core reset started");
      core_reset_start();
      stall_left = 3;
      stall_plan.delete();
      repeat (4) @(negedge clk);
      read_expect(ADDRESS_GROUP_COUNT, 0, '1, "GROUP_COUNT in a reset during a stall");
      read_expect(ADDRESS_CU_COUNT, 0, '1, "CU_COUNT in a reset during a stall");
      core_reset_clear();
      random_picture(2, 1, recipe);
      plan_stalls(0);
      core_reset_end();
      while (groups_transferred < 200) @(posedge clk);
      counters_in_stall("stalls after a reset during a stall");
      stalls_end("stalls after a reset during a stall");
      timing_profile(1);
    endtask

    // cases of the window ordering chapter, one picture each
    task window_picture(string name, logic [31:0] value, int columns);
      $display("window case %s", name);
      write_config(value);
      stimulus.picture_columns = columns;
      stimulus.picture_rows = 1;
      stimulus.ctu_start(0, 0, 1, 1);
      stimulus.random_initializers(8);
    endtask

    task raise_mark_after_cu(int mark, int cu, int delay);
      fork
        begin
          while (!cu_done.exists(cu)) @(posedge clk);
          repeat (delay) @(posedge clk);
          mark_cycle[mark] = cycle;
          mark_seen[mark] = 1;
        end
      join_none
    endtask

    task test_release_palette_backpressure();
      int mark = stimulus.new_mark();
      window_picture("test_release_palette_backpressure", 32'h22, 3);
      void'(stimulus.palette_cu(0, 0, 2));
      stimulus.external_cu(4, 0, 2);
      stimulus.external_cu(0, 4, 2);
      void'(stimulus.palette_emit(stimulus.palette_random(4, 4, 2), mark));
      stimulus.ctu_start(1, 0, 0);
      stimulus.external_cu(0, 0, 3);
      stimulus.ctu_start(2, 0, 0);
      stimulus.external_cu(4, 4, 2);
      void'(ibc_copy(0, 4, 2, 32, 0, 1));
      fork
        begin
          while (!mark_seen.exists(mark)) @(posedge clk);
          ready_mode = READY_LOW;
          repeat (600) @(posedge clk);
          ready_mode = READY_RANDOM;
        end
      join_none
      phase_end("test_release_palette_backpressure");
    endtask

    task test_release_late_write_back();
      int mark = stimulus.new_mark();
      int last_cu;
      int released;
      window_picture("test_release_late_write_back", 32'h23, 3);
      stimulus.external_cu(0, 0, 2, mark);
      void'(stimulus.palette_cu(4, 0, 2));
      void'(stimulus.palette_cu(0, 4, 2));
      void'(stimulus.palette_cu(4, 4, 2));
      stimulus.ctu_start(1, 0, 0);
      void'(stimulus.palette_cu(0, 0, 2));
      void'(ibc_copy(4, 0, 2, -32, 0, 1));
      last_cu = stimulus.palette_cu(0, 4, 2);
      stimulus.ctu_start(2, 0, 0);
      released = stimulus.ctu_count - 1;
      void'(stimulus.palette_cu(0, 0, 2));
      void'(ibc_copy(4, 0, 2, -32, 0, 1));
      raise_mark_after_cu(mark, last_cu, 100);
      phase_end("test_release_late_write_back");
      if (toggle_cycle[released] <= mark_cycle[mark]) fail("slot released before the late write-back was sent");
    endtask

    task test_write_back_before_announcement();
      logic [63:0] word = '0;
      window_picture("test_write_back_before_announcement", 32'h23, 1);
      void'(stimulus.palette_cu(0, 0, 2));
      word[63:60] = TYPE_EXTERNAL_CU;
      word[59:57] = 4;
      word[53:52] = 2;
      stimulus.external_data(32, 0, 32, 32, -1);
      stimulus.emit(word, 0, stimulus.ctu_count - 1);
      void'(ibc_copy(0, 4, 2, 32, -32, 1));
      void'(stimulus.palette_cu(4, 4, 2));
      phase_end("test_write_back_before_announcement");
    endtask

    task test_external_only_ctus();
      int groups_before;
      window_picture("test_external_only_ctus", 32'h23, 5);
      void'(stimulus.palette_cu(0, 0, 2));
      stimulus.external_cu(4, 0, 2);
      stimulus.ctu_start(1, 0, 0);
      stimulus.external_cu(0, 0, 3);
      stimulus.ctu_start(2, 0, 0);
      stimulus.external_cu(0, 0, 2);
      stimulus.external_cu(4, 4, 1);
      stimulus.ctu_start(3, 0, 0);
      stimulus.external_cu(4, 0, 2);
      stimulus.ctu_start(4, 0, 0);
      void'(ibc_copy(0, 0, 2, -32, 0, 1));
      void'(stimulus.palette_cu(4, 0, 2));
      phase_end("test_external_only_ctus");
    endtask

    task test_ibc_previous_cu(bit prefetch);
      window_picture(prefetch ? "test_ibc_previous_cu_prefetch" : "test_ibc_previous_cu_direct",
                     prefetch ? 32'h23 : 32'h22, 2);
      stimulus.random_ctu(recipe_of(60, 10, 30));
      stimulus.ctu_start(1, 0, 0);
      void'(stimulus.palette_cu(0, 0, 2));
      if (prefetch) begin
        void'(ibc_copy(4, 0, 2, -32, 0, 1));
        void'(stimulus.palette_cu(0, 4, 2));
        void'(ibc_copy(4, 4, 1, -32, 0, 1));
        void'(ibc_copy(6, 4, 1, -16, 0, 0));
        void'(ibc_copy(4, 6, 1, 3, -16, 1));
        void'(ibc_copy(6, 6, 1, -16, 0, 1));
      end else begin
        void'(stimulus.palette_cu(4, 0, 2));
        void'(stimulus.palette_cu(0, 4, 1));
        void'(ibc_copy(2, 4, 1, -18, -1, 1));
        void'(ibc_copy(0, 6, 1, 3, -16, 1));
        void'(ibc_copy(2, 6, 1, -16, 0, 0));
        void'(ibc_copy(4, 4, 2, -34, -1, 1));
      end
      phase_end(prefetch ? "test_ibc_previous_cu_prefetch" : "test_ibc_previous_cu_direct");
    endtask

    task test_ibc_illegal_reference();
      window_picture("test_ibc_illegal_reference", 32'h23, 2);
      void'(stimulus.palette_cu(0, 0, 2));
      void'(ibc_copy(4, 0, 1, -4, 0, 1));
      void'(ibc_copy(6, 0, 1, -16, 16, 1));
      void'(stimulus.palette_cu(4, 2, 1));
      void'(stimulus.palette_cu(6, 2, 1));
      phase_end("test_ibc_illegal_reference");
      if (!stimulus.model.errors[ERROR_REFERENCE]) fail("the illegal references were not predicted as such");
      clear_errors();

      // the left slot is unowned after a reset of the core
      core_reset_start();
      repeat (4) @(negedge clk);
      core_reset_clear();
      stimulus.picture_columns = 2;
      stimulus.picture_rows = 1;
      stimulus.ctu_start(1, 0, 1, 1);
      stimulus.random_initializers(4);
      void'(ibc_copy(0, 0, 2, -64, 0, 1));
      void'(stimulus.palette_cu(4, 0, 2));
      core_reset_end();
      phase_end("test_ibc_illegal_reference after reset");
      if (!stimulus.model.errors[ERROR_REFERENCE]) fail("the reference into the unowned slot was not predicted as illegal");
      clear_errors();
    endtask

    // Illegal reads of the first block column of slot 0 under output back-pressure in direct mode.
    // The issue stage waits for credits, so each read sits in the lookup stage for some cycles
    // before it issues, and its expected bit comes from the waiting register.
    task test_ibc_illegal_reference_waiting();
      window_picture("test_ibc_illegal_reference_waiting", 32'h22, 2);
      if (stimulus.ctu_count % 2 == 0) begin
        stimulus.external_cu(0, 0, 3);
        stimulus.ctu_start(1, 0, 0);
      end
      stimulus.external_cu(0, 0, 2);
      void'(ibc_copy(4, 0, 2, -32, 32, 1));
      void'(stimulus.palette_cu(0, 4, 2));
      void'(stimulus.palette_cu(4, 4, 2));
      ready_percent = 25;
      phase_end("test_ibc_illegal_reference_waiting");
      ready_percent = 70;
      if (!stimulus.model.errors[ERROR_REFERENCE]) fail("the waiting reads were not predicted as illegal");
      clear_errors();
    endtask

    task test_ibc_reference_to_early_write_back();
      ibc_spec spec = plain_ibc(4, 0, 2, 1);
      window_picture("test_ibc_reference_to_early_write_back", 32'h23, 1);
      void'(stimulus.palette_cu(0, 0, 2));
      spec.units.push_back(make_unit(0, 0, 8, 8, 0, 32));
      void'(stimulus.ibc_emit(spec, 0, -1, stimulus.ctu_count - 1));
      stimulus.external_cu(4, 4, 2);
      void'(ibc_copy(0, 4, 2, 32, 0, 1));
      phase_end("test_ibc_reference_to_early_write_back");
      if (!stimulus.model.errors[ERROR_REFERENCE]) fail("the reference to the later CU was not predicted as illegal");
      clear_errors();
    endtask

    // write-back beats queued in pairs on one bank while block groups are written
    task test_writer_slot_priority();
      writeback_item_t paired [$];
      int first;
      window_picture("test_writer_slot_priority", 32'h22, 1);
      first = stimulus.writeback.size();
      stimulus.external_cu(4, 0, 2);
      for (int row = 0; row < 32; row++)
        for (int group = 0; group < 2; group++)
          for (int pair = 0; pair < 4; pair += 2)
            for (int k = 0; k < 2; k++)
              paired.push_back(stimulus.writeback[first + 8 * row + group + 2 * (pair + k)]);
      foreach (paired[k]) stimulus.writeback[first + k] = paired[k];
      void'(stimulus.palette_cu(0, 0, 2));
      void'(ibc_copy(0, 4, 2, 32, -32, 1));
      void'(ibc_copy(4, 4, 2, -32, 0, 1));
      writeback_in_order = 1;
      timing_profile(0);
      phase_end("test_writer_slot_priority");
      writeback_in_order = 0;
      timing_profile(1);
    endtask

    // Every group of both slots is, in one CTU, the last one written back. Each CTU holds one
    // 8x8 external CU, and the beat of the chosen group is held until the rest is sent, the next
    // CTU has its toggle and the CTU_START taking the slot has been taken. A release that ignores
    // the group then toggles before the beat is sent. Write-back pauses meanwhile, because a beat
    // on its way to the window holds back every release.
    task test_release_every_group();
      int first = stimulus.ctu_count;
      int starts [$];
      int held [$];
      int earliest;
      $display("window case test_release_every_group");
      timing_profile(0);
      write_config(32'h23);
      stimulus.picture_columns = 8;
      stimulus.picture_rows = 4;
      for (int k = 0; k < 2050; k++) begin
        int mark = stimulus.new_mark();
        int column = (k / 2) % 16;
        int row = k / 32;
        int beat = stimulus.writeback.size();
        stimulus.ctu_start(k % 8, (k / 8) % 4, k % 32 == 0, 0, 0, 0, mark);
        starts.push_back(mark);
        if (k >= 2048) begin
          stimulus.external_cu(0, 0, 0);
          continue;
        end
        mark = stimulus.new_mark();
        held.push_back(mark);
        stimulus.external_cu(column / 2, row / 8, 0);
        for (int b = beat; b < stimulus.writeback.size(); b++)
          if (stimulus.writeback[b].x % 64 == 4 * column && stimulus.writeback[b].y % 64 == row)
            stimulus.writeback[b].hold_mark = mark;
      end
      writeback_hold_delay = RELEASE_HOLD;
      fork
        for (int k = 0; k < 2048; k++) begin
          while (!mark_seen.exists(starts[k + 2]) || toggles < first + k + 2 ||
                 !writeback_outstanding.exists(first + k) || writeback_outstanding[first + k] > 1)
            @(posedge clk);
          mark_cycle[held[k]] = cycle;
          mark_seen[held[k]] = 1;
          writeback_pause_end = cycle + RELEASE_HOLD;
        end
      join_none
      phase_end("test_release_every_group");
      writeback_hold_delay = 0;
      for (int k = 0; k < 2048; k++) begin
        int wait_cycles = toggle_cycle[first + k + 2] - mark_cycle[held[k]];
        if (k == 0 || wait_cycles < earliest) earliest = wait_cycles;
        if (wait_cycles <= RELEASE_HOLD)
          fail($sformatf("CTU %0d released %0d cycles after the hold of group (%0d,%0d) of CTU %0d began",
                         first + k + 2, wait_cycles, 4 * ((k / 2) % 16), k / 32, first + k));
      end
      $display("held groups: the earliest release came %0d cycles after its hold began", earliest);
      timing_profile(1);
    endtask

    task test_window();
      timing_profile(1);
      test_release_palette_backpressure();
      test_release_late_write_back();
      test_write_back_before_announcement();
      test_external_only_ctus();
      test_ibc_previous_cu(0);
      test_ibc_previous_cu(1);
      test_ibc_illegal_reference();
      test_ibc_illegal_reference_waiting();
      test_ibc_reference_to_early_write_back();
      test_ibc_left_ctu_skipped();
      test_ibc_left_ctu_other_tile();
      test_writer_slot_priority();
      test_release_every_group();
      test_one_ctu_pictures();
      write_config(32'h23);
    endtask

    `include "bandolier_tb_release.svh"

    // random pictures, configuration and timing
    task test_random();
      for (int picture = 0; picture < 3; picture++) begin
        ctu_recipe recipe = recipe_of(stimulus.random.range(10, 60), stimulus.random.range(10, 60),
                                      stimulus.random.range(5, 40));
        recipe.escape_percent = stimulus.random.range(0, 80);
        recipe.dependent_percent = stimulus.random.range(0, 80);
        recipe.far_percent = stimulus.random.range(0, 30);
        recipe.inter_percent = stimulus.random.range(0, 20);
        timing_profile(3);
        write_config({25'd0, 3'(stimulus.random.range(1, 4)), 2'b00, 1'b1, 1'(stimulus.random.range(0, 1))});
        random_picture(picture == 1 ? 4 : 3, 2, recipe);
        phase_end($sformatf("random picture %0d", picture));
        clear_errors();
      end
    endtask

    // sustained mix with throughput figures
    task test_workload();
      palette_spec spec;
      int palette_cu;
      int prefetch_palette;
      int prefetch_ibc;
      int direct16;
      int direct32;
      int start;
      ctu_recipe recipe = recipe_of(45, 40, 15);
      timing_profile(0);
      write_config(32'h23);
      start = cycle;

      stimulus.picture_columns = 3;
      stimulus.picture_rows = 2;
      stimulus.ctu_start(0, 0, 1, 1);
      stimulus.random_initializers(24);
      stimulus.random_ctu(recipe);
      stimulus.ctu_start(1, 0, 0);
      stimulus.random_ctu(recipe);
      stimulus.ctu_start(2, 0, 0);
      spec = stimulus.palette_random(0, 0, 2, 60, 30, 20);
      palette_cu = stimulus.palette_emit(spec);
      void'(stimulus.palette_cu(4, 0, 2));
      spec = stimulus.palette_random(0, 4, 2, 30, 30, 20);
      prefetch_palette = stimulus.palette_emit(spec);
      prefetch_ibc = ibc_copy(4, 4, 1, -32, -32, 1);
      void'(ibc_copy(6, 4, 1, -96, 0, 1));
      void'(ibc_copy(4, 6, 1, -64, -16, 1));
      void'(ibc_copy(6, 6, 1, -40, -24, 1));
      stimulus.ctu_start(0, 1, 0);
      stimulus.random_ctu(recipe);
      stimulus.ctu_start(1, 1, 0);
      stimulus.random_ctu(recipe);
      stimulus.ctu_start(2, 1, 0);
      stimulus.random_ctu(recipe);
      phase_end("workload mix");
      clear_errors();

      // direct-mode rates of dependent block vectors
      write_config(32'h22);
      stimulus.picture_columns = 2;
      stimulus.picture_rows = 1;
      stimulus.ctu_start(0, 0, 1, 0);
      stimulus.random_ctu(recipe_of(60, 20, 20));
      stimulus.ctu_start(1, 0, 0);
      void'(stimulus.palette_cu(0, 0, 2));
      void'(stimulus.palette_cu(4, 0, 2));
      void'(stimulus.palette_cu(0, 4, 1));
      direct16 = ibc_copy(2, 4, 1, -18, -1, 1);
      void'(stimulus.palette_cu(0, 6, 1));
      void'(stimulus.palette_cu(2, 6, 1));
      direct32 = ibc_copy(4, 4, 2, -34, -1, 1);
      phase_end("workload direct");
      write_config(32'h23);

      $display("FIGURE palette32_cycles %0d", cu_last[palette_cu] - cu_first[palette_cu] + 1);
      $display("FIGURE ibc_direct16_cycles %0d", cu_last[direct16] - cu_first[direct16] + 1);
      $display("FIGURE ibc_direct32_cycles %0d", cu_last[direct32] - cu_first[direct32] + 1);
      $display("FIGURE ibc_prefetch16_cycles %0d", cu_last[prefetch_ibc] - cu_last[prefetch_palette]);
      $display("FIGURE cycles %0d", cycle - start);
      if (cu_last[palette_cu] - cu_first[palette_cu] + 1 > 256)
        $display("palette32_cycles is above the goal of 256");
    endtask

    `include "bandolier_tb_reference.svh"

  endclass
