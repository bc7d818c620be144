// Bad input of the SRAM enable check: P1's A_WEN tied to 1, as before release 1.5's patch
module t2_comb_demap_pb1024 (write_enable, read_enable);
  input [4:0] write_enable;
  input [4:0] read_enable;
  wire [4:0] write_enable;
  wire [4:0] read_enable;

  RM_IHPSG13_2P_1024x32_c2_bm_bist \pb_store.sram_e0.macro  (.A_MEN(write_enable[0]), .A_WEN(write_enable[0]), .B_MEN(read_enable[0]), .B_REN(read_enable[0]));
  RM_IHPSG13_2P_1024x32_c2_bm_bist \pb_store.sram_e1.macro  (.A_MEN(write_enable[1]), .A_WEN(write_enable[1]), .B_MEN(read_enable[1]), .B_REN(read_enable[1]));
  RM_IHPSG13_2P_1024x32_c2_bm_bist \pb_store.sram_e2.macro  (.A_MEN(write_enable[2]), .A_WEN(write_enable[2]), .B_MEN(read_enable[2]), .B_REN(read_enable[2]));
  RM_IHPSG13_2P_1024x32_c2_bm_bist \pb_store.sram_p0.macro  (.A_MEN(write_enable[3]), .A_WEN(write_enable[3]), .B_MEN(read_enable[3]), .B_REN(read_enable[3]));
  RM_IHPSG13_2P_1024x32_c2_bm_bist \pb_store.sram_p1.macro  (.A_MEN(write_enable[4]), .A_WEN(1'b1), .B_MEN(read_enable[4]), .B_REN(read_enable[4]));
endmodule
