module bandolier_dispatch (
  input  logic         clk,
  input  logic         reset,

  // syntax elements
  input  logic         se_valid,
  output logic         se_ready,
  input  logic [63:0]  se_data,

  output logic         picture_start,

  // palette definition elements to the builder
  output logic         build_elem_valid,
  input  logic         build_elem_ready,
  output logic [2:0]   build_elem_kind,
  output logic [59:0]  build_elem_data,

  // map elements to the decoder
  output logic         map_elem_valid,
  input  logic         map_elem_ready,
  output logic [1:0]   map_elem_kind,
  output logic [59:0]  map_elem_data,
  output logic [6:0]   map_elem_ctu_x,
  output logic [6:0]   map_elem_ctu_y,

  // sequence commands to the engine
  output logic         seq_valid,
  input  logic         seq_ready,
  output logic [1:0]   seq_kind,
  output logic [6:0]   seq_ctu_x,
  output logic [6:0]   seq_ctu_y,
  output logic [2:0]   seq_x8,
  output logic [2:0]   seq_y8,
  output logic [1:0]   seq_size,
  output logic         seq_residual,
  output logic [2:0]   seq_pu_count,
  output logic [15:0]  seq_pu_x4,
  output logic [15:0]  seq_pu_y4,
  output logic [15:0]  seq_pu_w4m1,
  output logic [15:0]  seq_pu_h4m1,
  output logic [3:0]   seq_pu_near,
  output logic [55:0]  seq_pu_bv_x,
  output logic [55:0]  seq_pu_bv_y,
  output logic [83:0]  seq_tree,

  output logic         error_element,
  output logic         error_unit
);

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

  localparam logic [2:0] BUILD_CTU_START = 3'd0;
  localparam logic [2:0] BUILD_PAIR = 3'd1;
  localparam logic [2:0] BUILD_SINGLE = 3'd2;
  localparam logic [2:0] BUILD_HEADER = 3'd3;
  localparam logic [2:0] BUILD_REUSE = 3'd4;
  localparam logic [2:0] BUILD_VALUES = 3'd5;
  localparam logic [2:0] BUILD_END = 3'd6;

  localparam logic [1:0] MAP_HEADER = 2'd0;
  localparam logic [1:0] MAP_RUN = 2'd1;
  localparam logic [1:0] MAP_ESCAPE = 2'd2;
  localparam logic [1:0] MAP_END = 2'd3;

  localparam logic [1:0] SEQ_CTU_START = 2'd0;
  localparam logic [1:0] SEQ_PALETTE = 2'd1;
  localparam logic [1:0] SEQ_IBC = 2'd2;
  localparam logic [1:0] SEQ_EXTERNAL = 2'd3;

  typedef enum logic [2:0] {
    CONTEXT_NONE,
    CONTEXT_CTU,
    CONTEXT_PALETTE,
    CONTEXT_IBC,
    CONTEXT_IBC_FINISH
  } context_t;

  typedef enum logic [1:0] {
    PHASE_FLAGS,
    PHASE_VALUES,
    PHASE_RUNS
  } phase_t;

  // syntax fifo
  logic        fifo_valid;
  logic        fifo_ready;
  logic [63:0] fifo_data;
  logic        head_valid;
  logic        head_take;
  logic [63:0] head;
  logic [3:0]  head_type;

  bandolier_dispatch_fifo #(
    .WIDTH(64),
    .DEPTH(4)
  ) u_syntax_fifo (
    .clk(clk),
    .reset(reset),
    .in_valid(se_valid),
    .in_ready(se_ready),
    .in_data(se_data),
    .out_valid(fifo_valid),
    .out_ready(fifo_ready),
    .out_data(fifo_data)
  );

  // the parser works on a registered head, so the fifo's read mux stays out of its cycle
  assign fifo_ready = ~head_valid | head_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (fifo_ready) begin
      head_valid <= fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_ready & fifo_valid) begin
      head <= fifo_data;
    end
  end

  assign head_type = head[63:60];

  // output buffers
  logic [6:0]  ctu_x;
  logic [6:0]  ctu_y;
  logic        build_room;
  logic        build_push;
  logic [2:0]  build_kind;
  logic [59:0] build_data;
  logic        map_room;
  logic        map_push;
  logic [1:0]  map_kind;
  logic [59:0] map_data;

  bandolier_dispatch_fifo #(
    .WIDTH(63),
    .DEPTH(2)
  ) u_build_buffer (
    .clk(clk),
    .reset(reset),
    .in_valid(build_push),
    .in_ready(build_room),
    .in_data({build_kind, build_data}),
    .out_valid(build_elem_valid),
    .out_ready(build_elem_ready),
    .out_data({build_elem_kind, build_elem_data})
  );

  bandolier_dispatch_fifo #(
    .WIDTH(76),
    .DEPTH(2)
  ) u_map_buffer (
    .clk(clk),
    .reset(reset),
    .in_valid(map_push),
    .in_ready(map_room),
    .in_data({map_kind, map_data, ctu_x, ctu_y}),
    .out_valid(map_elem_valid),
    .out_ready(map_elem_ready),
    .out_data({map_elem_kind, map_elem_data, map_elem_ctu_x, map_elem_ctu_y})
  );

  // parser state
  context_t    context_q;
  logic        initializers_allowed;

  phase_t      phase;
  logic [2:0]  reuse_words;
  logic [2:0]  reuse_expected;
  logic [5:0]  num_new;
  logic [1:0]  component;
  logic [5:0]  values_taken;
  logic        values_done;

  logic [2:0]  ibc_x8;
  logic [2:0]  ibc_y8;
  logic [1:0]  ibc_size;
  logic        ibc_residual;
  logic [2:0]  units_expected;
  logic [2:0]  units_taken;
  logic [1:0]  trees_expected;
  logic [1:0]  trees_taken;
  logic [3:0]  unit_x4 [4];
  logic [3:0]  unit_y4 [4];
  logic [3:0]  unit_w4m1 [4];
  logic [3:0]  unit_h4m1 [4];
  logic [13:0] unit_bv_x [4];
  logic [13:0] unit_bv_y [4];
  logic [20:0] tree [4];

  logic        check_busy;
  logic [3:0]  check_near;
  logic        check_conflict;
  logic [10:0] check_area;

  // element classes
  logic group_start;
  logic ctu_ready;
  logic header_ready;

  assign group_start = (head_type == TYPE_CTU_START)
                     | (head_type == TYPE_PALETTE_CU)
                     | (head_type == TYPE_IBC_CU)
                     | (head_type == TYPE_EXTERNAL_CU);
  assign ctu_ready = build_room & ~seq_valid;
  assign header_ready = build_room & map_room & ~seq_valid;

  // palette values: fields of the element, or zeros to fill missing values
  logic [5:0]  values_remaining;
  logic [2:0]  fill_count;
  logic [39:0] values_saturated;
  logic [6:0]  fill_sum;
  logic [6:0]  take_sum;

  assign values_remaining = num_new - values_taken;
  assign fill_count = (values_remaining > 6'd4) ? 3'd4 : values_remaining[2:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      values_saturated[10*k +: 10] = (head[14*k+10 +: 4] != 4'd0) ? 10'h3ff : head[14*k +: 10];
    end
  end

  // actions of this cycle
  logic        start_ctu;
  logic        start_palette;
  logic        start_ibc;
  logic        load_external;
  logic        push_initializer;
  logic        accept_reuse;
  logic        accept_values;
  logic        fill_values;
  logic        close_definition;
  logic        push_run;
  logic        push_escape;
  logic        close_cu;
  logic        accept_unit;
  logic        accept_tree;
  logic        enter_finish;
  logic        finish_ibc;
  logic        drop;
  logic        flag_element;
  logic        ibc_complete;
  logic [5:0]  values_first;

  assign ibc_complete = (units_taken == units_expected) & (trees_taken == trees_expected);

  always_comb begin
    start_ctu = 1'b0;
    start_palette = 1'b0;
    start_ibc = 1'b0;
    load_external = 1'b0;
    push_initializer = 1'b0;
    accept_reuse = 1'b0;
    accept_values = 1'b0;
    fill_values = 1'b0;
    close_definition = 1'b0;
    push_run = 1'b0;
    push_escape = 1'b0;
    close_cu = 1'b0;
    accept_unit = 1'b0;
    accept_tree = 1'b0;
    enter_finish = 1'b0;
    finish_ibc = 1'b0;
    drop = 1'b0;
    flag_element = 1'b0;

    unique case (context_q)
      CONTEXT_NONE: begin
        if (head_valid) begin
          if (head_type == TYPE_CTU_START) begin
            start_ctu = ctu_ready;
          end else begin
            drop = 1'b1;
          end
        end
      end

      CONTEXT_CTU: begin
        if (head_valid) begin
          unique case (head_type)
            TYPE_CTU_START: start_ctu = ctu_ready;
            TYPE_PALETTE_CU: start_palette = header_ready;
            TYPE_IBC_CU: start_ibc = 1'b1;
            TYPE_EXTERNAL_CU: load_external = ~seq_valid;
            TYPE_PREDICTOR_PAIR,
            TYPE_PREDICTOR_SINGLE: begin
              if (initializers_allowed) begin
                push_initializer = build_room;
              end else begin
                drop = 1'b1;
              end
            end
            default: drop = 1'b1;
          endcase
        end
      end

      CONTEXT_PALETTE: begin
        if (head_valid) begin
          unique case (head_type)
            TYPE_REUSE_FLAGS: begin
              if ((phase == PHASE_FLAGS) & (reuse_expected < reuse_words) & ({1'b0, head[59:58]} == reuse_expected)) begin
                accept_reuse = build_room;
              end else begin
                drop = 1'b1;
              end
            end
            TYPE_PALETTE_VALUES: begin
              if (((phase == PHASE_FLAGS) | (phase == PHASE_VALUES)) & ~values_done) begin
                accept_values = build_room;
              end else begin
                drop = 1'b1;
              end
            end
            TYPE_RUN: begin
              if ((phase == PHASE_FLAGS) | (phase == PHASE_VALUES)) begin
                close_definition = 1'b1;
              end else begin
                push_run = map_room;
              end
            end
            TYPE_ESCAPE_VALUES: begin
              if ((phase == PHASE_FLAGS) | (phase == PHASE_VALUES)) begin
                close_definition = 1'b1;
              end else begin
                push_escape = map_room;
              end
            end
            default: begin
              if (group_start) begin
                if ((phase == PHASE_FLAGS) | (phase == PHASE_VALUES)) begin
                  close_definition = 1'b1;
                end else begin
                  close_cu = map_room;
                end
              end else begin
                drop = 1'b1;
              end
            end
          endcase
        end
      end

      CONTEXT_IBC: begin
        if (ibc_complete) begin
          enter_finish = 1'b1;
        end else if (head_valid) begin
          unique case (head_type)
            TYPE_PREDICTION_UNIT: begin
              if ((units_taken < units_expected) & (trees_taken == 2'd0)) begin
                accept_unit = 1'b1;
              end else begin
                drop = 1'b1;
              end
            end
            TYPE_TRANSFORM_TREE: begin
              if ((trees_taken < trees_expected) & (head[59:58] == {trees_taken[0], 1'b0})) begin
                accept_tree = 1'b1;
              end else begin
                drop = 1'b1;
              end
            end
            default: begin
              if (group_start) begin
                enter_finish = 1'b1;
              end else begin
                drop = 1'b1;
              end
            end
          endcase
        end
      end

      CONTEXT_IBC_FINISH: begin
        finish_ibc = ~check_busy & ~seq_valid;
      end

      default: begin
      end
    endcase

    // missing values are filled with zeros before the definition closes
    if (close_definition) begin
      fill_values = ~values_done & build_room;
      close_definition = values_done & build_room;
    end

    flag_element = drop
                 | (start_palette & (head[53:52] == 2'd3))
                 | (start_palette & (head[43:41] > 3'd4))
                 | (accept_values & (head[59:58] != component))
                 | ((accept_values | fill_values | close_definition) & (phase == PHASE_FLAGS) & (reuse_expected < reuse_words))
                 | fill_values
                 | (accept_tree & (units_taken < units_expected))
                 | (enter_finish & ~ibc_complete);
  end

  assign head_take = start_ctu | start_palette | start_ibc | load_external | push_initializer
                   | accept_reuse | accept_values | push_run | push_escape
                   | accept_unit | accept_tree | drop;

  // value counts, both sums formed ahead of the decision
  assign values_first = values_taken;
  assign fill_sum = {1'b0, values_taken} + {4'd0, fill_count};
  assign take_sum = {1'b0, values_taken} + {5'd0, head[57:56]} + 7'd1;

  // builder stream
  always_comb begin
    build_push = start_ctu | start_palette | push_initializer | accept_reuse
               | accept_values | fill_values | close_definition;
    build_kind = BUILD_CTU_START;
    build_data = head[59:0];
    if (start_palette) begin
      build_kind = BUILD_HEADER;
      if (head[53:52] == 2'd3) begin
        build_data[53:52] = 2'd2;
      end
    end else if (push_initializer) begin
      build_kind = (head_type == TYPE_PREDICTOR_PAIR) ? BUILD_PAIR : BUILD_SINGLE;
    end else if (accept_reuse) begin
      build_kind = BUILD_REUSE;
    end else if (accept_values | fill_values) begin
      build_kind = BUILD_VALUES;
      build_data = '0;
      build_data[39:0] = fill_values ? 40'd0 : values_saturated;
      build_data[45:40] = values_first;
      build_data[47:46] = fill_values ? fill_count[1:0] - 2'd1 : head[57:56];
      build_data[49:48] = component;
    end else if (close_definition) begin
      build_kind = BUILD_END;
      build_data = '0;
    end
  end

  // decoder stream
  always_comb begin
    map_push = start_palette | push_run | push_escape | close_cu;
    map_kind = MAP_HEADER;
    map_data = head[59:0];
    if (start_palette) begin
      if (head[53:52] == 2'd3) begin
        map_data[53:52] = 2'd2;
      end
    end else if (push_run) begin
      map_kind = MAP_RUN;
    end else if (push_escape) begin
      map_kind = MAP_ESCAPE;
    end else if (close_cu) begin
      map_kind = MAP_END;
      map_data = '0;
    end
  end

  // context and ctu
  always_ff @(posedge clk) begin
    if (reset) begin
      context_q <= CONTEXT_NONE;
      initializers_allowed <= 1'b0;
      ctu_x <= '0;
      ctu_y <= '0;
    end else begin
      if (start_ctu) begin
        context_q <= CONTEXT_CTU;
        ctu_x <= head[59:53];
        ctu_y <= head[52:46];
        initializers_allowed <= head[44];
      end else if (start_palette) begin
        context_q <= CONTEXT_PALETTE;
        initializers_allowed <= 1'b0;
      end else if (start_ibc) begin
        context_q <= CONTEXT_IBC;
        initializers_allowed <= 1'b0;
      end else if (load_external) begin
        initializers_allowed <= 1'b0;
      end else if (close_cu) begin
        context_q <= CONTEXT_CTU;
      end else if (enter_finish) begin
        context_q <= CONTEXT_IBC_FINISH;
      end else if (finish_ibc) begin
        context_q <= CONTEXT_CTU;
      end
    end
  end

  // palette cu progress
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_FLAGS;
      reuse_words <= '0;
      reuse_expected <= '0;
      num_new <= '0;
      component <= '0;
      values_taken <= '0;
      values_done <= 1'b0;
    end else begin
      if (start_palette) begin
        phase <= PHASE_FLAGS;
        reuse_words <= (head[43:41] > 3'd4) ? 3'd4 : head[43:41];
        reuse_expected <= '0;
        num_new <= head[49:44];
        component <= '0;
        values_taken <= '0;
        values_done <= head[49:44] == 6'd0;
      end
      if (accept_reuse) begin
        reuse_expected <= reuse_expected + 3'd1;
      end
      if (accept_values | fill_values) begin
        phase <= PHASE_VALUES;
        if (fill_values ? (fill_sum >= {1'b0, num_new}) : (take_sum >= {1'b0, num_new})) begin
          values_taken <= '0;
          component <= component + 2'd1;
          values_done <= component == 2'd2;
        end else begin
          values_taken <= fill_values ? fill_sum[5:0] : take_sum[5:0];
        end
      end
      if (close_definition) begin
        phase <= PHASE_RUNS;
      end
    end
  end

  // ibc cu assembly
  always_ff @(posedge clk) begin
    if (reset) begin
      units_expected <= '0;
      units_taken <= '0;
      trees_expected <= '0;
      trees_taken <= '0;
    end else begin
      if (start_ibc) begin
        units_expected <= {1'b0, head[49:48]} + 3'd1;
        units_taken <= '0;
        trees_expected <= ~head[51] ? 2'd0 : (head[53:52] == 2'd3) ? 2'd2 : 2'd1;
        trees_taken <= '0;
      end
      if (accept_unit) begin
        units_taken <= units_taken + 3'd1;
      end
      if (accept_tree) begin
        trees_taken <= trees_taken + 2'd1;
        if (units_taken < units_expected) begin
          units_expected <= units_taken;
        end
      end
      if (enter_finish & (units_taken < units_expected)) begin
        units_expected <= units_taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_ibc) begin
      ibc_x8 <= head[59:57];
      ibc_y8 <= head[56:54];
      ibc_size <= head[53:52];
      ibc_residual <= head[51];
      for (int q = 0; q < 4; q++) begin
        tree[q] <= '0;
      end
    end
    if (accept_unit) begin
      unit_x4[units_taken[1:0]] <= head[59:56];
      unit_y4[units_taken[1:0]] <= head[55:52];
      unit_w4m1[units_taken[1:0]] <= head[51:48];
      unit_h4m1[units_taken[1:0]] <= head[47:44];
      unit_bv_x[units_taken[1:0]] <= head[42:29];
      unit_bv_y[units_taken[1:0]] <= head[28:15];
    end
    if (accept_tree) begin
      if (trees_taken[0]) begin
        tree[2] <= head[20:0];
        tree[3] <= head[41:21];
      end else begin
        tree[0] <= head[20:0];
        if (ibc_size == 2'd3) begin
          tree[1] <= head[41:21];
        end
      end
    end
  end

  bandolier_dispatch_unit_check u_unit_check (
    .clk(clk),
    .reset(reset),
    .clear(start_ibc),
    .cu_x8(ibc_x8),
    .cu_y8(ibc_y8),
    .cu_size(ibc_size),
    .ctu_left_edge(ctu_x == 7'd0),
    .unit_valid(accept_unit),
    .unit_index(units_taken[1:0]),
    .unit_data(head[59:15]),
    .busy(check_busy),
    .near(check_near),
    .conflict(check_conflict),
    .area_sum(check_area)
  );

  // ibc verdict
  logic [3:0]  unit_present;
  logic [3:0]  unit_near;
  logic [10:0] cu_area;
  logic        tiled;
  logic        upstream_without_residual;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      unit_present[k] = 3'(k) < units_taken;
    end
  end

  assign unit_near = check_near & unit_present;
  assign cu_area = 11'd4 << {ibc_size, 1'b0};
  assign tiled = ~check_conflict & (check_area == cu_area) & (units_taken == units_expected);
  assign upstream_without_residual = ~ibc_residual & ((unit_present & ~unit_near) != 4'd0);

  // sequence command
  logic seq_load;

  assign seq_load = start_ctu | start_palette | load_external | finish_ibc;

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_valid <= 1'b0;
    end else if (seq_load) begin
      seq_valid <= 1'b1;
    end else if (seq_ready) begin
      seq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_load) begin
      seq_ctu_x <= start_ctu ? head[59:53] : ctu_x;
      seq_ctu_y <= start_ctu ? head[52:46] : ctu_y;
      seq_residual <= 1'b0;
      seq_pu_count <= '0;
      seq_pu_x4 <= '0;
      seq_pu_y4 <= '0;
      seq_pu_w4m1 <= '0;
      seq_pu_h4m1 <= '0;
      seq_pu_near <= '0;
      seq_pu_bv_x <= '0;
      seq_pu_bv_y <= '0;
      seq_tree <= '0;
      if (start_ctu) begin
        seq_kind <= SEQ_CTU_START;
        seq_x8 <= '0;
        seq_y8 <= '0;
        seq_size <= '0;
      end else if (finish_ibc) begin
        seq_kind <= (unit_near != 4'd0) ? SEQ_IBC : SEQ_EXTERNAL;
        seq_x8 <= ibc_x8;
        seq_y8 <= ibc_y8;
        seq_size <= ibc_size;
        seq_residual <= ibc_residual;
        seq_pu_count <= units_taken;
        seq_pu_near <= unit_near;
        for (int k = 0; k < 4; k++) begin
          if (unit_present[k]) begin
            seq_pu_x4[4*k +: 4] <= unit_x4[k];
            seq_pu_y4[4*k +: 4] <= unit_y4[k];
            seq_pu_w4m1[4*k +: 4] <= unit_w4m1[k];
            seq_pu_h4m1[4*k +: 4] <= unit_h4m1[k];
            seq_pu_bv_x[14*k +: 14] <= unit_bv_x[k];
            seq_pu_bv_y[14*k +: 14] <= unit_bv_y[k];
          end
          seq_tree[21*k +: 21] <= tree[k];
        end
      end else begin
        seq_kind <= start_palette ? SEQ_PALETTE : SEQ_EXTERNAL;
        seq_x8 <= head[59:57];
        seq_y8 <= head[56:54];
        seq_size <= (start_palette & (head[53:52] == 2'd3)) ? 2'd2 : head[53:52];
      end
    end
  end

  // pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      picture_start <= 1'b0;
      error_element <= 1'b0;
      error_unit <= 1'b0;
    end else begin
      picture_start <= start_ctu & head[45];
      error_element <= flag_element;
      error_unit <= finish_ibc & (~tiled | upstream_without_residual);
    end
  end

endmodule
