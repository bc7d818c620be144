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
  input  logic [8:0][9:0]  order_value,
  input  logic [8:0][8:0]  order_before,
  input  logic [1:0][3:1]  order_active_i,
  input  logic [1:0][3:1]  order_active_q,
  input  logic [1:0][3:0]  order_gray_i,
  input  logic [1:0][3:0]  order_gray_q,
  output logic             llr_valid,
  output logic [3:0]       llr_chan,
  output logic             llr_first,
  output logic             llr_last,
  output logic [1:0]       llr_mod,
  output logic [47:0]      llr_data
);

  localparam int FOLLOW = 0;
  localparam int FLIP = 1;
  localparam int ONE = 2;
  localparam int ZERO = 3;

  logic [1:0][8:0]  lane_active;
  logic [1:0][1:0][3:0] center_gray;
  logic [8:0][7:0]  order_member_one;
  logic [8:0][7:0]  order_member_zero;

  // label bit of a lane at a Gray position
  // Lane 0 is the center and lanes 5 to 8 keep its I level, so their I bits follow the center's. Lane
  // 1+p moves to the nearest I level whose Gray bit p differs. That flips bit p, keeps the bits above,
  // and leaves bit p-1 at 1 and the bits below it at 0. The Q axis is the same with lanes 5 to 8.
  function automatic int label_kind(input int lane, input int axis, input int position);
    if (lane == 0 || (lane - 1) / 4 != axis) begin
      label_kind = FOLLOW;
    end else if (position > (lane - 1) % 4) begin
      label_kind = FOLLOW;
    end else if (position == (lane - 1) % 4) begin
      label_kind = FLIP;
    end else if (position == (lane - 1) % 4 - 1) begin
      label_kind = ONE;
    end else begin
      label_kind = ZERO;
    end
  endfunction

  // gather the lane flags and center labels
  // The bit sets of each axis read their own copy of the lane flags.
  assign lane_active[0] = {order_active_q[0], 1'b1, order_active_i[0], 1'b1, 1'b1};
  assign lane_active[1] = {order_active_q[1], 1'b1, order_active_i[1], 1'b1, 1'b1};
  // The sets of ones read copy 1 of the center's labels, the sets of zeros copy 0.
  assign center_gray[0][0] = order_gray_i[0];
  assign center_gray[0][1] = order_gray_q[0];
  assign center_gray[1][0] = order_gray_i[1];
  assign center_gray[1][1] = order_gray_q[1];

  // sort the lanes into the bit sets
  // Set number 2p + axis holds Gray bit p of that axis. A lane whose bit there is fixed needs no label,
  // only its flag, and is never in the other set. An inactive lane is in neither set.
  for (genvar lane = 0; lane < 9; lane++) begin : member_lane
    for (genvar axis = 0; axis < 2; axis++) begin : member_axis
      for (genvar position = 0; position < 4; position++) begin : member_position
        localparam int KIND = label_kind(lane, axis, position);
        localparam int SET = 2 * position + axis;

        if (KIND == FOLLOW) begin : follow
          assign order_member_one[lane][SET] = lane_active[axis][lane] & center_gray[1][axis][position];
          assign order_member_zero[lane][SET] = lane_active[axis][lane] & ~center_gray[0][axis][position];
        end else if (KIND == FLIP) begin : flip
          assign order_member_one[lane][SET] = lane_active[axis][lane] & ~center_gray[1][axis][position];
          assign order_member_zero[lane][SET] = lane_active[axis][lane] & center_gray[0][axis][position];
        end else if (KIND == ONE) begin : one
          assign order_member_one[lane][SET] = lane_active[axis][lane];
          assign order_member_zero[lane][SET] = 1'b0;
        end else begin : zero
          assign order_member_one[lane][SET] = 1'b0;
          assign order_member_zero[lane][SET] = lane_active[axis][lane];
        end
      end
    end
  end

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
  // minimum. The LLR is sat6((Tmin_1 - Tmin_0 + 2^2) >>> 3), with the difference in full precision.
  for (genvar set = 0; set < 8; set++) begin : tree
    logic [8:0]         first_one;
    logic [8:0]         first_zero;
    logic [9:0]         minimum_one;
    logic [9:0]         minimum_zero;
    logic signed [11:0] difference;
    logic signed [11:0] rounded;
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
        minimum_one = minimum_one | ({10{first_one[lane]}} & order_value[lane]);
        minimum_zero = minimum_zero | ({10{first_zero[lane]}} & order_value[lane]);
      end
    end

    // subtract the minima, round at 2^3 and saturate to 6 bits
    assign difference = $signed({{2{minimum_one[9]}}, minimum_one}) - $signed({{2{minimum_zero[9]}}, minimum_zero});
    assign rounded = difference + 12'sd4;
    assign overflow = rounded[11:8] != {4{rounded[11]}};
    assign set_llr[set] = overflow ? {rounded[11], {5{~rounded[11]}}} : rounded[8:3];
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
