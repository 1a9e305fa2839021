--- a/rtl/prf_ahb_slave.sv
+++ b/rtl/prf_ahb_slave.sv
@@ -29,7 +29,8 @@
   localparam logic [9:0] STATUS_INDEX = 10'h002;
   localparam logic [9:0] SNAPSHOT_INDEX = 10'h004;
   localparam logic [9:0] COUNT_INDEX = 10'h040;
-  localparam logic [31:0] ID_VALUE = {16'h5052, 8'(NUM_PREGS), 8'd1};
+  localparam logic [9:0] COUNT_LAST_INDEX = 10'h04c;
+  localparam logic [31:0] ID_VALUE = {16'h5052, 8'(NUM_PREGS), 8'd2};
 
   typedef enum logic [2:0] {
     SNAP_IDLE,
@@ -60,6 +61,9 @@
   // ADDRESS PHASE
   logic       accept;
   logic       snapshot_read;
+  logic       register_hit;
+  logic       count_hit;
+  logic       unmapped_access;
   logic       phase_valid_q;
   logic       phase_write_q;
   logic [9:0] phase_index_q;
@@ -68,6 +72,11 @@
   assign accept = ~fab_reset & ahb_hsel & ahb_hready & ahb_htrans[1];
   assign snapshot_read = accept & ~ahb_hwrite & (ahb_haddr[11:2] == SNAPSHOT_INDEX);
 
+  // An offset that holds no register answers ERROR through the snapshot's error states.
+  assign register_hit = (ahb_haddr[11:2] == ID_INDEX) | (ahb_haddr[11:2] == CONTROL_INDEX) | (ahb_haddr[11:2] == STATUS_INDEX) | (ahb_haddr[11:2] == SNAPSHOT_INDEX);
+  assign count_hit = (ahb_haddr[11:2] >= COUNT_INDEX) & (ahb_haddr[11:2] <= COUNT_LAST_INDEX);
+  assign unmapped_access = accept & ~register_hit & ~count_hit;
+
   always_ff @(posedge fab_clk) begin
     if (fab_reset) begin
       phase_valid_q <= 1'b0;
@@ -136,7 +145,13 @@
           snap_state_q <= SNAP_ERROR_SECOND;
         end
         default: begin
-          snap_state_q <= snapshot_read ? SNAP_WAIT : SNAP_IDLE;
+          if (snapshot_read) begin
+            snap_state_q <= SNAP_WAIT;
+          end else if (unmapped_access) begin
+            snap_state_q <= SNAP_ERROR_FIRST;
+          end else begin
+            snap_state_q <= SNAP_IDLE;
+          end
         end
       endcase
     end
