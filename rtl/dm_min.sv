// Demapper minimum trees

module dm_min (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic             distance_valid,
  input  logic [3:0]       distance_channel,
  input  logic             distance_first,
  input  logic             distance_last,
  input  logic [1:0]       distance_constellation,
  input  logic [7:0]       distance_noise,
  input  logic [8:0][19:0] distance_i,
  input  logic [8:0][19:0] distance_q,
  input  logic [3:0]       distance_center_gray_i,
  input  logic [3:0]       distance_center_gray_q,
  input  logic [3:1]       distance_level_active_i,
  input  logic [3:1]       distance_level_active_q,
  output logic             difference_valid,
  output logic [3:0]       difference_channel,
  output logic             difference_first,
  output logic             difference_last,
  output logic [3:0][1:0]  difference_constellation_copy,
  output logic [7:0][7:0]  difference_noise_copy,
  output logic [7:0][18:0] difference
);

  localparam int FOLLOW = 0;
  localparam int FLIP = 1;
  localparam int ONE = 2;
  localparam int ZERO = 3;

  logic [8:0][20:0] total;
  logic [8:0]       lane_active;
  logic [1:0][3:0]  center_gray;
  logic             order_valid;
  logic             order_clk;
  logic [3:0]       order_channel;
  logic             order_first;
  logic             order_last;
  logic [1:0]       order_constellation;
  logic [7:0]       order_noise;
  logic [8:0][20:0] order_total;
  logic [8:0][8:0]  order_before;
  logic [8:0][7:0]  order_member_one;
  logic [8:0][7:0]  order_member_zero;
  logic             difference_clk;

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

  // add the component distances
  for (genvar lane = 0; lane < 9; lane++) begin : total_lane
    assign total[lane] = {1'b0, distance_i[lane]} + {1'b0, distance_q[lane]};
  end

  // gather the lane flags and center labels
  assign lane_active = {distance_level_active_q, 1'b1, distance_level_active_i, 1'b1, 1'b1};
  assign center_gray[0] = distance_center_gray_i;
  assign center_gray[1] = distance_center_gray_q;

  // register the order stage
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= distance_valid;
    end
  end

  clk_gate order_gate (
    .clk(clk),
    .enable(distance_valid),
    .test_enable(scan_en),
    .gated_clk(order_clk)
  );

  always_ff @(posedge order_clk) begin
    order_channel <= distance_channel;
    order_first <= distance_first;
    order_last <= distance_last;
    order_constellation <= distance_constellation;
    order_noise <= distance_noise;
    order_total <= total;
  end

  // compare every pair of lanes
  // Lane k comes before lane l when its distance is smaller, or equal with k < l, so exactly one lane
  // of every set comes first. Both polarities are registered to keep each flop within the fanout limit.
  for (genvar k = 0; k < 9; k++) begin : order_row
    for (genvar l = k + 1; l < 9; l++) begin : order_column
      logic lower_first;

      assign lower_first = total[k] <= total[l];

      always_ff @(posedge order_clk) begin
        order_before[k][l] <= lower_first;
        order_before[l][k] <= ~lower_first;
      end
    end

    assign order_before[k][k] = 1'b1;
  end

  // sort the lanes into the bit sets
  // Set number 2p + axis holds Gray bit p of that axis. A lane whose bit there is fixed needs no label,
  // only its flag, and is never in the other set.
  for (genvar lane = 0; lane < 9; lane++) begin : member_lane
    for (genvar axis = 0; axis < 2; axis++) begin : member_axis
      for (genvar position = 0; position < 4; position++) begin : member_position
        localparam int KIND = label_kind(lane, axis, position);
        localparam int SET = 2 * position + axis;

        if (KIND == FOLLOW) begin : follow
          always_ff @(posedge order_clk) begin
            order_member_one[lane][SET] <= lane_active[lane] & center_gray[axis][position];
            order_member_zero[lane][SET] <= lane_active[lane] & ~center_gray[axis][position];
          end
        end else if (KIND == FLIP) begin : flip
          always_ff @(posedge order_clk) begin
            order_member_one[lane][SET] <= lane_active[lane] & ~center_gray[axis][position];
            order_member_zero[lane][SET] <= lane_active[lane] & center_gray[axis][position];
          end
        end else if (KIND == ONE) begin : one
          always_ff @(posedge order_clk) begin
            order_member_one[lane][SET] <= lane_active[lane];
          end

          assign order_member_zero[lane][SET] = 1'b0;
        end else begin : zero
          assign order_member_one[lane][SET] = 1'b0;

          always_ff @(posedge order_clk) begin
            order_member_zero[lane][SET] <= lane_active[lane];
          end
        end
      end
    end
  end

  // register the difference stage
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= order_valid;
    end
  end

  clk_gate difference_gate (
    .clk(clk),
    .enable(order_valid),
    .test_enable(scan_en),
    .gated_clk(difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_channel <= order_channel;
    difference_first <= order_first;
    difference_last <= order_last;
  end

  // duplicate the constellation, one copy per pair of LLR fields
  for (genvar copy = 0; copy < 4; copy++) begin : constellation_copy
    (* keep *) logic [1:0] constellation_reg;

    always_ff @(posedge difference_clk) begin
      constellation_reg <= order_constellation;
    end

    assign difference_constellation_copy[copy] = constellation_reg;
  end

  // duplicate the noise scale, one copy per set pair
  for (genvar copy = 0; copy < 8; copy++) begin : noise_copy
    (* keep *) logic [7:0] noise_reg;

    always_ff @(posedge difference_clk) begin
      noise_reg <= order_noise;
    end

    assign difference_noise_copy[copy] = noise_reg;
  end

  // select each set's minimum
  // The first lane of a set is a member that no other member comes before.
  for (genvar set = 0; set < 8; set++) begin : tree
    logic [8:0]  first_one;
    logic [8:0]  first_zero;
    logic [20:0] minimum_one;
    logic [20:0] minimum_zero;
    logic [21:0] full_difference;
    logic        difference_overflow;
    logic [18:0] clamped_difference;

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
        minimum_one = minimum_one | ({21{first_one[lane]}} & order_total[lane]);
        minimum_zero = minimum_zero | ({21{first_zero[lane]}} & order_total[lane]);
      end
    end

    // saturate the difference to 19 bits
    // Beyond 2^18 in magnitude every nonzero noise scale saturates the LLR, so the clamp does not change
    // it and the multiplier in the next stage is narrower.
    assign full_difference = {1'b0, minimum_one} - {1'b0, minimum_zero};
    assign difference_overflow = full_difference[21:18] != {4{full_difference[21]}};

    assign clamped_difference = {full_difference[21], {18{~full_difference[21]}}};

    always_ff @(posedge difference_clk) begin
      difference[set] <= difference_overflow ? clamped_difference : full_difference[18:0];
    end
  end

endmodule
