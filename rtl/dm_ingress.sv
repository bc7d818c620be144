// Return stream input registers

module dm_ingress (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             ret_valid,
  input  logic             ret_first,
  input  logic             ret_eob,
  input  logic [3:0]       ret_chan,
  input  logic [13:0]      ret_i,
  input  logic [13:0]      ret_q,
  input  logic [11:0]      ret_gain,
  output logic             ingress_cell_valid,
  output logic             ingress_end_valid,
  output logic             ingress_first,
  output logic [10:0][3:0] ingress_channel_copy,
  output logic [13:0]      ingress_i,
  output logic [13:0]      ingress_q,
  output logic [1:0][11:0] ingress_gain_copy
);

  // register the beat kind
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ingress_cell_valid <= 1'b0;
      ingress_end_valid <= 1'b0;
    end else begin
      ingress_cell_valid <= ret_valid;
      ingress_end_valid <= ret_eob;
    end
  end

  // register the cell
  // The input registers load in every cycle, so that a pin meets nothing but register inputs. Their
  // values are used only in the cycle after a beat.
  always_ff @(posedge clk) begin
    ingress_first <= ret_first;
    ingress_i <= ret_i;
    ingress_q <= ret_q;
  end

  // duplicate the gain register
  for (genvar copy = 0; copy < 2; copy++) begin : gain_copy
    (* keep *) logic [11:0] gain_reg;

    always_ff @(posedge clk) begin
      gain_reg <= ret_gain;
    end

    assign ingress_gain_copy[copy] = gain_reg;
  end

  // duplicate the channel register
  for (genvar copy = 0; copy < 11; copy++) begin : channel_copy
    (* keep *) logic [3:0] channel_reg;

    always_ff @(posedge clk) begin
      channel_reg <= ret_chan;
    end

    assign ingress_channel_copy[copy] = channel_reg;
  end

endmodule
