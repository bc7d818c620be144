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
  output logic [3:0][12:0]    terms_kappa_copy,
  output logic [3:0][4:0]     terms_top_copy,
  output logic [1:0][13:0]    terms_ratio_copy,
  output logic [1:0][19:0]    terms_offset_copy,
  output logic [12:0]         terms_weight_aa,
  output logic [12:0]         terms_weight_bb,
  output logic [12:0]         terms_weight_ab,
  output logic [18:0]         terms_filter_a,
  output logic [18:0]         terms_filter_b
);


  `include "dm_tables.svh"

  // Registers that feed many loads are kept in copies, each copy serving one slice of the logic, so that no
  // register output drives more than 24 loads.
  localparam int AXIS_COPIES = 11;
  localparam int NOISE_COPIES = 10;
  localparam int SHIFT_COPIES = 17;
  localparam int RECIPROCAL_COPIES = 14;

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
  logic [SHIFT_COPIES-1:0][4:0] divisor_shift;
  logic [1:0][17:0]           divisor_pp;
  logic [1:0][17:0]           divisor_pq;
  logic [1:0][23:0]           divisor_filter_p;
  logic [1:0][23:0]           divisor_filter_q;
  logic [12:0]                divisor_weight_aa;
  logic [12:0]                divisor_weight_bb;
  logic [12:0]                divisor_weight_ab;
  logic [18:0]                divisor_filter_a;
  logic [18:0]                divisor_filter_b;
  logic [17:0]                strong_term;
  logic [17:0]                pp_term;
  logic [23:0]                filter_p_term;
  logic [23:0]                filter_q_term;
  logic [17:0]                strong_nonzero;
  logic [4:0]                 strong_lead;
  logic [17:0]                strong_mantissa;
  logic signed [26:0]         scaled_aa;
  logic signed [26:0]         scaled_bb;
  logic signed [26:0]         scaled_ab;
  logic signed [32:0]         scaled_a;
  logic signed [32:0]         scaled_b;
  logic signed [20:0]         scaled_a_high;
  logic signed [20:0]         scaled_a_low;
  logic signed [20:0]         scaled_b_high;
  logic signed [20:0]         scaled_b_low;
  logic [5:0][24:0]           eta_part;
  logic [5:0][24:0]           offset_part;
  logic signed [26:0]         kappa_low;
  logic signed [25:0]         kappa_high;
  logic signed [39:0]         product_eta;
  logic signed [33:0]         product_kappa;
  logic signed [33:0]         product_ratio;
  logic signed [39:0]         product_offset;
  logic [19:0]                eta_window;
  logic [21:0]                offset_window;
  logic [14:0]                kappa_window;
  logic [14:0]                ratio_window;
  logic [40:0]                eta_same;
  logic [40:0]                offset_same;
  logic                       eta_fits;
  logic                       offset_fits;
  logic signed [20:0]         rounded_eta;
  logic signed [15:0]         rounded_kappa;
  logic signed [15:0]         rounded_ratio;
  logic signed [22:0]         rounded_offset;
  logic signed [17:0]         eta_value;
  logic signed [19:0]         offset_value;
  logic [4:0]                 top_level;
  logic                       terms_clk;
  (* keep *) logic [3:0][17:0] terms_eta_reg;
  (* keep *) logic [3:0][12:0] terms_kappa_reg;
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

  assign strong_mantissa = strong_nonzero << (5'd17 - strong_lead);

  // scale A and Y by the noise scale, rounding at 2^13; each product in two halves of A or Y
  assign scaled_aa = 27'($signed({1'b0, matrix_aa[8:0]}) * $signed({1'b0, matrix_noise[0]}))
                   + (27'($signed({1'b0, matrix_aa[17:9]}) * $signed({1'b0, matrix_noise[7]})) <<< 9) + 27'sd4096;
  assign scaled_bb = 27'($signed({1'b0, matrix_bb[8:0]}) * $signed({1'b0, matrix_noise[1]}))
                   + (27'($signed({1'b0, matrix_bb[17:9]}) * $signed({1'b0, matrix_noise[8]})) <<< 9) + 27'sd4096;
  assign scaled_ab = 27'($signed({1'b0, matrix_ab[8:0]}) * $signed({1'b0, matrix_noise[2]}))
                   + (27'($signed(matrix_ab[17:9]) * $signed({1'b0, matrix_noise[9]})) <<< 9) + 27'sd4096;
  assign scaled_a_high = $signed(matrix_filter_a[23:12]) * $signed({1'b0, matrix_noise[3]});
  assign scaled_a_low = $signed({1'b0, matrix_filter_a[11:0]}) * $signed({1'b0, matrix_noise[4]});
  assign scaled_b_high = $signed(matrix_filter_b[23:12]) * $signed({1'b0, matrix_noise[5]});
  assign scaled_b_low = $signed({1'b0, matrix_filter_b[11:0]}) * $signed({1'b0, matrix_noise[6]});
  assign scaled_a = (33'(scaled_a_high) <<< 12) + 33'(scaled_a_low) + 33'sd4096;
  assign scaled_b = (33'(scaled_b_high) <<< 12) + 33'(scaled_b_low) + 33'sd4096;

  // the reciprocal word and the shift h - 1 = t + 2, in copies
  // Copies 0 to 11 serve one half of the word each (the low half for parts 0 to 2 of either product, the
  // high half for parts 3 to 5) and hold only that half; copies 12 and 13 hold the whole word.
  assign reciprocal_word = RECIPROCAL[strong_mantissa[16:10]];

  for (genvar copy = 0; copy < RECIPROCAL_COPIES; copy++) begin : reciprocal_copy
    if (copy >= 12) begin : whole
      (* keep *) logic [14:0] reciprocal_reg;

      always_ff @(posedge divisor_clk) begin
        reciprocal_reg <= reciprocal_word;
      end

      assign divisor_reciprocal[copy] = reciprocal_reg;
    end else if ((copy % 6) < 3) begin : low_half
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

  for (genvar copy = 0; copy < SHIFT_COPIES; copy++) begin : shift_copy
    (* keep *) logic [4:0] shift_reg;

    always_ff @(posedge divisor_clk) begin
      shift_reg <= 5'd2 + strong_lead;
    end

    assign divisor_shift[copy] = shift_reg;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : filter_copy
    (* keep *) logic [23:0] filter_p_reg;
    (* keep *) logic [23:0] filter_q_reg;

    always_ff @(posedge divisor_clk) begin
      filter_p_reg <= filter_p_term;
      filter_q_reg <= filter_q_term;
    end

    assign divisor_filter_p[copy] = filter_p_reg;
    assign divisor_filter_q[copy] = filter_q_reg;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : pp_copy
    (* keep *) logic [17:0] pp_reg;

    always_ff @(posedge divisor_clk) begin
      pp_reg <= pp_term;
    end

    assign divisor_pp[copy] = pp_reg;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : pq_copy
    (* keep *) logic [17:0] pq_reg;

    always_ff @(posedge divisor_clk) begin
      pq_reg <= matrix_ab;
    end

    assign divisor_pq[copy] = pq_reg;
  end

  always_ff @(posedge divisor_clk) begin
    divisor_channel <= matrix_channel;
    divisor_first <= matrix_first;
    divisor_last <= matrix_last;
    divisor_constellation <= matrix_constellation;
    divisor_columns_on_i <= matrix_columns_on_i[10];
    divisor_weight_aa <= scaled_aa[25:13];
    divisor_weight_bb <= scaled_bb[25:13];
    divisor_weight_ab <= scaled_ab[25:13];
    divisor_filter_a <= scaled_a[31:13];
    divisor_filter_b <= scaled_b[31:13];
  end

  // divide by A_qq: multiply by the table word, shift by h = 20 - n and round half up
  // The rounding is ((x >>> (h - 1)) + 1) >>> 1, equal to (x + 2^(h - 1)) >>> h. Products of 24-bit
  // numerators are formed in two halves, and each five-bit slice of a shifted product takes its own copy
  // of h - 1.
  // Each 24 x 15 product is formed from six parts: each third of the numerator times each half of the
  // table word, every part with its own copy of the word.
  for (genvar part = 0; part < 6; part++) begin : divide_part
    localparam int THIRD = part % 3;
    localparam int HALF = part / 3;
    logic signed [9:0] numerator_q;
    logic signed [9:0] numerator_p;
    logic signed [8:0] word_q;
    logic signed [8:0] word_p;

    // the top third carries the sign; the lower thirds are unsigned
    if (THIRD == 2) begin : top_third
      assign numerator_q = 10'($signed(divisor_filter_q[HALF][23:16]));
      assign numerator_p = 10'($signed(divisor_filter_p[HALF][23:16]));
    end else begin : low_third
      assign numerator_q = $signed({2'b00, divisor_filter_q[HALF][8 * THIRD + 7:8 * THIRD]});
      assign numerator_p = $signed({2'b00, divisor_filter_p[HALF][8 * THIRD + 7:8 * THIRD]});
    end
    if (HALF == 0) begin : low_half
      assign word_q = $signed({1'b0, divisor_reciprocal[part][7:0]});
      assign word_p = $signed({1'b0, divisor_reciprocal[6 + part][7:0]});
    end else begin : high_half
      assign word_q = $signed({2'b00, divisor_reciprocal[part][14:8]});
      assign word_p = $signed({2'b00, divisor_reciprocal[6 + part][14:8]});
    end
    assign eta_part[part] = numerator_q * word_q;
    assign offset_part[part] = numerator_p * word_p;
  end

  assign kappa_low = $signed(divisor_pq[0]) * $signed({1'b0, divisor_reciprocal[12][7:0]});
  assign kappa_high = $signed(divisor_pq[1]) * $signed({1'b0, divisor_reciprocal[12][14:8]});
  assign product_eta = 40'($signed(eta_part[0])) + (40'($signed(eta_part[1])) <<< 8)
                     + (40'($signed(eta_part[2])) <<< 16) + (40'($signed(eta_part[3])) <<< 8)
                     + (40'($signed(eta_part[4])) <<< 16) + (40'($signed(eta_part[5])) <<< 24);
  assign product_offset = 40'($signed(offset_part[0])) + (40'($signed(offset_part[1])) <<< 8)
                        + (40'($signed(offset_part[2])) <<< 16) + (40'($signed(offset_part[3])) <<< 8)
                        + (40'($signed(offset_part[4])) <<< 16) + (40'($signed(offset_part[5])) <<< 24);
  assign product_kappa = 34'(kappa_low) + (34'(kappa_high) <<< 8);
  assign product_ratio = 34'($signed({1'b0, divisor_pp[0]}) * $signed({1'b0, divisor_reciprocal[13][7:0]}))
                       + (34'($signed({1'b0, divisor_pp[1]}) * $signed({1'b0, divisor_reciprocal[13][14:8]})) <<< 8);

  // Only the bits that the terms keep are shifted: 20 of eta's, 22 of offset's and 15 of kappa's and
  // ratio's, whose bounds keep them inside that window. Copies 0 to 3 of h - 1 serve eta, 4 to 8 offset,
  // 9 to 11 kappa, 12 to 14 ratio, and 15 and 16 the overflow tests.
  for (genvar slice = 0; slice < 5; slice++) begin : shift_slice
    logic signed [39:0] full_offset;

    assign full_offset = product_offset >>> divisor_shift[4 + slice];
    if (slice < 4) begin : four_slices
      logic signed [39:0] full_eta;

      assign full_eta = product_eta >>> divisor_shift[slice];
      assign eta_window[5 * slice + 4:5 * slice] = full_eta[5 * slice + 4:5 * slice];
      assign offset_window[5 * slice + 4:5 * slice] = full_offset[5 * slice + 4:5 * slice];
    end else begin : last_slice
      assign offset_window[21:20] = full_offset[21:20];
    end
    if (slice < 3) begin : three_slices
      logic signed [33:0] full_kappa;
      logic signed [33:0] full_ratio;

      assign full_kappa = product_kappa >>> divisor_shift[9 + slice];
      assign full_ratio = product_ratio >>> divisor_shift[12 + slice];
      assign kappa_window[5 * slice + 4:5 * slice] = full_kappa[5 * slice + 4:5 * slice];
      assign ratio_window[5 * slice + 4:5 * slice] = full_ratio[5 * slice + 4:5 * slice];
    end
  end

  // test whether the shifted eta and offset fit their windows: the product's bits from 19 + (h - 1), or
  // 21 + (h - 1), up to its sign bit all equal the sign
  assign eta_same[40] = 1'b1;
  assign offset_same[40] = 1'b1;

  for (genvar position = 39; position >= 0; position--) begin : sign_run
    assign eta_same[position] = eta_same[position + 1] & (product_eta[position] == product_eta[39]);
    assign offset_same[position] = offset_same[position + 1] & (product_offset[position] == product_offset[39]);
  end

  assign eta_fits = eta_same[6'd19 + {1'b0, divisor_shift[15]}];
  assign offset_fits = offset_same[6'd21 + {1'b0, divisor_shift[16]}];

  // round half up within the windows
  assign rounded_eta = ($signed({eta_window[19], eta_window}) + 21'sd1) >>> 1;
  assign rounded_offset = ($signed({offset_window[21], offset_window}) + 23'sd1) >>> 1;
  assign rounded_kappa = ($signed({kappa_window[14], kappa_window}) + 16'sd1) >>> 1;
  assign rounded_ratio = ($signed({ratio_window[14], ratio_window}) + 16'sd1) >>> 1;

  // saturate eta at 18 bits and offset at 20
  assign eta_value = !eta_fits ? (product_eta[39] ? -18'sd131072 : 18'sd131071)
                   : (rounded_eta > 21'sd131071) ? 18'sd131071
                   : (rounded_eta < -21'sd131072) ? -18'sd131072
                   : rounded_eta[17:0];
  assign offset_value = !offset_fits ? (product_offset[39] ? -20'sd524288 : 20'sd524287)
                      : (rounded_offset > 23'sd524287) ? 20'sd524287
                      : (rounded_offset < -23'sd524288) ? -20'sd524288
                      : rounded_offset[19:0];

  // the largest level of the constellation, L - 1
  assign top_level = (5'd2 << divisor_constellation) - 5'd1;

  always_ff @(posedge terms_clk) begin
    terms_channel <= divisor_channel;
    terms_first <= divisor_first;
    terms_last <= divisor_last;
    terms_constellation <= divisor_constellation;
    terms_columns_on_i <= divisor_columns_on_i;
    terms_weight_aa <= divisor_weight_aa;
    terms_weight_bb <= divisor_weight_bb;
    terms_weight_ab <= divisor_weight_ab;
    terms_filter_a <= divisor_filter_a;
    terms_filter_b <= divisor_filter_b;
  end

  // the search terms in copies, one per quarter or half of the columns
  for (genvar copy = 0; copy < 4; copy++) begin : quarter_copy
    always_ff @(posedge terms_clk) begin
      terms_eta_reg[copy] <= eta_value;
      terms_kappa_reg[copy] <= rounded_kappa[12:0];
      terms_top_reg[copy] <= top_level;
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : half_copy
    always_ff @(posedge terms_clk) begin
      terms_ratio_reg[copy] <= rounded_ratio[13:0];
      terms_offset_reg[copy] <= offset_value;
    end
  end

  assign terms_eta_copy = terms_eta_reg;
  assign terms_kappa_copy = terms_kappa_reg;
  assign terms_top_copy = terms_top_reg;
  assign terms_ratio_copy = terms_ratio_reg;
  assign terms_offset_copy = terms_offset_reg;

endmodule
