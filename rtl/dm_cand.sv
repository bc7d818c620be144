// Demapper candidate lanes

module dm_cand (
  input  logic                 clk,
  input  logic                 rst_core_n,
  input  logic                 scan_en,
  input  logic                 center_valid,
  input  logic [3:0]           center_channel,
  input  logic                 center_first,
  input  logic                 center_last,
  input  logic [1:0]           center_constellation,
  input  logic [4:0][4:0]      center_a_copy,
  input  logic [4:0][4:0]      center_b_copy,
  input  logic [15:0]          center_weight_aa,
  input  logic [15:0]          center_weight_bb,
  input  logic [15:0]          center_weight_ab,
  input  logic [20:0]          center_filter_a,
  input  logic [20:0]          center_filter_b,
  output logic                 lane_valid,
  output logic [3:0]           lane_channel,
  output logic                 lane_first,
  output logic                 lane_last,
  output logic [1:0]           lane_constellation,
  output logic [3:1]           lane_active,
  output logic [3:0]           lane_gray_i,
  output logic [3:0]           lane_gray_q,
  output logic [1:0][3:0][4:0] lane_step_i_copy,
  output logic [1:0][3:0][4:0] lane_step_q_copy,
  output logic [1:0][15:0]     lane_weight_aa_copy,
  output logic [1:0][15:0]     lane_weight_bb_copy,
  output logic [22:0]          lane_slope_a,
  output logic [22:0]          lane_slope_b
);

  logic [3:0]         index_offset;
  logic [3:0]         index_a;
  logic [3:0]         index_b;
  logic [3:0][4:0]    step_a;
  logic [3:0][4:0]    step_b;
  logic signed [22:0] filter_a;
  logic signed [22:0] filter_b;
  logic signed [22:0] product_a_aa;
  logic signed [22:0] product_b_ab;
  logic signed [22:0] product_a_ab;
  logic signed [22:0] product_b_bb;
  logic signed [22:0] slope_a;
  logic signed [22:0] slope_b;
  logic               lane_clk;

  // half step to the nearest index whose Gray bit differs
  // The nearest index whose Gray bit p differs from index j's keeps the bits above p, inverts bit p
  // and fills the bits below it with the old bit p. Its level lies 2 (j - that index) above the center
  // level, so the lane step delta is twice the value returned here: the low bits plus 1 when bit p is
  // 1, and the low bits minus 2^p when it is 0. The half step lies in -8 to -1 or 1 to 8.
  function automatic logic [4:0] half_step(input logic [3:0] index, input int position);
    logic [4:0] low;
    low = {1'b0, index & ((4'd1 << position) - 4'd1)};
    if (index[position]) begin
      half_step = low + 5'd1;
    end else begin
      half_step = low - (5'd1 << position);
    end
  endfunction

  // index the center levels
  // A level a = 2u + 1 has the index j = (L-1-a)/2 = L/2 - 1 - u, which is ~u + 2^m in four bits.
  assign index_offset = 4'd1 << center_constellation;
  assign index_a = ~center_a_copy[0][4:1] + index_offset;
  assign index_b = ~center_b_copy[0][4:1] + index_offset;

  // find the steps to the opposite levels
  // Lane p of an axis flips Gray bit p counted from the LSB, so the lane order does not depend on the
  // constellation. Lanes with p at or above the bits per axis are inactive.
  for (genvar p = 0; p < 4; p++) begin : opposite
    assign step_a[p] = half_step(index_a, p);
    assign step_b[p] = half_step(index_b, p);
  end

  // form the gradient at the center
  // P'_a = Y'_a - a0 A'_aa - b0 A'_ab and P'_b = Y'_b - a0 A'_ab - b0 A'_bb, in full precision.
  assign filter_a = {{2{center_filter_a[20]}}, center_filter_a};
  assign filter_b = {{2{center_filter_b[20]}}, center_filter_b};
  // Each product is formed in two halves of the weight, each half with its own copy of the level, so that
  // no level register feeds more than 24 loads.
  assign product_a_aa = 23'($signed(center_a_copy[3]) * $signed({1'b0, center_weight_aa[7:0]}))
                      + (23'($signed(center_a_copy[4]) * $signed({1'b0, center_weight_aa[15:8]})) <<< 8);
  assign product_b_ab = 23'($signed(center_b_copy[1]) * $signed({1'b0, center_weight_ab[7:0]}))
                      + (23'($signed(center_b_copy[2]) * $signed(center_weight_ab[15:8])) <<< 8);
  assign product_a_ab = 23'($signed(center_a_copy[1]) * $signed({1'b0, center_weight_ab[7:0]}))
                      + (23'($signed(center_a_copy[2]) * $signed(center_weight_ab[15:8])) <<< 8);
  assign product_b_bb = 23'($signed(center_b_copy[3]) * $signed({1'b0, center_weight_bb[7:0]}))
                      + (23'($signed(center_b_copy[4]) * $signed({1'b0, center_weight_bb[15:8]})) <<< 8);
  assign slope_a = filter_a - product_a_aa - product_b_ab;
  assign slope_b = filter_b - product_a_ab - product_b_bb;

  // register the lane stage
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= center_valid;
    end
  end

  clk_gate lane_gate (
    .clk(clk),
    .enable(center_valid),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_channel <= center_channel;
    lane_first <= center_first;
    lane_last <= center_last;
    lane_constellation <= center_constellation;
    lane_active <= {center_constellation == 2'd3, center_constellation >= 2'd2, center_constellation >= 2'd1};
    lane_gray_i <= index_a ^ {1'b0, index_a[3:1]};
    lane_gray_q <= index_b ^ {1'b0, index_b[3:1]};
    lane_slope_a <= slope_a;
    lane_slope_b <= slope_b;
  end

  // duplicate the half steps, one copy per half of the weight
  // Lane p's half step lies in -2^p to 2^p, so only its p+2 low bits are stored and the upper bits of
  // the port repeat the sign.
  for (genvar copy = 0; copy < 2; copy++) begin : step_copy
    for (genvar p = 0; p < 4; p++) begin : step_lane
      (* keep *) logic [p + 1:0] step_i_reg;
      (* keep *) logic [p + 1:0] step_q_reg;

      always_ff @(posedge lane_clk) begin
        step_i_reg <= step_a[p][p + 1:0];
        step_q_reg <= step_b[p][p + 1:0];
      end

      assign lane_step_i_copy[copy][p] = 5'($signed(step_i_reg));
      assign lane_step_q_copy[copy][p] = 5'($signed(step_q_reg));
    end
  end

  // duplicate the diagonal weights, one copy per two lanes
  for (genvar copy = 0; copy < 2; copy++) begin : weight_copy
    (* keep *) logic [15:0] weight_aa_reg;
    (* keep *) logic [15:0] weight_bb_reg;

    always_ff @(posedge lane_clk) begin
      weight_aa_reg <= center_weight_aa;
      weight_bb_reg <= center_weight_bb;
    end

    assign lane_weight_aa_copy[copy] = weight_aa_reg;
    assign lane_weight_bb_copy[copy] = weight_bb_reg;
  end

endmodule
