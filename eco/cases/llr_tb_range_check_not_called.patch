Bad case of make eco-llr-patch-check: the release 1.8 testbench patch without the call of check_llr_range in
the loop over the cycles, so that the range check never runs.

--- a/tb/t2_comb_demap_tb.sv
+++ b/tb/t2_comb_demap_tb.sv
@@ -17,6 +17,10 @@
   localparam int CMB_VALID_BIT = 0;
   localparam int LLR_VALID_BIT = 58;
 
+  // LLR range of release 1.8: [-31, 31], so the code 6'b100000 (-32) never leaves on llr_data
+  localparam int LLR_FIELDS = 8;
+  localparam logic [5:0] LLR_EXCLUDED = 6'b100000;
+
   // pair buffer depth, SRAM address width and memory test length
   // The length counts the cycles from the edge that takes the start to the one that raises mbist_done.
   // PAIR_DEPTH_1024 selects the derivative t2_comb_demap_pb1024 with its 1024x32 SRAMs.
@@ -201,6 +205,7 @@
   int demap_measured;
   int demap_last_latency_max;
   int demap_last_measured;
+  int llr_range_checked;
 
   // print the figures and the verdict, then stop
   task automatic finish_run();
@@ -229,6 +234,7 @@
       $display("FIGURE mbist_cycles_min %0d", mbist_cycles_min);
       $display("FIGURE mbist_cycles_max %0d", mbist_cycles_max);
     end
+    $display("%s: %0d LLRs checked against [-31, 31]", run_name, llr_range_checked);
     $display("%s: %0d combined cells, %0d symbols, %0d memory tests, %0d errors", run_name, comb_beats, demap_beats,
              mbist_tests, error_count);
     if (error_count == 0) begin
@@ -239,6 +245,19 @@
     $finish;
   endtask
 
+  // check every LLR of a valid symbol against [-31, 31], whatever the vectors expect
+  task automatic check_llr_range(input int cycle);
+    if (llr_valid === 1'b1) begin
+      for (int field = 0; field < LLR_FIELDS; field++) begin
+        llr_range_checked++;
+        if (llr_data[6 * field +: 6] === LLR_EXCLUDED) begin
+          fail($sformatf("cycle %0d: LLR of -32 in llr_data[%0d:%0d] (bit %0d of the symbol), outside [-31, 31]",
+                         cycle, 6 * field + 5, 6 * field, field));
+        end
+      end
+    end
+  endtask
+
   // report an error and stop at the limit
   task automatic fail(input string message);
     if (stopped) begin
@@ -812,6 +831,7 @@
     mbist_done_before = 1'b0;
     mbist_fail_before = '0;
     mbist_tests = 0;
+    llr_range_checked = 0;
     clear_tracking();
     read_test_names();
     $display("%s: pair buffer of %0d pairs", run_name, PAIR_DEPTH);
