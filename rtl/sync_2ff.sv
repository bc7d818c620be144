// Two-flop synchronizer

module sync_2ff #(
  parameter logic RESET_VALUE = 1'b0,
  parameter bit   HAS_RESET = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;

  // resample twice, with the reset where the synchronizer has one
  if (HAS_RESET) begin : with_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= RESET_VALUE;
        stage2 <= RESET_VALUE;
      end else begin
        stage1 <= data_in;
        stage2 <= stage1;
      end
    end
  end else begin : without_reset
    always_ff @(posedge clk) begin
      stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
