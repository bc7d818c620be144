// Configuration registers and flags

module cfg_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         req,
  input  logic [131:0] config_bits,
  input  logic [7:0]   events,
  output logic [7:0]   status_flags,
  output logic         configured,
  output logic [23:0]  cfg_const,
  output logic [11:0]  cfg_miso,
  output logic [95:0]  cfg_noise
);

  logic         req_sync;
  logic         req_prev;
  logic         load;
  logic         config_clk;
  logic [131:0] config_reg;
  logic [7:0]   flags;

  // synchronize the update request
  // Both flops reset to 1 so that a request still high after a core reset is not taken as new.
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) request_synchronizer (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(req),
    .data_out(req_sync)
  );

  // detect the rising request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_prev <= 1'b1;
    end else begin
      req_prev <= req_sync;
    end
  end

  assign load = req_sync & ~req_prev;

  // gate the configuration clock
  clk_gate config_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  // load the configuration from the chain
  // The chain holds while the update request is high, so its bits are stable here.
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_reg <= '0;
    end else begin
      config_reg <= config_bits;
    end
  end

  // collect the sticky flags
  // A load moves the flags into the status and clears them at the same edge, and an event in the load cycle
  // sets its flag after the clear, so every event appears in exactly one status.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (load) begin
      flags <= events;
    end else begin
      flags <= flags | events;
    end
  end

  // hold the flags that the last load cleared, for the ring's next status
  // They change only at a load, so the ring's synchronizers sample them static from the next update on.
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_flags <= '0;
    end else begin
      status_flags <= flags;
    end
  end

  // mark an accepted load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configured <= 1'b0;
    end else if (load) begin
      configured <= 1'b1;
    end
  end

  // split the channel fields
  for (genvar c = 0; c < 12; c++) begin : channel
    assign cfg_const[2*c+1:2*c] = config_reg[11*c+1:11*c];
    assign cfg_miso[c] = config_reg[11*c+2];
    assign cfg_noise[8*c+7:8*c] = config_reg[11*c+10:11*c+3];
  end

endmodule
