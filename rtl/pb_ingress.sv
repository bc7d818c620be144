// Pair stream input registers

module pb_ingress (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        cin_valid,
  input  logic        cin_idx,
  input  logic [11:0] cin_seq,
  input  logic [3:0]  cin_chan,
  input  logic [11:0] cin_i,
  input  logic [11:0] cin_q,
  input  logic        ein_valid,
  input  logic        ein_idx,
  input  logic [11:0] ein_seq,
  input  logic [11:0] ein_h1_i,
  input  logic [11:0] ein_h1_q,
  input  logic [11:0] ein_h2_i,
  input  logic [11:0] ein_h2_q,
  output logic        cell_valid,
  (* keep *) output logic cell_valid_expiry,
  output logic        cell_index,
  (* keep *) output logic [11:0] cell_seq_order,
  (* keep *) output logic [11:0] cell_seq_cross,
  (* keep *) output logic [11:0] cell_seq_store,
  output logic [3:0]  cell_chan,
  output logic        cell_tag_invalid,
  output logic [11:0] cell_i,
  output logic [11:0] cell_q,
  (* keep *) output logic        write_mask_p0_cell0_low,
  (* keep *) output logic        write_mask_p0_cell0_high,
  (* keep *) output logic        write_mask_p0_cell1,
  (* keep *) output logic        write_mask_p1_cell1,
  (* keep *) output logic        write_mask_p1_cell0,
  output logic        estimate_valid,
  (* keep *) output logic estimate_valid_expiry,
  output logic        estimate_index,
  (* keep *) output logic [11:0] estimate_seq_order,
  (* keep *) output logic [11:0] estimate_seq_cross,
  (* keep *) output logic [8:0]  estimate_address,
  output logic [11:0] estimate_h1_i,
  output logic [11:0] estimate_h1_q,
  output logic [11:0] estimate_h2_i,
  output logic [11:0] estimate_h2_q,
  (* keep *) output logic        write_mask_e1_carrier0,
  (* keep *) output logic        write_mask_e1_carrier1
);

  logic cell_clk;
  logic estimate_clk;

  // register the beat valids
  // The expiry copies feed the range expiry alone, to hold each valid below 24 loads.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cell_valid <= 1'b0;
      cell_valid_expiry <= 1'b0;
      estimate_valid <= 1'b0;
      estimate_valid_expiry <= 1'b0;
    end else begin
      cell_valid <= cin_valid;
      cell_valid_expiry <= cin_valid;
      estimate_valid <= ein_valid;
      estimate_valid_expiry <= ein_valid;
    end
  end

  // gate the cell registers
  clk_gate cell_gate (
    .clk(clk),
    .enable(cin_valid),
    .test_enable(scan_en),
    .gated_clk(cell_clk)
  );

  // register the cell beat
  // The seq register is kept in three copies to hold the fanout of each below 24 loads.
  always_ff @(posedge cell_clk) begin
    cell_index <= cin_idx;
    cell_seq_order <= cin_seq;
    cell_seq_cross <= cin_seq;
    cell_seq_store <= cin_seq;
    cell_chan <= cin_chan;
    cell_tag_invalid <= cin_chan[3] & cin_chan[2];
    cell_i <= cin_i;
    cell_q <= cin_q;
  end

  // register the cell write masks
  // Each mask flop drives at most 16 mask pins.
  always_ff @(posedge cell_clk) begin
    write_mask_p0_cell0_low <= !cin_idx;
    write_mask_p0_cell0_high <= !cin_idx;
    write_mask_p0_cell1 <= cin_idx;
    write_mask_p1_cell1 <= cin_idx;
    write_mask_p1_cell0 <= !cin_idx;
  end

  // gate the estimate registers
  clk_gate estimate_gate (
    .clk(clk),
    .enable(ein_valid),
    .test_enable(scan_en),
    .gated_clk(estimate_clk)
  );

  // register the estimate beat
  always_ff @(posedge estimate_clk) begin
    estimate_index <= ein_idx;
    estimate_seq_order <= ein_seq;
    estimate_seq_cross <= ein_seq;
    estimate_address <= ein_seq[8:0];
    estimate_h1_i <= ein_h1_i;
    estimate_h1_q <= ein_h1_q;
    estimate_h2_i <= ein_h2_i;
    estimate_h2_q <= ein_h2_q;
  end

  // register the estimate write masks
  always_ff @(posedge estimate_clk) begin
    write_mask_e1_carrier0 <= !ein_idx;
    write_mask_e1_carrier1 <= ein_idx;
  end

endmodule
