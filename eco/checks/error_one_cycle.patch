deliberate test bug: an unmapped offset answers a one-cycle ERROR
--- a/rtl/prf_ahb_slave.sv
+++ b/rtl/prf_ahb_slave.sv
@@ -148,7 +148,7 @@
           if (snapshot_read) begin
             snap_state_q <= SNAP_WAIT;
           end else if (unmapped_access) begin
-            snap_state_q <= SNAP_ERROR_FIRST;
+            snap_state_q <= SNAP_ERROR_SECOND;
           end else begin
             snap_state_q <= SNAP_IDLE;
           end
