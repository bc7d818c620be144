// Alamouti combiner datapath

module cmb_datapath (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        complete_cell,
  input  logic        complete_estimate,
  input  logic [11:0] cell_seq_cross,
  input  logic [11:0] estimate_seq_cross,
  input  logic [11:0] cell_i,
  input  logic [11:0] cell_q,
  input  logic [11:0] estimate_h1_i,
  input  logic [11:0] estimate_h1_q,
  input  logic [11:0] estimate_h2_i,
  input  logic [11:0] estimate_h2_q,
  input  logic [63:0] pair_data,
  input  logic [95:0] estimate_data,
  input  logic [11:0] cfg_miso,
  output logic        event_seq,
  output logic        cmb_valid,
  output logic        cmb_idx,
  output logic [11:0] cmb_seq,
  output logic [3:0]  cmb_chan,
  output logic [13:0] cmb_i,
  output logic [13:0] cmb_q,
  output logic [11:0] cmb_gain
);

  // completion register, edge k+2
  logic                   complete_clk;
  logic                   read_valid;
  logic                   read_seq_match;
  logic [11:0]            read_seq;
  (* keep *) logic [3:0]  own_cell;
  (* keep *) logic [7:0]  own_estimate;
  logic signed [11:0]     own_r1_i;
  logic signed [11:0]     own_r1_q;
  logic signed [11:0]     own_h1_i;
  logic signed [11:0]     own_h1_q;
  logic signed [11:0]     own_h2_i;
  logic signed [11:0]     own_h2_q;

  // operand assembly, cycle k+3
  logic                   capture_valid;
  logic                   pair_ok;
  logic                   miso;
  logic [15:0]            miso_table;
  logic [3:0]             tag;
  logic signed [11:0]     r0_i;
  logic signed [11:0]     r0_q;
  logic signed [11:0]     r1_i;
  logic signed [11:0]     r1_q;
  logic signed [11:0]     c0_h1_i;
  logic signed [11:0]     c0_h1_q;
  logic signed [11:0]     c0_h2_i;
  logic signed [11:0]     c0_h2_q;
  logic signed [11:0]     c1_h1_i;
  logic signed [11:0]     c1_h1_q;
  logic signed [11:0]     c1_h2_i;
  logic signed [11:0]     c1_h2_q;
  logic signed [12:0]     sum_h1_i;
  logic signed [12:0]     sum_h1_q;
  logic signed [12:0]     sum_h2_i;
  logic signed [12:0]     sum_h2_q;
  logic signed [11:0]     h1_i;
  logic signed [11:0]     h1_q;
  logic signed [11:0]     h2_i;
  logic signed [11:0]     h2_q;
  logic [7:0][11:0]       assembled_r;
  logic [7:0][11:0]       assembled_h;

  // operand registers, edge k+4 (y0) and k+5 (y1)
  logic                   operand_clk;
  logic                   site1_clk;
  logic                   pair_clk;
  logic                   first_valid;
  logic                   second_valid;
  (* keep *) logic [15:0] r_swap_select;
  (* keep *) logic [7:0]  site1_swap_select;
  (* keep *) logic [1:0]  square_swap_select;
  (* keep *) logic [1:0]  miso_square_select;
  (* keep *) logic        operand_miso;
  logic [11:0]            operand_seq;
  logic [3:0]             operand_tag;
  logic [7:0][11:0]       r_operand;
  logic [3:0][11:0]       site1_operand;
  logic [3:0][11:0]       site2_operand;
  logic [7:0][11:0]       h_operand;
  logic signed [11:0]     square_operand_i;
  logic signed [11:0]     square_operand_q;
  logic signed [11:0]     hold_h1_i;
  logic signed [11:0]     hold_h1_q;

  // products, edge k+5 (y0) and k+6 (y1)
  logic                   product_clk;
  logic                   product_valid;
  logic                   product_phase;
  (* keep *) logic [3:0]  negate_copy;
  logic                   product_miso;
  logic [7:0][11:0]       encoded_operand;
  logic [7:0][11:0]       other_operand;
  logic [7:0][23:0]       unsigned_product;
  logic [7:0][23:0]       sign_row;
  logic [7:0][23:0]       product;
  logic [22:0]            square_i;
  logic [22:0]            square_q;

  // pair sums, edge k+6
  logic                   partial_clk;
  logic                   partial_valid;
  (* keep *) logic [3:0]  combine_copy;
  logic                   partial_phase;
  logic                   hold_gain;
  logic signed [24:0]     partial_a_i;
  logic signed [24:0]     partial_b_i;
  logic signed [24:0]     partial_a_q;
  logic signed [24:0]     partial_b_q;
  logic [23:0]            square_sum;
  logic [11:0]            partial_seq;
  logic [3:0]             partial_tag;
  logic                   partial_seq_clk;

  // full sums and gain, edge k+7
  logic                   sum_clk;
  logic                   gain_clk;
  logic                   sum_valid;
  logic                   sum_phase;
  logic signed [25:0]     sum_i;
  logic signed [25:0]     sum_q;
  logic [22:0]            site2_square_i;
  logic [22:0]            site2_square_q;
  logic [24:0]            gain_sum;

  // rounding, edge k+8
  logic                   round_clk;
  logic                   round_valid;
  logic                   round_phase;
  logic signed [25:0]     offset_i;
  logic signed [25:0]     offset_q;
  logic signed [17:0]     round_i;
  logic signed [17:0]     round_q;
  logic [16:0]            round_gain;
  logic [11:0]            round_seq;
  logic [3:0]             round_tag;
  logic                   round_seq_clk;

  // saturation, edge k+9
  logic                   limit_clk;
  logic                   limit_valid;
  logic                   limit_phase;
  logic signed [13:0]     limit_i;
  logic signed [13:0]     limit_q;
  logic [11:0]            limit_gain;

  // east registers, edge k+10 (cell 0) and k+11 (cell 1)
  logic                   output_clk;
  logic                   output_seq_clk;

  // gate the completion register
  clk_gate complete_gate (
    .clk(clk),
    .enable(complete_cell | complete_estimate),
    .test_enable(scan_en),
    .gated_clk(complete_clk)
  );

  // register the completing beat's own half
  // The register holds through cycle k+3 because completions are at least two cycles apart.
  always_ff @(posedge complete_clk) begin
    read_seq <= complete_cell ? cell_seq_cross : estimate_seq_cross;
    own_cell <= {4{complete_cell}};
    own_estimate <= {8{complete_estimate}};
    own_r1_i <= cell_i;
    own_r1_q <= cell_q;
    own_h1_i <= estimate_h1_i;
    own_h1_q <= estimate_h1_q;
    own_h2_i <= estimate_h2_i;
    own_h2_q <= estimate_h2_q;
  end

  // track the completion to the read capture
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_valid <= complete_cell | complete_estimate;
      capture_valid <= read_valid;
    end
  end

  // split the captured pair word
  // Each copy of the own-half select drives six bits.
  assign r0_i = pair_data[11:0];
  assign r0_q = pair_data[23:12];
  assign r1_i[5:0] = own_cell[0] ? own_r1_i[5:0] : pair_data[29:24];
  assign r1_i[11:6] = own_cell[1] ? own_r1_i[11:6] : pair_data[35:30];
  assign r1_q[5:0] = own_cell[2] ? own_r1_q[5:0] : pair_data[41:36];
  assign r1_q[11:6] = own_cell[3] ? own_r1_q[11:6] : pair_data[47:42];
  assign tag = pair_data[51:48];

  // check the stored seq
  assign read_seq_match = pair_data[63:52] == read_seq;
  assign event_seq = capture_valid & !read_seq_match;
  assign pair_ok = capture_valid & read_seq_match;

  // split the captured estimate word
  assign c0_h1_i = estimate_data[11:0];
  assign c0_h1_q = estimate_data[23:12];
  assign c0_h2_i = estimate_data[35:24];
  assign c0_h2_q = estimate_data[47:36];
  assign c1_h1_i[5:0] = own_estimate[0] ? own_h1_i[5:0] : estimate_data[53:48];
  assign c1_h1_i[11:6] = own_estimate[1] ? own_h1_i[11:6] : estimate_data[59:54];
  assign c1_h1_q[5:0] = own_estimate[2] ? own_h1_q[5:0] : estimate_data[65:60];
  assign c1_h1_q[11:6] = own_estimate[3] ? own_h1_q[11:6] : estimate_data[71:66];
  assign c1_h2_i[5:0] = own_estimate[4] ? own_h2_i[5:0] : estimate_data[77:72];
  assign c1_h2_i[11:6] = own_estimate[5] ? own_h2_i[11:6] : estimate_data[83:78];
  assign c1_h2_q[5:0] = own_estimate[6] ? own_h2_q[5:0] : estimate_data[89:84];
  assign c1_h2_q[11:6] = own_estimate[7] ? own_h2_q[11:6] : estimate_data[95:90];

  // look up the channel's MISO enable
  // Tags 12 to 15 never complete a pair; they read 0 so that the lookup is defined.
  assign miso_table = {4'd0, cfg_miso};
  assign miso = miso_table[tag];

  // average each site over the two carriers
  assign sum_h1_i = c0_h1_i + c1_h1_i + 13'sd1;
  assign sum_h1_q = c0_h1_q + c1_h1_q + 13'sd1;
  assign sum_h2_i = c0_h2_i + c1_h2_i + 13'sd1;
  assign sum_h2_q = c0_h2_q + c1_h2_q + 13'sd1;

  // choose the estimates of the first output
  // With MISO off, site 2 is zero and cell 0 uses carrier 0 alone.
  assign h1_i = miso ? 12'(sum_h1_i >>> 1) : c0_h1_i;
  assign h1_q = miso ? 12'(sum_h1_q >>> 1) : c0_h1_q;
  assign h2_i = miso ? 12'(sum_h2_i >>> 1) : 12'sd0;
  assign h2_q = miso ? 12'(sum_h2_q >>> 1) : 12'sd0;

  // route the operands of each multiplier for y0
  assign assembled_h[0] = h1_i;
  assign assembled_r[0] = r0_i;
  assign assembled_h[1] = h1_q;
  assign assembled_r[1] = r0_q;
  assign assembled_h[2] = h2_i;
  assign assembled_r[2] = r1_i;
  assign assembled_h[3] = h2_q;
  assign assembled_r[3] = r1_q;
  assign assembled_h[4] = h1_i;
  assign assembled_r[4] = r0_q;
  assign assembled_h[5] = h1_q;
  assign assembled_r[5] = r0_i;
  assign assembled_h[6] = h2_q;
  assign assembled_r[6] = r1_i;
  assign assembled_h[7] = h2_i;
  assign assembled_r[7] = r1_q;

  // track the two operand cycles
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      first_valid <= 1'b0;
      r_swap_select <= '0;
      site1_swap_select <= '0;
      square_swap_select <= '0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= pair_ok;
      r_swap_select <= {16{pair_ok}};
      site1_swap_select <= {8{pair_ok}};
      square_swap_select <= {2{pair_ok}};
      second_valid <= first_valid;
    end
  end

  // gate the operand registers
  clk_gate operand_gate (
    .clk(clk),
    .enable(pair_ok | first_valid),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  clk_gate site1_gate (
    .clk(clk),
    .enable(pair_ok | first_valid & !operand_miso),
    .test_enable(scan_en),
    .gated_clk(site1_clk)
  );

  clk_gate pair_gate (
    .clk(clk),
    .enable(pair_ok),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  // load the cell operands, then swap r0 and r1 between partners for y1
  // The partners are 0 and 2, 1 and 3, 4 and 7, 5 and 6. Each copy of the swap select drives six bits.
  for (genvar j = 0; j < 8; j++) begin : multiplier
    localparam int PARTNER = j < 4 ? j ^ 2 : 11 - j;

    always_ff @(posedge operand_clk) begin
      r_operand[j][5:0] <= r_swap_select[2*j] ? r_operand[PARTNER][5:0] : assembled_r[j][5:0];
      r_operand[j][11:6] <= r_swap_select[2*j+1] ? r_operand[PARTNER][11:6] : assembled_r[j][11:6];
    end
  end

  // load the site 1 operands, then carrier 1's site 1 for y1 with MISO off
  always_ff @(posedge site1_clk) begin
    site1_operand[0][5:0] <= site1_swap_select[0] ? hold_h1_i[5:0] : assembled_h[0][5:0];
    site1_operand[0][11:6] <= site1_swap_select[1] ? hold_h1_i[11:6] : assembled_h[0][11:6];
    site1_operand[1][5:0] <= site1_swap_select[2] ? hold_h1_q[5:0] : assembled_h[1][5:0];
    site1_operand[1][11:6] <= site1_swap_select[3] ? hold_h1_q[11:6] : assembled_h[1][11:6];
    site1_operand[2][5:0] <= site1_swap_select[4] ? hold_h1_i[5:0] : assembled_h[4][5:0];
    site1_operand[2][11:6] <= site1_swap_select[5] ? hold_h1_i[11:6] : assembled_h[4][11:6];
    site1_operand[3][5:0] <= site1_swap_select[6] ? hold_h1_q[5:0] : assembled_h[5][5:0];
    site1_operand[3][11:6] <= site1_swap_select[7] ? hold_h1_q[11:6] : assembled_h[5][11:6];
  end

  // load the site 2 operands and the pair's fields
  always_ff @(posedge pair_clk) begin
    site2_operand[0] <= assembled_h[2];
    site2_operand[1] <= assembled_h[3];
    site2_operand[2] <= assembled_h[6];
    site2_operand[3] <= assembled_h[7];
    hold_h1_i <= c1_h1_i;
    hold_h1_q <= c1_h1_q;
    miso_square_select <= {2{miso}};
    operand_miso <= miso;
    operand_seq <= read_seq;
    operand_tag <= tag;
  end

  // give each multiplier its estimate operand
  assign h_operand[0] = site1_operand[0];
  assign h_operand[1] = site1_operand[1];
  assign h_operand[2] = site2_operand[0];
  assign h_operand[3] = site2_operand[1];
  assign h_operand[4] = site1_operand[2];
  assign h_operand[5] = site1_operand[3];
  assign h_operand[6] = site2_operand[2];
  assign h_operand[7] = site2_operand[3];

  // load the squarer operands, site 1 first and then site 2 (or carrier 1's site 1)
  always_ff @(posedge operand_clk) begin
    if (square_swap_select[0]) begin
      square_operand_i <= miso_square_select[0] ? site2_operand[0] : hold_h1_i;
    end else begin
      square_operand_i <= h1_i;
    end
    if (square_swap_select[1]) begin
      square_operand_q <= miso_square_select[1] ? site2_operand[1] : hold_h1_q;
    end else begin
      square_operand_q <= h1_q;
    end
  end

  // track the two outputs through the products
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      product_valid <= 1'b0;
      product_phase <= 1'b0;
      negate_copy <= '0;
    end else begin
      product_valid <= first_valid | second_valid;
      product_phase <= second_valid;
      negate_copy <= {4{second_valid}};
    end
  end

  // gate the product registers
  clk_gate product_gate (
    .clk(clk),
    .enable(first_valid | second_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  // pick the operand that the multiplier encodes
  // The synthesizer Booth-encodes one operand of each product and inverts every partial product row
  // by that operand's sign bit, which would give the sign register over 24 loads. Here the site 1
  // products encode the cell operand and the site 2 products the estimate, as the synthesizer chose.
  for (genvar j = 0; j < 8; j++) begin : multiplier_operand
    if (j == 0 || j == 1 || j == 4 || j == 5) begin : cell_encoded
      assign encoded_operand[j] = r_operand[j];
      assign other_operand[j] = h_operand[j];
    end else begin : estimate_encoded
      assign encoded_operand[j] = h_operand[j];
      assign other_operand[j] = r_operand[j];
    end
  end

  // multiply without the encoded sign, then subtract its row
  // The encoded operand enters with a zero sign, so no row inversion reads its sign bit. Its weight
  // of -2048 becomes one row of the other operand, subtracted in the same stage.
  for (genvar j = 0; j < 8; j++) begin : multiplier_sign
    assign unsigned_product[j] = 24'(signed'({1'b0, encoded_operand[j][10:0]}) * signed'(other_operand[j]));
    assign sign_row[j] = encoded_operand[j][11] ? 24'(signed'(other_operand[j])) <<< 11 : 24'd0;
  end

  // multiply
  always_ff @(posedge product_clk) begin
    for (int j = 0; j < 8; j++) begin
      product[j] <= unsigned_product[j] - sign_row[j];
    end
    square_i <= square_operand_i * square_operand_i;
    square_q <= square_operand_q * square_operand_q;
    product_miso <= operand_miso;
  end

  // track the two outputs through the pair sums
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      partial_valid <= 1'b0;
      partial_phase <= 1'b0;
      combine_copy <= '0;
      hold_gain <= 1'b0;
    end else begin
      partial_valid <= product_valid;
      partial_phase <= product_phase;
      combine_copy <= {4{product_valid & !product_phase & product_miso}};
      hold_gain <= product_valid & product_phase & product_miso;
    end
  end

  // gate the pair sum registers
  clk_gate partial_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  // add the products in pairs, and invert the second pair for y1
  // The inversion stands after the adder, so each copy of the phase drives one gate per bit.
  always_ff @(posedge partial_clk) begin
    partial_a_i <= signed'(product[0]) + signed'(product[1]);
    partial_b_i <= 25'(signed'(product[2]) + signed'(product[3])) ^ {{12{negate_copy[1]}}, {13{negate_copy[0]}}};
    partial_a_q <= signed'(product[4]) - signed'(product[5]);
    partial_b_q <= 25'(signed'(product[6]) - signed'(product[7])) ^ {{12{negate_copy[3]}}, {13{negate_copy[2]}}};
    square_sum <= square_i + square_q;
  end

  // carry the seq and tag of the pair
  clk_gate partial_seq_gate (
    .clk(clk),
    .enable(product_valid & !product_phase),
    .test_enable(scan_en),
    .gated_clk(partial_seq_clk)
  );

  always_ff @(posedge partial_seq_clk) begin
    partial_seq <= operand_seq;
    partial_tag <= operand_tag;
  end

  // track the two outputs through the full sums
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sum_valid <= 1'b0;
      sum_phase <= 1'b0;
    end else begin
      sum_valid <= partial_valid;
      sum_phase <= partial_phase;
    end
  end

  // gate the full sum registers
  clk_gate sum_gate (
    .clk(clk),
    .enable(partial_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  // add the second pair for y0, subtract it for y1
  // The second pair arrives inverted for y1, so adding one completes its negation.
  always_ff @(posedge sum_clk) begin
    sum_i <= 26'(partial_a_i) + 26'(partial_b_i) + 26'(partial_phase);
    sum_q <= 26'(partial_a_q) + 26'(partial_b_q) + 26'(partial_phase);
  end

  // gate the gain register
  // With MISO on, cell 1 keeps the gain formed for cell 0.
  clk_gate gain_gate (
    .clk(clk),
    .enable(partial_valid & !hold_gain),
    .test_enable(scan_en),
    .gated_clk(gain_clk)
  );

  // add site 2's squares, which are one stage behind, for MISO on
  assign site2_square_i = square_i & {{11{combine_copy[1]}}, {12{combine_copy[0]}}};
  assign site2_square_q = square_q & {{11{combine_copy[3]}}, {12{combine_copy[2]}}};

  always_ff @(posedge gain_clk) begin
    gain_sum <= square_sum + 25'(site2_square_i) + 25'(site2_square_q);
  end

  // track the two outputs through the rounding
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      round_valid <= 1'b0;
      round_phase <= 1'b0;
    end else begin
      round_valid <= sum_valid;
      round_phase <= sum_phase;
    end
  end

  // gate the rounding registers
  clk_gate round_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(scan_en),
    .gated_clk(round_clk)
  );

  // round half up to the 2^-8 scale
  assign offset_i = sum_i + 26'sd128;
  assign offset_q = sum_q + 26'sd128;

  always_ff @(posedge round_clk) begin
    round_i <= 18'(offset_i >>> 8);
    round_q <= 18'(offset_q >>> 8);
    round_gain <= 17'((gain_sum + 25'd128) >> 8);
  end

  // carry the seq and tag of the pair
  clk_gate round_seq_gate (
    .clk(clk),
    .enable(sum_valid & !sum_phase),
    .test_enable(scan_en),
    .gated_clk(round_seq_clk)
  );

  always_ff @(posedge round_seq_clk) begin
    round_seq <= partial_seq;
    round_tag <= partial_tag;
  end

  // track the two outputs through the saturation
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      limit_valid <= 1'b0;
      limit_phase <= 1'b0;
    end else begin
      limit_valid <= round_valid;
      limit_phase <= round_phase;
    end
  end

  // gate the saturation registers
  clk_gate limit_gate (
    .clk(clk),
    .enable(round_valid),
    .test_enable(scan_en),
    .gated_clk(limit_clk)
  );

  // saturate to 14 bits and the gain to 4095
  // A value fits when the bits above the new sign bit all equal it.
  always_ff @(posedge limit_clk) begin
    if (round_i[17:13] == 5'b00000 || round_i[17:13] == 5'b11111) begin
      limit_i <= round_i[13:0];
    end else if (round_i[17]) begin
      limit_i <= -14'sd8192;
    end else begin
      limit_i <= 14'sd8191;
    end
    if (round_q[17:13] == 5'b00000 || round_q[17:13] == 5'b11111) begin
      limit_q <= round_q[13:0];
    end else if (round_q[17]) begin
      limit_q <= -14'sd8192;
    end else begin
      limit_q <= 14'sd8191;
    end
    if (round_gain[16:12] == 5'd0) begin
      limit_gain <= round_gain[11:0];
    end else begin
      limit_gain <= 12'd4095;
    end
  end

  // drive the east valid
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cmb_valid <= 1'b0;
    end else begin
      cmb_valid <= limit_valid;
    end
  end

  // gate the east registers
  clk_gate output_gate (
    .clk(clk),
    .enable(limit_valid),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  // register the east cell
  always_ff @(posedge output_clk) begin
    cmb_idx <= limit_phase;
    cmb_i <= limit_i;
    cmb_q <= limit_q;
    cmb_gain <= limit_gain;
  end

  // register the pair's seq and tag with cell 0
  clk_gate output_seq_gate (
    .clk(clk),
    .enable(limit_valid & !limit_phase),
    .test_enable(scan_en),
    .gated_clk(output_seq_clk)
  );

  always_ff @(posedge output_seq_clk) begin
    cmb_seq <= round_seq;
    cmb_chan <= round_tag;
  end

endmodule
