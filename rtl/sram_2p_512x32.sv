// Two-port SRAM 512x32

module sram_2p_512x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [1:0]  bist_data,
  input  logic [1:0]  bist_mask
);

  // port A writes, port B reads, in function and in the memory test
  // The BIST enables hand both ports to the BIST pins, which are clocked like the functional ones. The BIST
  // word and mask repeat their odd and even bit over the word. The BIST write and read enables also drive
  // WEN and REN, so that the idle BIST pins are all 0: the Liberty gives each BIST clock edge an internal
  // energy while WEN or REN is 1 (0.54 pJ on port A, 0.32 pJ on port B, 0.52 mW for the five SRAMs).
  // For the same reason the functional write enable also drives A_WEN and the read enable B_REN, so that
  // an idle functional port has MEN, WEN and REN all 0.
  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_512x32_c2_bm_bist macro (
    .A_CLK(clk),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM(write_mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_write),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN({16{bist_data}}),
    .A_BIST_BM({16{bist_mask}}),
    .B_CLK(clk),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_address),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(read_data),
    .B_BM(32'd0),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_enable),
    .B_BIST_MEN(bist_read),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_read),
    .B_BIST_ADDR(bist_address),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // check that no address is read and written on one edge
  // The ports have no collision handling, so such a read would return undefined data.
  no_read_during_write : assert property (
    @(posedge clk) !(write_enable && read_enable && write_address == read_address)
  );

  // check that the memory test never writes and reads in one cycle
  // Its write and read of one address in one cycle would read undefined data.
  no_bist_read_during_write : assert property (
    @(posedge clk) !(bist_enable && bist_write && bist_read)
  );

endmodule
