`timescale 1ns/1ps

package bandolier_model_pkg;

  localparam int PICTURE_WIDTH = 512;
  localparam int PICTURE_HEIGHT = 256;
  localparam int PREDICTOR_LIMIT = 128;
  localparam int PALETTE_LIMIT = 63;

  localparam int ERROR_PALETTE = 0;
  localparam int ERROR_RUN = 1;
  localparam int ERROR_INDEX = 2;
  localparam int ERROR_ESCAPE = 3;
  localparam int ERROR_REUSE = 4;
  localparam int ERROR_ELEMENT = 5;
  localparam int ERROR_REFERENCE = 6;
  localparam int ERROR_WRITEBACK = 7;
  localparam int ERROR_UNIT = 8;

  localparam logic [3:0] TYPE_CTU_START = 4'h1;
  localparam logic [3:0] TYPE_PREDICTOR_PAIR = 4'h2;
  localparam logic [3:0] TYPE_PALETTE_CU = 4'h3;
  localparam logic [3:0] TYPE_REUSE_FLAGS = 4'h4;
  localparam logic [3:0] TYPE_PALETTE_VALUES = 4'h5;
  localparam logic [3:0] TYPE_RUN = 4'h6;
  localparam logic [3:0] TYPE_ESCAPE_VALUES = 4'h7;
  localparam logic [3:0] TYPE_IBC_CU = 4'h8;
  localparam logic [3:0] TYPE_PREDICTION_UNIT = 4'h9;
  localparam logic [3:0] TYPE_TRANSFORM_TREE = 4'hA;
  localparam logic [3:0] TYPE_EXTERNAL_CU = 4'hB;
  localparam logic [3:0] TYPE_PREDICTOR_SINGLE = 4'hC;

  localparam logic [31:0] CONFIG_RESET = 32'h0000_0023;

  typedef struct {
    int x;
    int y;
    bit last;
    logic [119:0] data;
    int cu;
    int ctu;
    string source;
  } group_t;

  typedef struct {
    int x4;
    int y4;
    int w4;
    int h4;
    bit inter;
    int bv_x;
    int bv_y;
  } unit_t;

  typedef struct {
    int x;
    int y;
  } position_t;

  typedef position_t position_queue_t[$];

  typedef enum int {
    PARSE_IDLE,
    PARSE_REUSE,
    PARSE_VALUES,
    PARSE_RUNS,
    PARSE_ESCAPES,
    PARSE_UNITS,
    PARSE_TREES
  } parse_state_t;

  function automatic int clip10(int value);
    if (value < 0) return 0;
    if (value > 1023) return 1023;
    return value;
  endfunction

  // escape dequantization, read as ((v * scale) << (qP / 6)) + 32 >> 6
  function automatic int dequantize(int value, int qp);
    int scale [6] = '{40, 45, 51, 57, 64, 72};
    longint product;
    product = longint'(value) * scale[qp % 6];
    product = product << (qp / 6);
    product = (product + 32) >>> 6;
    if (product > 1023) return 1023;
    return int'(product);
  endfunction

  function automatic logic [29:0] pixel(int luma, int blue, int red);
    return {red[9:0], blue[9:0], luma[9:0]};
  endfunction

  class bandolier_model;

    logic [29:0] picture [PICTURE_HEIGHT][PICTURE_WIDTH];
    bit decoded [PICTURE_HEIGHT][PICTURE_WIDTH];

    logic [31:0] config_register;
    bit prefetch;
    bit wpp;

    int ctu_x;
    int ctu_y;
    int ctu_index;
    bit left_in_window;
    bit save_pending;
    bit initializer_open;

    logic [29:0] predictor [$];
    logic [29:0] snapshot [$];
    bit snapshot_valid;

    logic [8:0] errors;
    bit verbose;
    logic [63:0] current_word;
    int cus_left;
    int groups_left;
    int cu_index;
    group_t expected [$];
    logic [191:0] residual [$];

    parse_state_t state;

    // palette CU under decode
    int palette_x;
    int palette_y;
    int palette_size;
    bit palette_vertical;
    bit palette_escape;
    int palette_new;
    int palette_reuse_words;
    bit palette_closed;
    int palette_reuse_seen;
    int palette_qp [3];
    bit reuse_flag [PREDICTOR_LIMIT];
    logic [9:0] new_values [3][64];
    int new_count [3];
    int values_component;
    logic [29:0] palette [$];
    int palette_count;
    int index_map [32][32];
    int scan_position;
    int escape_component;
    int escape_samples [3][1024];
    int escape_count [3];

    // IBC CU under decode
    int ibc_x;
    int ibc_y;
    int ibc_size;
    bit ibc_residual;
    int ibc_units_expected;
    unit_t ibc_units [$];
    int ibc_trees_expected;
    int ibc_trees_seen;
    logic [83:0] ibc_trees;

    static function void unit_order(input int x, input int y, input int size, inout position_queue_t order);
      for (int row = 0; row < size; row++)
        for (int column = 0; column < size; column += 4) begin
          position_t group;
          group.x = x + column;
          group.y = y + row;
          order.push_back(group);
        end
    endfunction

    // groups of one transform unit tree in residual order
    static function void tree_order(input int x, input int y, input int size, input logic [20:0] tree,
                                   inout position_queue_t order);
      if (tree[0] && size >= 8) begin
        for (int child = 0; child < 4; child++) begin
          int child_x = x + (child % 2) * size / 2;
          int child_y = y + (child / 2) * size / 2;
          int child_size = size / 2;
          if (tree[1 + child] && child_size >= 8) begin
            for (int grand = 0; grand < 4; grand++) begin
              int grand_x = child_x + (grand % 2) * child_size / 2;
              int grand_y = child_y + (grand / 2) * child_size / 2;
              int grand_size = child_size / 2;
              if (tree[5 + 4 * child + grand] && grand_size >= 8) begin
                for (int leaf = 0; leaf < 4; leaf++)
                  unit_order(grand_x + (leaf % 2) * grand_size / 2, grand_y + (leaf / 2) * grand_size / 2,
                             grand_size / 2, order);
              end else begin
                unit_order(grand_x, grand_y, grand_size, order);
              end
            end
          end else begin
            unit_order(child_x, child_y, child_size, order);
          end
        end
      end else begin
        unit_order(x, y, size, order);
      end
    endfunction

    // residual order of an IBC CU, the CU or its quarters as tree roots
    static function position_queue_t residual_order(int x, int y, int size, logic [83:0] trees);
      position_queue_t order;
      if (size == 64) begin
        for (int quarter = 0; quarter < 4; quarter++)
          tree_order(x + (quarter % 2) * 32, y + (quarter / 2) * 32, 32, trees[21 * quarter +: 21], order);
      end else begin
        tree_order(x, y, size, trees[20:0], order);
      end
      return order;
    endfunction

    function new();
      verbose = $test$plusargs("verbose");
      config_register = CONFIG_RESET;
      reset_core();
    endfunction

    function void reset_core();
      prefetch = 1;
      wpp = 1;
      ctu_x = 0;
      ctu_y = 0;
      ctu_index = -1;
      left_in_window = 0;
      save_pending = 0;
      initializer_open = 0;
      predictor.delete();
      snapshot.delete();
      snapshot_valid = 0;
      errors = '0;
      cus_left = 0;
      groups_left = 0;
      cu_index = 0;
      expected.delete();
      residual.delete();
      state = PARSE_IDLE;
      palette_closed = 0;
      foreach (decoded[y, x]) decoded[y][x] = 0;
    endfunction

    function void reset_register();
      config_register = CONFIG_RESET;
    endfunction

    function void flag(int bit_index);
      if (verbose && !errors[bit_index]) $display("model: error bit %0d at CTU %0d, CU %0d, element %h, state %s", bit_index, ctu_index, cu_index,
                                                   current_word, state.name());
      errors[bit_index] = 1'b1;
    endfunction

    function logic [29:0] read_pixel(int x, int y);
      if (x < 0 || y < 0 || x >= PICTURE_WIDTH || y >= PICTURE_HEIGHT) return '0;
      return picture[y][x];
    endfunction

    function void write_pixel(int x, int y, logic [29:0] value);
      if (x < 0 || y < 0 || x >= PICTURE_WIDTH || y >= PICTURE_HEIGHT) return;
      picture[y][x] = value;
    endfunction

    function bit is_decoded(int x, int y);
      if (x < 0 || y < 0 || x >= PICTURE_WIDTH || y >= PICTURE_HEIGHT) return 0;
      return decoded[y][x];
    endfunction

    function void mark_decoded(int x, int y, int width, int height);
      for (int row = y; row < y + height; row++)
        for (int column = x; column < x + width; column++)
          if (column < PICTURE_WIDTH && row < PICTURE_HEIGHT) decoded[row][column] = 1;
    endfunction

    function void clear_decoded(int x, int y, int width, int height);
      for (int row = y; row < y + height; row++)
        for (int column = x; column < x + width; column++)
          if (column < PICTURE_WIDTH && row < PICTURE_HEIGHT) decoded[row][column] = 0;
    endfunction

    // a near read of the left CTU is legal only when it is the CTU before
    function bit is_legal_reference(int x, int y);
      if (x < 64 * ctu_x && !left_in_window) return 0;
      return is_decoded(x, y);
    endfunction

    // window rule of a near PU
    function bit in_window(int x0, int y0, int x1, int y1);
      int left = (ctu_x == 0) ? 64 * ctu_x : 64 * ctu_x - 64;
      int right = 64 * ctu_x + 63;
      int top = 64 * ctu_y;
      int bottom = 64 * ctu_y + 63;
      return x0 >= left && x1 <= right && y0 >= top && y1 <= bottom;
    endfunction

    function bit unit_is_near(int cu_x, int cu_y, unit_t unit);
      int x0 = cu_x + 4 * unit.x4 + unit.bv_x;
      int y0 = cu_y + 4 * unit.y4 + unit.bv_y;
      if (unit.inter) return 0;
      return in_window(x0, y0, x0 + 4 * unit.w4 - 1, y0 + 4 * unit.h4 - 1);
    endfunction

    // later units win, -1 when none covers the group
    function int unit_of_group(int cu_x, int cu_y, unit_t units [$], int x, int y);
      int found = -1;
      foreach (units[k]) begin
        int ux = cu_x + 4 * units[k].x4;
        int uy = cu_y + 4 * units[k].y4;
        if (x >= ux && x < ux + 4 * units[k].w4 && y >= uy && y < uy + 4 * units[k].h4) found = k;
      end
      return found;
    endfunction

    function void push_group(int x, int y, logic [119:0] data, bit last, string source);
      group_t group;
      group.source = source;
      group.x = x;
      group.y = y;
      group.data = data;
      group.last = last;
      group.cu = cu_index;
      group.ctu = ctu_index;
      expected.push_back(group);
      groups_left++;
    endfunction

    function bit starts_group(logic [3:0] kind);
      return kind == TYPE_CTU_START || kind == TYPE_PALETTE_CU || kind == TYPE_IBC_CU || kind == TYPE_EXTERNAL_CU;
    endfunction

    // elements out of place inside a CU are ignored, the next element group ends the CU
    function void element(logic [63:0] word);
      logic [3:0] kind = word[63:60];
      current_word = word;
      if (verbose) $display("model: element %h state %s", word, state.name());

      if (state == PARSE_REUSE) begin
        if (kind == TYPE_REUSE_FLAGS) begin
          reuse_flags(word);
          return;
        end
        if (kind == TYPE_PALETTE_VALUES || kind == TYPE_RUN || kind == TYPE_ESCAPE_VALUES || starts_group(kind)) begin
          flag(ERROR_ELEMENT);
          state = PARSE_VALUES;
          if (palette_new == 0) begin
            build_palette();
            state = PARSE_RUNS;
          end
        end
      end
      if (state == PARSE_VALUES) begin
        if (kind == TYPE_PALETTE_VALUES) begin
          palette_values(word);
          return;
        end
        if (kind == TYPE_RUN || kind == TYPE_ESCAPE_VALUES || starts_group(kind)) begin
          flag(ERROR_ELEMENT);
          build_palette();
          state = PARSE_RUNS;
        end
      end
      if (state == PARSE_RUNS) begin
        if (kind == TYPE_RUN) begin
          run(word);
          return;
        end
        if (kind == TYPE_ESCAPE_VALUES || starts_group(kind)) end_runs();
      end
      if (state == PARSE_ESCAPES) begin
        if (kind == TYPE_ESCAPE_VALUES) begin
          escape_values(word);
          return;
        end
        if (starts_group(kind)) begin
          for (int component = 0; component < 3; component++)
            if (escape_count[component] < count_escapes()) flag(ERROR_ESCAPE);
          finish_palette();
        end
      end
      if (state == PARSE_UNITS) begin
        if (kind == TYPE_PREDICTION_UNIT) begin
          prediction_unit(word);
          return;
        end
        if (starts_group(kind)) begin
          flag(ERROR_ELEMENT);
          finish_ibc();
        end
      end
      if (state == PARSE_TREES) begin
        if (kind == TYPE_TRANSFORM_TREE) begin
          transform_tree(word);
          return;
        end
        if (starts_group(kind)) begin
          flag(ERROR_ELEMENT);
          finish_ibc();
        end
      end
      if (state != PARSE_IDLE) begin
        flag(ERROR_ELEMENT);
        return;
      end

      // runs and escape values after a complete map are dropped until the next element group
      if (starts_group(kind)) palette_closed = 0;
      if (palette_closed && kind == TYPE_RUN) begin
        flag(ERROR_RUN);
        return;
      end
      if (palette_closed && kind == TYPE_ESCAPE_VALUES) begin
        flag(ERROR_ESCAPE);
        return;
      end

      if (kind != TYPE_PREDICTOR_PAIR && kind != TYPE_PREDICTOR_SINGLE) initializer_open = 0;
      case (kind)
        TYPE_CTU_START: ctu_start(word);
        TYPE_PREDICTOR_PAIR: begin
          initializer(word[29:0]);
          initializer(word[59:30]);
        end
        TYPE_PREDICTOR_SINGLE: initializer(word[29:0]);
        TYPE_PALETTE_CU: palette_cu(word);
        TYPE_IBC_CU: ibc_cu(word);
        TYPE_EXTERNAL_CU: external_cu(word);
        default: flag(ERROR_ELEMENT);
      endcase
    endfunction

    function void ctu_start(logic [63:0] word);
      if (ctu_index >= 0 && save_pending) begin
        snapshot = predictor;
        snapshot_valid = 1;
      end
      left_in_window = ctu_index >= 0 && word[59:53] == ctu_x + 1 && word[52:46] == ctu_y;
      ctu_x = word[59:53];
      ctu_y = word[52:46];
      ctu_index++;
      if (word[45]) begin
        prefetch = config_register[0];
        wpp = config_register[1];
        foreach (decoded[y, x]) decoded[y][x] = 0;
      end
      if (word[44]) begin
        predictor.delete();
        initializer_open = 1;
      end
      if (word[43] && wpp) begin
        if (snapshot_valid) predictor = snapshot;
        else predictor.delete();
      end
      save_pending = word[42] && wpp;
      clear_decoded(64 * ctu_x, 64 * ctu_y, 64, 64);
    endfunction

    function void initializer(logic [29:0] entry);
      if (!initializer_open) begin
        flag(ERROR_ELEMENT);
        return;
      end
      if (predictor.size() >= PREDICTOR_LIMIT) begin
        flag(ERROR_REUSE);
        return;
      end
      predictor.push_back(entry);
    endfunction

    function void palette_cu(logic [63:0] word);
      int size_code = word[53:52];
      if (size_code == 3) begin
        flag(ERROR_ELEMENT);
        size_code = 2;
      end
      palette_size = 8 << size_code;
      palette_x = 64 * ctu_x + 8 * word[59:57];
      palette_y = 64 * ctu_y + 8 * word[56:54];
      palette_vertical = word[51];
      palette_escape = word[50];
      palette_new = word[49:44];
      palette_reuse_words = word[43:41];
      if (palette_reuse_words > 4) begin
        flag(ERROR_ELEMENT);
        palette_reuse_words = 4;
      end
      palette_qp[0] = word[40:35];
      palette_qp[1] = word[34:29];
      palette_qp[2] = word[28:23];
      palette_reuse_seen = 0;
      foreach (reuse_flag[k]) reuse_flag[k] = 0;
      for (int component = 0; component < 3; component++) begin
        new_count[component] = 0;
        escape_count[component] = 0;
      end
      values_component = 0;
      scan_position = 0;
      escape_component = 0;
      foreach (index_map[y, x]) index_map[y][x] = 0;
      state = PARSE_REUSE;
      if (palette_reuse_words == 0) begin
        state = PARSE_VALUES;
        if (palette_new == 0) begin
          build_palette();
          state = PARSE_RUNS;
        end
      end
    endfunction

    function void reuse_flags(logic [63:0] word);
      int base = 32 * word[59:58];
      if (word[59:58] != palette_reuse_seen) begin
        flag(ERROR_ELEMENT);
        return;
      end
      for (int k = 0; k < 32; k++) begin
        if (word[k]) begin
          if (base + k >= predictor.size()) flag(ERROR_REUSE);
          else reuse_flag[base + k] = 1;
        end
      end
      palette_reuse_seen++;
      if (palette_reuse_seen >= palette_reuse_words) begin
        state = PARSE_VALUES;
        if (palette_new == 0) begin
          build_palette();
          state = PARSE_RUNS;
        end
      end
    endfunction

    function void palette_values(logic [63:0] word);
      int count = word[57:56] + 1;
      if (word[59:58] != values_component) flag(ERROR_ELEMENT);
      for (int k = 0; k < count; k++) begin
        if (values_component < 3) begin
          if (new_count[values_component] < 64) new_values[values_component][new_count[values_component]] = word[14 * k +: 10];
          new_count[values_component]++;
          if (new_count[values_component] >= palette_new) values_component++;
        end
      end
      if (values_component >= 3) begin
        build_palette();
        state = PARSE_RUNS;
      end
    endfunction

    function void build_palette();
      palette.delete();
      foreach (predictor[k])
        if (reuse_flag[k]) palette.push_back(predictor[k]);
      for (int k = 0; k < palette_new; k++) begin
        logic [9:0] luma = (k < new_count[0]) ? new_values[0][k] : '0;
        logic [9:0] blue = (k < new_count[1]) ? new_values[1][k] : '0;
        logic [9:0] red = (k < new_count[2]) ? new_values[2][k] : '0;
        palette.push_back({red, blue, luma});
      end
      if (palette.size() > PALETTE_LIMIT) begin
        flag(ERROR_PALETTE);
        while (palette.size() > PALETTE_LIMIT) void'(palette.pop_back());
      end
      palette_count = palette.size();
    endfunction

    function void scan_to_xy(int position, output int x, output int y);
      int line = position / palette_size;
      int offset = position % palette_size;
      int along = (line % 2 == 0) ? offset : palette_size - 1 - offset;
      if (palette_vertical) begin
        x = line;
        y = along;
      end else begin
        x = along;
        y = line;
      end
    endfunction

    // index codes: palette index, palette_count for an escape, -1 for a zero pixel
    function int index_code(int index);
      if (palette_escape && index == palette_count) return palette_count;
      if (index > palette_count - 1) begin
        flag(ERROR_INDEX);
        if (palette_count == 0) return -1;
        return palette_count - 1;
      end
      return index;
    endfunction

    function void run(logic [63:0] word);
      int total = palette_size * palette_size;
      int length = word[57:48] + 1;
      bit above = word[59];
      int code;
      if (above && scan_position < palette_size) begin
        flag(ERROR_RUN);
        above = 0;
        code = index_code(0);
      end else if (!above) begin
        code = index_code(word[5:0]);
      end
      if (scan_position + length > total) begin
        flag(ERROR_RUN);
        length = total - scan_position;
      end
      for (int k = 0; k < length; k++) begin
        int x;
        int y;
        scan_to_xy(scan_position, x, y);
        if (above) begin
          if (palette_vertical) index_map[y][x] = index_map[y][x - 1];
          else index_map[y][x] = index_map[y - 1][x];
        end else begin
          index_map[y][x] = code;
        end
        scan_position++;
      end
      if (scan_position >= total) runs_complete();
    endfunction

    function void end_runs();
      int total = palette_size * palette_size;
      if (scan_position < total) begin
        int code = (palette_escape && palette_count == 0) ? 0 : (palette_count == 0 ? -1 : 0);
        flag(ERROR_RUN);
        while (scan_position < total) begin
          int x;
          int y;
          scan_to_xy(scan_position, x, y);
          index_map[y][x] = code;
          scan_position++;
        end
      end
      runs_complete();
    endfunction

    function int count_escapes();
      int count = 0;
      if (!palette_escape) return 0;
      for (int y = 0; y < palette_size; y++)
        for (int x = 0; x < palette_size; x++)
          if (index_map[y][x] == palette_count) count++;
      return count;
    endfunction

    function void runs_complete();
      if (count_escapes() > 0) state = PARSE_ESCAPES;
      else finish_palette();
    endfunction

    function void escape_values(logic [63:0] word);
      int component = word[59:58];
      int count = word[57:56] + 1;
      int needed = count_escapes();
      if (component == 3 || component < escape_component) begin
        flag(ERROR_ESCAPE);
        return;
      end
      if (component > escape_component) begin
        for (int skipped = escape_component; skipped < component; skipped++)
          if (escape_count[skipped] < needed) flag(ERROR_ESCAPE);
        escape_component = component;
      end
      for (int k = 0; k < count; k++) begin
        if (escape_count[component] < needed) begin
          escape_samples[component][escape_count[component]] = dequantize(word[14 * k +: 14], palette_qp[component]);
          escape_count[component]++;
        end
        else
          flag(ERROR_ESCAPE);
      end
      if (escape_component == 2 && escape_count[2] >= needed) finish_palette();
    endfunction

    function void finish_palette();
      int escape_number = 0;
      logic [29:0] samples [32][32];
      logic [29:0] updated [$];
      string source;
      if (palette_vertical) source = $sformatf("palette %0dx%0d vertical", palette_size, palette_size);
      else source = $sformatf("palette %0dx%0d horizontal", palette_size, palette_size);
      for (int position = 0; position < palette_size * palette_size; position++) begin
        int x;
        int y;
        int code;
        scan_to_xy(position, x, y);
        code = index_map[y][x];
        if (palette_escape && code == palette_count) begin
          int luma = escape_number < escape_count[0] ? escape_samples[0][escape_number] : 0;
          int blue = escape_number < escape_count[1] ? escape_samples[1][escape_number] : 0;
          int red = escape_number < escape_count[2] ? escape_samples[2][escape_number] : 0;
          samples[y][x] = pixel(luma, blue, red);
          escape_number++;
        end else if (code < 0) begin
          samples[y][x] = '0;
        end else begin
          samples[y][x] = palette[code];
        end
      end

      for (int n = 0; n < palette_size * palette_size / 4; n++) begin
        int x;
        int y;
        logic [119:0] data;
        if (palette_vertical) begin
          y = 4 * (n / palette_size) + (n % palette_size) % 4;
          x = 4 * ((n % palette_size) / 4);
        end else begin
          y = n / (palette_size / 4);
          x = 4 * (n % (palette_size / 4));
        end
        for (int k = 0; k < 4; k++) begin
          data[30 * k +: 30] = samples[y][x + k];
          write_pixel(palette_x + x + k, palette_y + y, samples[y][x + k]);
        end
        push_group(palette_x + x, palette_y + y, data, n == palette_size * palette_size / 4 - 1, source);
      end
      mark_decoded(palette_x, palette_y, palette_size, palette_size);
      cus_left++;
      cu_index++;

      updated = palette;
      foreach (predictor[k])
        if (!reuse_flag[k] && updated.size() < PREDICTOR_LIMIT) updated.push_back(predictor[k]);
      while (updated.size() > PREDICTOR_LIMIT) void'(updated.pop_back());
      predictor = updated;
      state = PARSE_IDLE;
      palette_closed = 1;
    endfunction

    function void ibc_cu(logic [63:0] word);
      ibc_x = 64 * ctu_x + 8 * word[59:57];
      ibc_y = 64 * ctu_y + 8 * word[56:54];
      ibc_size = 8 << word[53:52];
      ibc_residual = word[51];
      ibc_units_expected = word[49:48] + 1;
      ibc_units.delete();
      ibc_trees = '0;
      ibc_trees_seen = 0;
      ibc_trees_expected = ibc_residual ? (ibc_size == 64 ? 2 : 1) : 0;
      state = PARSE_UNITS;
    endfunction

    function void prediction_unit(logic [63:0] word);
      unit_t unit;
      unit.x4 = word[59:56];
      unit.y4 = word[55:52];
      unit.w4 = word[51:48] + 1;
      unit.h4 = word[47:44] + 1;
      unit.inter = word[43];
      unit.bv_x = $signed(word[42:29]);
      unit.bv_y = $signed(word[28:15]);
      ibc_units.push_back(unit);
      if (ibc_units.size() >= ibc_units_expected) begin
        if (ibc_trees_expected > 0) state = PARSE_TREES;
        else finish_ibc();
      end
    endfunction

    function void transform_tree(logic [63:0] word);
      int quarter = word[59:58];
      if (quarter != 2 * ibc_trees_seen) begin
        flag(ERROR_ELEMENT);
        return;
      end
      ibc_trees[21 * quarter +: 21] = word[20:0];
      if (ibc_size == 64 && quarter < 3) ibc_trees[21 * (quarter + 1) +: 21] = word[41:21];
      ibc_trees_seen++;
      if (ibc_trees_seen >= ibc_trees_expected) finish_ibc();
    endfunction

    function bit ibc_has_near();
      foreach (ibc_units[k])
        if (unit_is_near(ibc_x, ibc_y, ibc_units[k])) return 1;
      return 0;
    endfunction

    function void finish_ibc();
      position_queue_t order;
      logic [29:0] result [$];
      int tiles [16][16];
      bit upstream_unit = 0;
      state = PARSE_IDLE;

      // external when no PU is near
      if (!ibc_has_near()) begin
        mark_decoded(ibc_x, ibc_y, ibc_size, ibc_size);
        return;
      end

      // tiling and upstream checks
      foreach (tiles[y, x]) tiles[y][x] = 0;
      foreach (ibc_units[k]) begin
        if (!unit_is_near(ibc_x, ibc_y, ibc_units[k])) upstream_unit = 1;
        for (int y = ibc_units[k].y4; y < ibc_units[k].y4 + ibc_units[k].h4; y++)
          for (int x = ibc_units[k].x4; x < ibc_units[k].x4 + ibc_units[k].w4; x++)
            if (x < ibc_size / 4 && y < ibc_size / 4) tiles[y][x]++;
            else flag(ERROR_UNIT);
      end
      for (int y = 0; y < ibc_size / 4; y++)
        for (int x = 0; x < ibc_size / 4; x++)
          if (tiles[y][x] != 1) flag(ERROR_UNIT);
      if (upstream_unit && !ibc_residual) flag(ERROR_UNIT);

      order = residual_order(ibc_x, ibc_y, ibc_size, ibc_residual ? ibc_trees : '0);
      foreach (order[g]) begin
        int unit = unit_of_group(ibc_x, ibc_y, ibc_units, order[g].x, order[g].y);
        logic [191:0] beat = '0;
        logic [119:0] data;
        bit from_window = unit >= 0 && unit_is_near(ibc_x, ibc_y, ibc_units[unit]);
        bit legal = 1;
        if (ibc_residual) begin
          if (residual.size() == 0) begin
            $display("BENCH FAIL model: no residual beat for the IBC CU at (%0d,%0d)", ibc_x, ibc_y);
            $finish;
          end
          beat = residual.pop_front();
        end
        if (from_window) begin
          for (int k = 0; k < 4; k++)
            if (!is_legal_reference(order[g].x + k + ibc_units[unit].bv_x, order[g].y + ibc_units[unit].bv_y)) legal = 0;
          if (!legal) flag(ERROR_REFERENCE);
        end
        for (int k = 0; k < 4; k++) begin
          logic [29:0] prediction = '0;
          logic [29:0] sample;
          if (from_window && legal)
            prediction = read_pixel(order[g].x + k + ibc_units[unit].bv_x, order[g].y + ibc_units[unit].bv_y);
          for (int component = 0; component < 3; component++) begin
            int value = $signed(beat[48 * k + 16 * component +: 16]);
            value += prediction[10 * component +: 10];
            sample[10 * component +: 10] = clip10(value);
          end
          data[30 * k +: 30] = sample;
        end
        push_group(order[g].x, order[g].y, data, g == order.size() - 1,
                   $sformatf("IBC %0dx%0d at (%0d,%0d)", ibc_size, ibc_size, ibc_x, ibc_y));
        for (int k = 0; k < 4; k++) result.push_back(data[30 * k +: 30]);
      end

      // picture updated only after every read of the CU
      foreach (order[g])
        for (int k = 0; k < 4; k++)
          write_pixel(order[g].x + k, order[g].y, result[4 * g + k]);
      mark_decoded(ibc_x, ibc_y, ibc_size, ibc_size);
      cus_left++;
      cu_index++;
    endfunction

    function void external_cu(logic [63:0] word);
      int size = 8 << word[53:52];
      mark_decoded(64 * ctu_x + 8 * word[59:57], 64 * ctu_y + 8 * word[56:54], size, size);
    endfunction

  endclass

endpackage
