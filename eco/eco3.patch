--- a/rtl/mlsd_top.sv
+++ b/rtl/mlsd_top.sv
@@ -96,6 +96,9 @@
   logic tile_clock_enable;
   logic [11:0] low_margin;
   logic dec_from_slicer;
+  logic [31:0] bank_prdata;
+  logic bank_pready;
+  logic bank_pslverr;
 
   mlsd_regbank #(
     .DEPTH (DEPTH)
@@ -118,11 +121,18 @@
     .pwrite            (pwrite),
     .paddr             (paddr),
     .pwdata            (pwdata),
-    .prdata            (prdata),
-    .pready            (pready),
-    .pslverr           (pslverr)
+    .prdata            (bank_prdata),
+    .pready            (bank_pready),
+    .pslverr           (bank_pslverr)
   );
 
+  // The APB outputs are held low while the APB reset is asserted, in functional use and in test mode alike. The
+  // register bank's output registers clear only at the next pclk edge, so without the gate an access completing in
+  // the cycle in which presetn falls would be acknowledged during the reset.
+  assign prdata = bank_prdata & {32{apb_reset_n}};
+  assign pready = bank_pready & apb_reset_n;
+  assign pslverr = bank_pslverr & apb_reset_n;
+
   // tiles and their clock gates
   logic [11:0] tile_clk;
   logic [95:0] tile_decisions;
