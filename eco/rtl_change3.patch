--- a/rtl/sdd_ahb.sv
+++ b/rtl/sdd_ahb.sv
@@ -68,7 +68,8 @@
     HOST_WAIT
   } host_state_t;
 
-  localparam logic [31:0] ID_VALUE = {16'h5DD0, 8'h01, 8'(LANES)};
+  // Version 2 is stepping B.
+  localparam logic [31:0] ID_VALUE = {16'h5DD0, 8'h02, 8'(LANES)};
 
   // FABRIC DOMAIN SIGNALS
   host_state_t host_state;
