--- a/rtl/dpt_pkg.sv
+++ b/rtl/dpt_pkg.sv
@@ -5,7 +5,7 @@
 package dpt_pkg;
 
   // line and lag sizes
-  localparam int LAGS        = 13;
+  localparam int LAGS        = 12;
   localparam int KERNEL      = 16;
   localparam int LINE_BEATS  = 544;
   localparam int SAMPLES     = 512;
