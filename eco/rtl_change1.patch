--- a/rtl/sdd_decide.sv
+++ b/rtl/sdd_decide.sv
@@ -474,11 +474,16 @@
   // CANCELLATION
   // With the distance flags and the far amount cleared, the first cycle of a decision copies the
   // metrics through the adders into the working registers, so that these need no load path.
+  // A pen that is not present cancels nothing.
+  logic current_present;
+
+  assign current_present = |(dec_present & current_pen);
+
   for (genvar b = 0; b < 4; b++) begin : g_pen
     (* keep *) logic work_enable;       // kept for the respin, which gates it
     logic work_clk;
 
-    assign work_enable = begin_decision || (cancel_stage && !decided[b]);
+    assign work_enable = begin_decision || (cancel_stage && !decided[b] && current_present);
 
     sdd_clock_gate u_work_gate (
       .clk         (clk),
