// Demapper candidate lanes

module dm_cand (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic             derotated_valid,
  input  logic [3:0]       derotated_channel,
  input  logic             derotated_first,
  input  logic             derotated_last,
  input  logic [2:0][1:0]  derotated_constellation_copy,
  input  logic [7:0]       derotated_noise,
  input  logic [6:0]       derotated_u_coarse,
  input  logic [6:0]       derotated_v_coarse,
  input  logic [12:0]      derotated_yhat_i,
  input  logic [12:0]      derotated_yhat_q,
  input  logic [11:0]      derotated_gain_i,
  input  logic [11:0]      derotated_gain_q,
  input  logic [11:0]      derotated_cosine,
  input  logic [11:0]      derotated_sine,
  output logic             lane_valid,
  output logic [3:0]       lane_channel,
  output logic             lane_first,
  output logic             lane_last,
  output logic [1:0]       lane_constellation,
  output logic [7:0]       lane_noise,
  output logic [1:0][12:0] lane_yhat_i_copy,
  output logic [1:0][12:0] lane_yhat_q_copy,
  output logic [11:0]      lane_gain_i,
  output logic [11:0]      lane_gain_q,
  output logic [3:0]       lane_center_gray_i,
  output logic [3:0]       lane_center_gray_q,
  output logic [8:0][11:0] lane_point_i,
  output logic [8:0][11:0] lane_point_q
);

  `include "dm_recip_table.svh"

  // bits that differ between the rotation constants
  localparam logic [11:0] COSINE_VARYING = (ROTATION_COSINE[0] ^ ROTATION_COSINE[1])
                                          | (ROTATION_COSINE[0] ^ ROTATION_COSINE[2])
                                          | (ROTATION_COSINE[0] ^ ROTATION_COSINE[3]);
  localparam logic [11:0] SINE_VARYING = (ROTATION_SINE[0] ^ ROTATION_SINE[1])
                                        | (ROTATION_SINE[0] ^ ROTATION_SINE[2])
                                        | (ROTATION_SINE[0] ^ ROTATION_SINE[3]);
  localparam logic [11:0] COSINE_FIXED = ROTATION_COSINE[0] & ~COSINE_VARYING;

  logic signed [7:0]    center_top;
  logic signed [7:0]    center_bottom;
  logic signed [7:0]    level_top;
  logic signed [7:0]    raw_a;
  logic signed [7:0]    raw_b;
  logic signed [4:0]    center_a;
  logic signed [4:0]    center_b;
  logic signed [7:0]    index_difference_a;
  logic signed [7:0]    index_difference_b;
  logic [3:0]           index_a;
  logic [3:0]           index_b;
  logic [3:0][3:0]      opposite_a;
  logic [3:0][3:0]      opposite_b;
  logic signed [7:0]    level_difference_a [4];
  logic signed [7:0]    level_difference_b [4];
  logic                 level_valid;
  logic                 level_clk;
  logic [3:0]           level_channel;
  logic                 level_first;
  logic                 level_last;
  logic [1:0]           level_constellation;
  logic [7:0]           level_noise;
  logic [12:0]          level_yhat_i;
  logic [12:0]          level_yhat_q;
  logic [11:0]          level_gain_i;
  logic [11:0]          level_gain_q;
  logic [3:0]           level_center_gray_i;
  logic [3:0]           level_center_gray_q;
  logic [9:0][4:0]      level_value;
  logic [9:0][2:0][3:0] level_copy;
  logic [9:0][11:0]     cosine;
  logic [9:0][11:0]     sine;
  logic signed [17:0]   level_cosine [10];
  logic signed [17:0]   level_sine [10];
  logic signed [17:0]   sum_i [9];
  logic signed [17:0]   sum_q [9];
  logic                 lane_clk;

  // nearest level with the opposite label bit
  // Flip bit p of the level index and fill the bits below it with the old bit p.
  function automatic logic [3:0] opposite_index(input logic [3:0] index, input int position);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (bit_index > position) begin
        opposite_index[bit_index] = index[bit_index];
      end else if (bit_index == position) begin
        opposite_index[bit_index] = ~index[bit_index];
      end else begin
        opposite_index[bit_index] = index[position];
      end
    end
  endfunction

  // place the center
  assign center_top = (8'sd2 <<< derotated_constellation_copy[0]) - 8'sd1;
  assign center_bottom = -center_top;
  assign level_top = (8'sd2 <<< derotated_constellation_copy[1]) - 8'sd1;
  assign raw_a = {derotated_u_coarse, 1'b1};
  assign raw_b = {derotated_v_coarse, 1'b1};

  always_comb begin
    if (raw_a > center_top) begin
      center_a = center_top[4:0];
    end else if (raw_a < center_bottom) begin
      center_a = center_bottom[4:0];
    end else begin
      center_a = raw_a[4:0];
    end
    if (raw_b > center_top) begin
      center_b = center_top[4:0];
    end else if (raw_b < center_bottom) begin
      center_b = center_bottom[4:0];
    end else begin
      center_b = raw_b[4:0];
    end
  end

  // index the center levels
  assign index_difference_a = center_top - {{3{center_a[4]}}, center_a};
  assign index_difference_b = center_top - {{3{center_b[4]}}, center_b};
  assign index_a = index_difference_a[4:1];
  assign index_b = index_difference_b[4:1];

  // find the opposite levels
  // Level p flips Gray bit p counted from the LSB, so the lane order does not depend on the
  // constellation. Levels with p at or above the bits per axis are unused.
  for (genvar p = 0; p < 4; p++) begin : opposite
    assign opposite_a[p] = opposite_index(index_a, p);
    assign opposite_b[p] = opposite_index(index_b, p);
    assign level_difference_a[p] = level_top - $signed({3'b000, opposite_a[p], 1'b0});
    assign level_difference_b[p] = level_top - $signed({3'b000, opposite_b[p], 1'b0});
  end

  // register the level stage
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= derotated_valid;
    end
  end

  clk_gate level_gate (
    .clk(clk),
    .enable(derotated_valid),
    .test_enable(scan_en),
    .gated_clk(level_clk)
  );

  always_ff @(posedge level_clk) begin
    level_channel <= derotated_channel;
    level_first <= derotated_first;
    level_last <= derotated_last;
    level_constellation <= derotated_constellation_copy[2];
    level_noise <= derotated_noise;
    level_yhat_i <= derotated_yhat_i;
    level_yhat_q <= derotated_yhat_q;
    level_gain_i <= derotated_gain_i;
    level_gain_q <= derotated_gain_q;
    level_center_gray_i <= index_a ^ {1'b0, index_a[3:1]};
    level_center_gray_q <= index_b ^ {1'b0, index_b[3:1]};
  end

  // gather the levels
  // Levels 0 and 1 are the center's I and Q levels, level 2+p is I level p and level 6+p Q level p.
  assign level_value[0] = center_a;
  assign level_value[1] = center_b;

  for (genvar p = 0; p < 4; p++) begin : gather
    assign level_value[2 + p] = level_difference_a[p][4:0];
    assign level_value[6 + p] = level_difference_b[p][4:0];
  end

  // duplicate the level registers, one copy per product
  // Levels are odd, so only bits 4:1 are stored.
  for (genvar level = 0; level < 10; level++) begin : level_register
    for (genvar copy = 0; copy < 3; copy++) begin : level_copy_register
      (* keep *) logic [3:0] level_reg;

      always_ff @(posedge level_clk) begin
        level_reg <= level_value[level][4:1];
      end

      assign level_copy[level][copy] = level_reg;
    end
  end

  // duplicate the rotation constants, one copy per level
  // Only the bits that differ between the four constants are stored. The fixed cosine bits form a
  // product of their own, and the fixed sine bits are all zero.
  for (genvar copy = 0; copy < 10; copy++) begin : rotation_copy
    for (genvar position = 0; position < 12; position++) begin : rotation_bit
      if (COSINE_VARYING[position]) begin : cosine_stored
        (* keep *) logic cosine_reg;

        always_ff @(posedge level_clk) begin
          cosine_reg <= derotated_cosine[position];
        end

        assign cosine[copy][position] = cosine_reg;
      end else begin : cosine_fixed
        assign cosine[copy][position] = 1'b0;
      end

      if (SINE_VARYING[position]) begin : sine_stored
        (* keep *) logic sine_reg;

        always_ff @(posedge level_clk) begin
          sine_reg <= derotated_sine[position];
        end

        assign sine[copy][position] = sine_reg;
      end else begin : sine_fixed
        assign sine[copy][position] = ROTATION_SINE[0][position];
      end
    end
  end

  // multiply the levels by the rotation constants
  for (genvar level = 0; level < 10; level++) begin : level_product
    logic signed [17:0] cosine_fixed;
    logic signed [17:0] cosine_varying;

    assign cosine_fixed = $signed({level_copy[level][0], 1'b1}) * $signed({1'b0, COSINE_FIXED});
    assign cosine_varying = $signed({level_copy[level][1], 1'b1}) * $signed({1'b0, cosine[level]});
    assign level_cosine[level] = cosine_fixed + cosine_varying;
    assign level_sine[level] = $signed({level_copy[level][2], 1'b1}) * $signed({1'b0, sine[level]});
  end

  // rotate the lane points
  // Lane 0 is the center, lane 1+p moves to I level p and lane 5+p to Q level p.
  assign sum_i[0] = level_cosine[0] - level_sine[1];
  assign sum_q[0] = level_sine[0] + level_cosine[1];

  for (genvar p = 0; p < 4; p++) begin : rotate
    assign sum_i[1 + p] = level_cosine[2 + p] - level_sine[1];
    assign sum_q[1 + p] = level_sine[2 + p] + level_cosine[1];
    assign sum_i[5 + p] = level_cosine[0] - level_sine[6 + p];
    assign sum_q[5 + p] = level_sine[0] + level_cosine[6 + p];
  end

  // register the lane stage
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= level_valid;
    end
  end

  clk_gate lane_gate (
    .clk(clk),
    .enable(level_valid),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_channel <= level_channel;
    lane_first <= level_first;
    lane_last <= level_last;
    lane_constellation <= level_constellation;
    lane_noise <= level_noise;
    lane_gain_i <= level_gain_i;
    lane_gain_q <= level_gain_q;
    lane_center_gray_i <= level_center_gray_i;
    lane_center_gray_q <= level_center_gray_q;
  end

  // round the lane points half up to the grid
  // Adding bit 5 after the shift equals adding 32 before it.
  for (genvar lane = 0; lane < 9; lane++) begin : lane_register
    always_ff @(posedge lane_clk) begin
      lane_point_i[lane] <= sum_i[lane][17:6] + 12'(sum_i[lane][5]);
      lane_point_q[lane] <= sum_q[lane][17:6] + 12'(sum_q[lane][5]);
    end
  end

  // duplicate the scaled components for lanes 0 to 4 and 5 to 8
  for (genvar copy = 0; copy < 2; copy++) begin : yhat_copy
    (* keep *) logic [12:0] yhat_i_reg;
    (* keep *) logic [12:0] yhat_q_reg;

    always_ff @(posedge lane_clk) begin
      yhat_i_reg <= level_yhat_i;
      yhat_q_reg <= level_yhat_q;
    end

    assign lane_yhat_i_copy[copy] = yhat_i_reg;
    assign lane_yhat_q_copy[copy] = yhat_q_reg;
  end

endmodule
