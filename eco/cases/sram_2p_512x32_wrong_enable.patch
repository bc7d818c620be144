Bad input of make eco-patch-check-case (written for that test): B_REN on the write enable.
The check must refuse it.

--- a/rtl/sram_2p_512x32.sv
+++ b/rtl/sram_2p_512x32.sv
@@ -22,11 +22,13 @@
   // word and mask repeat their odd and even bit over the word. The BIST write and read enables also drive
   // WEN and REN, so that the idle BIST pins are all 0: the Liberty gives each BIST clock edge an internal
   // energy while WEN or REN is 1 (0.54 pJ on port A, 0.32 pJ on port B, 0.52 mW for the five SRAMs).
+  // For the same reason the functional write enable also drives A_WEN and the read enable B_REN, so that
+  // an idle functional port has MEN, WEN and REN all 0 (release 1.5, a metal-only change).
   /* verilator lint_off PINCONNECTEMPTY */
   RM_IHPSG13_2P_512x32_c2_bm_bist macro (
     .A_CLK(clk),
     .A_MEN(write_enable),
-    .A_WEN(1'b1),
+    .A_WEN(write_enable),
     .A_REN(1'b0),
     .A_ADDR(write_address),
     .A_DIN(write_data),
@@ -44,7 +46,7 @@
     .B_CLK(clk),
     .B_MEN(read_enable),
     .B_WEN(1'b0),
-    .B_REN(1'b1),
+    .B_REN(write_enable),
     .B_ADDR(read_address),
     .B_DIN(32'd0),
     .B_DLY(1'b1),
