deliberate test bug: a write to 0x404, 0x804 or 0xC04 reaches CONTROL
--- a/rtl/prf_ahb_slave.sv
+++ b/rtl/prf_ahb_slave.sv
@@ -101,7 +101,7 @@
   logic write_control;
   logic control_clk;
 
-  assign write_control = ~fab_reset & phase_valid_q & phase_write_q & (phase_index_q == CONTROL_INDEX);
+  assign write_control = ~fab_reset & phase_valid_q & phase_write_q & (phase_index_q[7:0] == CONTROL_INDEX[7:0]);
 
   prf_clock_gate u_control_gate (
     .clk         (fab_clk),
