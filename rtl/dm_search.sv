// Demapper center search over the sixteen columns of the enumerated axis

module dm_search (
  input  logic                clk,
  input  logic                rst_core_n,
  input  logic                scan_en,
  input  logic                terms_valid,
  input  logic [3:0]          terms_channel,
  input  logic                terms_first,
  input  logic                terms_last,
  input  logic [1:0]          terms_constellation,
  input  logic                terms_columns_on_i,
  input  logic [3:0][17:0]    terms_eta_copy,
  input  logic [4:0][12:0]    terms_kappa_copy,
  input  logic [7:0]          terms_kappa_sign_copy,
  input  logic [3:0][4:0]     terms_top_copy,
  input  logic [1:0][13:0]    terms_ratio_copy,
  input  logic [1:0][19:0]    terms_offset_copy,
  input  logic [7:0]          terms_scale_mantissa,
  input  logic [4:0]          terms_scale_exponent,
  output logic                cost_valid,
  output logic [6:0][1:0]     cost_constellation_copy,
  output logic [15:0][22:0]   cost_value,
  output logic [15:0][4:1]    cost_q,
  output logic [15:0][12:0]   cost_residual,
  output logic [1:0][22:0]    group_value,
  output logic [1:0][4:1]     group_q,
  output logic [1:0][12:0]    group_residual,
  output logic [4:1]          search_q,
  output logic                center_valid,
  output logic [3:0]          center_channel,
  output logic                center_first,
  output logic                center_last,
  output logic [1:0]          center_constellation,
  output logic                center_columns_on_i,
  output logic [1:0][4:1]     center_q_copy,
  output logic [22:0]         center_cost,
  output logic [1:0][12:0]    center_residual_copy,
  output logic [7:0]          center_scale_mantissa,
  output logic [4:0]          center_scale_exponent,
  output logic [7:0][4:0]     center_shift_copy,
  output logic [3:0][1:0]     center_shift_extra
);

  logic                       column_valid;
  logic                       column_clk;
  logic [3:0]                 column_channel;
  logic                       column_first;
  logic                       column_last;
  logic [1:0]                 column_constellation;
  logic                       column_columns_on_i;
  (* keep *) logic [3:0][3:1] column_top_copy;
  (* keep *) logic [2:0][13:0] column_ratio_copy;
  (* keep *) logic [3:0][19:0] column_offset_copy;
  logic [15:0][18:0]          column_star;
  logic [15:0][4:1]           column_q;
  logic [21:0]                ratio_first;
  logic [21:0]                ratio_second;
  logic [21:0]                ratio_third;
  logic [7:0][21:0]           ratio_multiple;
  logic signed [24:0]         offset_first;
  logic signed [24:0]         offset_second;
  logic signed [24:0]         offset_third;
  logic signed [24:0]         offset_fourth;
  logic signed [24:0]         offset_triple;
  logic [7:0][24:0]           offset_multiple;
  logic [7:0]                 column_scale_mantissa;
  logic [4:0]                 column_scale_exponent;
  logic                       cost_clk;
  logic [3:0]                 cost_channel;
  logic                       cost_first;
  logic                       cost_last;
  logic [1:0]                 cost_constellation;
  (* keep *) logic [6:0][1:0] cost_constellation_reg;
  (* keep *) logic [7:0][4:0] center_shift_reg;
  (* keep *) logic [3:0][1:0] center_shift_extra_reg;
  (* keep *) logic [1:0][12:0] center_residual_reg;
  (* keep *) logic [1:0][4:1] center_q_reg;
  logic                       cost_columns_on_i;
  logic [7:0]                 cost_scale_mantissa;
  logic [4:0]                 cost_scale_exponent;
  logic [15:0]                cost_column_usable;
  logic                       group_valid;
  logic                       group_clk;
  logic [3:0]                 group_channel;
  logic                       group_first;
  logic                       group_last;
  logic                       group_columns_on_i;
  logic [1:0]                 group_constellation;
  logic [3:0][22:0]           quad_value;
  logic [3:0][1:0]            quad_index;
  logic [3:0][4:1]            quad_q;
  logic [3:0][12:0]           quad_residual;
  logic [3:0]                 quad_usable;
  logic [1:0][2:0]            group_index;
  logic [1:0]                 group_usable;
  logic [7:0]                 group_scale_mantissa;
  logic [4:0]                 group_scale_exponent;
  logic [4:1]                 best_q;
  logic [22:0]                best_cost;
  logic [12:0]                best_residual;
  logic                       center_clk;

  // register the stage valids
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      column_valid <= 1'b0;
      cost_valid <= 1'b0;
      group_valid <= 1'b0;
      center_valid <= 1'b0;
    end else begin
      column_valid <= terms_valid;
      cost_valid <= column_valid;
      group_valid <= cost_valid;
      center_valid <= group_valid;
    end
  end

  // gate the stage registers
  clk_gate column_gate (
    .clk(clk),
    .enable(terms_valid),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  clk_gate cost_gate (
    .clk(clk),
    .enable(column_valid),
    .test_enable(scan_en),
    .gated_clk(cost_clk)
  );

  clk_gate group_gate (
    .clk(clk),
    .enable(cost_valid),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  clk_gate center_gate (
    .clk(clk),
    .enable(group_valid),
    .test_enable(scan_en),
    .gated_clk(center_clk)
  );

  // form each column's q* = eta - kappa p
  // Column c holds p = 2c - 15; columns 7 - j and 8 + j share the multiple kappa (2j + 1).
  for (genvar j = 0; j < 8; j++) begin : column_pair
    logic signed [16:0] kappa_multiple;
    logic signed [18:0] star_low;
    logic signed [18:0] star_high;

    assign kappa_multiple = $signed({terms_kappa_sign_copy[j], terms_kappa_copy[j == 7 ? 4 : j / 2][11:0]}) * $signed(17'(2 * j + 1));
    assign star_low = $signed(terms_eta_copy[j / 2]) + kappa_multiple;
    assign star_high = $signed(terms_eta_copy[j / 2]) - kappa_multiple;

    always_ff @(posedge column_clk) begin
      column_star[7 - j] <= star_low;
      column_star[8 + j] <= star_high;
    end
  end

  always_ff @(posedge column_clk) begin
    column_channel <= terms_channel;
    column_first <= terms_first;
    column_last <= terms_last;
    column_constellation <= terms_constellation;
    column_columns_on_i <= terms_columns_on_i;
    column_top_copy[0] <= terms_top_copy[0][3:1];
    column_top_copy[1] <= terms_top_copy[1][3:1];
    column_top_copy[2] <= terms_top_copy[2][3:1];
    column_top_copy[3] <= terms_top_copy[3][3:1];
    column_ratio_copy <= {{2{terms_ratio_copy[1]}}, terms_ratio_copy[0]};
    column_offset_copy <= {{2{terms_offset_copy[1]}}, {2{terms_offset_copy[0]}}};
    column_scale_mantissa <= terms_scale_mantissa;
    column_scale_exponent <= terms_scale_exponent;
  end

  // round each column's q* to an odd level, clamped to +-(L - 1)
  // The level is clamped where q* >>> 13 does not fit in M signed bits. L - 1 has bits M - 1 to 0 set, so its
  // bits 3 to 1 tell which bits of q* >>> 13 must match the sign.
  for (genvar column = 0; column < 16; column++) begin : column_level
    logic [3:1] top_level;
    logic       star_sign;
    logic [4:0] star_excess;
    logic       clamped;

    assign top_level = column_top_copy[column / 4];
    assign star_sign = column_star[column][18];
    assign star_excess = column_star[column][17:13] ^ {5{star_sign}};
    assign clamped = star_excess[4] || star_excess[3] || (star_excess[2] && !top_level[3])
                   || (star_excess[1] && !top_level[2]) || (star_excess[0] && !top_level[1]);

    // keep bits 4 to 1 of the level, since bit 0 is always 1
    assign column_q[column] = clamped ? {star_sign, top_level ^ {3{star_sign}}} : column_star[column][16:13];
  end

  // form ratio p^2 for |p| = 1 to 15, three multiples from each copy
  // Each copy feeds the rows of at most three multiples, which keeps its loads within the fanout limit.
  assign ratio_first = 22'(column_ratio_copy[0]);
  assign ratio_second = 22'(column_ratio_copy[1]);
  assign ratio_third = 22'(column_ratio_copy[2]);
  assign ratio_multiple[0] = ratio_first;
  assign ratio_multiple[1] = (ratio_first << 3) + ratio_first;
  assign ratio_multiple[4] = (ratio_multiple[1] << 3) + ratio_multiple[1];
  assign ratio_multiple[2] = (ratio_second << 4) + (ratio_second << 3) + ratio_second;
  assign ratio_multiple[3] = (ratio_multiple[2] << 1) - ratio_second;
  assign ratio_multiple[7] = (ratio_multiple[2] << 3) + ratio_multiple[2];
  assign ratio_multiple[5] = (ratio_third << 7) - (ratio_third << 3) + ratio_third;
  assign ratio_multiple[6] = ratio_multiple[5] + (ratio_third << 5) + (ratio_third << 4);

  // form 2 offset |p| for |p| = 1 to 15, with three times the offset shared
  assign offset_first = 25'($signed(column_offset_copy[0]));
  assign offset_second = 25'($signed(column_offset_copy[1]));
  assign offset_third = 25'($signed(column_offset_copy[2]));
  assign offset_fourth = 25'($signed(column_offset_copy[3]));
  assign offset_triple = (offset_first <<< 1) + offset_first;
  assign offset_multiple[1] = offset_triple <<< 1;
  assign offset_multiple[5] = ((offset_first <<< 3) + offset_triple) <<< 1;
  assign offset_multiple[2] = ((offset_second <<< 2) + offset_second) <<< 1;
  assign offset_multiple[3] = ((offset_second <<< 3) - offset_second) <<< 1;
  assign offset_multiple[4] = ((offset_third <<< 3) + offset_third) <<< 1;
  assign offset_multiple[7] = ((offset_third <<< 4) - offset_third) <<< 1;
  assign offset_multiple[0] = offset_fourth <<< 1;
  assign offset_multiple[6] = ((offset_fourth <<< 4) - (offset_fourth <<< 1) - offset_fourth) <<< 1;

  // cost of each column: E = (q (q 2^12 - 2 q*) + ratio p^2 - 2 offset p + 2^2) >>> 3, which is M / A_qq
  // less a term common to all columns, with nine fractional bits
  for (genvar j = 0; j < 8; j++) begin : cost_pair
    logic signed [19:0] gap_low;
    logic signed [19:0] gap_high;
    logic signed [24:0] row_low;
    logic signed [24:0] row_high;
    logic signed [25:0] shared;
    logic signed [25:0] full_low;
    logic signed [25:0] full_high;

    // form q (q 2^12 - 2 q*) as -q (2 q* - q 2^12)
    // The level is odd, so -q is q with bits 4 to 1 inverted, and q 2^12 leaves bits 11 to 0 of 2 q* as
    // they are.
    assign gap_low = {9'($signed(column_star[7 - j][18:11]) - $signed({column_q[7 - j], 1'b1})),
                      column_star[7 - j][10:0], 1'b0};
    assign gap_high = {9'($signed(column_star[8 + j][18:11]) - $signed({column_q[8 + j], 1'b1})),
                       column_star[8 + j][10:0], 1'b0};
    assign row_low = $signed({~column_q[7 - j], 1'b1}) * gap_low;
    assign row_high = $signed({~column_q[8 + j], 1'b1}) * gap_high;
    assign shared = $signed({4'd0, ratio_multiple[j]});

    // add the terms in this order, which the block's synthesis was seen to build with no register over 23 loads
    assign full_low = 26'(row_low) + 26'($signed(offset_multiple[j])) + 26'sd4 + shared;
    assign full_high = 26'(row_high) - 26'($signed(offset_multiple[j])) + 26'sd4 + shared;

    // round the cost at 2^3
    always_ff @(posedge cost_clk) begin
      cost_value[7 - j] <= full_low[25:3];
      cost_value[8 + j] <= full_high[25:3];
    end
  end

  always_ff @(posedge cost_clk) begin
    cost_channel <= column_channel;
    cost_first <= column_first;
    cost_last <= column_last;
    cost_constellation <= column_constellation;
    cost_constellation_reg <= {7{column_constellation}};
    cost_columns_on_i <= column_columns_on_i;
    cost_q <= column_q;
    cost_scale_mantissa <= column_scale_mantissa;
    cost_scale_exponent <= column_scale_exponent;
  end

  // keep each column's residual r = sat13((q* - q 2^12 + 2^2) >>> 3) for the moves to other levels
  // Bits 11 to 3 of q*, rounded half up at bit 2, give r's low bits, and their carry goes into the bits above,
  // which are q* >>> 12 less the odd level.
  for (genvar column = 0; column < 16; column++) begin : column_residual
    logic [9:0]         residual_low;
    logic signed [7:0]  residual_high;
    logic               residual_fits;

    assign residual_low = {1'b0, column_star[column][11:3]} + 10'(column_star[column][2]);
    assign residual_high = 8'($signed(column_star[column][18:12])) - 8'($signed({column_q[column], 1'b1}))
                         + 8'(residual_low[9]);
    assign residual_fits = residual_high[7:3] == {5{residual_high[7]}};

    always_ff @(posedge cost_clk) begin
      cost_residual[column] <= residual_fits ? {residual_high[3:0], residual_low[8:0]}
                                             : {residual_high[7], {12{!residual_high[7]}}};
    end
  end

  // mark the columns inside the constellation: |p| <= L - 1 keeps 2, 4, 8 or all 16 around the middle
  for (genvar column = 0; column < 16; column++) begin : usable_column
    localparam int DISTANCE = (column < 8) ? 7 - column : column - 8;

    assign cost_column_usable[column] = DISTANCE < (1 << cost_constellation);
  end

  // find the least cost of each group of four columns, the lower column on equal costs
  for (genvar group = 0; group < 4; group++) begin : group_minimum
    logic       left_first;
    logic       right_first;
    logic       left_usable;
    logic       right_usable;
    logic [1:0] left_index;
    logic [1:0] right_index;
    logic       take_right;

    assign left_first = !cost_column_usable[4 * group + 1]
                      || (cost_column_usable[4 * group] && $signed(cost_value[4 * group]) <= $signed(cost_value[4 * group + 1]));
    assign right_first = !cost_column_usable[4 * group + 3]
                       || (cost_column_usable[4 * group + 2] && $signed(cost_value[4 * group + 2]) <= $signed(cost_value[4 * group + 3]));
    assign left_usable = cost_column_usable[4 * group] || cost_column_usable[4 * group + 1];
    assign right_usable = cost_column_usable[4 * group + 2] || cost_column_usable[4 * group + 3];
    assign left_index = left_first ? 2'd0 : 2'd1;
    assign right_index = right_first ? 2'd2 : 2'd3;
    assign take_right = right_usable
                      && (!left_usable || $signed(cost_value[4 * group + right_index]) < $signed(cost_value[4 * group + left_index]));

    assign quad_index[group] = take_right ? right_index : left_index;
    assign quad_value[group] = take_right ? cost_value[4 * group + right_index] : cost_value[4 * group + left_index];
    assign quad_q[group] = take_right ? cost_q[4 * group + right_index] : cost_q[4 * group + left_index];
    assign quad_residual[group] = take_right ? cost_residual[4 * group + right_index] : cost_residual[4 * group + left_index];
    assign quad_usable[group] = left_usable || right_usable;
  end

  // keep the least of each half of the columns, the lower group on equal costs
  for (genvar half = 0; half < 2; half++) begin : half_minimum
    logic take_upper;

    assign take_upper = quad_usable[2 * half + 1]
                      && (!quad_usable[2 * half] || $signed(quad_value[2 * half + 1]) < $signed(quad_value[2 * half]));

    always_ff @(posedge group_clk) begin
      group_index[half] <= take_upper ? {1'b1, quad_index[2 * half + 1]} : {1'b0, quad_index[2 * half]};
      group_value[half] <= take_upper ? quad_value[2 * half + 1] : quad_value[2 * half];
      group_q[half] <= take_upper ? quad_q[2 * half + 1] : quad_q[2 * half];
      group_residual[half] <= take_upper ? quad_residual[2 * half + 1] : quad_residual[2 * half];
      group_usable[half] <= quad_usable[2 * half] || quad_usable[2 * half + 1];
    end
  end

  always_ff @(posedge group_clk) begin
    group_channel <= cost_channel;
    group_first <= cost_first;
    group_last <= cost_last;
    group_constellation <= cost_constellation;
    group_columns_on_i <= cost_columns_on_i;
    group_scale_mantissa <= cost_scale_mantissa;
    group_scale_exponent <= cost_scale_exponent;
  end

  // keep the least of the two halves, the lower half on equal costs
  always_comb begin
    logic take_right;

    take_right = group_usable[1] && (!group_usable[0] || $signed(group_value[1]) < $signed(group_value[0]));
    best_q = take_right ? group_q[1] : group_q[0];
    best_cost = take_right ? group_value[1] : group_value[0];
    best_residual = take_right ? group_residual[1] : group_residual[0];
  end

  assign search_q = best_q;
  assign cost_constellation_copy = cost_constellation_reg;
  assign center_shift_copy = center_shift_reg;
  assign center_residual_copy = center_residual_reg;
  assign center_q_copy = center_q_reg;
  assign center_shift_extra = center_shift_extra_reg;

  // register the center's level, cost and residual
  // The column itself is not needed: the enumerated-axis bits come from the column sets. The level and
  // the residual have two copies each, one for the moves of bits 0 and 1 of the other axis and one for bits
  // 2 and 3, which keeps each within the fanout limit.
  always_ff @(posedge center_clk) begin
    center_channel <= group_channel;
    center_first <= group_first;
    center_last <= group_last;
    center_constellation <= group_constellation;
    center_columns_on_i <= group_columns_on_i;
    center_q_reg <= {2{best_q}};
    center_cost <= best_cost;
    center_residual_reg <= {2{best_residual}};
    center_scale_mantissa <= group_scale_mantissa;
    center_scale_exponent <= group_scale_exponent;
    center_shift_reg <= {8{5'd18 - group_scale_exponent}};
    center_shift_extra_reg <= {4{2'(5'd18 - group_scale_exponent)}};
  end

endmodule
