// Demapper minima and LLR output

module dm_llr (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic             order_valid,
  input  logic [3:0]       order_channel,
  input  logic             order_first,
  input  logic             order_last,
  input  logic [3:0][1:0]  order_constellation_copy,
  input  logic [8:0][10:0] order_value,
  input  logic [8:0][8:0]  order_before,
  input  logic [8:0][7:0]  order_member_one,
  input  logic [8:0][7:0]  order_member_zero,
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
      llr_valid <= order_valid;
    end
  end

  clk_gate llr_gate (
    .clk(clk),
    .enable(order_valid),
    .test_enable(scan_en),
    .gated_clk(llr_clk)
  );

  always_ff @(posedge llr_clk) begin
    llr_chan <= order_channel;
    llr_first <= order_first;
    llr_last <= order_last;
    llr_mod <= order_constellation_copy[0];
  end

  // select each set's minimum and form its LLR
  // The first lane of a set is a member that no other member comes before, and its value is the set's
  // minimum. The LLR is sat6((Tmin_1 - Tmin_0 + 2^3) >>> 4), with the difference in full precision.
  for (genvar set = 0; set < 8; set++) begin : tree
    logic [8:0]         first_one;
    logic [8:0]         first_zero;
    logic [10:0]        minimum_one;
    logic [10:0]        minimum_zero;
    logic signed [12:0] difference;
    logic signed [12:0] rounded;
    logic               overflow;

    for (genvar k = 0; k < 9; k++) begin : candidate
      logic [8:0] beaten_one;
      logic [8:0] beaten_zero;

      for (genvar l = 0; l < 9; l++) begin : rival
        assign beaten_one[l] = order_member_one[l][set] & ~order_before[k][l];
        assign beaten_zero[l] = order_member_zero[l][set] & ~order_before[k][l];
      end

      assign first_one[k] = order_member_one[k][set] & ~|beaten_one;
      assign first_zero[k] = order_member_zero[k][set] & ~|beaten_zero;
    end

    always_comb begin
      minimum_one = '0;
      minimum_zero = '0;
      for (int lane = 0; lane < 9; lane++) begin
        minimum_one = minimum_one | ({11{first_one[lane]}} & order_value[lane]);
        minimum_zero = minimum_zero | ({11{first_zero[lane]}} & order_value[lane]);
      end
    end

    // subtract the minima, round at 2^4 and saturate to 6 bits
    assign difference = $signed({{2{minimum_one[10]}}, minimum_one}) - $signed({{2{minimum_zero[10]}}, minimum_zero});
    assign rounded = difference + 13'sd8;
    assign overflow = rounded[12:9] != {4{rounded[12]}};
    assign set_llr[set] = overflow ? {rounded[12], {5{~rounded[12]}}} : rounded[9:4];
  end

  // place the LLRs
  // Field 2i+axis holds the axis bit i counted from the MSB, which is Gray bit M-1-i, set
  // 2(M-1-i)+axis. Fields at and above 2M are zero.
  for (genvar i = 0; i < 4; i++) begin : field
    for (genvar axis = 0; axis < 2; axis++) begin : field_axis
      logic [1:0] position;
      logic [5:0] value;

      assign position = order_constellation_copy[i] - 2'(i);

      if (i == 0) begin : always_used
        assign value = set_llr[{position, 1'(axis)}];
      end else begin : used_from_bits
        assign value = (order_constellation_copy[i] >= 2'(i)) ? set_llr[{position, 1'(axis)}] : 6'd0;
      end

      always_ff @(posedge llr_clk) begin
        llr_data[12*i+6*axis+5:12*i+6*axis] <= value;
      end
    end
  end

endmodule
