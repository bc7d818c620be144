// Return stream Q-delay rebuild

module dm_qdelay (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic [23:0]      cfg_const,
  input  logic [95:0]      cfg_noise,
  input  logic             ingress_cell_valid,
  input  logic             ingress_end_valid,
  input  logic             ingress_first,
  input  logic [10:0][3:0] ingress_channel_copy,
  input  logic [13:0]      ingress_i,
  input  logic [13:0]      ingress_q,
  input  logic [1:0][11:0] ingress_gain_copy,
  output logic             event_ret,
  output logic             symbol_valid,
  output logic [3:0]       symbol_channel,
  output logic             symbol_first,
  output logic             symbol_last,
  output logic [1:0]       symbol_constellation,
  output logic [3:0][7:0]  symbol_mf_cosine_copy,
  output logic [1:0][11:0] symbol_mf_sine_copy,
  output logic [13:0]      symbol_sine_squared,
  output logic [14:0]      symbol_cosine_sine,
  output logic [7:0]       symbol_noise,
  output logic [2:0][13:0] symbol_i_copy,
  output logic [2:0][13:0] symbol_q_copy,
  output logic [11:0]      symbol_gain_i,
  output logic [11:0]      symbol_gain_q
);

  `include "dm_tables.svh"

  logic [11:0]       open_state;
  logic [11:0]       first_symbol_state;
  logic [15:0][13:0] previous_i_state;
  logic [15:0][11:0] previous_gain_state;
  logic [15:0][13:0] first_q_state;
  logic [15:0][11:0] first_gain_state;
  logic [15:0][1:0]  constellation_field;
  logic [15:0][7:0]  noise_field;
  logic [11:0]       channel_hit;
  logic [11:0]       start_write;
  logic [11:0]       continue_write;
  logic [11:0]       close_write;
  logic              beat;
  logic              end_only;
  logic              out_of_range;
  logic              channel_open;
  logic              channel_first_symbol;
  logic              previous_cell_valid;
  logic [3:0]        previous_cell_channel;
  logic              previous_cell_match;
  logic              emit;
  logic [13:0]       read_previous_i;
  logic [11:0]       read_previous_gain;
  logic [13:0]       read_first_q;
  logic [11:0]       read_first_gain;
  logic [1:0]        read_constellation;
  logic [7:0]        read_noise;
  logic              symbol_clk;

  // classify the beat
  assign beat = ingress_cell_valid | ingress_end_valid;
  assign end_only = ingress_end_valid & ~ingress_cell_valid;
  assign out_of_range = ingress_channel_copy[10] >= 4'd12;

  // decode the channel
  for (genvar c = 0; c < 12; c++) begin : decode
    assign channel_hit[c] = ingress_channel_copy[10] == 4'(c);
  end

  assign channel_open = |(open_state & channel_hit);
  assign channel_first_symbol = |(first_symbol_state & channel_hit);

  // find the channel writes
  assign start_write = {12{ingress_cell_valid & ingress_first}} & channel_hit;
  assign continue_write = {12{ingress_cell_valid & ~ingress_first}} & channel_hit & open_state;
  assign close_write = {12{end_only}} & channel_hit & open_state;

  // keep each channel's block state
  for (genvar c = 0; c < 12; c++) begin : channel
    logic        previous_clk;
    logic        first_clk;
    logic [13:0] previous_i_reg;
    logic [11:0] previous_gain_reg;
    logic [13:0] first_q_reg;
    logic [11:0] first_gain_reg;

    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        open_state[c] <= 1'b0;
        first_symbol_state[c] <= 1'b0;
      end else if (start_write[c]) begin
        open_state[c] <= 1'b1;
        first_symbol_state[c] <= 1'b1;
      end else if (continue_write[c]) begin
        first_symbol_state[c] <= 1'b0;
      end else if (close_write[c]) begin
        open_state[c] <= 1'b0;
      end
    end

    // store the previous cell
    clk_gate previous_gate (
      .clk(clk),
      .enable(start_write[c] | continue_write[c]),
      .test_enable(scan_en),
      .gated_clk(previous_clk)
    );

    always_ff @(posedge previous_clk) begin
      previous_i_reg <= ingress_i;
      previous_gain_reg <= ingress_gain_copy[0];
    end

    assign previous_i_state[c] = previous_i_reg;
    assign previous_gain_state[c] = previous_gain_reg;

    // store the block's first cell
    clk_gate first_gate (
      .clk(clk),
      .enable(start_write[c]),
      .test_enable(scan_en),
      .gated_clk(first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_q_reg <= ingress_q;
      first_gain_reg <= ingress_gain_copy[1];
    end

    assign first_q_state[c] = first_q_reg;
    assign first_gain_state[c] = first_gain_reg;

    // split the configuration fields
    assign constellation_field[c] = cfg_const[2*c+1:2*c];
    assign noise_field[c] = cfg_noise[8*c+7:8*c];
  end

  // read channels 12 to 15 as zero
  // Their beats are ignored, and the zero entries keep every read defined.
  for (genvar c = 12; c < 16; c++) begin : unused_channel
    assign previous_i_state[c] = '0;
    assign previous_gain_state[c] = '0;
    assign first_q_state[c] = '0;
    assign first_gain_state[c] = '0;
    assign constellation_field[c] = '0;
    assign noise_field[c] = '0;
  end

  // remember the previous cycle's cell
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      previous_cell_valid <= 1'b0;
    end else begin
      previous_cell_valid <= ingress_cell_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ingress_cell_valid) begin
      previous_cell_channel <= ingress_channel_copy[9];
    end
  end

  assign previous_cell_match = previous_cell_valid & (previous_cell_channel == ingress_channel_copy[10]);

  // flag protocol errors
  assign event_ret = (beat & out_of_range)
                   | (ingress_cell_valid & ingress_end_valid)
                   | (ingress_cell_valid & ingress_first & channel_open)
                   | (ingress_cell_valid & ~ingress_first & ~channel_open)
                   | (end_only & ~channel_open)
                   | (end_only & channel_open & ~previous_cell_match);

  // emit a symbol
  assign emit = channel_open & ((ingress_cell_valid & ~ingress_first) | end_only);

  // select the channel's state, one channel copy per bit group
  assign read_previous_i[13:7] = previous_i_state[ingress_channel_copy[0]][13:7];
  assign read_previous_i[6:0] = previous_i_state[ingress_channel_copy[1]][6:0];
  assign read_previous_gain[11:6] = previous_gain_state[ingress_channel_copy[2]][11:6];
  assign read_previous_gain[5:0] = previous_gain_state[ingress_channel_copy[3]][5:0];
  assign read_first_q[13:7] = first_q_state[ingress_channel_copy[4]][13:7];
  assign read_first_q[6:0] = first_q_state[ingress_channel_copy[5]][6:0];
  assign read_first_gain[11:6] = first_gain_state[ingress_channel_copy[6]][11:6];
  assign read_first_gain[5:0] = first_gain_state[ingress_channel_copy[7]][5:0];
  assign read_noise = noise_field[ingress_channel_copy[8]];
  assign read_constellation = constellation_field[ingress_channel_copy[9]];

  // register the symbol
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= emit;
    end
  end

  clk_gate symbol_gate (
    .clk(clk),
    .enable(emit),
    .test_enable(scan_en),
    .gated_clk(symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    symbol_channel <= ingress_channel_copy[9];
    symbol_first <= channel_first_symbol;
    symbol_last <= end_only;
    symbol_noise <= read_noise;
    symbol_gain_i <= read_previous_gain;
    symbol_gain_q <= end_only ? read_first_gain : ingress_gain_copy[0];
  end

  // duplicate the symbol's components, one copy per matched-filter sum
  for (genvar copy = 0; copy < 3; copy++) begin : component_copy
    (* keep *) logic [13:0] i_reg;
    (* keep *) logic [13:0] q_reg;

    always_ff @(posedge symbol_clk) begin
      i_reg <= read_previous_i;
      q_reg <= end_only ? read_first_q : ingress_q;
    end

    assign symbol_i_copy[copy] = i_reg;
    assign symbol_q_copy[copy] = q_reg;
  end

  // register the constellation and its metric constants, the matched-filter constants in one copy per sum
  always_ff @(posedge symbol_clk) begin
    symbol_constellation <= read_constellation;
    symbol_sine_squared <= SINE_SQUARED[read_constellation];
    symbol_cosine_sine <= COSINE_SINE[read_constellation];
  end

  // copies 0 and 1 of the cosine hold its low and high byte for the first sum, 2 and 3 for the second
  for (genvar copy = 0; copy < 4; copy++) begin : cosine_copy
    (* keep *) logic [7:0] cosine_reg;
    logic [15:0]           cosine_word;

    assign cosine_word = MF_COSINE[read_constellation];

    always_ff @(posedge symbol_clk) begin
      cosine_reg <= cosine_word[8 * (copy % 2) + 7:8 * (copy % 2)];
    end

    assign symbol_mf_cosine_copy[copy] = cosine_reg;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : sine_copy
    (* keep *) logic [11:0] sine_reg;

    always_ff @(posedge symbol_clk) begin
      sine_reg <= MF_SINE[read_constellation];
    end

    assign symbol_mf_sine_copy[copy] = sine_reg;
  end

endmodule
