deliberate test bug: the transfer after an ERROR is decoded in the first ERROR cycle, so a cancel in the second is missed
--- a/rtl/prf_ahb_slave.sv
+++ b/rtl/prf_ahb_slave.sv
@@ -75,7 +75,9 @@
   // An offset that holds no register answers ERROR through the snapshot's error states.
   assign register_hit = (ahb_haddr[11:2] == ID_INDEX) | (ahb_haddr[11:2] == CONTROL_INDEX) | (ahb_haddr[11:2] == STATUS_INDEX) | (ahb_haddr[11:2] == SNAPSHOT_INDEX);
   assign count_hit = (ahb_haddr[11:2] >= COUNT_INDEX) & (ahb_haddr[11:2] <= COUNT_LAST_INDEX);
-  assign unmapped_access = accept & ~register_hit & ~count_hit;
+  logic early_unmapped_q;
+  always_ff @(posedge fab_clk) early_unmapped_q <= ahb_hsel & ahb_htrans[1] & ~register_hit & ~count_hit;
+  assign unmapped_access = (snap_state_q == SNAP_ERROR_SECOND) ? ~fab_reset & early_unmapped_q : accept & ~register_hit & ~count_hit;
 
   always_ff @(posedge fab_clk) begin
     if (fab_reset) begin
