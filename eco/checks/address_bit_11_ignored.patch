deliberate test bug: haddr[11] is not decoded, so 0x800 to 0xFFC alias the low half
--- a/rtl/prf_ahb_slave.sv
+++ b/rtl/prf_ahb_slave.sv
@@ -73,7 +73,7 @@
   assign snapshot_read = accept & ~ahb_hwrite & (ahb_haddr[11:2] == SNAPSHOT_INDEX);
 
   // An offset that holds no register answers ERROR through the snapshot's error states.
-  assign register_hit = (ahb_haddr[11:2] == ID_INDEX) | (ahb_haddr[11:2] == CONTROL_INDEX) | (ahb_haddr[11:2] == STATUS_INDEX) | (ahb_haddr[11:2] == SNAPSHOT_INDEX);
+  assign register_hit = (ahb_haddr[10:2] == ID_INDEX[8:0]) | (ahb_haddr[10:2] == CONTROL_INDEX[8:0]) | (ahb_haddr[10:2] == STATUS_INDEX[8:0]) | (ahb_haddr[10:2] == SNAPSHOT_INDEX[8:0]);
   assign count_hit = (ahb_haddr[11:2] >= COUNT_INDEX) & (ahb_haddr[11:2] <= COUNT_LAST_INDEX);
   assign unmapped_access = accept & ~register_hit & ~count_hit;
 
