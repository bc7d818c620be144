// Pair stream input registers

module pb_ingress (
  input  logic        clk,
  input  logic        rst_core_n,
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
  (* keep *) output logic [1:0] cell_valid_expiry,
  output logic        cell_index,
  (* keep *) output logic [11:0] cell_seq_order,
  (* keep *) output logic [11:0] cell_seq_cross,
  (* keep *) output logic [11:0] cell_seq_store,
  output logic [3:0]  cell_chan,
  output logic        cell_tag_invalid,
  output logic [11:0] cell_i,
  output logic [11:0] cell_q,
  output logic        write_mask_p0_cell0_low,
  output logic        write_mask_p0_cell0_high,
  output logic        write_mask_p0_cell1,
  output logic        write_mask_p1_cell1,
  output logic        write_mask_p1_cell0,
  output logic        estimate_valid,
  (* keep *) output logic [1:0] estimate_valid_expiry,
  output logic        estimate_index,
  (* keep *) output logic [11:0] estimate_seq_order,
  (* keep *) output logic [11:0] estimate_seq_cross,
  (* keep *) output logic [8:0]  estimate_address,
  output logic [11:0] estimate_h1_i,
  output logic [11:0] estimate_h1_q,
  output logic [11:0] estimate_h2_i,
  output logic [11:0] estimate_h2_q,
  output logic        write_mask_e1_carrier0,
  output logic        write_mask_e1_carrier1
);

  // index copies for the write masks
  (* keep *) logic cell_index_p0_cell0_low;
  (* keep *) logic cell_index_p0_cell0_high;
  (* keep *) logic cell_index_p0_cell1;
  (* keep *) logic cell_index_p1_cell1;
  (* keep *) logic cell_index_p1_cell0;
  (* keep *) logic estimate_index_carrier0;
  (* keep *) logic estimate_index_carrier1;

  // register the beat valids
  // The expiry copies feed the range expiry alone, one per half of the frontier, to hold each valid
  // below 24 loads.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cell_valid <= 1'b0;
      cell_valid_expiry <= 2'b00;
      estimate_valid <= 1'b0;
      estimate_valid_expiry <= 2'b00;
    end else begin
      cell_valid <= cin_valid;
      cell_valid_expiry <= {2{cin_valid}};
      estimate_valid <= ein_valid;
      estimate_valid_expiry <= {2{ein_valid}};
    end
  end

  // register the cell beat
  // The input registers load in every cycle, so that a pin meets nothing but register inputs. Their
  // values are used only in the cycle after a valid beat. The seq register is kept in three copies to
  // hold the fanout of each below 24 loads.
  always_ff @(posedge clk) begin
    cell_index <= cin_idx;
    cell_seq_order <= cin_seq;
    cell_seq_cross <= cin_seq;
    cell_seq_store <= cin_seq;
    cell_chan <= cin_chan;
    cell_i <= cin_i;
    cell_q <= cin_q;
  end

  // flag the channel tags 12 to 15
  assign cell_tag_invalid = cell_chan[3] & cell_chan[2];

  // register the index once per cell write mask
  // Each mask drives at most 16 mask pins.
  always_ff @(posedge clk) begin
    cell_index_p0_cell0_low <= cin_idx;
    cell_index_p0_cell0_high <= cin_idx;
    cell_index_p0_cell1 <= cin_idx;
    cell_index_p1_cell1 <= cin_idx;
    cell_index_p1_cell0 <= cin_idx;
  end

  // form the cell write masks
  assign write_mask_p0_cell0_low = !cell_index_p0_cell0_low;
  assign write_mask_p0_cell0_high = !cell_index_p0_cell0_high;
  assign write_mask_p0_cell1 = cell_index_p0_cell1;
  assign write_mask_p1_cell1 = cell_index_p1_cell1;
  assign write_mask_p1_cell0 = !cell_index_p1_cell0;

  // register the estimate beat
  always_ff @(posedge clk) begin
    estimate_index <= ein_idx;
    estimate_seq_order <= ein_seq;
    estimate_seq_cross <= ein_seq;
    estimate_address <= ein_seq[8:0];
    estimate_h1_i <= ein_h1_i;
    estimate_h1_q <= ein_h1_q;
    estimate_h2_i <= ein_h2_i;
    estimate_h2_q <= ein_h2_q;
  end

  // register the index once per estimate write mask
  always_ff @(posedge clk) begin
    estimate_index_carrier0 <= ein_idx;
    estimate_index_carrier1 <= ein_idx;
  end

  // form the estimate write masks
  assign write_mask_e1_carrier0 = !estimate_index_carrier0;
  assign write_mask_e1_carrier1 = estimate_index_carrier1;

endmodule
