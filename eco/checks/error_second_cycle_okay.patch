deliberate test bug: the second ERROR cycle answers OKAY
--- a/rtl/prf_ahb_slave.sv
+++ b/rtl/prf_ahb_slave.sv
@@ -201,7 +201,7 @@
   // RESPONSE
   // A reset cycle answers OKAY with no wait, whatever transfer was in flight.
   assign ahb_hreadyout = fab_reset | ~((snap_state_q == SNAP_WAIT) | (snap_state_q == SNAP_ERROR_FIRST));
-  assign ahb_hresp = ~fab_reset & ((snap_state_q == SNAP_ERROR_FIRST) | (snap_state_q == SNAP_ERROR_SECOND));
+  assign ahb_hresp = ~fab_reset & (snap_state_q == SNAP_ERROR_FIRST);
   assign ahb_hrdata = (~fab_reset & phase_valid_q & ~phase_write_q) ? read_data : '0;
 
 endmodule
