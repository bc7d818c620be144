Release 1.8: every LLR within [-31, 31]; an LLR of -32 is given as -31 at the inputs of the llr_data
output registers, where the metal-only ECO (eco/llr_clamp.tcl) puts its spare gates.
Applied by make (eco/eco_llr.mk) to a copy of the frozen RTL in the build folder; rtl/ itself stays as frozen.

--- a/rtl/dm_llr.sv
+++ b/rtl/dm_llr.sv
@@ -154,8 +154,15 @@
     product_columns_on_i_copy <= {4{delay_columns_on_i}};
   end
 
+  // an LLR with -32 given as -31, so that every LLR is a sign and a 5-bit magnitude (release 1.8)
+  // Bit 0 is set where bit 5 is 1 and bits 4 to 1 are 0, the logic of the metal-only ECO's spare gates at the
+  // output registers' inputs; every other value passes unchanged.
+  function automatic logic [5:0] symmetric(input logic [5:0] llr);
+    symmetric = {llr[5:1], llr[0] | (llr[5] & ~(llr[4] | llr[3] | llr[2] | llr[1]))};
+  endfunction
+
   // register the outputs in label order, bit 2k from I and bit 2k + 1 from Q, with the bits above the
-  // constellation's at 0
+  // constellation's at 0, each LLR within [-31, 31]
   always_ff @(posedge llr_clk) begin
     llr_chan <= product_channel;
     llr_first <= product_first;
@@ -163,8 +170,8 @@
     llr_mod <= product_constellation;
     for (int k = 0; k < 4; k++) begin
       if (k <= product_constellation) begin
-        llr_data[12 * k +: 6] <= product_columns_on_i_copy[k / 2] ? enumerated_product[k] : other_product[k];
-        llr_data[12 * k + 6 +: 6] <= product_columns_on_i_copy[2 + k / 2] ? other_product[k] : enumerated_product[k];
+        llr_data[12 * k +: 6] <= symmetric(product_columns_on_i_copy[k / 2] ? enumerated_product[k] : other_product[k]);
+        llr_data[12 * k + 6 +: 6] <= symmetric(product_columns_on_i_copy[2 + k / 2] ? other_product[k] : enumerated_product[k]);
       end else begin
         llr_data[12 * k +: 12] <= 12'd0;
       end
