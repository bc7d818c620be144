// Demapper scaling of the other axis's cost differences to LLRs

module dm_magnitude (
  input  logic              clk,
  input  logic              rst_core_n,
  input  logic              scan_en,
  input  logic              option_valid,
  input  logic [3:0]        option_own,
  input  logic [3:0][23:0]  option_above,
  input  logic [7:0]        scale_mantissa,
  input  logic [7:0][4:0]   shift_copy,
  input  logic [7:0][1:0]   shift_extra,
  output logic [3:0][5:0]   llr
);

  logic                   shift_valid;
  logic                   shift_clk;
  logic                   product_clk;
  logic [3:0][10:0]       shift_magnitude;
  logic [3:0]             shift_own;
  (* keep *) logic [3:0][7:0] shift_mantissa_copy;

  // register the stage valid
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= option_valid;
    end
  end

  clk_gate shift_gate (
    .clk(clk),
    .enable(option_valid),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  clk_gate product_gate (
    .clk(clk),
    .enable(shift_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  // shift the least cost above the center's right by 20 - e, rounding, and limit it to 2047
  // The shift s runs to the rounding bit, so it is 19 - e, 1 to 19, and comes with each cost. The shift runs
  // in five stages of 1, 2, 4, 8 and 16 bits. In every stage the low 12 bits read one copy of s and the upper
  // bits the other, and bits 6 to 11 and 18 to 23 of the first two stages a third and a fourth, which keeps
  // each copy's loads within the fanout limit. The magnitude is (shifted + 1) >> 1, rounded half up, where
  // the LLR is positive. Where it is negative (the center's bit is 1) an exact half rounds down, so that the
  // signed value rounds half up: the bits that the shift drops, gathered stage by stage, tell an exact half.
  // The magnitude is above 2047 where bits 23 to 12 of the shifted value are not all 0 or the sum carries.
  for (genvar b = 0; b < 4; b++) begin : shift_bit
    logic [5:0][23:0] stage;
    logic [4:0]       dropped;
    logic [23:0]      shifted;
    logic             round_up;
    logic [12:0]      rounded_sum;

    assign stage[0] = option_above[b];

    for (genvar level = 0; level < 5; level++) begin : shift_stage
      for (genvar position = 0; position < 24; position++) begin : shift_position
        localparam bit EXTRA = (level < 2) && (position % 12 >= 6);

        logic select;

        assign select = EXTRA ? shift_extra[2 * b + (position < 12 ? 0 : 1)][level % 2]
                              : shift_copy[2 * b + (position < 12 ? 0 : 1)][level];

        if (position + (1 << level) < 24) begin : moved
          assign stage[level + 1][position] = select ? stage[level][position + (1 << level)] : stage[level][position];
        end else begin : cleared
          assign stage[level + 1][position] = !select && stage[level][position];
        end
      end
    end

    // the bits below the rounding bit that each stage drops, with that stage's select of the low bits
    for (genvar level = 0; level < 5; level++) begin : dropped_bits
      assign dropped[level] = shift_copy[2 * b][level] && (|stage[level][(1 << level) - 1:0]);
    end

    assign shifted = stage[5];
    assign round_up = !option_own[b] || (|dropped);
    assign rounded_sum = {1'b0, shifted[11:0]} + 13'(round_up);

    always_ff @(posedge shift_clk) begin
      shift_magnitude[b] <= (shifted[23:12] == 12'd0 && !rounded_sum[12]) ? rounded_sum[11:1] : 11'h7ff;
      shift_own[b] <= option_own[b];
    end
  end

  // keep the mantissa in copies, one for each bit
  always_ff @(posedge shift_clk) begin
    shift_mantissa_copy <= {4{scale_mantissa}};
  end

  // scale by the mantissa f, round at 2^12, and give the LLR the sign of the center's bit
  // A center with bit 1 holds the minimum of the ones, so the LLR is negative and may reach -32. Its
  // magnitude rounds an exact half down, so that the signed LLR rounds half up.
  for (genvar b = 0; b < 4; b++) begin : scale_bit
    logic [18:0] product;
    logic [6:0]  rounded;

    assign product = shift_magnitude[b] * shift_mantissa_copy[b] + (shift_own[b] ? 19'd2047 : 19'd2048);
    assign rounded = product[18:12];

    always_ff @(posedge product_clk) begin
      if (shift_own[b]) begin
        llr[b] <= (rounded >= 7'd32) ? 6'b100000 : 6'(-$signed({1'b0, rounded[5:0]}));
      end else begin
        llr[b] <= (rounded >= 7'd31) ? 6'd31 : rounded[5:0];
      end
    end
  end

endmodule
