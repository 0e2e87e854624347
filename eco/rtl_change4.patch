--- a/rtl/sdd_wpos.sv
+++ b/rtl/sdd_wpos.sv
@@ -156,6 +156,7 @@
 
   // COLLECT STAGE
   logic        collect;
+  logic        run_collected;   // the run's last slot is taken
   logic [1:0]  readout_pen;
   logic        readout_match;
   logic [15:0] selected_next [LANES];
@@ -579,7 +580,7 @@
   // COLLECT STAGE
   // The decided pair's word of each pen gives the winning half, C. The readout comes from the
   // lanes across the die, so this stage only selects.
-  assign collect = readout_valid & readout_overwrite & (run_state == RUN_PASS);
+  assign collect = readout_valid & readout_overwrite & (run_state == RUN_PASS) & ~run_collected;
   assign readout_pen = readout_slot[3:2];
   assign readout_match = readout_slot[1:0] == dec_shift[2*readout_pen +: 2];
 
@@ -602,6 +603,17 @@
     collect_electrode <= readout_slot[7:4];
   end
 
+  // A run takes the readout of the pass that started it and of no later pass, whose slot 0 would
+  // otherwise restart the sum schedule. The flop is a spare without a reset pin, so the core
+  // reset clears it through its data while the clock runs.
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      run_collected <= 1'b0;
+    end else begin
+      run_collected <= schedule_on & (run_collected | (collect & (readout_slot == LAST_SLOT)));
+    end
+  end
+
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       collect_take <= 1'b0;
