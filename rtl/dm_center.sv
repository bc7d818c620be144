// Demapper matched filter, gain matrix and center-search terms

module dm_center (
  input  logic                clk,
  input  logic                rst_core_n,
  input  logic                scan_en,
  input  logic                symbol_valid,
  input  logic [3:0]          symbol_channel,
  input  logic                symbol_first,
  input  logic                symbol_last,
  input  logic [5:0][1:0]     symbol_constellation_copy,
  input  logic [7:0]          symbol_noise,
  input  logic [13:0]         symbol_i,
  input  logic [13:0]         symbol_q,
  input  logic [11:0]         symbol_gain_i,
  input  logic [11:0]         symbol_gain_q,
  output logic                terms_valid,
  output logic [3:0]          terms_channel,
  output logic                terms_first,
  output logic                terms_last,
  output logic [1:0]          terms_constellation,
  output logic                terms_columns_on_i,
  output logic [1:0][17:0]    terms_eta_copy,
  output logic [1:0][12:0]    terms_kappa_copy,
  output logic [1:0][13:0]    terms_ratio_copy,
  output logic [1:0][19:0]    terms_offset_copy,
  output logic [15:0]         terms_weight_aa,
  output logic [15:0]         terms_weight_bb,
  output logic [15:0]         terms_weight_ab,
  output logic [20:0]         terms_filter_a,
  output logic [20:0]         terms_filter_b
);

  `include "dm_tables.svh"

  logic                       matrix_valid;
  logic                       matrix_clk;
  logic [3:0]                 matrix_channel;
  logic                       matrix_first;
  logic                       matrix_last;
  logic [1:0]                 matrix_constellation;
  logic [7:0]                 matrix_noise;
  logic                       matrix_columns_on_i;
  logic signed [23:0]         matrix_filter_a;
  logic signed [23:0]         matrix_filter_b;
  logic [17:0]                matrix_aa;
  logic [17:0]                matrix_bb;
  logic signed [17:0]         matrix_ab;
  logic signed [12:0]         filter_sine;
  logic signed [14:0]         gain_sine_squared;
  logic signed [15:0]         gain_cosine_sine;
  logic signed [12:0]         gain_difference;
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
  logic [14:0]                divisor_reciprocal;
  logic [4:0]                 divisor_shift;
  logic [17:0]                divisor_pp;
  logic signed [17:0]         divisor_pq;
  logic signed [23:0]         divisor_filter_p;
  logic signed [23:0]         divisor_filter_q;
  logic [15:0]                divisor_weight_aa;
  logic [15:0]                divisor_weight_bb;
  logic [15:0]                divisor_weight_ab;
  logic [20:0]                divisor_filter_a;
  logic [20:0]                divisor_filter_b;
  logic [17:0]                strong_term;
  logic [17:0]                strong_nonzero;
  logic [4:0]                 strong_lead;
  logic [17:0]                strong_mantissa;
  logic signed [26:0]         scaled_aa;
  logic signed [26:0]         scaled_bb;
  logic signed [26:0]         scaled_ab;
  logic signed [32:0]         scaled_a;
  logic signed [32:0]         scaled_b;
  logic signed [39:0]         product_eta;
  logic signed [33:0]         product_kappa;
  logic signed [33:0]         product_ratio;
  logic signed [39:0]         product_offset;
  logic signed [39:0]         shifted_eta;
  logic signed [33:0]         shifted_kappa;
  logic signed [33:0]         shifted_ratio;
  logic signed [39:0]         shifted_offset;
  logic signed [39:0]         rounded_eta;
  logic signed [33:0]         rounded_kappa;
  logic signed [33:0]         rounded_ratio;
  logic signed [39:0]         rounded_offset;
  logic                       terms_clk;
  (* keep *) logic [17:0]     terms_eta_low;
  (* keep *) logic [17:0]     terms_eta_high;
  (* keep *) logic [12:0]     terms_kappa_low;
  (* keep *) logic [12:0]     terms_kappa_high;
  (* keep *) logic [13:0]     terms_ratio_low;
  (* keep *) logic [13:0]     terms_ratio_high;
  (* keep *) logic [19:0]     terms_offset_low;
  (* keep *) logic [19:0]     terms_offset_high;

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

  // form the matched filter Y and the gain matrix A with six fractional bits
  assign filter_sine = $signed({1'b0, MF_SINE[symbol_constellation_copy[1]]});
  assign gain_sine_squared = $signed({1'b0, SINE_SQUARED[symbol_constellation_copy[2]]});
  assign gain_cosine_sine = $signed({1'b0, COSINE_SINE[symbol_constellation_copy[3]]});
  assign gain_difference = $signed({1'b0, symbol_gain_q}) - $signed({1'b0, symbol_gain_i});
  assign sum_a = $signed(symbol_i) * $signed({1'b0, MF_COSINE[symbol_constellation_copy[0]]})
               + $signed(symbol_q) * filter_sine
               + 31'sd32;
  assign sum_b = $signed(symbol_q) * $signed({1'b0, MF_COSINE[symbol_constellation_copy[4]]})
               - $signed(symbol_i) * filter_sine
               + 31'sd32;
  assign sum_aa = $signed({2'b00, symbol_gain_i, 16'd0}) + gain_difference * gain_sine_squared + 30'sd512;
  assign sum_bb = $signed({2'b00, symbol_gain_q, 16'd0}) - gain_difference * gain_sine_squared + 30'sd512;
  assign sum_ab = gain_difference * gain_cosine_sine + 29'sd512;

  always_ff @(posedge matrix_clk) begin
    matrix_channel <= symbol_channel;
    matrix_first <= symbol_first;
    matrix_last <= symbol_last;
    matrix_constellation <= symbol_constellation_copy[5];
    matrix_noise <= symbol_noise;
    matrix_columns_on_i <= symbol_gain_q >= symbol_gain_i;
    matrix_filter_a <= sum_a[29:6];
    matrix_filter_b <= sum_b[29:6];
    matrix_aa <= sum_aa[27:10];
    matrix_bb <= sum_bb[27:10];
    matrix_ab <= sum_ab[27:10];
  end

  // pick the enumerated axis and normalize the divisor A_qq
  assign strong_term = matrix_columns_on_i ? matrix_bb : matrix_aa;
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

  // scale A and Y by the noise scale, rounding at 2^11
  assign scaled_aa = $signed({1'b0, matrix_aa}) * $signed({1'b0, matrix_noise}) + 27'sd1024;
  assign scaled_bb = $signed({1'b0, matrix_bb}) * $signed({1'b0, matrix_noise}) + 27'sd1024;
  assign scaled_ab = matrix_ab * $signed({1'b0, matrix_noise}) + 27'sd1024;
  assign scaled_a = matrix_filter_a * $signed({1'b0, matrix_noise}) + 33'sd1024;
  assign scaled_b = matrix_filter_b * $signed({1'b0, matrix_noise}) + 33'sd1024;

  always_ff @(posedge divisor_clk) begin
    divisor_channel <= matrix_channel;
    divisor_first <= matrix_first;
    divisor_last <= matrix_last;
    divisor_constellation <= matrix_constellation;
    divisor_columns_on_i <= matrix_columns_on_i;
    divisor_reciprocal <= RECIPROCAL[strong_mantissa[16:9]];
    divisor_shift <= 5'd3 + strong_lead;
    divisor_pp <= matrix_columns_on_i ? matrix_aa : matrix_bb;
    divisor_pq <= matrix_ab;
    divisor_filter_p <= matrix_columns_on_i ? matrix_filter_a : matrix_filter_b;
    divisor_filter_q <= matrix_columns_on_i ? matrix_filter_b : matrix_filter_a;
    divisor_weight_aa <= scaled_aa[26:11];
    divisor_weight_bb <= scaled_bb[26:11];
    divisor_weight_ab <= scaled_ab[26:11];
    divisor_filter_a <= scaled_a[31:11];
    divisor_filter_b <= scaled_b[31:11];
  end

  // divide by A_qq: multiply by the table word, shift by h = 20 - n and round half up
  // The rounding is ((x >>> (h - 1)) + 1) >>> 1, equal to (x + 2^(h - 1)) >>> h; h - 1 = strong_lead + 2.
  assign product_eta = divisor_filter_q * $signed({1'b0, divisor_reciprocal});
  assign product_kappa = divisor_pq * $signed({1'b0, divisor_reciprocal});
  assign product_ratio = $signed({1'b0, divisor_pp}) * $signed({1'b0, divisor_reciprocal});
  assign product_offset = divisor_filter_p * $signed({1'b0, divisor_reciprocal});
  assign shifted_eta = product_eta >>> (divisor_shift - 5'd1);
  assign shifted_kappa = product_kappa >>> (divisor_shift - 5'd1);
  assign shifted_ratio = product_ratio >>> (divisor_shift - 5'd1);
  assign shifted_offset = product_offset >>> (divisor_shift - 5'd1);
  assign rounded_eta = (shifted_eta + 40'sd1) >>> 1;
  assign rounded_kappa = (shifted_kappa + 34'sd1) >>> 1;
  assign rounded_ratio = (shifted_ratio + 34'sd1) >>> 1;
  assign rounded_offset = (shifted_offset + 40'sd1) >>> 1;

  always_ff @(posedge terms_clk) begin
    terms_channel <= divisor_channel;
    terms_first <= divisor_first;
    terms_last <= divisor_last;
    terms_constellation <= divisor_constellation;
    terms_columns_on_i <= divisor_columns_on_i;
    terms_eta_low <= (rounded_eta > 40'sd131071) ? 18'sd131071
                   : (rounded_eta < -40'sd131072) ? -18'sd131072
                   : rounded_eta[17:0];
    terms_eta_high <= (rounded_eta > 40'sd131071) ? 18'sd131071
                    : (rounded_eta < -40'sd131072) ? -18'sd131072
                    : rounded_eta[17:0];
    terms_kappa_low <= rounded_kappa[12:0];
    terms_kappa_high <= rounded_kappa[12:0];
    terms_ratio_low <= rounded_ratio[13:0];
    terms_ratio_high <= rounded_ratio[13:0];
    terms_offset_low <= (rounded_offset > 40'sd524287) ? 20'sd524287
                      : (rounded_offset < -40'sd524288) ? -20'sd524288
                      : rounded_offset[19:0];
    terms_offset_high <= (rounded_offset > 40'sd524287) ? 20'sd524287
                       : (rounded_offset < -40'sd524288) ? -20'sd524288
                       : rounded_offset[19:0];
    terms_weight_aa <= divisor_weight_aa;
    terms_weight_bb <= divisor_weight_bb;
    terms_weight_ab <= divisor_weight_ab;
    terms_filter_a <= divisor_filter_a;
    terms_filter_b <= divisor_filter_b;
  end

  assign terms_eta_copy[0] = terms_eta_low;
  assign terms_eta_copy[1] = terms_eta_high;
  assign terms_kappa_copy[0] = terms_kappa_low;
  assign terms_kappa_copy[1] = terms_kappa_high;
  assign terms_ratio_copy[0] = terms_ratio_low;
  assign terms_ratio_copy[1] = terms_ratio_high;
  assign terms_offset_copy[0] = terms_offset_low;
  assign terms_offset_copy[1] = terms_offset_high;

endmodule
