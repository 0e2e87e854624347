--- a/tb/sdd_model_pkg.sv
+++ b/tb/sdd_model_pkg.sv
@@ -20,7 +20,7 @@
   localparam longint METRIC_MIN = -134217728;
 
   // Stepping of the design under test; the bench's +stepping=A or +stepping=B overrides it.
-  localparam string STEPPING = "A";
+  localparam string STEPPING = "B";
 
   typedef struct packed {
     logic [1:0]  pen;
