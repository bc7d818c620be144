// Demapper LLR output

module dm_llr (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic             difference_valid,
  input  logic [3:0]       difference_channel,
  input  logic             difference_first,
  input  logic             difference_last,
  input  logic [3:0][1:0]  difference_constellation_copy,
  input  logic [7:0][7:0]  difference_noise_copy,
  input  logic [7:0][18:0] difference,
  output logic             llr_valid,
  output logic [3:0]       llr_chan,
  output logic             llr_first,
  output logic             llr_last,
  output logic [1:0]       llr_mod,
  output logic [47:0]      llr_data
);

  logic [7:0][5:0] set_llr;
  logic            llr_clk;

  // register the output control
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= difference_valid;
    end
  end

  clk_gate llr_gate (
    .clk(clk),
    .enable(difference_valid),
    .test_enable(scan_en),
    .gated_clk(llr_clk)
  );

  always_ff @(posedge llr_clk) begin
    llr_chan <= difference_channel;
    llr_first <= difference_first;
    llr_last <= difference_last;
    llr_mod <= difference_constellation_copy[0];
  end

  // scale by the noise, round and saturate to 6 bits
  for (genvar set = 0; set < 8; set++) begin : scale
    logic signed [27:0] scaled;
    logic signed [27:0] rounded;
    logic               overflow;

    assign scaled = $signed(difference[set]) * $signed({1'b0, difference_noise_copy[set]}) + 28'sd4096;
    assign rounded = scaled >>> 13;
    assign overflow = rounded[27:5] != {23{rounded[27]}};
    assign set_llr[set] = overflow ? {rounded[27], {5{~rounded[27]}}} : rounded[5:0];
  end

  // place the LLRs
  // Field 2i+axis holds the axis bit i counted from the MSB, which is Gray bit M-1-i, set
  // 2(M-1-i)+axis. Fields at and above 2M are zero.
  for (genvar i = 0; i < 4; i++) begin : field
    for (genvar axis = 0; axis < 2; axis++) begin : field_axis
      logic [1:0] position;
      logic [5:0] value;

      assign position = difference_constellation_copy[i] - 2'(i);

      if (i == 0) begin : always_used
        assign value = set_llr[{position, 1'(axis)}];
      end else begin : used_from_bits
        assign value = (difference_constellation_copy[i] >= 2'(i)) ? set_llr[{position, 1'(axis)}] : 6'd0;
      end

      always_ff @(posedge llr_clk) begin
        llr_data[12*i+6*axis+5:12*i+6*axis] <= value;
      end
    end
  end

endmodule
