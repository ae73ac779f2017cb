module bandolier_builder_palette (
  input  logic          clk,
  input  logic          reset,

  // reused predictor entries, packed from position zero up
  input  logic          place_start,
  input  logic          place_valid,
  input  logic          place_pair,
  input  logic [29:0]   place_first,
  input  logic [29:0]   place_second,

  // up to four new values of one component at consecutive positions, never with a placement
  input  logic          value_valid,
  input  logic [1:0]    value_component,
  input  logic [1:0]    value_phase,
  input  logic [62:0]   value_hits,
  input  logic [39:0]   value_data,

  // one predictor word of two entries, selected by a one-hot word
  input  logic [31:0]   read_select,
  output logic [59:0]   read_word,

  output logic [1889:0] entries
);

  logic [29:0] entry [63];
  logic [62:0] place_position;
  logic [1:0]  place_phase;
  logic [29:0] write_bus [4];

  always_ff @(posedge clk) begin
    if (reset | place_start) begin
      place_position <= 63'd1;
      place_phase <= '0;
    end else if (place_valid) begin
      place_position <= place_pair ? {place_position[60:0], 2'b00} : {place_position[61:0], 1'b0};
      place_phase <= place_phase + (place_pair ? 2'd2 : 2'd1);
    end
  end

  // entry p loads only from bus p mod 4, so no entry has a data mux of its own
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [1:0] slot;
      slot = 2'(m) - value_phase;
      if (place_valid) begin
        write_bus[m] = (2'(m) == place_phase) ? place_first : place_second;
      end else begin
        write_bus[m] = {3{value_data[10*slot +: 10]}};
      end
    end
  end

  for (genvar p = 0; p < 63; p++) begin : g_entry
    logic place_hit;
    logic value_hit;

    if (p == 0) begin : g_first
      assign place_hit = place_valid & place_position[p];
    end else begin : g_later
      assign place_hit = place_valid & (place_position[p] | (place_pair & place_position[p-1]));
    end
    assign value_hit = value_valid & value_hits[p];

    for (genvar f = 0; f < 3; f++) begin : g_field
      always_ff @(posedge clk) begin
        if (place_hit | (value_hit & (value_component == 2'(f)))) begin
          entry[p][10*f +: 10] <= write_bus[p % 4][10*f +: 10];
        end
      end
    end

    assign entries[30*p +: 30] = entry[p];
  end

  // the builder never offers a placement and values in one cycle
  assert property (@(posedge clk) disable iff (reset) !(place_valid & value_valid));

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
