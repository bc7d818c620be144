// Demapper equalization and de-rotation

module dm_center (
  input  logic            clk,
  input  logic            rst_core_n,
  input  logic            scan_en,
  input  logic            symbol_valid,
  input  logic [3:0]      symbol_channel,
  input  logic            symbol_first,
  input  logic            symbol_last,
  input  logic [5:0][1:0] symbol_constellation_copy,
  input  logic [7:0]      symbol_noise,
  input  logic [13:0]     symbol_i,
  input  logic [13:0]     symbol_q,
  input  logic [11:0]     symbol_gain_i,
  input  logic [11:0]     symbol_gain_q,
  output logic            derotated_valid,
  output logic [3:0]      derotated_channel,
  output logic            derotated_first,
  output logic            derotated_last,
  output logic [2:0][1:0] derotated_constellation_copy,
  output logic [7:0]      derotated_noise,
  output logic [6:0]      derotated_u_coarse,
  output logic [6:0]      derotated_v_coarse,
  output logic [12:0]     derotated_yhat_i,
  output logic [12:0]     derotated_yhat_q,
  output logic [11:0]     derotated_gain_i,
  output logic [11:0]     derotated_gain_q,
  output logic [11:0]     derotated_cosine,
  output logic [11:0]     derotated_sine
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

  logic [1:0][13:0]      symbol_y;
  logic [1:0][11:0]      symbol_gain;
  logic                  weight_valid;
  logic                  weight_clk;
  logic [3:0]            weight_channel;
  logic                  weight_first;
  logic                  weight_last;
  logic [1:0]            weight_constellation;
  logic [7:0]            weight_noise;
  logic                  product_valid;
  logic                  product_clk;
  logic [3:0]            product_channel;
  logic                  product_first;
  logic                  product_last;
  logic [1:0]            product_constellation;
  logic [7:0]            product_noise;
  logic                  scaled_valid;
  logic                  scaled_clk;
  logic [3:0]            scaled_channel;
  logic                  scaled_first;
  logic                  scaled_last;
  logic [1:0]            scaled_constellation;
  logic [7:0]            scaled_noise;
  logic [1:0][2:0][12:0] scaled_yhat_copy;
  logic [1:0][11:0]      scaled_gain;
  logic [1:0][11:0]      scaled_cosine_copy;
  logic [1:0][11:0]      scaled_sine_copy;
  logic signed [25:0]    product_u_cosine_fixed;
  logic signed [25:0]    product_u_cosine;
  logic signed [25:0]    product_u_sine;
  logic signed [25:0]    product_v_cosine_fixed;
  logic signed [25:0]    product_v_cosine;
  logic signed [25:0]    product_v_sine;
  logic signed [25:0]    sum_u;
  logic signed [25:0]    sum_v;
  logic [13:0]           u;
  logic [13:0]           v;
  logic                  derotated_clk;

  // gather the components, I first
  assign symbol_y[0] = symbol_i;
  assign symbol_y[1] = symbol_q;
  assign symbol_gain[0] = symbol_gain_i;
  assign symbol_gain[1] = symbol_gain_q;

  // register the stage valids
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      weight_valid <= 1'b0;
      product_valid <= 1'b0;
      scaled_valid <= 1'b0;
      derotated_valid <= 1'b0;
    end else begin
      weight_valid <= symbol_valid;
      product_valid <= weight_valid;
      scaled_valid <= product_valid;
      derotated_valid <= scaled_valid;
    end
  end

  // gate the stage registers
  clk_gate weight_gate (
    .clk(clk),
    .enable(symbol_valid),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  clk_gate product_gate (
    .clk(clk),
    .enable(weight_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  clk_gate scaled_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clk(scaled_clk)
  );

  clk_gate derotated_gate (
    .clk(clk),
    .enable(scaled_valid),
    .test_enable(scan_en),
    .gated_clk(derotated_clk)
  );

  // pass the symbol fields along
  always_ff @(posedge weight_clk) begin
    weight_channel <= symbol_channel;
    weight_first <= symbol_first;
    weight_last <= symbol_last;
    weight_constellation <= symbol_constellation_copy[0];
    weight_noise <= symbol_noise;
  end

  always_ff @(posedge product_clk) begin
    product_channel <= weight_channel;
    product_first <= weight_first;
    product_last <= weight_last;
    product_constellation <= weight_constellation;
    product_noise <= weight_noise;
  end

  always_ff @(posedge scaled_clk) begin
    scaled_channel <= product_channel;
    scaled_first <= product_first;
    scaled_last <= product_last;
    scaled_constellation <= product_constellation;
    scaled_noise <= product_noise;
  end

  // equalize each component
  for (genvar axis = 0; axis < 2; axis++) begin : component
    logic [3:0]             leading;
    logic [11:0]            normalized;
    logic [14:0]            table_high;
    logic [14:0]            table_middle;
    logic [14:0]            table_low;
    logic [13:0]            weight_y;
    (* keep *) logic [14:0] weight_w;
    (* keep *) logic [14:0] weight_w_sign;
    logic [11:0]            weight_round;
    logic [10:0]            weight_limit;
    logic [11:0]            weight_gain;
    logic [28:0]            magnitude;
    logic [28:0]            correction;
    logic [28:0]            product;
    logic [11:0]            product_round;
    logic [10:0]            product_limit;
    logic [11:0]            product_gain;
    logic [28:0]            sum;
    logic [12:0]            window;
    logic                   overflow;
    logic [12:0]            yhat;

    // find the leading one of the gain
    // A zero gain is taken as 1, which gives the same table index and shift.
    always_comb begin
      leading = 4'd0;
      for (int position = 1; position < 12; position++) begin
        if (symbol_gain[axis][position]) begin
          leading = 4'(position);
        end
      end
    end

    // normalize the gain and read the table in three slices
    assign normalized = symbol_gain[axis] << (4'd11 - leading);
    assign table_high = RECIP_WEIGHT[symbol_constellation_copy[3 * axis]][normalized[10:5]];
    assign table_middle = RECIP_WEIGHT[symbol_constellation_copy[3 * axis + 1]][normalized[10:5]];
    assign table_low = RECIP_WEIGHT[symbol_constellation_copy[3 * axis + 2]][normalized[10:5]];

    // register the table word and the shift
    // The shift s is 5 + leading. The rounding bit 2^(s-1) and the overflow limit (bits s+12 and up of
    // the sum must equal its sign) are decoded here, ahead of their use.
    always_ff @(posedge weight_clk) begin
      weight_y <= symbol_y[axis];
      weight_w <= {table_high[14:9], table_middle[8:4], table_low[3:0]};
      weight_w_sign <= {table_high[14:9], table_middle[8:4], table_low[3:0]};
      weight_round <= 12'd1 << leading;
      weight_limit <= 11'h7ff << leading;
      weight_gain <= symbol_gain[axis];
    end

    // multiply by the reciprocal
    // The sign of y is applied as a subtraction, so that its register bit drives one row and not every
    // row of the product. A copy of the table word feeds that row.
    assign magnitude = weight_y[12:0] * weight_w;
    assign correction = weight_y[13] ? {14'd0, weight_w_sign} : '0;

    always_ff @(posedge product_clk) begin
      product <= magnitude - (correction << 13);
      product_round <= weight_round;
      product_limit <= weight_limit;
      product_gain <= weight_gain;
    end

    // round half up at the shift
    assign sum = product + ({17'd0, product_round} << 4);

    // select the 13 result bits at the shift
    // The rounding bit is one-hot at the leading-one position, so it also selects the result bits.
    always_comb begin
      window = '0;
      for (int position = 0; position < 12; position++) begin
        window = window | ({13{product_round[position]}} & sum[position + 5 +: 13]);
      end
    end

    // saturate to 13 bits
    assign overflow = |((sum[27:17] ^ {11{sum[28]}}) & product_limit);
    assign yhat = overflow ? {sum[28], {12{~sum[28]}}} : window;

    // duplicate the scaled component, one copy per product
    for (genvar copy = 0; copy < 3; copy++) begin : yhat_copy
      (* keep *) logic [12:0] yhat_reg;

      always_ff @(posedge scaled_clk) begin
        yhat_reg <= yhat;
      end

      assign scaled_yhat_copy[axis][copy] = yhat_reg;
    end

    always_ff @(posedge scaled_clk) begin
      scaled_gain[axis] <= product_gain;
    end
  end

  // register the rotation constants for u and for v
  // Only the bits that differ between the four constants are stored. The fixed cosine bits form a
  // product of their own, and the fixed sine bits are all zero.
  for (genvar copy = 0; copy < 2; copy++) begin : rotation_copy
    for (genvar position = 0; position < 12; position++) begin : rotation_bit
      if (COSINE_VARYING[position]) begin : cosine_stored
        (* keep *) logic cosine_reg;

        always_ff @(posedge scaled_clk) begin
          cosine_reg <= ROTATION_COSINE[product_constellation][position];
        end

        assign scaled_cosine_copy[copy][position] = cosine_reg;
      end else begin : cosine_fixed
        assign scaled_cosine_copy[copy][position] = 1'b0;
      end

      if (SINE_VARYING[position]) begin : sine_stored
        (* keep *) logic sine_reg;

        always_ff @(posedge scaled_clk) begin
          sine_reg <= ROTATION_SINE[product_constellation][position];
        end

        assign scaled_sine_copy[copy][position] = sine_reg;
      end else begin : sine_fixed
        assign scaled_sine_copy[copy][position] = ROTATION_SINE[0][position];
      end
    end
  end

  // de-rotate
  assign product_u_cosine_fixed = $signed(scaled_yhat_copy[0][0]) * $signed({1'b0, COSINE_FIXED});
  assign product_u_cosine = $signed(scaled_yhat_copy[0][1]) * $signed({1'b0, scaled_cosine_copy[0]});
  assign product_u_sine = $signed(scaled_yhat_copy[1][2]) * $signed({1'b0, scaled_sine_copy[0]});
  assign product_v_cosine_fixed = $signed(scaled_yhat_copy[1][0]) * $signed({1'b0, COSINE_FIXED});
  assign product_v_cosine = $signed(scaled_yhat_copy[1][1]) * $signed({1'b0, scaled_cosine_copy[1]});
  assign product_v_sine = $signed(scaled_yhat_copy[0][2]) * $signed({1'b0, scaled_sine_copy[1]});
  assign sum_u = product_u_cosine_fixed + product_u_cosine + product_u_sine;
  assign sum_v = product_v_cosine_fixed + product_v_cosine - product_v_sine;

  // round half up to u and v
  // Adding bit 11 after the shift equals adding 2048 before it.
  assign u = sum_u[25:12] + 14'(sum_u[11]);
  assign v = sum_v[25:12] + 14'(sum_v[11]);

  // register the de-rotated point
  // Only u >>> 7 and v >>> 7 are used, so the 7 bits below are not kept.
  always_ff @(posedge derotated_clk) begin
    derotated_channel <= scaled_channel;
    derotated_first <= scaled_first;
    derotated_last <= scaled_last;
    derotated_noise <= scaled_noise;
    derotated_u_coarse <= u[13:7];
    derotated_v_coarse <= v[13:7];
    derotated_yhat_i <= scaled_yhat_copy[0][0];
    derotated_yhat_q <= scaled_yhat_copy[1][0];
    derotated_gain_i <= scaled_gain[0];
    derotated_gain_q <= scaled_gain[1];
  end

  // register the rotation constants for the lane points
  // As above, only the differing bits are stored. The other bits of both outputs are zero.
  for (genvar position = 0; position < 12; position++) begin : lane_rotation_bit
    if (COSINE_VARYING[position]) begin : cosine_stored
      always_ff @(posedge derotated_clk) begin
        derotated_cosine[position] <= ROTATION_COSINE[scaled_constellation][position];
      end
    end else begin : cosine_fixed
      assign derotated_cosine[position] = 1'b0;
    end

    if (SINE_VARYING[position]) begin : sine_stored
      always_ff @(posedge derotated_clk) begin
        derotated_sine[position] <= ROTATION_SINE[scaled_constellation][position];
      end
    end else begin : sine_fixed
      assign derotated_sine[position] = ROTATION_SINE[0][position];
    end
  end

  // duplicate the constellation register
  for (genvar copy = 0; copy < 3; copy++) begin : constellation_copy
    (* keep *) logic [1:0] constellation_reg;

    always_ff @(posedge derotated_clk) begin
      constellation_reg <= scaled_constellation;
    end

    assign derotated_constellation_copy[copy] = constellation_reg;
  end

endmodule
