// Demapper bit minima of the other axis and the cost differences

module dm_bits (
  input  logic                    clk,
  input  logic                    rst_core_n,
  input  logic                    scan_en,
  input  logic                    center_valid,
  input  logic [3:0]              center_channel,
  input  logic                    center_first,
  input  logic                    center_last,
  input  logic [1:0]              center_constellation,
  input  logic                    center_columns_on_i,
  input  logic [1:0][4:1]         center_q_copy,
  input  logic [22:0]             center_cost,
  input  logic [1:0][12:0]        center_residual_copy,
  input  logic [7:0]              center_scale_mantissa,
  input  logic [4:0]              center_scale_exponent,
  input  logic [1:0][3:0][23:0]   sets_point_option,
  output logic                    option_valid,
  output logic [3:0]              option_channel,
  output logic                    option_first,
  output logic                    option_last,
  output logic [1:0]              option_constellation,
  output logic                    option_columns_on_i,
  output logic [3:0]              option_own,
  output logic [3:0][23:0]        option_above,
  output logic [7:0]              option_scale_mantissa,
  output logic [7:0][4:0]         option_shift_copy,
  output logic [7:0][1:0]         option_shift_extra
);

  `include "dm_tables.svh"

  logic                     option_clk;
  (* keep *) logic [7:0][4:0] option_shift_reg;
  (* keep *) logic [7:0][1:0] option_shift_extra_reg;

  assign option_shift_copy = option_shift_reg;
  assign option_shift_extra = option_shift_extra_reg;

  // take the lesser of two costs
  function automatic logic [23:0] lesser(input logic [23:0] first, input logic [23:0] second);
    lesser = ($signed(first) <= $signed(second)) ? first : second;
  endfunction

  // register the stage valid
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      option_valid <= 1'b0;
    end else begin
      option_valid <= center_valid;
    end
  end

  clk_gate option_gate (
    .clk(clk),
    .enable(center_valid),
    .test_enable(scan_en),
    .gated_clk(option_clk)
  );


  always_ff @(posedge option_clk) begin
    option_channel <= center_channel;
    option_first <= center_first;
    option_last <= center_last;
    option_constellation <= center_constellation;
    option_columns_on_i <= center_columns_on_i;
    option_scale_mantissa <= center_scale_mantissa;
    option_shift_reg <= {8{5'd19 - center_scale_exponent}};
    option_shift_extra_reg <= {8{2'(5'd19 - center_scale_exponent)}};
  end

  // gather the points of the other value of each bit of the other axis
  // The center column moves to the nearest level of the other value, whose half step is at most 2^(3-k).
  // The points of the edge columns and of the other half's best column come chosen.
  for (genvar k = 0; k < 4; k++) begin : other_axis_bit
    localparam int STEP_BITS = 5 - k;

    logic                          own;
    logic signed [STEP_BITS - 1:0] half_step;
    logic signed [14:0]            gap;
    logic signed [17:0]            product;
    logic [23:0]                   other;
    logic signed [24:0]            other_above;
    logic [23:0]                   move;

    assign own = LEVEL_BIT[center_constellation][k][center_q_copy[k / 2]];

    // form the move 4 h (h 2^9 - r) of the center column
    assign half_step = STEP_BITS'($signed(OPPOSITE_STEP[center_constellation][k][center_q_copy[k / 2]]));
    assign gap = ($signed(15'(half_step)) <<< 9) - $signed(15'($signed(center_residual_copy[k / 2])));
    assign product = $signed(18'(half_step)) * $signed(18'(gap));

    // keep the options as costs above the center's, which none is below
    assign other = lesser(sets_point_option[0][k], sets_point_option[1][k]);
    assign other_above = 25'($signed(other)) - 25'($signed(center_cost));

    // keep the least of the center column's move and the other options
    assign move = {4'd0, product[17:0], 2'b00};

    always_ff @(posedge option_clk) begin
      option_own[k] <= own;
      option_above[k] <= (move <= other_above[23:0]) ? move : other_above[23:0];
    end
  end

endmodule
