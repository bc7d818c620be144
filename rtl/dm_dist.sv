// Demapper lane distances

module dm_dist (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic             lane_valid,
  input  logic [3:0]       lane_channel,
  input  logic             lane_first,
  input  logic             lane_last,
  input  logic [1:0]       lane_constellation,
  input  logic [7:0]       lane_noise,
  input  logic [1:0][12:0] lane_yhat_i_copy,
  input  logic [1:0][12:0] lane_yhat_q_copy,
  input  logic [11:0]      lane_gain_i,
  input  logic [11:0]      lane_gain_q,
  input  logic [3:0]       lane_center_gray_i,
  input  logic [3:0]       lane_center_gray_q,
  input  logic [8:0][11:0] lane_point_i,
  input  logic [8:0][11:0] lane_point_q,
  output logic             distance_valid,
  output logic [3:0]       distance_channel,
  output logic             distance_first,
  output logic             distance_last,
  output logic [1:0]       distance_constellation,
  output logic [7:0]       distance_noise,
  output logic [8:0][19:0] distance_i,
  output logic [8:0][19:0] distance_q,
  output logic [3:0]       distance_center_gray_i,
  output logic [3:0]       distance_center_gray_q,
  output logic [3:1]       distance_level_active_i,
  output logic [3:1]       distance_level_active_q
);

  logic                  error_valid;
  logic                  error_clk;
  logic [3:0]            error_channel;
  logic                  error_first;
  logic                  error_last;
  logic [1:0]            error_constellation;
  logic [7:0]            error_noise;
  logic [11:0]           error_gain_i;
  logic [11:0]           error_gain_q;
  logic [3:0]            error_center_gray_i;
  logic [3:0]            error_center_gray_q;
  logic [8:0][10:0]      error_i;
  logic [8:0][10:0]      error_q;
  logic                  square_valid;
  logic                  square_clk;
  logic [3:0]            square_channel;
  logic                  square_first;
  logic                  square_last;
  logic [1:0]            square_constellation;
  logic [7:0]            square_noise;
  logic [3:0]            square_center_gray_i;
  logic [3:0]            square_center_gray_q;
  logic [8:0][16:0]      square_i;
  logic [8:0][16:0]      square_q;
  logic [8:0][11:0]      square_gain_i_copy;
  logic [8:0][11:0]      square_gain_q_copy;
  logic [3:1]            level_active;
  (* keep *) logic [3:1] level_active_i_reg;
  (* keep *) logic [3:1] level_active_q_reg;
  logic                  distance_clk;

  // register the error stage control
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= lane_valid;
    end
  end

  clk_gate error_gate (
    .clk(clk),
    .enable(lane_valid),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_channel <= lane_channel;
    error_first <= lane_first;
    error_last <= lane_last;
    error_constellation <= lane_constellation;
    error_noise <= lane_noise;
    error_gain_i <= lane_gain_i;
    error_gain_q <= lane_gain_q;
    error_center_gray_i <= lane_center_gray_i;
    error_center_gray_q <= lane_center_gray_q;
  end

  // subtract the lane points, round to a quarter and saturate to 11 bits
  for (genvar lane = 0; lane < 9; lane++) begin : error_lane
    logic [12:0]        yhat_i;
    logic [12:0]        yhat_q;
    logic signed [13:0] difference_i;
    logic signed [13:0] difference_q;
    logic signed [13:0] rounded_i;
    logic signed [13:0] rounded_q;
    logic               overflow_i;
    logic               overflow_q;

    assign yhat_i = lane_yhat_i_copy[lane / 5];
    assign yhat_q = lane_yhat_q_copy[lane / 5];
    assign difference_i = {yhat_i[12], yhat_i} - {{2{lane_point_i[lane][11]}}, lane_point_i[lane]} + 14'sd2;
    assign difference_q = {yhat_q[12], yhat_q} - {{2{lane_point_q[lane][11]}}, lane_point_q[lane]} + 14'sd2;
    assign rounded_i = difference_i >>> 2;
    assign rounded_q = difference_q >>> 2;
    assign overflow_i = rounded_i[13:10] != {4{rounded_i[13]}};
    assign overflow_q = rounded_q[13:10] != {4{rounded_q[13]}};

    always_ff @(posedge error_clk) begin
      error_i[lane] <= overflow_i ? {rounded_i[13], {10{~rounded_i[13]}}} : rounded_i[10:0];
      error_q[lane] <= overflow_q ? {rounded_q[13], {10{~rounded_q[13]}}} : rounded_q[10:0];
    end
  end

  // register the square stage control
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= error_valid;
    end
  end

  clk_gate square_gate (
    .clk(clk),
    .enable(error_valid),
    .test_enable(scan_en),
    .gated_clk(square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_channel <= error_channel;
    square_first <= error_first;
    square_last <= error_last;
    square_constellation <= error_constellation;
    square_noise <= error_noise;
    square_center_gray_i <= error_center_gray_i;
    square_center_gray_q <= error_center_gray_q;
  end

  // square the errors and round to 1/16
  for (genvar lane = 0; lane < 9; lane++) begin : square_lane
    logic [21:0]            full_square_i;
    logic [21:0]            full_square_q;
    (* keep *) logic [11:0] gain_i_reg;
    (* keep *) logic [11:0] gain_q_reg;

    assign full_square_i = $signed(error_i[lane]) * $signed(error_i[lane]);
    assign full_square_q = $signed(error_q[lane]) * $signed(error_q[lane]);

    always_ff @(posedge square_clk) begin
      square_i[lane] <= full_square_i[20:4] + 17'(full_square_i[3]);
      square_q[lane] <= full_square_q[20:4] + 17'(full_square_q[3]);
    end

    // duplicate the gains, one copy per lane
    always_ff @(posedge square_clk) begin
      gain_i_reg <= error_gain_i;
      gain_q_reg <= error_gain_q;
    end

    assign square_gain_i_copy[lane] = gain_i_reg;
    assign square_gain_q_copy[lane] = gain_q_reg;
  end

  // register the distance stage control
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= square_valid;
    end
  end

  clk_gate distance_gate (
    .clk(clk),
    .enable(square_valid),
    .test_enable(scan_en),
    .gated_clk(distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    distance_channel <= square_channel;
    distance_first <= square_first;
    distance_last <= square_last;
    distance_constellation <= square_constellation;
    distance_noise <= square_noise;
    distance_center_gray_i <= square_center_gray_i;
    distance_center_gray_q <= square_center_gray_q;
  end

  // mark the levels in use, once per axis
  assign level_active = {square_constellation == 2'd3, square_constellation >= 2'd2, square_constellation >= 2'd1};

  always_ff @(posedge distance_clk) begin
    level_active_i_reg <= level_active;
    level_active_q_reg <= level_active;
  end

  assign distance_level_active_i = level_active_i_reg;
  assign distance_level_active_q = level_active_q_reg;

  // weight the squares by the component gains
  for (genvar lane = 0; lane < 9; lane++) begin : weight_lane
    logic [28:0] weighted_i;
    logic [28:0] weighted_q;

    assign weighted_i = square_i[lane] * square_gain_i_copy[lane] + 29'd128;
    assign weighted_q = square_q[lane] * square_gain_q_copy[lane] + 29'd128;

    always_ff @(posedge distance_clk) begin
      distance_i[lane] <= weighted_i[27:8];
      distance_q[lane] <= weighted_q[27:8];
    end
  end

endmodule
