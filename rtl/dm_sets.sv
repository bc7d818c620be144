// Demapper column sets of the enumerated-axis bits

module dm_sets (
  input  logic                    clk,
  input  logic                    rst_core_n,
  input  logic                    scan_en,
  input  logic                    cost_valid,
  input  logic [6:0][1:0]         cost_constellation_copy,
  input  logic [15:0][22:0]       cost_value,
  input  logic [15:0][4:1]        cost_q,
  input  logic [15:0][12:0]       cost_residual,
  input  logic [1:0][22:0]        group_value,
  input  logic [1:0][4:1]         group_q,
  input  logic [1:0][12:0]        group_residual,
  input  logic [4:1]              search_q,
  output logic [3:0][23:0]        sets_difference,
  output logic [1:0][3:0][23:0]   sets_point_option
);

  `include "dm_tables.svh"

  logic                     fold_valid;
  logic                     fold_clk;
  logic                     sets_clk;
  (* keep *) logic [15:0][1:0] fold_constellation_copy;
  logic [3:0]               own;
  logic [15:0][23:0]        entry;
  logic [7:0][23:0]         magnitude;
  logic [3:0][23:0]         second_fold;
  logic [1:0][23:0]         third_fold;
  logic [3:1][1:0][22:0]    fold_set;
  logic [2:0][22:0]         point_cost;
  logic [2:0][4:1]          point_q;
  (* keep *) logic [1:0][4:1] point_q_late;
  logic [2:0][3:0][23:0]    point_option;
  logic [2:0][12:0]         point_residual;
  logic [3:0][1:0][22:0]    bit_set;

  // take the lesser of two entries, each a cost with a valid bit on top, the first on equal costs
  // An entry outside the constellation loses to every entry inside it.
  function automatic logic [23:0] least(input logic [23:0] first, input logic [23:0] second);
    least = (!second[23] || (first[23] && $signed(first[22:0]) <= $signed(second[22:0]))) ? first : second;
  endfunction

  // register the stage valid
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= cost_valid;
    end
  end

  clk_gate fold_gate (
    .clk(clk),
    .enable(cost_valid),
    .test_enable(scan_en),
    .gated_clk(fold_clk)
  );

  clk_gate sets_gate (
    .clk(clk),
    .enable(fold_valid),
    .test_enable(scan_en),
    .gated_clk(sets_clk)
  );

  // mark the columns inside the constellation: |p| <= L - 1
  for (genvar column = 0; column < 16; column++) begin : column_entry
    localparam int DISTANCE = (column < 8) ? 7 - column : column - 8;

    assign entry[column] = {DISTANCE < (1 << cost_constellation_copy[column / 4]), cost_value[column]};
  end

  // fold the columns +-p into the eight magnitudes u = (|p| - 1) / 2, the negative column first
  for (genvar u = 0; u < 8; u++) begin : magnitude_fold
    assign magnitude[u] = least(entry[7 - u], entry[8 + u]);
  end

  // fold the halves mirror-wise twice more, as the reflected Gray code repeats
  for (genvar w = 0; w < 4; w++) begin : second_level
    assign second_fold[w] = least(magnitude[w], magnitude[7 - w]);
  end

  for (genvar x = 0; x < 2; x++) begin : third_level
    assign third_fold[x] = least(second_fold[x], second_fold[3 - x]);
  end

  // keep the least entry of sets A and B of each fold level
  always_ff @(posedge fold_clk) begin
    fold_set[1][0] <= 23'(least(least(magnitude[0], magnitude[1]), least(magnitude[2], magnitude[3])));
    fold_set[1][1] <= 23'(least(least(magnitude[4], magnitude[5]), least(magnitude[6], magnitude[7])));
    fold_set[2][0] <= 23'(least(second_fold[0], second_fold[1]));
    fold_set[2][1] <= 23'(least(second_fold[2], second_fold[3]));
    fold_set[3][0] <= 23'(third_fold[0]);
    fold_set[3][1] <= 23'(third_fold[1]);
    fold_constellation_copy <= {16{cost_constellation_copy[6]}};
  end

  // keep the edge columns p = -(L - 1) and L - 1
  always_ff @(posedge fold_clk) begin
    point_cost[0] <= cost_value[8 - (1 << cost_constellation_copy[4])];
    point_q[0] <= cost_q[8 - (1 << cost_constellation_copy[4])];
    point_q_late[0] <= cost_q[8 - (1 << cost_constellation_copy[4])];
    point_residual[0] <= cost_residual[8 - (1 << cost_constellation_copy[4])];
    point_cost[1] <= cost_value[7 + (1 << cost_constellation_copy[5])];
    point_q[1] <= cost_q[7 + (1 << cost_constellation_copy[5])];
    point_q_late[1] <= cost_q[7 + (1 << cost_constellation_copy[5])];
    point_residual[1] <= cost_residual[7 + (1 << cost_constellation_copy[5])];
  end

  // take the far point, the best column of the half without the center, the upper half on equal costs
  assign point_cost[2] = ($signed(group_value[0]) <= $signed(group_value[1])) ? group_value[1] : group_value[0];
  assign point_q[2] = ($signed(group_value[0]) <= $signed(group_value[1])) ? group_q[1] : group_q[0];
  assign point_residual[2] = ($signed(group_value[0]) <= $signed(group_value[1])) ? group_residual[1] : group_residual[0];

  // give each bit of the constellation its two sets
  // Bit 0 splits the columns by sign, with set A on p < 0. Bit k >= 1 of a constellation of M bits per
  // axis reads fold level k + 4 - M: bit 1 level 1, 2 or 3 for 256-, 64- or 16-QAM, bit 2 level 2 or 3
  // for 256- or 64-QAM, and bit 3 level 3. A bit beyond the constellation's may read any level, since its
  // LLR is 0. Each third of each side of each choice reads its own copy of the constellation.
  always_comb begin
    bit_set[0][0] = group_value[0];
    bit_set[0][1] = group_value[1];
    for (int side = 0; side < 2; side++) begin
      for (int third = 0; third < 3; third++) begin
        for (int position = 8 * third; position < 8 * third + 8 && position < 23; position++) begin
          bit_set[1][side][position] = fold_constellation_copy[6 * side + third][1]
                                     ? (fold_constellation_copy[6 * side + third][0] ? fold_set[1][side][position]
                                                                                       : fold_set[2][side][position])
                                     : fold_set[3][side][position];
          bit_set[2][side][position] = fold_constellation_copy[6 * side + 3 + third][0] ? fold_set[2][side][position]
                                                                                         : fold_set[3][side][position];
        end
      end
      bit_set[3][side] = fold_set[3][side];
    end
  end

  // register each bit's cost difference (E_1 - E_0) >>> 1
  // The LLR shift s is at least 2, and its rounding reads bit s - 1, so bit 0 of a difference never reaches
  // an LLR.
  for (genvar k = 0; k < 4; k++) begin : bit_minimum
    logic signed [22:0] set_a;
    logic signed [22:0] set_b;
    logic               a_is_one;
    logic signed [24:0] difference;
    logic signed [24:0] a_less_b;

    assign set_a = $signed(bit_set[k][0]);
    assign set_b = $signed(bit_set[k][1]);
    assign a_is_one = SET_A_BIT[fold_constellation_copy[12]][k];
    assign a_less_b = 25'(set_a) - 25'(set_b);
    assign difference = a_is_one ? a_less_b : -a_less_b;

    always_ff @(posedge sets_clk) begin
      sets_difference[k] <= difference[24:1];
    end
  end

  // take each edge column's and the far point's point of the other value of each bit
  // A point keeps its own level where that has the other value of the center's bit, and moves to the
  // nearest level of the other value otherwise. The center's level comes from the search's last comparison
  // in this cycle. A bit's half step to the nearest level of the other value is at most 2^(3-k), so its
  // product is 5 - k bits wide.
  for (genvar k = 0; k < 4; k++) begin : center_bit
    assign own[k] = LEVEL_BIT[fold_constellation_copy[12]][k][search_q];
  end

  for (genvar point = 0; point < 3; point++) begin : point_choice
    for (genvar k = 0; k < 4; k++) begin : point_bit
      localparam int STEP_BITS = 5 - k;

      logic                          keeps;
      logic signed [STEP_BITS - 1:0] half_step;
      logic signed [14:0]            gap;
      logic signed [17:0]            product;

      logic [4:1]                    level;

      // read the edge columns' rows from a second copy for bits 2 and 3
      assign level = (point < 2 && k >= 2) ? point_q_late[point % 2] : point_q[point];
      assign keeps = LEVEL_BIT[fold_constellation_copy[13 + point]][k][level] != own[k];
      assign half_step = STEP_BITS'($signed(OPPOSITE_STEP[fold_constellation_copy[13 + point]][k][level]));

      // form the move 4 h (h 2^9 - r)
      assign gap = ($signed(15'(half_step)) <<< 9) - $signed(15'($signed(point_residual[point])));
      assign product = $signed(18'(half_step)) * $signed(18'(gap));
      assign point_option[point][k] = keeps ? 24'($signed(point_cost[point]))
                                            : 24'($signed(point_cost[point])) + (24'(product) <<< 2);
    end
  end

  // register the lesser of the two edge columns' options and the far point's option
  for (genvar k = 0; k < 4; k++) begin : option_register
    always_ff @(posedge sets_clk) begin
      sets_point_option[0][k] <= ($signed(point_option[0][k]) <= $signed(point_option[1][k])) ? point_option[0][k]
                                                                                                : point_option[1][k];
      sets_point_option[1][k] <= point_option[2][k];
    end
  end

endmodule
