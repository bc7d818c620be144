// Demapper LLR scaling and output

module dm_llr (
  input  logic                clk,
  input  logic                rst_core_n,
  input  logic                scan_en,
  input  logic                bits_valid,
  input  logic [3:0]          bits_channel,
  input  logic                bits_first,
  input  logic                bits_last,
  input  logic [1:0]          bits_constellation,
  input  logic [7:0][22:0]    bits_difference,
  input  logic [7:0]          bits_scale_mantissa,
  input  logic [4:0]          bits_scale_exponent,
  output logic                llr_valid,
  output logic [3:0]          llr_chan,
  output logic                llr_first,
  output logic                llr_last,
  output logic [1:0]          llr_mod,
  output logic [47:0]         llr_data
);

  logic                   shift_valid;
  logic                   shift_clk;
  logic                   product_valid;
  logic                   product_clk;
  logic                   llr_clk;
  logic [3:0]             shift_channel;
  logic                   shift_first;
  logic                   shift_last;
  logic [1:0]             shift_constellation;
  logic [7:0][11:0]       shift_value;
  (* keep *) logic [3:0][7:0] shift_mantissa_copy;
  logic [3:0]             product_channel;
  logic                   product_first;
  logic                   product_last;
  logic [1:0]             product_constellation;
  logic [7:0][5:0]        product_llr;

  // register the stage valids
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shift_valid <= 1'b0;
      product_valid <= 1'b0;
      llr_valid <= 1'b0;
    end else begin
      shift_valid <= bits_valid;
      product_valid <= shift_valid;
      llr_valid <= product_valid;
    end
  end

  clk_gate shift_gate (
    .clk(clk),
    .enable(bits_valid),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  clk_gate product_gate (
    .clk(clk),
    .enable(shift_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  clk_gate llr_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clk(llr_clk)
  );

  // shift each difference right by 20 - e and saturate it to 12 bits
  // The differences come shifted by 2 already, and e is at most 18, so the shift left is 0 to 18. A
  // shifted value fits 12 bits exactly when its bits 22 down to 11 all equal the sign.
  for (genvar b = 0; b < 8; b++) begin : shift_bit
    logic [4:0]         shift_amount;
    logic signed [22:0] shifted;
    logic               fits;

    assign shift_amount = 5'd18 - bits_scale_exponent;
    assign shifted = $signed(bits_difference[b]) >>> shift_amount;
    assign fits = shifted[22:11] == {12{shifted[22]}};

    always_ff @(posedge shift_clk) begin
      shift_value[b] <= fits ? shifted[11:0] : {shifted[22], {11{!shifted[22]}}};
    end
  end

  // keep the mantissa in copies, one for each pair of bits
  always_ff @(posedge shift_clk) begin
    shift_mantissa_copy <= {4{bits_scale_mantissa}};
  end

  always_ff @(posedge shift_clk) begin
    shift_channel <= bits_channel;
    shift_first <= bits_first;
    shift_last <= bits_last;
    shift_constellation <= bits_constellation;
  end

  // scale by the mantissa f, round half up at 2^12 and saturate to 6 bits
  // |t f| is below 2^19, so the rounded value fits 8 bits.
  for (genvar b = 0; b < 8; b++) begin : scale_bit
    logic signed [20:0] product;
    logic signed [7:0]  rounded;
    logic               fits;

    assign product = $signed(21'($signed(shift_value[b]))) * $signed({13'd0, shift_mantissa_copy[b / 2]}) + 21'sd2048;
    assign rounded = product[19:12];
    assign fits = rounded[7:5] == {3{rounded[7]}};

    always_ff @(posedge product_clk) begin
      product_llr[b] <= fits ? rounded[5:0] : {rounded[7], {5{!rounded[7]}}};
    end
  end

  always_ff @(posedge product_clk) begin
    product_channel <= shift_channel;
    product_first <= shift_first;
    product_last <= shift_last;
    product_constellation <= shift_constellation;
  end

  // register the outputs, with the bits above the constellation's at 0
  always_ff @(posedge llr_clk) begin
    llr_chan <= product_channel;
    llr_first <= product_first;
    llr_last <= product_last;
    llr_mod <= product_constellation;
    for (int b = 0; b < 8; b++) begin
      llr_data[6 * b +: 6] <= (b / 2 <= product_constellation) ? product_llr[b] : 6'd0;
    end
  end

endmodule
