--- a/rtl/sdd_decide.sv
+++ b/rtl/sdd_decide.sv
@@ -543,9 +543,13 @@
   a_factors_steady: assert property (@(posedge clk) disable iff (!core_rst_n)
     factor_load |-> !running);
 
-  // done 17 cycles after a start that finds the factors ready
+  // done 17 cycles after a start that finds the factors ready, unless a core reset cut the
+  // decision; a reset holds core_rst_n low over two edges at least, so every other edge is read
   a_done_in_budget: assert property (@(posedge clk) disable iff (!core_rst_n)
-    $past($past(start && factors_ready && !running && !waiting, 10), 7) |-> done);
+    $past($past(start && factors_ready && !running && !waiting, 10), 7)
+      && $past(core_rst_n, 1) && $past(core_rst_n, 3) && $past(core_rst_n, 5) && $past(core_rst_n, 7)
+      && $past(core_rst_n, 9) && $past($past(core_rst_n, 10), 1) && $past($past(core_rst_n, 10), 3)
+      && $past($past(core_rst_n, 10), 5) |-> done);
 
   a_write_after_decision: assert property (@(posedge clk) disable iff (!core_rst_n)
     timing_write |-> $past(decide_stage));
