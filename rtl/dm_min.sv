// Demapper lane order and bit sets

module dm_min (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic             value_valid,
  input  logic [3:0]       value_channel,
  input  logic             value_first,
  input  logic             value_last,
  input  logic [1:0]       value_constellation,
  input  logic [3:1]       value_active_i,
  input  logic [3:1]       value_active_q,
  input  logic [3:0]       value_gray_i,
  input  logic [3:0]       value_gray_q,
  input  logic [3:0][10:0] value_i,
  input  logic [3:0][10:0] value_q,
  output logic             order_valid,
  output logic [3:0]       order_channel,
  output logic             order_first,
  output logic             order_last,
  output logic [3:0][1:0]  order_constellation_copy,
  output logic [8:0][10:0] order_value,
  output logic [8:0][8:0]  order_before,
  output logic [8:0][7:0]  order_member_one,
  output logic [8:0][7:0]  order_member_zero
);

  localparam int FOLLOW = 0;
  localparam int FLIP = 1;
  localparam int ONE = 2;
  localparam int ZERO = 3;

  logic [8:0][10:0] value;
  logic [8:0]       lane_active;
  logic [1:0][3:0]  center_gray;
  logic             order_clk;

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

  // gather the lane values
  // The center's metric change is 0, lane 1+p is I lane p and lane 5+p is Q lane p.
  assign value[0] = '0;

  for (genvar p = 0; p < 4; p++) begin : gather
    assign value[1 + p] = value_i[p];
    assign value[5 + p] = value_q[p];
  end

  // gather the lane flags and center labels
  assign lane_active = {value_active_q, 1'b1, value_active_i, 1'b1, 1'b1};
  assign center_gray[0] = value_gray_i;
  assign center_gray[1] = value_gray_q;

  // register the order stage
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= value_valid;
    end
  end

  clk_gate order_gate (
    .clk(clk),
    .enable(value_valid),
    .test_enable(scan_en),
    .gated_clk(order_clk)
  );

  always_ff @(posedge order_clk) begin
    order_channel <= value_channel;
    order_first <= value_first;
    order_last <= value_last;
  end

  // duplicate the constellation, one copy per pair of LLR fields
  for (genvar copy = 0; copy < 4; copy++) begin : constellation_copy
    (* keep *) logic [1:0] constellation_reg;

    always_ff @(posedge order_clk) begin
      constellation_reg <= value_constellation;
    end

    assign order_constellation_copy[copy] = constellation_reg;
  end

  // keep the lane values for the minimum selection
  // The center's value is the constant 0 and needs no register.
  assign order_value[0] = '0;

  for (genvar lane = 1; lane < 9; lane++) begin : value_register
    always_ff @(posedge order_clk) begin
      order_value[lane] <= value[lane];
    end
  end

  // compare every pair of lanes
  // Lane k comes before lane l when its value is smaller, or equal with k < l, so exactly one lane of
  // every set comes first. Both polarities are registered to keep each flop within the fanout limit.
  for (genvar k = 0; k < 9; k++) begin : order_row
    for (genvar l = k + 1; l < 9; l++) begin : order_column
      logic lower_first;

      assign lower_first = $signed(value[k]) <= $signed(value[l]);

      always_ff @(posedge order_clk) begin
        order_before[k][l] <= lower_first;
        order_before[l][k] <= ~lower_first;
      end
    end

    assign order_before[k][k] = 1'b1;
  end

  // sort the lanes into the bit sets
  // Set number 2p + axis holds Gray bit p of that axis. A lane whose bit there is fixed needs no label,
  // only its flag, and is never in the other set. An inactive lane is in neither set.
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

endmodule
