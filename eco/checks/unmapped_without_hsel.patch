deliberate test bug: the unmapped decode is not qualified by ahb_hsel
--- a/rtl/prf_ahb_slave.sv
+++ b/rtl/prf_ahb_slave.sv
@@ -75,7 +75,7 @@
   // An offset that holds no register answers ERROR through the snapshot's error states.
   assign register_hit = (ahb_haddr[11:2] == ID_INDEX) | (ahb_haddr[11:2] == CONTROL_INDEX) | (ahb_haddr[11:2] == STATUS_INDEX) | (ahb_haddr[11:2] == SNAPSHOT_INDEX);
   assign count_hit = (ahb_haddr[11:2] >= COUNT_INDEX) & (ahb_haddr[11:2] <= COUNT_LAST_INDEX);
-  assign unmapped_access = accept & ~register_hit & ~count_hit;
+  assign unmapped_access = ~fab_reset & ahb_hready & ahb_htrans[1] & ~register_hit & ~count_hit;
 
   always_ff @(posedge fab_clk) begin
     if (fab_reset) begin
