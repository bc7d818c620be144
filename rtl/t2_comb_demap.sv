// DVB-T2 combiner and demapper

module t2_comb_demap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  input  logic        ring_upd,
  output logic        ring_so,
  input  logic        scan_en,
  input  logic        test_mode,
  // The scan inputs are read only by the chains stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [4:0]  mbist_fail,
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
  output logic        cmb_valid,
  output logic        cmb_idx,
  output logic [11:0] cmb_seq,
  output logic [3:0]  cmb_chan,
  output logic [13:0] cmb_i,
  output logic [13:0] cmb_q,
  output logic [11:0] cmb_gain,
  input  logic        ret_valid,
  input  logic        ret_first,
  input  logic        ret_eob,
  input  logic [3:0]  ret_chan,
  input  logic [13:0] ret_i,
  input  logic [13:0] ret_q,
  input  logic [11:0] ret_gain,
  output logic        llr_valid,
  output logic [3:0]  llr_chan,
  output logic        llr_first,
  output logic        llr_last,
  output logic [1:0]  llr_mod,
  output logic [47:0] llr_data
);

  // synchronized resets
  logic rst_core_n;
  logic rst_ring_n;

  // ring and configuration
  logic [131:0] config_bits;
  logic         req;
  logic [7:0]   status_flags;
  logic         configured;
  logic [7:0]   events;
  logic [23:0]  cfg_const;
  logic [11:0]  cfg_miso;
  logic [95:0]  cfg_noise;

  // pair stream input registers
  logic        cell_valid;
  logic [1:0]  cell_valid_expiry;
  logic        cell_index;
  logic [11:0] cell_seq_order;
  logic [11:0] cell_seq_cross;
  logic [11:0] cell_seq_store;
  logic [3:0]  cell_chan;
  logic        cell_tag_invalid;
  logic [11:0] cell_i;
  logic [11:0] cell_q;
  logic        write_mask_p0_cell0_low;
  logic        write_mask_p0_cell0_high;
  logic        write_mask_p0_cell1;
  logic        write_mask_p1_cell1;
  logic        write_mask_p1_cell0;
  logic        estimate_valid;
  logic [1:0]  estimate_valid_expiry;
  logic        estimate_index;
  logic [11:0] estimate_seq_order;
  logic [11:0] estimate_seq_cross;
  logic [8:0]  estimate_address;
  logic [11:0] estimate_h1_i;
  logic [11:0] estimate_h1_q;
  logic [11:0] estimate_h2_i;
  logic [11:0] estimate_h2_q;
  logic        write_mask_e1_carrier0;
  logic        write_mask_e1_carrier1;

  // pair completion decisions
  logic cell_write;
  logic estimate_write;
  logic pair_read;
  logic complete_cell;
  logic complete_estimate;
  logic event_tag;
  logic event_cell_order;
  logic event_estimate_order;
  logic event_overrun;
  logic event_skipped;
  logic event_restart;

  // pair buffer read data
  logic [63:0] pair_data;
  logic [95:0] estimate_data;

  // combiner events
  logic event_seq;

  // memory test pins of each SRAM
  logic [4:0]      bist_enable;
  logic [4:0]      bist_write;
  logic [4:0]      bist_read;
  logic [4:0][8:0] bist_address;
  logic [4:0][1:0] bist_data;
  logic [4:0][1:0] bist_mask;

  // return stream input registers
  logic             ingress_cell_valid;
  logic             ingress_end_valid;
  logic             ingress_first;
  logic [10:0][3:0] ingress_channel_copy;
  logic [13:0]      ingress_i;
  logic [13:0]      ingress_q;
  logic [1:0][11:0] ingress_gain_copy;

  // rebuilt symbols
  logic            event_ret;
  logic            symbol_valid;
  logic [3:0]      symbol_channel;
  logic            symbol_first;
  logic            symbol_last;
  logic [1:0]       symbol_constellation;
  logic [3:0][7:0]  symbol_mf_cosine_copy;
  logic [1:0][11:0] symbol_mf_sine_copy;
  logic [13:0]      symbol_sine_squared;
  logic [14:0]      symbol_cosine_sine;
  logic [7:0]      symbol_noise;
  logic [2:0][13:0] symbol_i_copy;
  logic [2:0][13:0] symbol_q_copy;
  logic [11:0]     symbol_gain_i;
  logic [11:0]     symbol_gain_q;

  // center-search terms
  logic             terms_valid;
  logic [3:0]       terms_channel;
  logic             terms_first;
  logic             terms_last;
  logic [1:0]       terms_constellation;
  logic             terms_columns_on_i;
  logic [3:0][17:0] terms_eta_copy;
  logic [4:0][12:0] terms_kappa_copy;
  logic [7:0]       terms_kappa_sign_copy;
  logic [3:0][4:0]  terms_top_copy;
  logic [1:0][13:0] terms_ratio_copy;
  logic [1:0][19:0] terms_offset_copy;
  logic [7:0]       terms_scale_mantissa;
  logic [4:0]       terms_scale_exponent;

  // column costs, half minima and symbol centers
  logic                 cost_valid;
  logic [6:0][1:0]      cost_constellation_copy;
  logic [15:0][22:0]    cost_value;
  logic [15:0][4:1]     cost_q;
  logic [15:0][12:0]    cost_residual;
  logic [1:0][22:0]     group_value;
  logic [1:0][4:1]      group_q;
  logic [4:1]           search_q;
  logic                 center_valid;
  logic [3:0]           center_channel;
  logic                 center_first;
  logic                 center_last;
  logic [1:0]           center_constellation;
  logic                 center_columns_on_i;
  logic [1:0][4:1]      center_q_copy;
  logic [22:0]          center_cost;
  logic [1:0][12:0]     center_residual_copy;
  logic [7:0]           center_scale_mantissa;
  logic [4:0]           center_scale_exponent;
  logic [7:0][4:0]      center_shift_copy;
  logic [3:0][1:0]      center_shift_extra;

  // column sets of the enumerated axis
  logic [3:0][23:0]     sets_difference;
  logic [1:0][12:0]     group_residual;
  logic [1:0][3:0][23:0] sets_point_option;

  // other-axis options of every bit
  logic                 option_valid;
  logic [3:0]           option_channel;
  logic                 option_first;
  logic                 option_last;
  logic [1:0]           option_constellation;
  logic                 option_columns_on_i;
  logic [3:0]           option_own;
  logic [3:0][23:0]     option_above;
  logic [7:0]           option_scale_mantissa;
  logic [7:0][4:0]      option_shift_copy;
  logic [7:0][1:0]      option_shift_extra;

  // synchronize the resets
  rst_sync core_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(rst_core_n)
  );

  rst_sync ring_reset_sync (
    .clk(ring_clk),
    .async_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(rst_ring_n)
  );

  // shift the register ring
  ring_chain ring_chain (
    .ring_clk(ring_clk),
    .rst_n(rst_ring_n),
    .ring_si(ring_si),
    .ring_upd(ring_upd),
    .status_flags(status_flags),
    .configured(configured),
    .config_bits(config_bits),
    .req(req),
    .ring_so(ring_so)
  );

  // collect the error events
  assign events[0] = event_tag;
  assign events[1] = event_cell_order;
  assign events[2] = event_estimate_order;
  assign events[3] = event_overrun;
  assign events[4] = event_skipped;
  assign events[5] = event_seq;
  assign events[6] = event_restart;
  assign events[7] = event_ret;

  // hold the configuration and flags
  cfg_regs cfg_regs (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .req(req),
    .config_bits(config_bits),
    .events(events),
    .status_flags(status_flags),
    .configured(configured),
    .cfg_const(cfg_const),
    .cfg_miso(cfg_miso),
    .cfg_noise(cfg_noise)
  );

  // register the pair stream
  pb_ingress pb_ingress (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .cin_valid(cin_valid),
    .cin_idx(cin_idx),
    .cin_seq(cin_seq),
    .cin_chan(cin_chan),
    .cin_i(cin_i),
    .cin_q(cin_q),
    .ein_valid(ein_valid),
    .ein_idx(ein_idx),
    .ein_seq(ein_seq),
    .ein_h1_i(ein_h1_i),
    .ein_h1_q(ein_h1_q),
    .ein_h2_i(ein_h2_i),
    .ein_h2_q(ein_h2_q),
    .cell_valid(cell_valid),
    .cell_valid_expiry(cell_valid_expiry),
    .cell_index(cell_index),
    .cell_seq_order(cell_seq_order),
    .cell_seq_cross(cell_seq_cross),
    .cell_seq_store(cell_seq_store),
    .cell_chan(cell_chan),
    .cell_tag_invalid(cell_tag_invalid),
    .cell_i(cell_i),
    .cell_q(cell_q),
    .write_mask_p0_cell0_low(write_mask_p0_cell0_low),
    .write_mask_p0_cell0_high(write_mask_p0_cell0_high),
    .write_mask_p0_cell1(write_mask_p0_cell1),
    .write_mask_p1_cell1(write_mask_p1_cell1),
    .write_mask_p1_cell0(write_mask_p1_cell0),
    .estimate_valid(estimate_valid),
    .estimate_valid_expiry(estimate_valid_expiry),
    .estimate_index(estimate_index),
    .estimate_seq_order(estimate_seq_order),
    .estimate_seq_cross(estimate_seq_cross),
    .estimate_address(estimate_address),
    .estimate_h1_i(estimate_h1_i),
    .estimate_h1_q(estimate_h1_q),
    .estimate_h2_i(estimate_h2_i),
    .estimate_h2_q(estimate_h2_q),
    .write_mask_e1_carrier0(write_mask_e1_carrier0),
    .write_mask_e1_carrier1(write_mask_e1_carrier1)
  );

  // decide pair completion
  pb_match pb_match (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .cell_valid(cell_valid),
    .cell_valid_expiry(cell_valid_expiry),
    .cell_index(cell_index),
    .cell_seq_order(cell_seq_order),
    .cell_seq_cross(cell_seq_cross),
    .cell_tag_invalid(cell_tag_invalid),
    .estimate_valid(estimate_valid),
    .estimate_valid_expiry(estimate_valid_expiry),
    .estimate_index(estimate_index),
    .estimate_seq_order(estimate_seq_order),
    .estimate_seq_cross(estimate_seq_cross),
    .cell_write(cell_write),
    .estimate_write(estimate_write),
    .pair_read(pair_read),
    .complete_cell(complete_cell),
    .complete_estimate(complete_estimate),
    .event_tag(event_tag),
    .event_cell_order(event_cell_order),
    .event_estimate_order(event_estimate_order),
    .event_overrun(event_overrun),
    .event_skipped(event_skipped),
    .event_restart(event_restart)
  );

  // buffer the pair halves
  pb_store pb_store (
    .clk(clk),
    .cell_write(cell_write),
    .estimate_write(estimate_write),
    .pair_read(pair_read),
    .complete_cell(complete_cell),
    .estimate_index(estimate_index),
    .cell_seq_store(cell_seq_store),
    .cell_chan(cell_chan),
    .cell_i(cell_i),
    .cell_q(cell_q),
    .estimate_address(estimate_address),
    .estimate_h1_i(estimate_h1_i),
    .estimate_h1_q(estimate_h1_q),
    .estimate_h2_i(estimate_h2_i),
    .estimate_h2_q(estimate_h2_q),
    .write_mask_p0_cell0_low(write_mask_p0_cell0_low),
    .write_mask_p0_cell0_high(write_mask_p0_cell0_high),
    .write_mask_p0_cell1(write_mask_p0_cell1),
    .write_mask_p1_cell1(write_mask_p1_cell1),
    .write_mask_p1_cell0(write_mask_p1_cell0),
    .write_mask_e1_carrier0(write_mask_e1_carrier0),
    .write_mask_e1_carrier1(write_mask_e1_carrier1),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_mask(bist_mask),
    .pair_data(pair_data),
    .estimate_data(estimate_data)
  );

  // test the SRAMs on request
  mbist_ctrl mbist_ctrl (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mbist_start(mbist_start),
    .pair_data(pair_data),
    .estimate_data(estimate_data),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_mask(bist_mask)
  );

  // combine the pairs
  cmb_datapath cmb_datapath (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .complete_cell(complete_cell),
    .complete_estimate(complete_estimate),
    .cell_seq_cross(cell_seq_cross),
    .estimate_seq_cross(estimate_seq_cross),
    .cell_i(cell_i),
    .cell_q(cell_q),
    .estimate_h1_i(estimate_h1_i),
    .estimate_h1_q(estimate_h1_q),
    .estimate_h2_i(estimate_h2_i),
    .estimate_h2_q(estimate_h2_q),
    .pair_data(pair_data),
    .estimate_data(estimate_data),
    .cfg_miso(cfg_miso),
    .event_seq(event_seq),
    .cmb_valid(cmb_valid),
    .cmb_idx(cmb_idx),
    .cmb_seq(cmb_seq),
    .cmb_chan(cmb_chan),
    .cmb_i(cmb_i),
    .cmb_q(cmb_q),
    .cmb_gain(cmb_gain)
  );

  // register the return stream
  dm_ingress dm_ingress (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .ret_valid(ret_valid),
    .ret_first(ret_first),
    .ret_eob(ret_eob),
    .ret_chan(ret_chan),
    .ret_i(ret_i),
    .ret_q(ret_q),
    .ret_gain(ret_gain),
    .ingress_cell_valid(ingress_cell_valid),
    .ingress_end_valid(ingress_end_valid),
    .ingress_first(ingress_first),
    .ingress_channel_copy(ingress_channel_copy),
    .ingress_i(ingress_i),
    .ingress_q(ingress_q),
    .ingress_gain_copy(ingress_gain_copy)
  );

  // rebuild the rotated symbols
  dm_qdelay dm_qdelay (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .cfg_const(cfg_const),
    .cfg_noise(cfg_noise),
    .ingress_cell_valid(ingress_cell_valid),
    .ingress_end_valid(ingress_end_valid),
    .ingress_first(ingress_first),
    .ingress_channel_copy(ingress_channel_copy),
    .ingress_i(ingress_i),
    .ingress_q(ingress_q),
    .ingress_gain_copy(ingress_gain_copy),
    .event_ret(event_ret),
    .symbol_valid(symbol_valid),
    .symbol_channel(symbol_channel),
    .symbol_first(symbol_first),
    .symbol_last(symbol_last),
    .symbol_constellation(symbol_constellation),
    .symbol_mf_cosine_copy(symbol_mf_cosine_copy),
    .symbol_mf_sine_copy(symbol_mf_sine_copy),
    .symbol_sine_squared(symbol_sine_squared),
    .symbol_cosine_sine(symbol_cosine_sine),
    .symbol_noise(symbol_noise),
    .symbol_i_copy(symbol_i_copy),
    .symbol_q_copy(symbol_q_copy),
    .symbol_gain_i(symbol_gain_i),
    .symbol_gain_q(symbol_gain_q)
  );

  // form the matched filter, the gain matrix and the center-search terms
  dm_center dm_center (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .symbol_valid(symbol_valid),
    .symbol_channel(symbol_channel),
    .symbol_first(symbol_first),
    .symbol_last(symbol_last),
    .symbol_constellation(symbol_constellation),
    .symbol_mf_cosine_copy(symbol_mf_cosine_copy),
    .symbol_mf_sine_copy(symbol_mf_sine_copy),
    .symbol_sine_squared(symbol_sine_squared),
    .symbol_cosine_sine(symbol_cosine_sine),
    .symbol_noise(symbol_noise),
    .symbol_i_copy(symbol_i_copy),
    .symbol_q_copy(symbol_q_copy),
    .symbol_gain_i(symbol_gain_i),
    .symbol_gain_q(symbol_gain_q),
    .terms_valid(terms_valid),
    .terms_channel(terms_channel),
    .terms_first(terms_first),
    .terms_last(terms_last),
    .terms_constellation(terms_constellation),
    .terms_columns_on_i(terms_columns_on_i),
    .terms_eta_copy(terms_eta_copy),
    .terms_kappa_copy(terms_kappa_copy),
    .terms_kappa_sign_copy(terms_kappa_sign_copy),
    .terms_top_copy(terms_top_copy),
    .terms_ratio_copy(terms_ratio_copy),
    .terms_offset_copy(terms_offset_copy),
    .terms_scale_mantissa(terms_scale_mantissa),
    .terms_scale_exponent(terms_scale_exponent)
  );

  // search the center column by column
  dm_search dm_search (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .terms_valid(terms_valid),
    .terms_channel(terms_channel),
    .terms_first(terms_first),
    .terms_last(terms_last),
    .terms_constellation(terms_constellation),
    .terms_columns_on_i(terms_columns_on_i),
    .terms_eta_copy(terms_eta_copy),
    .terms_kappa_copy(terms_kappa_copy),
    .terms_kappa_sign_copy(terms_kappa_sign_copy),
    .terms_top_copy(terms_top_copy),
    .terms_ratio_copy(terms_ratio_copy),
    .terms_offset_copy(terms_offset_copy),
    .terms_scale_mantissa(terms_scale_mantissa),
    .terms_scale_exponent(terms_scale_exponent),
    .cost_valid(cost_valid),
    .cost_constellation_copy(cost_constellation_copy),
    .cost_value(cost_value),
    .cost_q(cost_q),
    .cost_residual(cost_residual),
    .group_value(group_value),
    .group_q(group_q),
    .group_residual(group_residual),
    .search_q(search_q),
    .center_valid(center_valid),
    .center_channel(center_channel),
    .center_first(center_first),
    .center_last(center_last),
    .center_constellation(center_constellation),
    .center_columns_on_i(center_columns_on_i),
    .center_q_copy(center_q_copy),
    .center_cost(center_cost),
    .center_residual_copy(center_residual_copy),
    .center_scale_mantissa(center_scale_mantissa),
    .center_scale_exponent(center_scale_exponent),
    .center_shift_copy(center_shift_copy),
    .center_shift_extra(center_shift_extra)
  );

  // find the column sets of each enumerated-axis bit and move the edge columns
  dm_sets dm_sets (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .cost_valid(cost_valid),
    .cost_constellation_copy(cost_constellation_copy),
    .cost_value(cost_value),
    .cost_q(cost_q),
    .cost_residual(cost_residual),
    .group_value(group_value),
    .group_q(group_q),
    .group_residual(group_residual),
    .search_q(search_q),
    .sets_difference(sets_difference),
    .sets_point_option(sets_point_option)
  );

  // take the other axis's options of every bit
  dm_bits dm_bits (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .center_valid(center_valid),
    .center_channel(center_channel),
    .center_first(center_first),
    .center_last(center_last),
    .center_constellation(center_constellation),
    .center_columns_on_i(center_columns_on_i),
    .center_q_copy(center_q_copy),
    .center_cost(center_cost),
    .center_residual_copy(center_residual_copy),
    .center_scale_mantissa(center_scale_mantissa),
    .center_scale_exponent(center_scale_exponent),
    .sets_point_option(sets_point_option),
    .option_valid(option_valid),
    .option_channel(option_channel),
    .option_first(option_first),
    .option_last(option_last),
    .option_constellation(option_constellation),
    .option_columns_on_i(option_columns_on_i),
    .option_own(option_own),
    .option_above(option_above),
    .option_scale_mantissa(option_scale_mantissa),
    .option_shift_copy(option_shift_copy),
    .option_shift_extra(option_shift_extra)
  );

  // scale the differences to LLRs
  dm_llr dm_llr (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .center_valid(center_valid),
    .center_scale_mantissa(center_scale_mantissa),
    .center_shift_copy(center_shift_copy),
    .center_shift_extra(center_shift_extra),
    .sets_difference(sets_difference),
    .option_valid(option_valid),
    .option_channel(option_channel),
    .option_first(option_first),
    .option_last(option_last),
    .option_constellation(option_constellation),
    .option_columns_on_i(option_columns_on_i),
    .option_own(option_own),
    .option_above(option_above),
    .option_scale_mantissa(option_scale_mantissa),
    .option_shift_copy(option_shift_copy),
    .option_shift_extra(option_shift_extra),
    .llr_valid(llr_valid),
    .llr_chan(llr_chan),
    .llr_first(llr_first),
    .llr_last(llr_last),
    .llr_mod(llr_mod),
    .llr_data(llr_data)
  );

  // tie off the scan outputs
  // Scan chains are stitched after placement, which replaces this constant.
  assign scan_out = 8'd0;

endmodule
