--- a/rtl/apiary_mce.sv
+++ b/rtl/apiary_mce.sv
@@ -7,7 +7,7 @@
 module apiary_mce
   import mce_pkg::*;
 #(
-  parameter int LANES = 12
+  parameter int LANES = 8
 ) (
   // core clock and reset
   input  logic         clk,
