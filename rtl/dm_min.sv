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
  input  logic [3:0][9:0]  value_i,
  input  logic [3:0][9:0]  value_q,
  output logic             order_valid,
  output logic [3:0]       order_channel,
  output logic             order_first,
  output logic             order_last,
  output logic [3:0][1:0]  order_constellation_copy,
  output logic [8:0][9:0]  order_value,
  output logic [8:0][8:0]  order_before,
  output logic [1:0][3:1]  order_active_i,
  output logic [1:0][3:1]  order_active_q,
  output logic [1:0][3:0]  order_gray_i,
  output logic [1:0][3:0]  order_gray_q
);

  logic [8:0][9:0]  value;
  logic             order_clk;

  // gather the lane values
  // The center's metric change is 0, lane 1+p is I lane p and lane 5+p is Q lane p.
  assign value[0] = '0;

  for (genvar p = 0; p < 4; p++) begin : gather
    assign value[1 + p] = value_i[p];
    assign value[5 + p] = value_q[p];
  end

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

  // keep the lane flags and the center's labels in two copies, from which the LLR stage sorts the lanes into
  // the bit sets
  // The flags' copies serve the bit sets of one axis each, the labels' copies the sets of ones and of zeros.
  for (genvar copy = 0; copy < 2; copy++) begin : flag_copy
    (* keep *) logic [3:1] active_i_reg;
    (* keep *) logic [3:1] active_q_reg;
    (* keep *) logic [3:0] gray_i_reg;
    (* keep *) logic [3:0] gray_q_reg;

    always_ff @(posedge order_clk) begin
      active_i_reg <= value_active_i;
      active_q_reg <= value_active_q;
      gray_i_reg <= value_gray_i;
      gray_q_reg <= value_gray_q;
    end

    assign order_active_i[copy] = active_i_reg;
    assign order_active_q[copy] = active_q_reg;
    assign order_gray_i[copy] = gray_i_reg;
    assign order_gray_q[copy] = gray_q_reg;
  end

endmodule
