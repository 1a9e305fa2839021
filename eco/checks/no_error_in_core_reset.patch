deliberate test bug: no ERROR while STATUS.CORE_RESET is set
--- a/rtl/prf_ahb_slave.sv
+++ b/rtl/prf_ahb_slave.sv
@@ -75,7 +75,7 @@
   // An offset that holds no register answers ERROR through the snapshot's error states.
   assign register_hit = (ahb_haddr[11:2] == ID_INDEX) | (ahb_haddr[11:2] == CONTROL_INDEX) | (ahb_haddr[11:2] == STATUS_INDEX) | (ahb_haddr[11:2] == SNAPSHOT_INDEX);
   assign count_hit = (ahb_haddr[11:2] >= COUNT_INDEX) & (ahb_haddr[11:2] <= COUNT_LAST_INDEX);
-  assign unmapped_access = accept & ~register_hit & ~count_hit;
+  assign unmapped_access = accept & ~status_core_reset & ~register_hit & ~count_hit;
 
   always_ff @(posedge fab_clk) begin
     if (fab_reset) begin
