deliberate test bug: a read of an unmapped offset returns ID
--- a/rtl/prf_ahb_slave.sv
+++ b/rtl/prf_ahb_slave.sv
@@ -189,6 +189,7 @@
       STATUS_INDEX: read_data[0] = status_core_reset;
       SNAPSHOT_INDEX: read_data = count[0];
       default: begin
+        read_data = ID_VALUE;
         for (int c = 0; c < 13; c++) begin
           if (phase_index_q == COUNT_INDEX + 10'(c)) begin
             read_data = count[c];
