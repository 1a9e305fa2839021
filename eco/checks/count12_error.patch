deliberate test bug: COUNT12 answers ERROR
--- a/rtl/prf_ahb_slave.sv
+++ b/rtl/prf_ahb_slave.sv
@@ -74,7 +74,7 @@
 
   // An offset that holds no register answers ERROR through the snapshot's error states.
   assign register_hit = (ahb_haddr[11:2] == ID_INDEX) | (ahb_haddr[11:2] == CONTROL_INDEX) | (ahb_haddr[11:2] == STATUS_INDEX) | (ahb_haddr[11:2] == SNAPSHOT_INDEX);
-  assign count_hit = (ahb_haddr[11:2] >= COUNT_INDEX) & (ahb_haddr[11:2] <= COUNT_LAST_INDEX);
+  assign count_hit = (ahb_haddr[11:2] >= COUNT_INDEX) & (ahb_haddr[11:2] < COUNT_LAST_INDEX);
   assign unmapped_access = accept & ~register_hit & ~count_hit;
 
   always_ff @(posedge fab_clk) begin
