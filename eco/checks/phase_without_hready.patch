deliberate test bug: the address phase registers load while ahb_hready is low
--- a/rtl/prf_ahb_slave.sv
+++ b/rtl/prf_ahb_slave.sv
@@ -87,7 +87,7 @@
 
   prf_clock_gate u_phase_gate (
     .clk         (fab_clk),
-    .enable      (accept),
+    .enable      (~fab_reset & ahb_hsel & ahb_htrans[1]),
     .test_enable (scan_en),
     .gated_clk   (phase_clk)
   );
