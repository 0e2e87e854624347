--- a/rtl/sdd.sv
+++ b/rtl/sdd.sv
@@ -232,6 +232,7 @@
     .readout_slot       (readout_slot),
     .readout_overwrite  (readout_overwrite),
     .decide_done        (decide_done),
+    .dec_slip           (dec_slip),
     .run_active         (run_active),
     .reports_discard    (reports_discard),
     .cfg_request        (cfg_request),
--- a/rtl/sdd_seq.sv
+++ b/rtl/sdd_seq.sv
@@ -49,6 +49,7 @@
 
   // DECISION, WEIGHT RUN AND REPORTS
   input  logic        decide_done,
+  input  logic [7:0]  dec_slip,          // pen a at [2a +: 2], 0 for an absent pen
   input  logic        run_active,
   output logic        reports_discard,
 
@@ -543,6 +544,21 @@
     end
   end
 
+  // SLIP FLAG
+  // The flop is a spare without a reset pin, so the core reset clears it through its data while
+  // the clock runs. A slip wins over a clear in the same cycle.
+  logic slip_seen;
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      slip_seen <= 1'b0;
+    end else if (decide_done && dec_slip != 8'd0) begin
+      slip_seen <= 1'b1;
+    end else if (clear_perf_decision) begin
+      slip_seen <= 1'b0;
+    end
+  end
+
   // HOST ACCESS
   // One read select a register, shared by all its bits. The kept nets are where a metal change
   // adds a bit to PERF_DECISION: its select, its clear and the read data.
@@ -560,7 +576,7 @@
   assign read_drops = read_request & (acc_addr == ADDR_DROPS);
 
   assign register_value = ({32{read_perf_set}} & {16'd0, perf_set})
-                        | ({32{read_perf_decision}} & {16'd0, perf_decision})
+                        | ({32{read_perf_decision}} & {slip_seen, 15'd0, perf_decision})
                         | ({32{read_symbols}} & {symbols_lost, symbols_decided})
                         | ({32{read_drops}} & {reports_dropped, sets_dropped});
 
