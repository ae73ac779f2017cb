`timescale 1ns/1ps

package bandolier_stimulus_pkg;

  import bandolier_model_pkg::*;

  class bandolier_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  typedef struct {
    logic [63:0] word;
    int mark;
    int wait_writeback;
    int pause;
  } syntax_item_t;

  typedef struct {
    int x;
    int y;
    logic [119:0] data;
    int ctu;
    int hold_mark;
  } writeback_item_t;

  typedef struct {
    bit copy_above;
    int length;
    int index;
  } run_t;

  class palette_spec;
    int x8;
    int y8;
    int size_code;
    bit vertical;
    bit escape;
    int qp [3];
    bit reuse [PREDICTOR_LIMIT];
    int reuse_words;
    logic [29:0] new_entries [$];
    int palette_count;
    int map [32][32];
    run_t runs [$];
    int escapes [3][1024];
    int escape_count [3];
    int wrong_component;
  endclass

  class ibc_spec;
    int x8;
    int y8;
    int size_code;
    bit residual;
    bit zero_residual;
    int residual_range;
    unit_t units [$];
    logic [83:0] trees;
    // tree elements as sent, when they differ from the trees that the CU ends up with
    int quarters [2] = '{0, 2};
    bit sent_differs = 0;
    logic [83:0] sent;
    // residual samples taken in turn instead of random ones
    int fixed_residual [$];
    int fixed_next = 0;
  endclass

  // region weights and options of a random CTU
  class ctu_recipe;
    int split [4];
    int palette_weight;
    int ibc_weight;
    int external_weight;
    int escape_percent;
    int dependent_percent;
    int far_percent;
    int inter_percent;
    int residual_percent;

    function new();
      split = '{0, 40, 50, 60};
      palette_weight = 40;
      ibc_weight = 35;
      external_weight = 25;
      escape_percent = 50;
      dependent_percent = 40;
      far_percent = 15;
      inter_percent = 10;
      residual_percent = 70;
    endfunction
  endclass

  class bandolier_stimulus;
    bandolier_model model;
    bandolier_random random;

    syntax_item_t syntax [$];
    logic [191:0] residual [$];
    writeback_item_t writeback [$];
    int ctu_count;
    int ctu_column [$];
    int ctu_row [$];
    int mark_count;
    int last_cu_x;
    int last_cu_y;
    int last_cu_size;
    int picture_columns;
    int picture_rows;
    int extra_after = -1;
    logic [63:0] extra_word;

    function new(int seed);
      model = new();
      random = new(seed);
      mark_count = 0;
      restart();
    endfunction

    // everything queued is dropped, as at a reset of the core
    function void restart();
      syntax.delete();
      residual.delete();
      writeback.delete();
      ctu_count = 0;
      ctu_column.delete();
      ctu_row.delete();
      last_cu_size = 0;
      model.reset_core();
    endfunction

    function int new_mark();
      mark_count++;
      return mark_count;
    endfunction

    function void emit(logic [63:0] word, int mark = 0, int wait_writeback = -1, int pause = 0);
      syntax_item_t item;
      item.word = word;
      item.mark = mark;
      item.wait_writeback = wait_writeback;
      item.pause = pause;
      syntax.push_back(item);
      model.element(word);
      if (extra_after == 0) begin
        extra_after = -1;
        emit(extra_word);
      end else if (extra_after > 0) begin
        extra_after--;
      end
    endfunction

    // one element slipped in after the next count + 1 elements
    function void insert_after(int count, logic [63:0] word);
      extra_after = count;
      extra_word = word;
    endfunction

    function logic [29:0] random_pixel();
      return {10'(random.range(0, 1023)), 10'(random.range(0, 1023)), 10'(random.range(0, 1023))};
    endfunction

    function void ctu_start(int column, int row, bit picture_start, bit reset_predictor = 0,
                            bit restore = 0, bit save = 0, int mark = 0, int wait_writeback = -1);
      logic [63:0] word = '0;
      word[63:60] = TYPE_CTU_START;
      word[59:53] = column;
      word[52:46] = row;
      word[45] = picture_start;
      word[44] = reset_predictor;
      word[43] = restore;
      word[42] = save;
      emit(word, mark, wait_writeback);
      ctu_column.push_back(column);
      ctu_row.push_back(row);
      ctu_count++;
    endfunction

    function void initializers(logic [29:0] entries [$]);
      int k = 0;
      while (k < entries.size()) begin
        logic [63:0] word = '0;
        if (k + 1 < entries.size() && !random.chance(25)) begin
          word[63:60] = TYPE_PREDICTOR_PAIR;
          word[29:0] = entries[k];
          word[59:30] = entries[k + 1];
          k += 2;
        end else begin
          word[63:60] = TYPE_PREDICTOR_SINGLE;
          word[29:0] = entries[k];
          k++;
        end
        emit(word);
      end
    endfunction

    function void random_initializers(int count);
      logic [29:0] entries [$];
      repeat (count) entries.push_back(random_pixel());
      initializers(entries);
    endfunction

    function void reserved(logic [3:0] kind);
      logic [63:0] word = '0;
      word[63:60] = kind;
      word[31:0] = random.next();
      emit(word);
    endfunction

    // external CUs: written-back data is chosen here and known to the model
    function void external_cu(int x8, int y8, int size_code, int hold_mark = -1, int mark = 0);
      logic [63:0] word = '0;
      int size = 8 << size_code;
      int x = 64 * model.ctu_x + 8 * x8;
      int y = 64 * model.ctu_y + 8 * y8;
      external_data(x, y, size, size, hold_mark);
      word[63:60] = TYPE_EXTERNAL_CU;
      word[59:57] = x8;
      word[56:54] = y8;
      word[53:52] = size_code;
      emit(word, mark);
      note_cu(x, y, size);
    endfunction

    function void external_data(int x, int y, int width, int height, int hold_mark);
      logic [29:0] base = random_pixel();
      for (int row = y; row < y + height; row++)
        for (int column = x; column < x + width; column += 4) begin
          writeback_item_t item;
          for (int k = 0; k < 4; k++) begin
            logic [29:0] value = random.chance(70) ? base + 30'(row * 3 + column + k) : random_pixel();
            item.data[30 * k +: 30] = value;
            model.write_pixel(column + k, row, value);
          end
          item.x = column;
          item.y = row;
          item.ctu = ctu_count - 1;
          item.hold_mark = hold_mark;
          writeback.push_back(item);
        end
    endfunction

    function void note_cu(int x, int y, int size);
      last_cu_x = x;
      last_cu_y = y;
      last_cu_size = size;
    endfunction

    // palette CUs
    function palette_spec palette_random(int x8, int y8, int size_code, int escape_percent = 50,
                                         int reuse_percent = 40, int new_limit = 12);
      palette_spec spec = new();
      int size = 8 << size_code;
      int reused = 0;
      int list_size = model.predictor.size();
      int count;
      spec.x8 = x8;
      spec.y8 = y8;
      spec.size_code = size_code;
      spec.vertical = random.chance(50);
      spec.escape = random.chance(escape_percent);
      for (int component = 0; component < 3; component++) spec.qp[component] = random.range(0, 51);
      foreach (spec.reuse[k]) spec.reuse[k] = 0;
      for (int k = 0; k < list_size && reused < 40; k++)
        if (random.chance(reuse_percent)) begin
          spec.reuse[k] = 1;
          reused++;
        end
      spec.reuse_words = 0;
      for (int k = 0; k < PREDICTOR_LIMIT; k++)
        if (spec.reuse[k]) spec.reuse_words = k / 32 + 1;
      if (spec.reuse_words > 0 && random.chance(30)) spec.reuse_words = (list_size + 31) / 32;
      count = random.range(reused == 0 ? 1 : 0, new_limit);
      repeat (count) spec.new_entries.push_back(random_pixel());
      spec.palette_count = reused + count;
      spec.wrong_component = -1;
      palette_random_map(spec, spec.escape ? random.range(1, 8) : 0);
      return spec;
    endfunction

    function void palette_random_map(palette_spec spec, int escape_percent);
      int size = 8 << spec.size_code;
      int limit = spec.palette_count;
      int rectangles = random.range(1, 8);
      for (int y = 0; y < size; y++)
        for (int x = 0; x < size; x++) spec.map[y][x] = random.range(0, limit - 1);
      if (random.chance(70)) begin
        int background = random.range(0, limit - 1);
        for (int y = 0; y < size; y++)
          for (int x = 0; x < size; x++) spec.map[y][x] = background;
      end
      repeat (rectangles) begin
        int x0 = random.range(0, size - 1);
        int y0 = random.range(0, size - 1);
        int x1 = random.range(x0, size - 1);
        int y1 = random.range(y0, size - 1);
        int index = random.range(0, limit - 1);
        for (int y = y0; y <= y1; y++)
          for (int x = x0; x <= x1; x++) spec.map[y][x] = index;
      end
      if (spec.escape)
        for (int y = 0; y < size; y++)
          for (int x = 0; x < size; x++)
            if (random.chance(escape_percent)) spec.map[y][x] = limit;
      palette_encode(spec);
    endfunction

    function void scan_xy(int size, bit vertical, int position, output int x, output int y);
      int line = position / size;
      int offset = position % size;
      int along = (line % 2 == 0) ? offset : size - 1 - offset;
      if (vertical) begin
        x = line;
        y = along;
      end else begin
        x = along;
        y = line;
      end
    endfunction

    function int above_index(palette_spec spec, int x, int y);
      if (spec.vertical) return spec.map[y][x - 1];
      return spec.map[y - 1][x];
    endfunction

    // runs and escape values that reproduce the map
    function void palette_encode(palette_spec spec);
      int size = 8 << spec.size_code;
      int total = size * size;
      int position = 0;
      spec.runs.delete();
      for (int component = 0; component < 3; component++) spec.escape_count[component] = 0;
      while (position < total) begin
        int x;
        int y;
        int index_length = 0;
        int above_length = 0;
        int index;
        run_t item;
        scan_xy(size, spec.vertical, position, x, y);
        index = spec.map[y][x];
        for (int p = position; p < total; p++) begin
          int px;
          int py;
          scan_xy(size, spec.vertical, p, px, py);
          if (spec.map[py][px] != index) break;
          index_length++;
        end
        if (position >= size)
          for (int p = position; p < total; p++) begin
            int px;
            int py;
            scan_xy(size, spec.vertical, p, px, py);
            if (spec.map[py][px] != above_index(spec, px, py)) break;
            above_length++;
          end
        item.copy_above = above_length > index_length;
        item.length = item.copy_above ? above_length : index_length;
        if (item.length > 1 && random.chance(20)) item.length = random.range(1, item.length);
        item.index = index;
        spec.runs.push_back(item);
        position += item.length;
      end
      for (int p = 0; p < total; p++) begin
        int x;
        int y;
        scan_xy(size, spec.vertical, p, x, y);
        if (spec.escape && spec.map[y][x] == spec.palette_count)
          for (int component = 0; component < 3; component++) begin
            spec.escapes[component][spec.escape_count[component]] = random_escape(spec.qp[component]);
            spec.escape_count[component]++;
          end
      end
    endfunction

    function int random_escape(int qp);
      case (random.range(0, 5))
        0: return 0;
        1: return 16383;
        2: return random.range(0, 16383);
        default: return random.range(0, 1023 * 64 / (40 << (qp / 6)) + 2);
      endcase
    endfunction

    function void values_words(logic [3:0] kind, int component, int values [$], int label = -1);
      int k = 0;
      while (k < values.size()) begin
        logic [63:0] word = '0;
        int count = values.size() - k;
        if (count > 4) count = 4;
        word[63:60] = kind;
        word[59:58] = (label >= 0) ? label : component;
        word[57:56] = count - 1;
        for (int j = 0; j < count; j++) word[14 * j +: 14] = values[k + j];
        emit(word);
        k += count;
      end
    endfunction

    function int palette_emit(palette_spec spec, int mark = 0, int pause = 0);
      logic [63:0] word = '0;
      int cu = model.cu_index;
      int size = 8 << (spec.size_code == 3 ? 2 : spec.size_code);
      word[63:60] = TYPE_PALETTE_CU;
      word[59:57] = spec.x8;
      word[56:54] = spec.y8;
      word[53:52] = spec.size_code;
      word[51] = spec.vertical;
      word[50] = spec.escape;
      word[49:44] = spec.new_entries.size();
      word[43:41] = spec.reuse_words;
      word[40:35] = spec.qp[0];
      word[34:29] = spec.qp[1];
      word[28:23] = spec.qp[2];
      emit(word, mark, -1, pause);
      for (int w = 0; w < spec.reuse_words; w++) begin
        word = '0;
        word[63:60] = TYPE_REUSE_FLAGS;
        word[59:58] = w;
        for (int k = 0; k < 32; k++) word[k] = spec.reuse[32 * w + k];
        emit(word);
      end
      for (int component = 0; component < 3; component++) begin
        int values [$];
        foreach (spec.new_entries[k]) values.push_back(spec.new_entries[k][10 * component +: 10]);
        values_words(TYPE_PALETTE_VALUES, component, values,
                     component == spec.wrong_component ? (component + 1) % 3 : -1);
      end
      foreach (spec.runs[k]) begin
        word = '0;
        word[63:60] = TYPE_RUN;
        word[59] = spec.runs[k].copy_above;
        word[57:48] = spec.runs[k].length - 1;
        word[5:0] = spec.runs[k].index;
        emit(word);
      end
      for (int component = 0; component < 3; component++) begin
        int values [$];
        for (int k = 0; k < spec.escape_count[component]; k++) values.push_back(spec.escapes[component][k]);
        values_words(TYPE_ESCAPE_VALUES, component, values);
      end
      note_cu(64 * model.ctu_x + 8 * spec.x8, 64 * model.ctu_y + 8 * spec.y8, size);
      return cu;
    endfunction

    function int palette_cu(int x8, int y8, int size_code);
      palette_spec spec = palette_random(x8, y8, size_code);
      return palette_emit(spec);
    endfunction

    // IBC CUs
    function bit reference_decoded(int x, int y, int width, int height);
      for (int row = y; row < y + height; row++)
        for (int column = x; column < x + width; column++)
          if (!model.is_decoded(column, row)) return 0;
      return 1;
    endfunction

    function bit near_legal(int cu_x, int cu_y, unit_t unit);
      int x0 = cu_x + 4 * unit.x4 + unit.bv_x;
      int y0 = cu_y + 4 * unit.y4 + unit.bv_y;
      if (!model.unit_is_near(cu_x, cu_y, unit)) return 0;
      return reference_decoded(x0, y0, 4 * unit.w4, 4 * unit.h4);
    endfunction

    function bit far_legal(int cu_x, int cu_y, unit_t unit);
      int x0 = cu_x + 4 * unit.x4 + unit.bv_x;
      int y0 = cu_y + 4 * unit.y4 + unit.bv_y;
      if (model.unit_is_near(cu_x, cu_y, unit)) return 0;
      return reference_decoded(x0, y0, 4 * unit.w4, 4 * unit.h4);
    endfunction

    function bit choose_near(int cu_x, int cu_y, inout unit_t unit, input bit dependent);
      int ux = cu_x + 4 * unit.x4;
      int uy = cu_y + 4 * unit.y4;
      int left = (model.ctu_x == 0) ? 0 : 64 * model.ctu_x - 64;
      int top = 64 * model.ctu_y;
      unit.inter = 0;
      if (dependent && last_cu_size > 0)
        for (int attempt = 0; attempt < 40; attempt++) begin
          unit.bv_x = last_cu_x - ux + random.range(-6, last_cu_size - 2);
          unit.bv_y = last_cu_y - uy + random.range(-6, last_cu_size - 2);
          if (near_legal(cu_x, cu_y, unit)) return 1;
        end
      for (int attempt = 0; attempt < 60; attempt++) begin
        unit.bv_x = random.range(left, 64 * model.ctu_x + 64 - 4 * unit.w4) - ux;
        unit.bv_y = random.range(top, top + 64 - 4 * unit.h4) - uy;
        if (near_legal(cu_x, cu_y, unit)) return 1;
      end
      return 0;
    endfunction

    function bit choose_far(int cu_x, int cu_y, inout unit_t unit);
      int ux = cu_x + 4 * unit.x4;
      int uy = cu_y + 4 * unit.y4;
      unit.inter = 0;
      for (int attempt = 0; attempt < 60; attempt++) begin
        unit.bv_x = random.range(0, 64 * picture_columns - 4 * unit.w4) - ux;
        unit.bv_y = random.range(0, 64 * model.ctu_y + 63 - 4 * unit.h4) - uy;
        if (far_legal(cu_x, cu_y, unit)) return 1;
      end
      return 0;
    endfunction

    // kinds: 0 near, 1 near and dependent, 2 far, 3 inter
    function void unit_kind(int cu_x, int cu_y, inout unit_t unit, input int kind);
      bit done = 0;
      if (kind == 2) done = choose_far(cu_x, cu_y, unit);
      if (kind <= 1 || (kind == 2 && !done)) done = choose_near(cu_x, cu_y, unit, kind == 1);
      if (!done) begin
        unit.inter = 1;
        unit.bv_x = 0;
        unit.bv_y = 0;
      end
    endfunction

    function void split_units(ibc_spec spec, int partition);
      int size4 = (8 << spec.size_code) / 4;
      int half = size4 / 2;
      unit_t unit;
      spec.units.delete();
      unit.inter = 0;
      unit.bv_x = 0;
      unit.bv_y = 0;
      case (partition)
        0: begin
          unit.x4 = 0; unit.y4 = 0; unit.w4 = size4; unit.h4 = size4;
          spec.units.push_back(unit);
        end
        1: for (int k = 0; k < 2; k++) begin
          unit.x4 = 0; unit.y4 = k * half; unit.w4 = size4; unit.h4 = half;
          spec.units.push_back(unit);
        end
        2: for (int k = 0; k < 2; k++) begin
          unit.x4 = k * half; unit.y4 = 0; unit.w4 = half; unit.h4 = size4;
          spec.units.push_back(unit);
        end
        default: for (int k = 0; k < 4; k++) begin
          unit.x4 = (k % 2) * half; unit.y4 = (k / 2) * half; unit.w4 = half; unit.h4 = half;
          spec.units.push_back(unit);
        end
      endcase
    endfunction

    function logic [83:0] random_trees();
      logic [83:0] trees = '0;
      for (int k = 0; k < 84; k++) trees[k] = random.chance(45);
      return trees;
    endfunction

    function ibc_spec ibc_random(int x8, int y8, int size_code, ctu_recipe recipe);
      ibc_spec spec = new();
      int cu_x = 64 * model.ctu_x + 8 * x8;
      int cu_y = 64 * model.ctu_y + 8 * y8;
      spec.x8 = x8;
      spec.y8 = y8;
      spec.size_code = size_code;
      split_units(spec, random.range(0, 3));
      foreach (spec.units[k]) begin
        int kind = 0;
        int draw = random.range(0, 99);
        if (draw < recipe.far_percent) kind = 2;
        else if (draw < recipe.far_percent + recipe.inter_percent) kind = 3;
        else if (random.chance(recipe.dependent_percent)) kind = 1;
        unit_kind(cu_x, cu_y, spec.units[k], kind);
      end
      spec.residual = random.chance(recipe.residual_percent);
      foreach (spec.units[k])
        if (!model.unit_is_near(cu_x, cu_y, spec.units[k])) spec.residual = 1;
      spec.zero_residual = random.chance(15);
      spec.residual_range = random.chance(20) ? 1100 : 48;
      spec.trees = random_trees();
      return spec;
    endfunction

    function logic [191:0] beat_of(int x, int y, ibc_spec spec, int unit, bit from_window);
      logic [191:0] beat;
      int cu_x = 64 * model.ctu_x + 8 * spec.x8;
      int cu_y = 64 * model.ctu_y + 8 * spec.y8;
      logic [29:0] inter_prediction = random_pixel();
      for (int k = 0; k < 4; k++) begin
        logic [29:0] prediction = '0;
        if (unit >= 0 && !from_window) begin
          if (spec.units[unit].inter) prediction = inter_prediction + 30'(k * 5);
          else prediction = model.read_pixel(x + k + spec.units[unit].bv_x, y + spec.units[unit].bv_y);
        end
        for (int component = 0; component < 3; component++) begin
          int value = spec.zero_residual ? 0 : random.range(-spec.residual_range, spec.residual_range);
          value += prediction[10 * component +: 10];
          if (!spec.zero_residual && random.chance(2)) value = random.chance(50) ? 32767 : -32768;
          if (spec.fixed_residual.size() > 0) begin
            value = spec.fixed_residual[spec.fixed_next % spec.fixed_residual.size()];
            spec.fixed_next++;
          end
          beat[48 * k + 16 * component +: 16] = 16'(value);
        end
      end
      return beat;
    endfunction

    function int ibc_emit(ibc_spec spec, int mark = 0, int hold_mark = -1, int wait_writeback = -1);
      logic [63:0] word = '0;
      int cu = model.cu_index;
      int size = 8 << spec.size_code;
      int cu_x = 64 * model.ctu_x + 8 * spec.x8;
      int cu_y = 64 * model.ctu_y + 8 * spec.y8;
      bit any_near = 0;
      foreach (spec.units[k])
        if (model.unit_is_near(cu_x, cu_y, spec.units[k])) any_near = 1;

      // an IBC CU with no near PU is written back by the core
      if (!any_near) begin
        external_data(cu_x, cu_y, size, size, hold_mark);
        cu = -1;
      end else if (spec.residual) begin
        position_queue_t order = bandolier_model::residual_order(cu_x, cu_y, size, spec.trees);
        foreach (order[g]) begin
          int unit = model.unit_of_group(cu_x, cu_y, spec.units, order[g].x, order[g].y);
          bit from_window = unit >= 0 && model.unit_is_near(cu_x, cu_y, spec.units[unit]);
          logic [191:0] beat = beat_of(order[g].x, order[g].y, spec, unit, from_window);
          residual.push_back(beat);
          model.residual.push_back(beat);
        end
      end

      word[63:60] = TYPE_IBC_CU;
      word[59:57] = spec.x8;
      word[56:54] = spec.y8;
      word[53:52] = spec.size_code;
      word[51] = spec.residual;
      word[49:48] = spec.units.size() - 1;
      emit(word, mark, wait_writeback);
      foreach (spec.units[k]) begin
        word = '0;
        word[63:60] = TYPE_PREDICTION_UNIT;
        word[59:56] = spec.units[k].x4;
        word[55:52] = spec.units[k].y4;
        word[51:48] = spec.units[k].w4 - 1;
        word[47:44] = spec.units[k].h4 - 1;
        word[43] = spec.units[k].inter;
        word[42:29] = spec.units[k].bv_x;
        word[28:15] = spec.units[k].bv_y;
        emit(word);
      end
      if (spec.residual) begin
        logic [83:0] sent = spec.sent_differs ? spec.sent : spec.trees;
        word = '0;
        word[63:60] = TYPE_TRANSFORM_TREE;
        word[59:58] = spec.quarters[0];
        word[20:0] = sent[20:0];
        if (size == 64) word[41:21] = sent[41:21];
        emit(word);
        if (size == 64) begin
          word = '0;
          word[63:60] = TYPE_TRANSFORM_TREE;
          word[59:58] = spec.quarters[1];
          word[20:0] = sent[62:42];
          word[41:21] = sent[83:63];
          emit(word);
        end
      end
      note_cu(cu_x, cu_y, size);
      return cu;
    endfunction

    function int ibc_cu(int x8, int y8, int size_code, ctu_recipe recipe);
      ibc_spec spec = ibc_random(x8, y8, size_code, recipe);
      return ibc_emit(spec);
    endfunction

    // random CTU content by quadtree
    function void random_region(int x8, int y8, int size_code, ctu_recipe recipe);
      int total;
      int draw;
      if (size_code > 0 && random.chance(recipe.split[size_code])) begin
        int half = 1 << (size_code - 1);
        for (int k = 0; k < 4; k++)
          random_region(x8 + (k % 2) * half, y8 + (k / 2) * half, size_code - 1, recipe);
        return;
      end
      total = recipe.ibc_weight + recipe.external_weight + (size_code < 3 ? recipe.palette_weight : 0);
      draw = random.range(0, total - 1);
      if (draw < recipe.ibc_weight) begin
        void'(ibc_cu(x8, y8, size_code, recipe));
      end else if (draw < recipe.ibc_weight + recipe.external_weight) begin
        external_cu(x8, y8, size_code);
      end else begin
        palette_spec spec = palette_random(x8, y8, size_code, recipe.escape_percent);
        void'(palette_emit(spec));
      end
    endfunction

    function void random_ctu(ctu_recipe recipe);
      random_region(0, 0, 3, recipe);
    endfunction

  endclass

endpackage
