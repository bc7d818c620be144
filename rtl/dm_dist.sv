// Demapper lane metrics

module dm_dist (
  input  logic                 clk,
  input  logic                 rst_core_n,
  input  logic                 scan_en,
  input  logic                 lane_valid,
  input  logic [3:0]           lane_channel,
  input  logic                 lane_first,
  input  logic                 lane_last,
  input  logic [1:0]           lane_constellation,
  input  logic [3:1]           lane_active,
  input  logic [3:0]           lane_gray_i,
  input  logic [3:0]           lane_gray_q,
  input  logic [1:0][3:0][4:0] lane_step_i_copy,
  input  logic [1:0][3:0][4:0] lane_step_q_copy,
  input  logic [1:0][15:0]     lane_weight_aa_copy,
  input  logic [1:0][15:0]     lane_weight_bb_copy,
  input  logic [22:0]          lane_slope_a,
  input  logic [22:0]          lane_slope_b,
  output logic                 value_valid,
  output logic [3:0]           value_channel,
  output logic                 value_first,
  output logic                 value_last,
  output logic [1:0]           value_constellation,
  output logic [3:1]           value_active_i,
  output logic [3:1]           value_active_q,
  output logic [3:0]           value_gray_i,
  output logic [3:0]           value_gray_q,
  output logic [3:0][9:0]      value_i,
  output logic [3:0][9:0]      value_q
);

  logic                  inner_valid;
  logic                  inner_clk;
  logic [3:0]            inner_channel;
  logic                  inner_first;
  logic                  inner_last;
  logic [1:0]            inner_constellation;
  logic [3:1]            inner_active;
  logic [3:0]            inner_gray_i;
  logic [3:0]            inner_gray_q;
  logic [2:0][3:0][4:0]  inner_step_i_copy;
  logic [2:0][3:0][4:0]  inner_step_q_copy;
  logic [3:0][18:0]      inner_i;
  logic [3:0][18:0]      inner_q;
  logic                  value_clk;
  (* keep *) logic [3:1] active_i_reg;
  (* keep *) logic [3:1] active_q_reg;

  // register the inner stage control
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      inner_valid <= 1'b0;
    end else begin
      inner_valid <= lane_valid;
    end
  end

  clk_gate inner_gate (
    .clk(clk),
    .enable(lane_valid),
    .test_enable(scan_en),
    .gated_clk(inner_clk)
  );

  always_ff @(posedge inner_clk) begin
    inner_channel <= lane_channel;
    inner_first <= lane_first;
    inner_last <= lane_last;
    inner_constellation <= lane_constellation;
    inner_active <= lane_active;
    inner_gray_i <= lane_gray_i;
    inner_gray_q <= lane_gray_q;
  end

  // form the inner term of every lane and saturate it to 19 bits
  // With the half step h = delta / 2, inner = sat19(delta A' - 2 P') = sat19(2 (h A' - P')), and 2 s fits
  // 19 bits exactly when s fits 18. Lane p of I uses A'_aa and P'_a, lane p of Q A'_bb and P'_b. Lane
  // p's half step lies in -2^p to 2^p, so its p+2 low bits carry it and the upper port bits repeat the
  // sign. The product is formed in two halves of the weight, each with its own copy of the half step.
  for (genvar p = 0; p < 4; p++) begin : inner_lane
    logic signed [p + 1:0] step_low_i;
    logic signed [p + 1:0] step_low_q;
    logic signed [p + 1:0] step_high_i;
    logic signed [p + 1:0] step_high_q;
    logic [15:0]           weight_i;
    logic [15:0]           weight_q;
    logic signed [23:0]    product_low_i;
    logic signed [23:0]    product_low_q;
    logic signed [23:0]    product_high_i;
    logic signed [23:0]    product_high_q;
    logic signed [23:0]    sum_i;
    logic signed [23:0]    sum_q;
    logic                  overflow_i;
    logic                  overflow_q;

    assign step_low_i = lane_step_i_copy[0][p][p + 1:0];
    assign step_low_q = lane_step_q_copy[0][p][p + 1:0];
    assign step_high_i = lane_step_i_copy[1][p][p + 1:0];
    assign step_high_q = lane_step_q_copy[1][p][p + 1:0];
    assign weight_i = lane_weight_aa_copy[p / 2];
    assign weight_q = lane_weight_bb_copy[p / 2];
    assign product_low_i = step_low_i * $signed({1'b0, weight_i[7:0]});
    assign product_low_q = step_low_q * $signed({1'b0, weight_q[7:0]});
    assign product_high_i = step_high_i * $signed({1'b0, weight_i[15:8]});
    assign product_high_q = step_high_q * $signed({1'b0, weight_q[15:8]});
    assign sum_i = product_low_i + (product_high_i <<< 8) - $signed({lane_slope_a[22], lane_slope_a});
    assign sum_q = product_low_q + (product_high_q <<< 8) - $signed({lane_slope_b[22], lane_slope_b});
    assign overflow_i = sum_i[23:17] != {7{sum_i[23]}};
    assign overflow_q = sum_q[23:17] != {7{sum_q[23]}};

    always_ff @(posedge inner_clk) begin
      inner_i[p] <= overflow_i ? {sum_i[23], {18{~sum_i[23]}}} : {sum_i[17:0], 1'b0};
      inner_q[p] <= overflow_q ? {sum_q[23], {18{~sum_q[23]}}} : {sum_q[17:0], 1'b0};
    end
  end

  // keep the half steps for the value stage, one copy per third of the inner term
  for (genvar copy = 0; copy < 3; copy++) begin : step_copy
    for (genvar p = 0; p < 4; p++) begin : step_lane
      (* keep *) logic [p + 1:0] step_i_reg;
      (* keep *) logic [p + 1:0] step_q_reg;

      always_ff @(posedge inner_clk) begin
        step_i_reg <= lane_step_i_copy[copy % 2][p][p + 1:0];
        step_q_reg <= lane_step_q_copy[copy % 2][p][p + 1:0];
      end

      assign inner_step_i_copy[copy][p] = 5'($signed(step_i_reg));
      assign inner_step_q_copy[copy][p] = 5'($signed(step_q_reg));
    end
  end

  // register the value stage control
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= inner_valid;
    end
  end

  clk_gate value_gate (
    .clk(clk),
    .enable(inner_valid),
    .test_enable(scan_en),
    .gated_clk(value_clk)
  );

  always_ff @(posedge value_clk) begin
    value_channel <= inner_channel;
    value_first <= inner_first;
    value_last <= inner_last;
    value_constellation <= inner_constellation;
    value_gray_i <= inner_gray_i;
    value_gray_q <= inner_gray_q;
  end

  // duplicate the lane flags, one copy per axis
  always_ff @(posedge value_clk) begin
    active_i_reg <= inner_active;
    active_q_reg <= inner_active;
  end

  assign value_active_i = active_i_reg;
  assign value_active_q = active_q_reg;

  // form the metric change of every lane, rounded at 2^7 and saturated to 10 bits
  // T = sat10((delta inner + 2^6) >>> 7) = sat10((r + 2^5) >>> 6) with r = h inner. With |h| at most 8 and
  // |inner| at most 2^18, r fits 23 bits. Lane p's half step is carried by its p+2 low bits. The product
  // is formed in three parts of the inner term, each with its own copy of the half step.
  for (genvar p = 0; p < 4; p++) begin : value_lane
    logic signed [p + 1:0] step_low_i;
    logic signed [p + 1:0] step_low_q;
    logic signed [p + 1:0] step_mid_i;
    logic signed [p + 1:0] step_mid_q;
    logic signed [p + 1:0] step_high_i;
    logic signed [p + 1:0] step_high_q;
    logic signed [22:0]    product_low_i;
    logic signed [22:0]    product_low_q;
    logic signed [22:0]    product_mid_i;
    logic signed [22:0]    product_mid_q;
    logic signed [22:0]    product_high_i;
    logic signed [22:0]    product_high_q;
    logic signed [22:0]    product_i;
    logic signed [22:0]    product_q;
    logic signed [22:0]    rounded_i;
    logic signed [22:0]    rounded_q;
    logic                  overflow_i;
    logic                  overflow_q;

    assign step_low_i = inner_step_i_copy[0][p][p + 1:0];
    assign step_low_q = inner_step_q_copy[0][p][p + 1:0];
    assign step_mid_i = inner_step_i_copy[1][p][p + 1:0];
    assign step_mid_q = inner_step_q_copy[1][p][p + 1:0];
    assign step_high_i = inner_step_i_copy[2][p][p + 1:0];
    assign step_high_q = inner_step_q_copy[2][p][p + 1:0];
    assign product_low_i = step_low_i * $signed({1'b0, inner_i[p][6:0]});
    assign product_low_q = step_low_q * $signed({1'b0, inner_q[p][6:0]});
    assign product_mid_i = step_mid_i * $signed({1'b0, inner_i[p][12:7]});
    assign product_mid_q = step_mid_q * $signed({1'b0, inner_q[p][12:7]});
    assign product_high_i = step_high_i * $signed(inner_i[p][18:13]);
    assign product_high_q = step_high_q * $signed(inner_q[p][18:13]);
    assign product_i = product_low_i + (product_mid_i <<< 7) + (product_high_i <<< 13);
    assign product_q = product_low_q + (product_mid_q <<< 7) + (product_high_q <<< 13);
    assign rounded_i = product_i + 23'sd32;
    assign rounded_q = product_q + 23'sd32;
    assign overflow_i = rounded_i[22:15] != {8{rounded_i[22]}};
    assign overflow_q = rounded_q[22:15] != {8{rounded_q[22]}};

    always_ff @(posedge value_clk) begin
      value_i[p] <= overflow_i ? {rounded_i[22], {9{~rounded_i[22]}}} : rounded_i[15:6];
      value_q[p] <= overflow_q ? {rounded_q[22], {9{~rounded_q[22]}}} : rounded_q[15:6];
    end
  end

endmodule
