// Demapper matched filter, gain matrix and center-search terms

module dm_center (
  input  logic                clk,
  input  logic                rst_core_n,
  input  logic                scan_en,
  input  logic                symbol_valid,
  input  logic [3:0]          symbol_channel,
  input  logic                symbol_first,
  input  logic                symbol_last,
  input  logic [1:0]          symbol_constellation,
  input  logic [3:0][7:0]     symbol_mf_cosine_copy,
  input  logic [1:0][11:0]    symbol_mf_sine_copy,
  input  logic [13:0]         symbol_sine_squared,
  input  logic [14:0]         symbol_cosine_sine,
  input  logic [7:0]          symbol_noise,
  input  logic [2:0][13:0]    symbol_i_copy,
  input  logic [2:0][13:0]    symbol_q_copy,
  input  logic [11:0]         symbol_gain_i,
  input  logic [11:0]         symbol_gain_q,
  output logic                terms_valid,
  output logic [3:0]          terms_channel,
  output logic                terms_first,
  output logic                terms_last,
  output logic [1:0]          terms_constellation,
  output logic                terms_columns_on_i,
  output logic [3:0][17:0]    terms_eta_copy,
  output logic [4:0][12:0]    terms_kappa_copy,
  output logic [7:0]          terms_kappa_sign_copy,
  output logic [3:0][4:0]     terms_top_copy,
  output logic [1:0][13:0]    terms_ratio_copy,
  output logic [1:0][19:0]    terms_offset_copy,
  output logic [7:0]          terms_scale_mantissa,
  output logic [4:0]          terms_scale_exponent
);


  `include "dm_tables.svh"

  // Registers that feed many loads are kept in copies, each copy serving one slice of the logic, so that no
  // register output drives more than 24 loads.
  localparam int AXIS_COPIES = 11;
  localparam int NOISE_COPIES = 2;
  localparam int RECIPROCAL_COPIES = 12;

  logic                       matrix_valid;
  logic                       matrix_clk;
  logic [3:0]                 matrix_channel;
  logic                       matrix_first;
  logic                       matrix_last;
  logic [1:0]                 matrix_constellation;
  logic [AXIS_COPIES-1:0]     matrix_columns_on_i;
  logic [NOISE_COPIES-1:0][7:0] matrix_noise;
  logic signed [23:0]         matrix_filter_a;
  logic signed [23:0]         matrix_filter_b;
  logic [17:0]                matrix_aa;
  logic [17:0]                matrix_bb;
  logic signed [17:0]         matrix_ab;
  logic [15:0]                cosine_a;
  logic [15:0]                cosine_b;
  logic signed [12:0]         sine_a;
  logic signed [12:0]         sine_b;
  logic [13:0]                sine_squared;
  logic [14:0]                cosine_sine;
  logic signed [14:0]         gain_sine_squared;
  logic signed [15:0]         gain_cosine_sine;
  logic signed [12:0]         gain_difference;
  logic signed [28:0]         difference_sine_squared;
  logic signed [22:0]         cosine_a_low;
  logic signed [22:0]         cosine_a_high;
  logic signed [22:0]         cosine_b_low;
  logic signed [22:0]         cosine_b_high;
  logic signed [30:0]         sum_a;
  logic signed [30:0]         sum_b;
  logic signed [29:0]         sum_aa;
  logic signed [29:0]         sum_bb;
  logic signed [28:0]         sum_ab;
  logic                       divisor_valid;
  logic                       divisor_clk;
  logic [3:0]                 divisor_channel;
  logic                       divisor_first;
  logic                       divisor_last;
  logic [1:0]                 divisor_constellation;
  logic                       divisor_columns_on_i;
  logic [RECIPROCAL_COPIES-1:0][14:0] divisor_reciprocal;
  logic [14:0]                reciprocal_word;
  logic [1:0][17:0]           divisor_pp;
  logic [1:0][18:0]           divisor_pq;
  logic [1:0][25:0]           divisor_filter_p;
  logic [1:0][23:0]           divisor_filter_q;
  logic [25:0]                divisor_factor;
  logic [17:0]                strong_term;
  logic [17:0]                pp_term;
  logic [23:0]                filter_p_term;
  logic [23:0]                filter_q_term;
  logic [17:0]                strong_nonzero;
  logic [4:0]                 strong_lead;
  logic [4:0]                 normal_shift;
  logic [17:0]                strong_mantissa;
  logic [25:0]                filter_p_wide;
  logic [25:0]                run_mask;
  logic                       filter_q_fits;
  logic                       filter_p_fits;
  logic [23:0]                filter_q_shifted;
  logic [25:0]                filter_p_shifted;
  logic [23:0]                numerator_q;
  logic [25:0]                numerator_p;
  logic [18:0]                numerator_pq;
  logic [17:0]                numerator_pp;
  logic [25:0]                factor;
  logic [4:0]                 factor_length;
  logic [4:0]                 factor_exponent;
  logic [8:0]                 factor_window;
  logic [8:0]                 mantissa_sum;
  logic signed [38:0]         product_eta;
  logic signed [40:0]         product_offset;
  logic signed [33:0]         product_kappa;
  logic [32:0]                product_ratio;
  logic signed [18:0]         rounded_eta;
  logic signed [20:0]         rounded_offset;
  logic signed [17:0]         eta_value;
  logic signed [19:0]         offset_value;
  logic [4:0]                 top_level;
  logic                       terms_clk;
  (* keep *) logic [3:0][17:0] terms_eta_reg;
  (* keep *) logic [4:0][12:0] terms_kappa_reg;
  (* keep *) logic [7:0]       terms_kappa_sign_reg;
  (* keep *) logic [3:0][4:0]  terms_top_reg;
  (* keep *) logic [1:0][13:0] terms_ratio_reg;
  (* keep *) logic [1:0][19:0] terms_offset_reg;

  // register the stage valids
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      matrix_valid <= 1'b0;
      divisor_valid <= 1'b0;
      terms_valid <= 1'b0;
    end else begin
      matrix_valid <= symbol_valid;
      divisor_valid <= matrix_valid;
      terms_valid <= divisor_valid;
    end
  end

  // gate the stage registers
  clk_gate matrix_gate (
    .clk(clk),
    .enable(symbol_valid),
    .test_enable(scan_en),
    .gated_clk(matrix_clk)
  );

  clk_gate divisor_gate (
    .clk(clk),
    .enable(matrix_valid),
    .test_enable(scan_en),
    .gated_clk(divisor_clk)
  );

  clk_gate terms_gate (
    .clk(clk),
    .enable(divisor_valid),
    .test_enable(scan_en),
    .gated_clk(terms_clk)
  );

  // the constellation's constants, registered with the symbol
  assign cosine_a = {symbol_mf_cosine_copy[1], symbol_mf_cosine_copy[0]};
  assign cosine_b = {symbol_mf_cosine_copy[3], symbol_mf_cosine_copy[2]};
  assign sine_a = $signed({1'b0, symbol_mf_sine_copy[0]});
  assign sine_b = $signed({1'b0, symbol_mf_sine_copy[1]});
  assign sine_squared = symbol_sine_squared;
  assign cosine_sine = symbol_cosine_sine;
  assign gain_sine_squared = $signed({1'b0, sine_squared});
  assign gain_cosine_sine = $signed({1'b0, cosine_sine});

  // form the matched filter Y and the gain matrix A with six fractional bits
  assign gain_difference = $signed({1'b0, symbol_gain_q}) - $signed({1'b0, symbol_gain_i});
  assign difference_sine_squared = gain_difference * gain_sine_squared;
  assign cosine_a_low = $signed(symbol_i_copy[0]) * $signed({1'b0, cosine_a[7:0]});
  assign cosine_a_high = $signed(symbol_i_copy[2]) * $signed({1'b0, cosine_a[15:8]});
  assign cosine_b_low = $signed(symbol_q_copy[1]) * $signed({1'b0, cosine_b[7:0]});
  assign cosine_b_high = $signed(symbol_q_copy[2]) * $signed({1'b0, cosine_b[15:8]});
  assign sum_a = 31'(cosine_a_low) + (31'(cosine_a_high) <<< 8)
               + $signed(symbol_q_copy[0]) * sine_a
               + 31'sd32;
  assign sum_b = 31'(cosine_b_low) + (31'(cosine_b_high) <<< 8)
               - $signed(symbol_i_copy[1]) * sine_b
               + 31'sd32;
  assign sum_aa = $signed({2'b00, symbol_gain_i, 16'd0}) + 30'(difference_sine_squared) + 30'sd512;
  assign sum_bb = $signed({2'b00, symbol_gain_q, 16'd0}) - 30'(difference_sine_squared) + 30'sd512;
  assign sum_ab = gain_difference * gain_cosine_sine + 29'sd512;

  always_ff @(posedge matrix_clk) begin
    matrix_channel <= symbol_channel;
    matrix_first <= symbol_first;
    matrix_last <= symbol_last;
    matrix_constellation <= symbol_constellation;
    matrix_filter_a <= sum_a[29:6];
    matrix_filter_b <= sum_b[29:6];
    matrix_aa <= sum_aa[27:10];
    matrix_bb <= sum_bb[27:10];
    matrix_ab <= sum_ab[27:10];
  end

  // the enumerated axis and the noise scale, in copies
  for (genvar copy = 0; copy < AXIS_COPIES; copy++) begin : axis_copy
    (* keep *) logic axis_reg;

    always_ff @(posedge matrix_clk) begin
      axis_reg <= symbol_gain_q >= symbol_gain_i;
    end

    assign matrix_columns_on_i[copy] = axis_reg;
  end

  for (genvar copy = 0; copy < NOISE_COPIES; copy++) begin : noise_copy
    (* keep *) logic [7:0] noise_reg;

    always_ff @(posedge matrix_clk) begin
      noise_reg <= symbol_noise;
    end

    assign matrix_noise[copy] = noise_reg;
  end

  // pick the enumerated axis, each slice of a term from its own copy of the axis
  assign strong_term[8:0] = matrix_columns_on_i[0] ? matrix_bb[8:0] : matrix_aa[8:0];
  assign strong_term[17:9] = matrix_columns_on_i[1] ? matrix_bb[17:9] : matrix_aa[17:9];
  assign pp_term[8:0] = matrix_columns_on_i[2] ? matrix_aa[8:0] : matrix_bb[8:0];
  assign pp_term[17:9] = matrix_columns_on_i[3] ? matrix_aa[17:9] : matrix_bb[17:9];
  assign filter_p_term[7:0] = matrix_columns_on_i[4] ? matrix_filter_a[7:0] : matrix_filter_b[7:0];
  assign filter_p_term[15:8] = matrix_columns_on_i[5] ? matrix_filter_a[15:8] : matrix_filter_b[15:8];
  assign filter_p_term[23:16] = matrix_columns_on_i[6] ? matrix_filter_a[23:16] : matrix_filter_b[23:16];
  assign filter_q_term[7:0] = matrix_columns_on_i[7] ? matrix_filter_b[7:0] : matrix_filter_a[7:0];
  assign filter_q_term[15:8] = matrix_columns_on_i[8] ? matrix_filter_b[15:8] : matrix_filter_a[15:8];
  assign filter_q_term[23:16] = matrix_columns_on_i[9] ? matrix_filter_b[23:16] : matrix_filter_a[23:16];

  // normalize the divisor A_qq
  assign strong_nonzero = (strong_term == 18'd0) ? 18'd1 : strong_term;

  always_comb begin
    strong_lead = 5'd0;
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      if (strong_nonzero[bit_index]) begin
        strong_lead = 5'(bit_index);
      end
    end
  end

  assign normal_shift = 5'd17 - strong_lead;
  assign strong_mantissa = strong_nonzero << normal_shift;

  // shift the numerators by n in place of shifting the products by h = 20 - n
  // The products then round at 2^20 alone. Y_q 2^n and Y_p 2^n saturate at 24 and 26 bits, where eta and
  // offset saturate whatever the table word. The bounds on kappa and ratio keep A_pq 2^n within 19 bits and
  // A_pp 2^n within 18.
  assign filter_p_wide = {{2{filter_p_term[23]}}, filter_p_term};
  assign filter_q_shifted = filter_q_term << normal_shift;
  assign filter_p_shifted = filter_p_wide << normal_shift;
  assign numerator_pq = {matrix_ab[17], matrix_ab} << normal_shift;
  assign numerator_pp = pp_term << normal_shift;

  // test whether Y_q 2^n and Y_p 2^n fit: the top n + 1 bits of Y_q, and of Y_p widened to 26 bits, all
  // equal the sign
  assign run_mask = ~(26'h3ffffff >> ({1'b0, normal_shift} + 6'd1));
  assign filter_q_fits = ((filter_q_term ^ {24{filter_q_term[23]}}) & run_mask[25:2]) == 24'd0;
  assign filter_p_fits = ((filter_p_wide ^ {26{filter_p_term[23]}}) & run_mask) == 26'd0;

  // saturate Y_q 2^n at 24 bits and Y_p 2^n at 26
  assign numerator_q = filter_q_fits ? filter_q_shifted : {filter_q_term[23], {23{!filter_q_term[23]}}};
  assign numerator_p = filter_p_fits ? filter_p_shifted : {filter_p_term[23], {25{!filter_p_term[23]}}};

  // form the LLR scale F = max(A_qq, 1) ns, in two halves of A_qq
  assign factor = ({9'd0, strong_nonzero[8:0]} * {10'd0, matrix_noise[0]})
                + ({9'd0, strong_nonzero[17:9]} * {10'd0, matrix_noise[1]} << 9);

  // the reciprocal word in copies
  // Copies 0 to 2 serve eta and 3 to 5 offset: the first two of each three hold the low half of the word for
  // the low and high part of the numerator, the third the high half. Copies 6 and 7 hold the low and high
  // half for kappa, 8 and 9 for ratio, copy 10 the high half again for the upper part of A_pq, and copy 11
  // the low half again for bits 11 to 6 of Y_q.
  assign reciprocal_word = RECIPROCAL[strong_mantissa[16:10]];

  for (genvar copy = 0; copy < RECIPROCAL_COPIES; copy++) begin : reciprocal_copy
    localparam bit LOW_HALF = (copy < 6) ? ((copy % 3) < 2) : (copy < 10) ? ((copy % 2) == 0) : (copy == 11);

    if (LOW_HALF) begin : low_half
      (* keep *) logic [7:0] reciprocal_reg;

      always_ff @(posedge divisor_clk) begin
        reciprocal_reg <= reciprocal_word[7:0];
      end

      assign divisor_reciprocal[copy] = {7'd0, reciprocal_reg};
    end else begin : high_half
      (* keep *) logic [14:8] reciprocal_reg;

      always_ff @(posedge divisor_clk) begin
        reciprocal_reg <= reciprocal_word[14:8];
      end

      assign divisor_reciprocal[copy] = {reciprocal_reg, 8'd0};
    end
  end

  // the shifted numerators, one copy for each half of the word
  for (genvar copy = 0; copy < 2; copy++) begin : filter_copy
    (* keep *) logic [25:0] filter_p_reg;
    (* keep *) logic [23:0] filter_q_reg;

    always_ff @(posedge divisor_clk) begin
      filter_p_reg <= numerator_p;
      filter_q_reg <= numerator_q;
    end

    assign divisor_filter_p[copy] = filter_p_reg;
    assign divisor_filter_q[copy] = filter_q_reg;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : pp_copy
    (* keep *) logic [17:0] pp_reg;

    always_ff @(posedge divisor_clk) begin
      pp_reg <= numerator_pp;
    end

    assign divisor_pp[copy] = pp_reg;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : pq_copy
    (* keep *) logic [18:0] pq_reg;

    always_ff @(posedge divisor_clk) begin
      pq_reg <= numerator_pq;
    end

    assign divisor_pq[copy] = pq_reg;
  end

  always_ff @(posedge divisor_clk) begin
    divisor_channel <= matrix_channel;
    divisor_first <= matrix_first;
    divisor_last <= matrix_last;
    divisor_constellation <= matrix_constellation;
    divisor_columns_on_i <= matrix_columns_on_i[10];
    divisor_factor <= factor;
  end

  // divide by A_qq: multiply the shifted numerators by the table word and round half up at 2^20
  // Each product is formed in parts, each from its own copies: the low half of the word times the low and
  // the high part of the numerator, and the high half of the word times the whole numerator.
  assign product_eta = 39'($signed({1'b0, divisor_filter_q[0][5:0]}) * $signed({1'b0, divisor_reciprocal[0][7:0]}))
                     + (39'($signed({1'b0, divisor_filter_q[0][11:6]}) * $signed({1'b0, divisor_reciprocal[11][7:0]})) <<< 6)
                     + (39'($signed(divisor_filter_q[0][23:12]) * $signed({1'b0, divisor_reciprocal[1][7:0]})) <<< 12)
                     + (39'($signed(divisor_filter_q[1]) * $signed({1'b0, divisor_reciprocal[2][14:8]})) <<< 8)
                     + 39'sd524288;
  assign product_offset = 41'($signed({1'b0, divisor_filter_p[0][12:0]}) * $signed({1'b0, divisor_reciprocal[3][7:0]}))
                        + (41'($signed(divisor_filter_p[0][25:13]) * $signed({1'b0, divisor_reciprocal[4][7:0]})) <<< 13)
                        + (41'($signed(divisor_filter_p[1]) * $signed({1'b0, divisor_reciprocal[5][14:8]})) <<< 8)
                        + 41'sd524288;
  assign product_kappa = 34'($signed(divisor_pq[0]) * $signed({1'b0, divisor_reciprocal[6][7:0]}))
                       + (34'($signed({1'b0, divisor_pq[1][9:0]}) * $signed({1'b0, divisor_reciprocal[7][14:8]})) <<< 8)
                       + (34'($signed(divisor_pq[1][18:10]) * $signed({1'b0, divisor_reciprocal[10][14:8]})) <<< 18)
                       + 34'sd524288;
  assign product_ratio = 33'(divisor_pp[0] * divisor_reciprocal[8][7:0])
                       + (33'(divisor_pp[1] * divisor_reciprocal[9][14:8]) << 8)
                       + 33'd524288;
  assign rounded_eta = product_eta[38:20];
  assign rounded_offset = product_offset[40:20];

  // saturate eta at 18 bits and offset at 20
  assign eta_value = (rounded_eta > 19'sd131071) ? 18'sd131071
                   : (rounded_eta < -19'sd131072) ? -18'sd131072
                   : rounded_eta[17:0];
  assign offset_value = (rounded_offset > 21'sd524287) ? 20'sd524287
                      : (rounded_offset < -21'sd524288) ? -20'sd524288
                      : rounded_offset[19:0];

  // split F into an 8-bit mantissa and an exponent, e = max(0, length - 8) before the rounding
  always_comb begin
    factor_length = 5'd0;
    for (int bit_index = 0; bit_index < 26; bit_index++) begin
      if (divisor_factor[bit_index]) begin
        factor_length = 5'(bit_index + 1);
      end
    end
  end

  assign factor_exponent = (factor_length > 5'd8) ? factor_length - 5'd8 : 5'd0;

  // round the mantissa half up at bit e - 1; a carry to 256 gives the mantissa 128 and the exponent e + 1,
  // which is the same value (e + 1 stays within 18, since F is below 255.5 2^18)
  assign factor_window = 9'({divisor_factor, 1'b0} >> factor_exponent);
  assign mantissa_sum = {1'b0, factor_window[8:1]} + 9'(factor_window[0]);

  // the largest level of the constellation, L - 1
  assign top_level = (5'd2 << divisor_constellation) - 5'd1;

  always_ff @(posedge terms_clk) begin
    terms_channel <= divisor_channel;
    terms_first <= divisor_first;
    terms_last <= divisor_last;
    terms_constellation <= divisor_constellation;
    terms_columns_on_i <= divisor_columns_on_i;
    terms_scale_mantissa <= mantissa_sum[8] ? 8'd128 : mantissa_sum[7:0];
    terms_scale_exponent <= factor_exponent + 5'(mantissa_sum[8]);
  end

  // the sign of kappa in copies, one per pair of columns, since the sign feeds every bit of the multiples
  always_ff @(posedge terms_clk) begin
    terms_kappa_sign_reg <= {8{product_kappa[32]}};
  end

  // kappa in a fifth copy for the last pair of columns, whose multiple 15 kappa has the most adders
  always_ff @(posedge terms_clk) begin
    terms_kappa_reg[4] <= product_kappa[32:20];
  end

  // the search terms in copies, one per quarter or half of the columns
  for (genvar copy = 0; copy < 4; copy++) begin : quarter_copy
    always_ff @(posedge terms_clk) begin
      terms_eta_reg[copy] <= eta_value;
      terms_kappa_reg[copy] <= product_kappa[32:20];
      terms_top_reg[copy] <= top_level;
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : half_copy
    always_ff @(posedge terms_clk) begin
      terms_ratio_reg[copy] <= {1'b0, product_ratio[32:20]};
      terms_offset_reg[copy] <= offset_value;
    end
  end

  assign terms_eta_copy = terms_eta_reg;
  assign terms_kappa_copy = terms_kappa_reg;
  assign terms_kappa_sign_copy = terms_kappa_sign_reg;
  assign terms_top_copy = terms_top_reg;
  assign terms_ratio_copy = terms_ratio_reg;
  assign terms_offset_copy = terms_offset_reg;

endmodule
