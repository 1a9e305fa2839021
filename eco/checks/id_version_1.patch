deliberate test bug: ID still reads version 1
--- a/rtl/prf_ahb_slave.sv
+++ b/rtl/prf_ahb_slave.sv
@@ -30,7 +30,7 @@
   localparam logic [9:0] SNAPSHOT_INDEX = 10'h004;
   localparam logic [9:0] COUNT_INDEX = 10'h040;
   localparam logic [9:0] COUNT_LAST_INDEX = 10'h04c;
-  localparam logic [31:0] ID_VALUE = {16'h5052, 8'(NUM_PREGS), 8'd2};
+  localparam logic [31:0] ID_VALUE = {16'h5052, 8'(NUM_PREGS), 8'd1};
 
   typedef enum logic [2:0] {
     SNAP_IDLE,
