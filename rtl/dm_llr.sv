// Demapper LLR scaling and output

module dm_llr (
  input  logic                clk,
  input  logic                rst_core_n,
  input  logic                scan_en,
  input  logic                center_valid,
  input  logic [7:0]          center_scale_mantissa,
  input  logic [7:0][4:0]     center_shift_copy,
  input  logic [3:0][1:0]     center_shift_extra,
  input  logic [3:0][23:0]    sets_difference,
  input  logic                option_valid,
  input  logic [3:0]          option_channel,
  input  logic                option_first,
  input  logic                option_last,
  input  logic [1:0]          option_constellation,
  input  logic                option_columns_on_i,
  input  logic [3:0]          option_own,
  input  logic [3:0][23:0]    option_above,
  input  logic [7:0]          option_scale_mantissa,
  input  logic [7:0][4:0]     option_shift_copy,
  input  logic [7:0][1:0]     option_shift_extra,
  output logic                llr_valid,
  output logic [3:0]          llr_chan,
  output logic                llr_first,
  output logic                llr_last,
  output logic [1:0]          llr_mod,
  output logic [47:0]         llr_data
);

  logic                   shift_valid;
  logic                   delay_valid;
  logic                   product_valid;
  logic                   shift_clk;
  logic                   delay_clk;
  logic                   product_clk;
  logic                   llr_clk;
  logic [3:0][5:0]        enumerated_llr;
  logic [3:0][5:0]        enumerated_delay;
  logic [3:0][5:0]        enumerated_product;
  logic [3:0][5:0]        other_llr;
  logic [3:0][5:0]        other_product;
  logic [3:0]             shift_channel;
  logic                   shift_first;
  logic                   shift_last;
  logic [1:0]             shift_constellation;
  logic                   shift_columns_on_i;
  logic [3:0]             delay_channel;
  logic                   delay_first;
  logic                   delay_last;
  logic [1:0]             delay_constellation;
  logic                   delay_columns_on_i;
  logic [3:0]             product_channel;
  logic                   product_first;
  logic                   product_last;
  logic [1:0]             product_constellation;
  (* keep *) logic [3:0]  product_columns_on_i_copy;

  // register the stage valids
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shift_valid <= 1'b0;
      delay_valid <= 1'b0;
      product_valid <= 1'b0;
      llr_valid <= 1'b0;
    end else begin
      shift_valid <= option_valid;
      delay_valid <= shift_valid;
      product_valid <= delay_valid;
      llr_valid <= product_valid;
    end
  end

  clk_gate shift_gate (
    .clk(clk),
    .enable(option_valid),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  clk_gate delay_gate (
    .clk(clk),
    .enable(shift_valid),
    .test_enable(scan_en),
    .gated_clk(delay_clk)
  );

  clk_gate product_gate (
    .clk(clk),
    .enable(delay_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  clk_gate llr_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clk(llr_clk)
  );

  // scale the enumerated axis's differences, which are ready a cycle before the other axis's options
  dm_scale enumerated_scale (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .difference_valid(center_valid),
    .difference(sets_difference),
    .scale_mantissa(center_scale_mantissa),
    .shift_copy(center_shift_copy),
    .shift_extra(center_shift_extra),
    .llr(enumerated_llr)
  );

  // scale the other axis's least costs above the center's
  dm_magnitude other_scale (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .option_valid(option_valid),
    .option_own(option_own),
    .option_above(option_above),
    .scale_mantissa(option_scale_mantissa),
    .shift_copy(option_shift_copy),
    .shift_extra(option_shift_extra),
    .llr(other_llr)
  );

  // carry the symbol's fields and hold the enumerated axis's LLRs until the other axis's are ready
  always_ff @(posedge shift_clk) begin
    shift_channel <= option_channel;
    shift_first <= option_first;
    shift_last <= option_last;
    shift_constellation <= option_constellation;
    shift_columns_on_i <= option_columns_on_i;
  end

  always_ff @(posedge delay_clk) begin
    enumerated_delay <= enumerated_llr;
    delay_channel <= shift_channel;
    delay_first <= shift_first;
    delay_last <= shift_last;
    delay_constellation <= shift_constellation;
    delay_columns_on_i <= shift_columns_on_i;
  end

  always_ff @(posedge product_clk) begin
    enumerated_product <= enumerated_delay;
    other_product <= other_llr;
    product_channel <= delay_channel;
    product_first <= delay_first;
    product_last <= delay_last;
    product_constellation <= delay_constellation;
    product_columns_on_i_copy <= {4{delay_columns_on_i}};
  end

  // an LLR of -32 given as -31, so that every LLR is a sign and a 5-bit magnitude for the LDPC decoder
  // Bit 0 is set where bit 5 is 1 and bits 4 to 1 are 0; every other value passes unchanged.
  function automatic logic [5:0] symmetric(input logic [5:0] llr);
    symmetric = {llr[5:1], llr[0] | (llr[5] & ~(llr[4] | llr[3] | llr[2] | llr[1]))};
  endfunction

  // register the outputs in label order, bit 2k from I and bit 2k + 1 from Q, with the bits above the
  // constellation's at 0, each LLR within [-31, 31]
  always_ff @(posedge llr_clk) begin
    llr_chan <= product_channel;
    llr_first <= product_first;
    llr_last <= product_last;
    llr_mod <= product_constellation;
    for (int k = 0; k < 4; k++) begin
      if (k <= product_constellation) begin
        llr_data[12 * k +: 6] <= symmetric(product_columns_on_i_copy[k / 2] ? enumerated_product[k] : other_product[k]);
        llr_data[12 * k + 6 +: 6] <= symmetric(product_columns_on_i_copy[2 + k / 2] ? other_product[k] : enumerated_product[k]);
      end else begin
        llr_data[12 * k +: 12] <= 12'd0;
      end
    end
  end

endmodule
