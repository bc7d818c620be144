// Register ring chain

module ring_chain (
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_si,
  input  logic         ring_upd,
  input  logic [7:0]   status_flags,
  input  logic         configured,
  output logic [131:0] config_bits,
  output logic         req,
  output logic         ring_so
);

  logic [140:0] chain;
  logic [8:0]   status;
  logic [8:0]   status_sync;
  logic         upd_prev;
  logic         update_edge;

  // synchronize the core status: the configured bit and the flags that the last load cleared
  // The synchronizers have no reset, so that they sample the core's status during a ring reset too and the
  // first update after it loads the status that the core holds; a load then never takes flags that no
  // status showed.
  assign status = {configured, status_flags};

  for (genvar i = 0; i < 9; i++) begin : status_bit
    sync_2ff #(
      .HAS_RESET(1'b0)
    ) synchronizer (
      .clk(ring_clk),
      .rst_n(rst_n),
      .data_in(status[i]),
      .data_out(status_sync[i])
    );
  end

  // detect the update
  assign update_edge = ring_upd & ~upd_prev;

  // shift, capture the status or hold
  always_ff @(posedge ring_clk) begin
    if (!ring_upd) begin
      chain <= {chain[139:0], ring_si};
    end else if (update_edge) begin
      chain[140:132] <= status_sync;
    end
  end

  // track the update request
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_prev <= 1'b1;
      req <= 1'b0;
    end else begin
      upd_prev <= ring_upd;
      if (!ring_upd) begin
        req <= 1'b0;
      end else if (update_edge) begin
        req <= 1'b1;
      end
    end
  end

  // drive the core side and the serial output
  assign config_bits = chain[131:0];
  assign ring_so = chain[140];

endmodule
