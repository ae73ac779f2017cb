module bandolier_builder_palette (
  input  logic          clk,
  input  logic          reset,

  // reused predictor entries, packed from position zero up
  input  logic          place_start,
  input  logic          place_valid,
  input  logic          place_pair,
  input  logic [29:0]   place_first,
  input  logic [29:0]   place_second,

  // new values of one component
  input  logic          value_valid,
  input  logic [1:0]    value_component,
  input  logic [63:0]   value_position,
  input  logic [3:0]    value_mask,
  input  logic [39:0]   value_data,

  // one predictor word of two entries, selected by a one-hot word
  input  logic [31:0]   read_select,
  output logic [59:0]   read_word,

  output logic [1889:0] entries
);

  logic [29:0] entry [63];
  logic [62:0] place_position;
  logic [63:0] value_target [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      value_target[k] = (value_valid & value_mask[k]) ? (value_position << k) : 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | place_start) begin
      place_position <= 63'd1;
    end else if (place_valid) begin
      place_position <= place_pair ? {place_position[60:0], 2'b00} : {place_position[61:0], 1'b0};
    end
  end

  for (genvar p = 0; p < 63; p++) begin : g_entry
    logic       place_here;
    logic       place_next;
    logic [3:0] value_hit;
    logic [9:0] value_here;
    logic [2:0] field_enable;

    assign place_here = place_valid & place_position[p];
    if (p == 0) begin : g_first
      assign place_next = 1'b0;
    end else begin : g_later
      assign place_next = place_valid & place_pair & place_position[p-1];
    end

    always_comb begin
      value_hit = '0;
      value_here = '0;
      for (int k = 0; k < 4; k++) begin
        value_hit[k] = value_target[k][p];
        if (value_hit[k]) begin
          value_here = value_here | value_data[10*k +: 10];
        end
      end
      for (int f = 0; f < 3; f++) begin
        field_enable[f] = place_here | place_next | ((value_hit != 4'd0) & (value_component == 2'(f)));
      end
    end

    for (genvar f = 0; f < 3; f++) begin : g_field
      always_ff @(posedge clk) begin
        if (field_enable[f]) begin
          if (place_here) begin
            entry[p][10*f +: 10] <= place_first[10*f +: 10];
          end else if (place_next) begin
            entry[p][10*f +: 10] <= place_second[10*f +: 10];
          end else begin
            entry[p][10*f +: 10] <= value_here;
          end
        end
      end
    end

    assign entries[30*p +: 30] = entry[p];

    // a reused entry and a new value never land on one position
    assert property (@(posedge clk) disable iff (reset) !((place_here | place_next) & (value_hit != 4'd0)));
  end

  always_comb begin
    read_word = '0;
    for (int w = 0; w < 31; w++) begin
      if (read_select[w]) begin
        read_word = read_word | {entry[2*w+1], entry[2*w]};
      end
    end
    if (read_select[31]) begin
      read_word[29:0] = read_word[29:0] | entry[62];
    end
  end

endmodule
