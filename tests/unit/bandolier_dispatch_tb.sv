`timescale 1ns/1ps

module bandolier_dispatch_tb;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         se_valid = 1'b0;
  logic         se_ready;
  logic [63:0]  se_data = '0;
  logic         picture_start;
  logic         build_elem_valid;
  logic         build_elem_ready = 1'b0;
  logic [2:0]   build_elem_kind;
  logic [59:0]  build_elem_data;
  logic         map_elem_valid;
  logic         map_elem_ready = 1'b0;
  logic [1:0]   map_elem_kind;
  logic [59:0]  map_elem_data;
  logic [6:0]   map_elem_ctu_x;
  logic [6:0]   map_elem_ctu_y;
  logic         seq_valid;
  logic         seq_ready = 1'b0;
  logic [1:0]   seq_kind;
  logic [6:0]   seq_ctu_x;
  logic [6:0]   seq_ctu_y;
  logic [2:0]   seq_x8;
  logic [2:0]   seq_y8;
  logic [1:0]   seq_size;
  logic         seq_residual;
  logic [2:0]   seq_pu_count;
  logic [15:0]  seq_pu_x4;
  logic [15:0]  seq_pu_y4;
  logic [15:0]  seq_pu_w4m1;
  logic [15:0]  seq_pu_h4m1;
  logic [3:0]   seq_pu_near;
  logic [55:0]  seq_pu_bv_x;
  logic [55:0]  seq_pu_bv_y;
  logic [83:0]  seq_tree;
  logic         error_element;
  logic         error_unit;

  always #0.49 clk = ~clk;

  bandolier_dispatch dut (.*);

  typedef struct packed {
    logic [2:0]  kind;
    logic [59:0] data;
  } build_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [59:0] data;
    logic [6:0]  ctu_x;
    logic [6:0]  ctu_y;
  } map_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [6:0]  ctu_x;
    logic [6:0]  ctu_y;
    logic [2:0]  x8;
    logic [2:0]  y8;
    logic [1:0]  size;
    logic        residual;
    logic [2:0]  pu_count;
    logic [15:0] pu_x4;
    logic [15:0] pu_y4;
    logic [15:0] pu_w4m1;
    logic [15:0] pu_h4m1;
    logic [3:0]  pu_near;
    logic [55:0] pu_bv_x;
    logic [55:0] pu_bv_y;
    logic [83:0] tree;
  } seq_t;

  logic [63:0] syntax [$];
  build_t      build_expected [$];
  map_t        map_expected [$];
  seq_t        seq_expected [$];
  int          failures;
  int          element_errors;
  int          unit_errors;
  int          picture_starts;
  int          expected_picture_starts;
  int          seq_checked;
  int          map_open;
  int          build_open;
  int          near_units;
  int          upstream_units;
  logic [6:0]  ctu_x;
  logic [6:0]  ctu_y;

  // syntax input with random gaps
  always @(posedge clk) begin
    if (se_valid & se_ready) void'(syntax.pop_front());
  end

  always @(negedge clk) begin
    if (syntax.size() != 0 && ($urandom_range(0, 9) < 8 || se_valid)) begin
      se_valid <= 1'b1;
      se_data <= syntax[0];
    end else begin
      se_valid <= 1'b0;
    end
    build_elem_ready <= $urandom_range(0, 3) != 0;
    map_elem_ready <= $urandom_range(0, 3) != 0;
    seq_ready <= $urandom_range(0, 2) != 0;
  end

  // outputs against the expectations
  always @(posedge clk) begin
    if (!reset) begin
      if (error_element) element_errors++;
      if (error_unit) unit_errors++;
      if (picture_start) picture_starts++;
      if (build_elem_valid & build_elem_ready) begin
        build_t e;
        if (build_expected.size() == 0) begin
          $display("BENCH FAIL unexpected builder element %0d %h", build_elem_kind, build_elem_data);
          failures++;
        end else begin
          e = build_expected.pop_front();
          if (e.kind !== build_elem_kind || e.data !== build_elem_data) begin
            $display("BENCH FAIL builder element %0d %h, expected %0d %h", build_elem_kind, build_elem_data, e.kind, e.data);
            failures++;
          end
        end
      end
      if (map_elem_valid & map_elem_ready) begin
        map_t e;
        if (map_expected.size() == 0) begin
          $display("BENCH FAIL unexpected map element %0d", map_elem_kind);
          failures++;
        end else begin
          e = map_expected.pop_front();
          if (e !== {map_elem_kind, map_elem_data, map_elem_ctu_x, map_elem_ctu_y}) begin
            $display("BENCH FAIL map element %0d %h, expected %0d %h", map_elem_kind, map_elem_data, e.kind, e.data);
            failures++;
          end
        end
      end
      if (seq_valid & seq_ready) begin
        seq_t e;
        seq_t seen;
        seen = {seq_kind, seq_ctu_x, seq_ctu_y, seq_x8, seq_y8, seq_size, seq_residual, seq_pu_count,
                seq_pu_x4, seq_pu_y4, seq_pu_w4m1, seq_pu_h4m1, seq_pu_near, seq_pu_bv_x, seq_pu_bv_y, seq_tree};
        if (seq_expected.size() == 0) begin
          $display("BENCH FAIL unexpected command %0d", seq_kind);
          failures++;
        end else begin
          e = seq_expected.pop_front();
          if (e !== seen) begin
            $display("BENCH FAIL command %0d near %b count %0d tree %h, expected %0d near %b count %0d tree %h",
                     seq_kind, seq_pu_near, seq_pu_count, seq_tree, e.kind, e.pu_near, e.pu_count, e.tree);
            failures++;
          end
          seq_checked++;
        end
      end
    end
  end

  function automatic seq_t command(logic [1:0] kind, logic [2:0] x8, logic [2:0] y8, logic [1:0] size);
    seq_t c;
    c = '0;
    c.kind = kind;
    c.ctu_x = ctu_x;
    c.ctu_y = ctu_y;
    c.x8 = x8;
    c.y8 = y8;
    c.size = size;
    return c;
  endfunction

  task automatic ctu_start(logic [6:0] x, logic [6:0] y, bit picture, bit reset_list);
    logic [63:0] s;
    s = '0;
    s[63:60] = 4'h1;
    s[59:53] = x;
    s[52:46] = y;
    s[45] = picture;
    s[44] = reset_list;
    s[42] = $urandom_range(0, 1);
    syntax.push_back(s);
    map_open = 0;
    build_open = 0;
    build_expected.push_back({3'd0, s[59:0]});
    ctu_x = x;
    ctu_y = y;
    seq_expected.push_back(command(2'd0, 3'd0, 3'd0, 2'd0));
    if (picture) expected_picture_starts++;
  endtask

  task automatic initializer(bit pair);
    logic [63:0] s;
    s = {$urandom(), $urandom()};
    s[63:60] = pair ? 4'h2 : 4'hc;
    syntax.push_back(s);
    build_expected.push_back({pair ? 3'd1 : 3'd2, s[59:0]});
  endtask

  task automatic external_cu();
    logic [63:0] s;
    s = '0;
    s[63:60] = 4'hb;
    s[59:52] = $urandom();
    syntax.push_back(s);
    map_open = 0;
    build_open = 0;
    seq_expected.push_back(command(2'd3, s[59:57], s[56:54], s[53:52]));
  endtask

  // missing: 0 none, 1 a flags word, 2 some values, 3 wrong component
  task automatic palette_cu(int num_new, int words, int runs, int escapes, int fault);
    logic [63:0] s;
    logic [63:0] h;
    logic [1:0]  size;
    int          expected_component;
    h = '0;
    h[63:60] = 4'h3;
    h[59:54] = $urandom();
    size = (fault == 4) ? 2'd3 : 2'($urandom_range(0, 2));
    h[53:52] = size;
    h[51:50] = $urandom();
    h[49:44] = num_new;
    h[43:41] = words;
    h[40:23] = $urandom();
    syntax.push_back(h);
    if (size == 2'd3) h[53:52] = 2'd2;
    build_expected.push_back({3'd3, h[59:0]});
    map_expected.push_back({2'd0, h[59:0], ctu_x, ctu_y});
    seq_expected.push_back(command(2'd1, h[59:57], h[56:54], h[53:52]));

    for (int w = 0; w < words; w++) begin
      s = {$urandom(), $urandom()};
      s[63:60] = 4'h4;
      s[59:58] = w;
      s[57:32] = '0;
      if (!(fault == 1 && w == words - 1)) begin
        syntax.push_back(s);
        build_expected.push_back({3'd4, s[59:0]});
      end
    end

    for (int c = 0; c < 3; c++) begin
      for (int j = 0; j < num_new; j += 4) begin
        int count;
        logic [59:0] b;
        count = (num_new - j > 4) ? 4 : num_new - j;
        s = {$urandom(), $urandom()};
        s[63:60] = 4'h5;
        s[59:58] = (fault == 3 && c == 1) ? 2'd0 : c;
        s[57:56] = count - 1;
        b = '0;
        b[49:48] = c;
        b[47:46] = count - 1;
        b[45:40] = j;
        for (int k = 0; k < 4; k++) begin
          b[10*k +: 10] = (s[14*k+10 +: 4] != 0) ? 10'h3ff : s[14*k +: 10];
        end
        if (fault == 2 && c == 2) begin
          b[39:0] = '0;
          b[47:46] = count - 1;
        end else begin
          syntax.push_back(s);
        end
        build_expected.push_back({3'd5, b});
      end
    end
    build_expected.push_back({3'd6, 60'd0});

    for (int r = 0; r < runs; r++) begin
      s = {$urandom(), $urandom()};
      s[63:60] = 4'h6;
      syntax.push_back(s);
      map_expected.push_back({2'd1, s[59:0], ctu_x, ctu_y});
    end
    for (int e = 0; e < escapes; e++) begin
      s = {$urandom(), $urandom()};
      s[63:60] = 4'h7;
      syntax.push_back(s);
      map_expected.push_back({2'd2, s[59:0], ctu_x, ctu_y});
    end
    map_expected.push_back({2'd3, 60'd0, ctu_x, ctu_y});
    map_open = 1;
    build_open = (runs == 0 && escapes == 0);
  endtask

  // reference classification of one prediction unit
  function automatic bit is_near(logic [2:0] x8, logic [2:0] y8, logic [3:0] x4, logic [3:0] y4,
                                 logic [3:0] w4m1, logic [3:0] h4m1, bit inter, int bv_x, int bv_y);
    int left;
    int right;
    int top;
    int bottom;
    int limit;
    int cx;
    int cy;
    cx = ctu_x;
    cy = ctu_y;
    left = 64 * cx + 8 * x8 + 4 * x4 + bv_x;
    right = left + 4 * (w4m1 + 1) - 1;
    top = 64 * cy + 8 * y8 + 4 * y4 + bv_y;
    bottom = top + 4 * (h4m1 + 1) - 1;
    limit = (cx == 0) ? 0 : 64 * cx - 64;
    return !inter && left >= limit && right <= 64 * cx + 63 && top >= 64 * cy && bottom <= 64 * cy + 63;
  endfunction

  // shape: 0 one unit, 1 two across, 2 two down, 3 four; 4 overlap, 5 gap
  task automatic ibc_cu(int shape, int far_percent, bit drop_tree);
    logic [63:0] s;
    logic [63:0] h;
    logic [2:0]  x8;
    logic [2:0]  y8;
    logic [1:0]  size;
    int          units;
    int          cu4;
    seq_t        c;
    bit          residual;
    bit          any_near;
    bit          any_upstream;
    logic [3:0]  ux [4];
    logic [3:0]  uy [4];
    logic [3:0]  uw [4];
    logic [3:0]  uh [4];
    logic [13:0] bx [4];
    logic [13:0] by [4];
    bit          inter [4];
    logic [20:0] tree [4];

    size = $urandom_range(0, 3);
    cu4 = 2 << size;
    x8 = (size == 3) ? 3'd0 : 3'($urandom_range(0, (8 >> size) - 1) << size);
    y8 = (size == 3) ? 3'd0 : 3'($urandom_range(0, (8 >> size) - 1) << size);
    units = (shape == 0) ? 1 : (shape == 3) ? 4 : 2;
    for (int k = 0; k < 4; k++) begin
      ux[k] = 0;
      uy[k] = 0;
      uw[k] = cu4 - 1;
      uh[k] = cu4 - 1;
    end
    case (shape)
      1, 4, 5: begin
        uw[0] = cu4 / 2 - 1;
        uw[1] = cu4 / 2 - 1;
        ux[1] = cu4 / 2;
        if (shape == 4) ux[1] = cu4 / 2 - 1;
        if (shape == 5) uw[0] = cu4 / 2 - 2;
      end
      2: begin
        uh[0] = cu4 / 2 - 1;
        uh[1] = cu4 / 2 - 1;
        uy[1] = cu4 / 2;
      end
      3: begin
        for (int k = 0; k < 4; k++) begin
          uw[k] = cu4 / 2 - 1;
          uh[k] = cu4 / 2 - 1;
          ux[k] = (k % 2) * cu4 / 2;
          uy[k] = (k / 2) * cu4 / 2;
        end
      end
      default: begin
      end
    endcase
    if (shape == 5 && cu4 == 2) begin
      uw[0] = 0;
      ux[1] = 1;
      uh[1] = 0;
    end

    any_near = 0;
    any_upstream = 0;
    c = command(2'd2, x8, y8, size);
    for (int k = 0; k < units; k++) begin
      int vx;
      int vy;
      inter[k] = $urandom_range(0, 9) == 0;
      if ($urandom_range(0, 99) < far_percent) begin
        vx = $urandom_range(0, 600) - 300;
        vy = $urandom_range(0, 200) - 100;
      end else begin
        vx = -$urandom_range(1, 24);
        vy = -$urandom_range(0, 8);
      end
      if ($urandom_range(0, 19) == 0) begin
        vx = $urandom_range(0, 16383) - 8192;
        vy = $urandom_range(0, 16383) - 8192;
      end
      if ($urandom_range(0, 3) == 0) begin
        int cx;
        int cy;
        int left;
        int top;
        int beyond;
        cx = ctu_x;
        cy = ctu_y;
        left = 64 * cx + 8 * x8 + 4 * ux[k];
        top = 64 * cy + 8 * y8 + 4 * uy[k];
        beyond = $urandom_range(0, 1);
        vx = 0;
        vy = 0;
        case ($urandom_range(0, 3))
          0: vx = ((cx == 0) ? 0 : 64 * cx - 64) - left - beyond;
          1: vx = 64 * cx + 63 - (left + 4 * uw[k] + 3) + beyond;
          2: vy = 64 * cy - top - beyond;
          default: vy = 64 * cy + 63 - (top + 4 * uh[k] + 3) + beyond;
        endcase
      end
      bx[k] = vx;
      by[k] = vy;
      if (is_near(x8, y8, ux[k], uy[k], uw[k], uh[k], inter[k], vx, vy)) begin
        any_near = 1;
        c.pu_near[k] = 1'b1;
        near_units++;
      end else begin
        any_upstream = 1;
        upstream_units++;
      end
      c.pu_x4[4*k +: 4] = ux[k];
      c.pu_y4[4*k +: 4] = uy[k];
      c.pu_w4m1[4*k +: 4] = uw[k];
      c.pu_h4m1[4*k +: 4] = uh[k];
      c.pu_bv_x[14*k +: 14] = bx[k];
      c.pu_bv_y[14*k +: 14] = by[k];
    end
    residual = any_upstream | ($urandom_range(0, 1) == 1);
    c.residual = residual;
    c.pu_count = units;
    if (!any_near) c.kind = 2'd3;

    h = '0;
    h[63:60] = 4'h8;
    h[59:57] = x8;
    h[56:54] = y8;
    h[53:52] = size;
    h[51] = residual;
    h[49:48] = units - 1;
    syntax.push_back(h);
    map_open = 0;
    build_open = 0;
    for (int k = 0; k < units; k++) begin
      s = '0;
      s[63:60] = 4'h9;
      s[59:56] = ux[k];
      s[55:52] = uy[k];
      s[51:48] = uw[k];
      s[47:44] = uh[k];
      s[43] = inter[k];
      s[42:29] = bx[k];
      s[28:15] = by[k];
      s[14:0] = '0;
      syntax.push_back(s);
    end
    for (int q = 0; q < 4; q++) tree[q] = $urandom();
    if (residual) begin
      s = '0;
      s[63:60] = 4'ha;
      s[20:0] = tree[0];
      s[41:21] = tree[1];
      syntax.push_back(s);
      c.tree[20:0] = tree[0];
      if (size == 3) begin
        c.tree[41:21] = tree[1];
        s[59:58] = 2'd2;
        s[20:0] = tree[2];
        s[41:21] = tree[3];
        if (!drop_tree) begin
          syntax.push_back(s);
          c.tree[83:42] = {tree[3], tree[2]};
        end
      end
    end
    seq_expected.push_back(c);
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while ((syntax.size() != 0 || build_expected.size() > build_open || map_expected.size() > map_open
            || seq_expected.size() != 0) && limit < 20000) begin
      @(posedge clk);
      limit++;
    end
    repeat (20) @(posedge clk);
    if (limit >= 20000) begin
      $display("BENCH FAIL stalled with %0d %0d %0d %0d outstanding", syntax.size(), build_expected.size(),
               map_expected.size(), seq_expected.size());
      if (build_expected.size() != 0) $display("  builder element %0d %h", build_expected[0].kind, build_expected[0].data);
      if (map_expected.size() != 0) $display("  map element %0d %h", map_expected[0].kind, map_expected[0].data);
      failures++;
    end
  endtask

  task automatic expect_errors(string name, int elements, int units);
    if ((elements == 0) != (element_errors == 0) || (units == 0) != (unit_errors == 0)) begin
      $display("BENCH FAIL %s: element errors %0d unit errors %0d", name, element_errors, unit_errors);
      failures++;
    end
    element_errors = 0;
    unit_errors = 0;
  endtask

  initial begin
    repeat (5) @(posedge clk);
    if (se_ready !== 1'b0) begin
      $display("BENCH FAIL se_ready high in reset");
      failures++;
    end
    reset <= 1'b0;
    repeat (2) @(posedge clk);

    // well-formed traffic
    ctu_start(0, 0, 1, 1);
    initializer(1);
    initializer(0);
    palette_cu(5, 1, 3, 2, 0);
    ibc_cu(0, 0, 0);
    external_cu();
    ctu_start(1, 0, 0, 0);
    for (int t = 0; t < 400; t++) begin
      int choice;
      choice = $urandom_range(0, 9);
      if (choice == 0) begin
        ctu_start($urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 9) == 0, $urandom_range(0, 3) == 0);
      end else if (choice < 4) begin
        palette_cu($urandom_range(0, 63), $urandom_range(0, 4), $urandom_range(0, 6), $urandom_range(0, 3), 0);
      end else if (choice < 8) begin
        ibc_cu($urandom_range(0, 3), $urandom_range(0, 60), 0);
      end else begin
        external_cu();
      end
      if (syntax.size() > 100) drain();
    end
    drain();
    expect_errors("well-formed", 0, 0);
    if (picture_starts != expected_picture_starts) begin
      $display("BENCH FAIL picture starts %0d, expected %0d", picture_starts, expected_picture_starts);
      failures++;
    end

    // malformed palette cus
    palette_cu(9, 2, 2, 1, 1);
    drain();
    expect_errors("missing flags word", 1, 0);
    palette_cu(9, 0, 2, 0, 2);
    drain();
    expect_errors("missing values", 1, 0);
    palette_cu(6, 0, 2, 0, 3);
    drain();
    expect_errors("wrong component", 1, 0);
    palette_cu(3, 0, 1, 0, 4);
    drain();
    expect_errors("palette cu of 64x64", 1, 0);

    // reserved and misplaced elements are dropped
    external_cu();
    drain();
    syntax.push_back(64'hd000_0000_0000_0000);
    syntax.push_back(64'h6000_0000_0000_0000);
    initializer(1);
    void'(build_expected.pop_back());
    drain();
    expect_errors("misplaced elements", 1, 0);

    // units that do not tile, and a missing tree
    ibc_cu(4, 0, 0);
    drain();
    expect_errors("overlapping units", 0, 1);
    ibc_cu(5, 0, 0);
    drain();
    expect_errors("uncovered units", 0, 1);

    $display("commands checked %0d, near units %0d, upstream units %0d", seq_checked, near_units, upstream_units);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  initial begin
    #500000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
