Three-lane derivative of dcmp (level dcmp_l3): the metal revision's RTL with three decode lanes
as the top's default. Applied by 'make l3-rtl' after eco/dcmp_eco.patch and eco/dcmp_m1.patch,
to a copy of rtl/ in build/dcmp_l3/rtl.

--- a/rtl/dcmp.sv
+++ b/rtl/dcmp.sv
@@ -1,5 +1,5 @@
 // dcmp: lossless tensor decompressor
 module dcmp #(
-  parameter int LANES = 4
+  parameter int LANES = 3
 ) (
   input  logic         clk,
