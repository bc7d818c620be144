// Demapper scaling of four cost differences to LLRs

module dm_scale (
  input  logic              clk,
  input  logic              rst_core_n,
  input  logic              scan_en,
  input  logic              difference_valid,
  input  logic [3:0][23:0]  difference,
  input  logic [7:0]        scale_mantissa,
  input  logic [7:0][4:0]   shift_copy,
  input  logic [3:0][1:0]   shift_extra,
  output logic [3:0][5:0]   llr
);

  logic                   shift_valid;
  logic                   shift_clk;
  logic                   product_clk;
  logic [3:0][11:0]       shift_value;
  (* keep *) logic [3:0][7:0] shift_mantissa_copy;

  // register the stage valid
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= difference_valid;
    end
  end

  clk_gate shift_gate (
    .clk(clk),
    .enable(difference_valid),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  clk_gate product_gate (
    .clk(clk),
    .enable(shift_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  // shift each difference right by 20 - e, rounding half up, and saturate it to 12 bits
  // The differences come shifted by 1 already, and e is at most 18, so the shift s left is 0 to 18 and
  // comes with each difference; after it, bit 0 is the rounding bit. The shift runs in five stages of 1, 2, 4,
  // 8 and 16 bits. In every stage the low 12 bits read one copy of s and the upper bits the other, and bits 6
  // to 11 of the first two stages a third, which keeps each copy's loads within the fanout limit. The rounded
  // value fits 12 bits exactly when its bits 23 down to 11 equal the sign.
  for (genvar b = 0; b < 4; b++) begin : shift_bit
    logic [5:0][23:0]   stage;
    logic [23:0]        shifted;
    logic signed [24:0] rounded_sum;
    logic [23:0]        rounded;
    logic               fits;

    assign stage[0] = difference[b];

    for (genvar level = 0; level < 5; level++) begin : shift_stage
      for (genvar position = 0; position < 24; position++) begin : shift_position
        localparam int SOURCE = (position + (1 << level) < 24) ? position + (1 << level) : 23;

        localparam bit EXTRA = (level < 2) && (position >= 6) && (position < 12);

        logic select;

        assign select = EXTRA ? shift_extra[b][level % 2] : shift_copy[2 * b + (position < 12 ? 0 : 1)][level];
        assign stage[level + 1][position] = select ? stage[level][SOURCE] : stage[level][position];
      end
    end

    assign shifted = stage[5];
    assign rounded_sum = $signed({shifted[23], shifted}) + 25'sd1;
    assign rounded = rounded_sum[24:1];
    assign fits = rounded[23:11] == {13{rounded[23]}};

    always_ff @(posedge shift_clk) begin
      shift_value[b] <= fits ? rounded[11:0] : {rounded[23], {11{!rounded[23]}}};
    end
  end

  // keep the mantissa in copies, one for each difference
  always_ff @(posedge shift_clk) begin
    shift_mantissa_copy <= {4{scale_mantissa}};
  end

  // scale by the mantissa f, round half up at 2^12 and saturate to 6 bits
  // |t f| is below 2^19, so the rounded value fits 8 bits.
  for (genvar b = 0; b < 4; b++) begin : scale_bit
    logic signed [20:0] product;
    logic signed [7:0]  rounded;
    logic               fits;

    assign product = $signed(21'($signed(shift_value[b]))) * $signed({13'd0, shift_mantissa_copy[b]}) + 21'sd2048;
    assign rounded = product[19:12];
    assign fits = rounded[7:5] == {3{rounded[7]}};

    always_ff @(posedge product_clk) begin
      llr[b] <= fits ? rounded[5:0] : {rounded[7], {5{!rounded[7]}}};
    end
  end

endmodule
