--- a/tb/prf_tb.sv
+++ b/tb/prf_tb.sv
@@ -18,6 +18,12 @@
   localparam bit [11:0] ADDR_STATUS   = 12'h008;
   localparam bit [11:0] ADDR_SNAPSHOT = 12'h010;
   localparam bit [11:0] ADDR_COUNT0   = 12'h100;
+  localparam bit [11:0] ADDR_COUNT12  = 12'h130;
+  localparam bit [7:0]  ID_VERSION    = 8'h02;
+
+  localparam int OWNER_NONE  = 0;
+  localparam int OWNER_BLOCK = 1;
+  localparam int OWNER_OTHER = 2;
 
   // PORTS
   logic          clk;
@@ -49,8 +55,16 @@
   logic [37:0]   scan_in;
   logic [37:0]   scan_out;
 
-  // The block is the only slave on its bus.
-  assign ahb_hready = ahb_hreadyout;
+  // BUS READY
+  // A second slave shares the bus and takes the transfers of its own select.
+  // The bus ready is the ready of the slave that owns the data phase, and the
+  // default slave's high level when no slave owns it.
+  int   phase_owner;
+  logic other_ready;
+  logic ready_decoy;     // complement of the bus ready in the decoy window
+
+  assign ahb_hready = ready_decoy ^ (phase_owner == OWNER_OTHER ? other_ready :
+                                     phase_owner == OWNER_BLOCK ? ahb_hreadyout : 1'b1);
 
   prf_top dut (
     .clk           (clk),
@@ -115,6 +129,9 @@
     bit        pre;
     bit        inject;
     bit        sel;
+    bit        other;     // select of the second slave
+    int        waits;     // wait states of the second slave
+    bit        cancel;    // IDLE in place of this transfer in a second ERROR cycle
     bit [1:0]  trans;
     bit        write;
     bit [11:0] addr;
@@ -456,7 +473,9 @@
       ahb_queue.push_back(op);
     endfunction
 
-    // Fabric reset of len cycles, asserted delay cycles after it is reached
+    // Fabric reset of len cycles, asserted delay cycles after it is reached.
+    // With pre, x is presented in the cycle that drives the reset low, and
+    // with inject in the last reset cycle.
     function void ahb_fabric_reset(int delay, int len, bit pre, bit inject, ahb_op_t x);
       ahb_op_t op;
       op = x;
@@ -474,10 +493,62 @@
         ahb_read(ADDR_COUNT0 + 12'(4 * i));
     endfunction
 
+    // OFFSETS WITHOUT A REGISTER
+    function bit mapped(bit [11:0] addr);
+      bit [9:0] word;
+      word = addr[11:2];
+      if (word == ADDR_ID[11:2] || word == ADDR_CONTROL[11:2] || word == ADDR_STATUS[11:2] || word == ADDR_SNAPSHOT[11:2])
+        return 1'b1;
+      return word >= ADDR_COUNT0[11:2] && word <= ADDR_COUNT12[11:2];
+    endfunction
+
+    function bit [11:0] unmapped_offset();
+      case (below(3))
+        0:       return 12'h00C;
+        1:       return 12'h014 + 12'(4 * below(59));
+        default: return 12'h134 + 12'(4 * below(819));
+      endcase
+    endfunction
+
+    function bit [11:0] edge_offset();
+      bit [11:0] edges [9] = '{12'h008, 12'h00C, 12'h010, 12'h014, 12'h0FC, 12'h100, 12'h130, 12'h134, 12'hFFC};
+      return edges[below(9)];
+    endfunction
+
+    function ahb_op_t seq(ahb_op_t op);
+      op.trans = 2'b11;
+      return op;
+    endfunction
+
+    function ahb_op_t cancelled(ahb_op_t op);
+      op.cancel = 1'b1;
+      return op;
+    endfunction
+
+    // Transfer for the second slave, which this block must ignore
+    function ahb_op_t other_xfer(int waits, bit write, bit [11:0] addr);
+      ahb_op_t op;
+      op = xfer(write, addr, rand32());
+      op.sel = 1'b0;
+      op.other = 1'b1;
+      op.waits = waits;
+      return op;
+    endfunction
+
+    function void push(ahb_op_t op);
+      ahb_queue.push_back(op);
+    endfunction
+
+    // Each draw has a statement of its own, because the order in which a
+    // call's arguments are evaluated is left to the simulator.
     function ahb_op_t random_xfer();
       ahb_op_t op;
       int kind;
-      kind = below(16);
+      bit write;
+      bit [11:0] addr;
+      bit [31:0] data;
+      int waits;
+      kind = below(20);
       case (kind)
         0, 1:    op = xfer(1'b0, ADDR_ID, 0);
         2, 3:    op = xfer(1'b0, ADDR_CONTROL, 0);
@@ -489,23 +560,140 @@
         10, 11:  op = xfer(1'b0, 12'(4 * below(1024)), 0);
         12:      op = xfer(1'b1, below(2) == 1 ? ADDR_SNAPSHOT : ADDR_ID, rand32());
         13: begin
-          op = xfer(below(2) == 1, 12'(rand32()), rand32());
+          write = below(2) == 1;
+          addr = 12'(rand32());
+          data = rand32();
+          op = xfer(write, addr, data);
           op.trans = below(2) == 1 ? 2'b00 : 2'b01;
         end
         14: begin
-          op = xfer(below(2) == 1, 12'(rand32()), rand32());
+          write = below(2) == 1;
+          addr = 12'(rand32());
+          data = rand32();
+          op = xfer(write, addr, data);
           op.sel = 1'b0;
         end
-        default: begin
+        15: begin
           op = xfer(1'b0, ADDR_CONTROL, 0);
           op.trans = 2'b11;
         end
+        16: begin
+          write = below(2) == 1;
+          addr = edge_offset();
+          data = rand32();
+          op = xfer(write, addr, data);
+          op.trans = below(2) == 1 ? 2'b11 : 2'b10;
+        end
+        17: begin
+          write = below(2) == 1;
+          addr = unmapped_offset();
+          data = rand32();
+          op = xfer(write, addr, data);
+          op.trans = below(2) == 1 ? 2'b11 : 2'b10;
+        end
+        default: begin
+          waits = below(4);
+          write = below(2) == 1;
+          addr = 12'(rand32());
+          op = other_xfer(waits, write, addr);
+          op.trans = below(2) == 1 ? 2'b11 : 2'b10;
+        end
       endcase
       op.addr[1:0] = 2'(below(4));
       op.size = 3'(below(8));
+      op.cancel = chance(30);
       return op;
     endfunction
 
+    // Unmapped offsets at every edge of the map, beside mapped ones, and
+    // behind the second slave's wait states
+    function void unmapped_program();
+      bit [11:0] edges [8] = '{12'h00C, 12'h014, 12'h0FC, 12'h134, 12'hFFC, 12'h404, 12'h804, 12'hC04};
+      bit [11:0] neighbours [5] = '{ADDR_ID, ADDR_STATUS, ADDR_SNAPSHOT, ADDR_COUNT0, ADDR_COUNT12};
+      ahb_op_t op;
+
+      // edges, reads and writes, NONSEQ and SEQ, CONTROL read back
+      ahb_write(ADDR_CONTROL, 32'h0);
+      foreach (edges[i]) begin
+        ahb_read(edges[i]);
+        ahb_write(edges[i], 32'hffff_ffff);
+        push(seq(xfer(1'b0, edges[i] | 12'h3, 32'h0)));
+        push(seq(xfer(1'b1, edges[i] | 12'h1, 32'hffff_ffff)));
+        ahb_read(ADDR_CONTROL);
+      end
+      ahb_write(ADDR_CONTROL, 32'h1);
+      foreach (edges[i])
+        ahb_write(edges[i], 32'h0);
+      ahb_read(ADDR_CONTROL);
+      foreach (neighbours[i]) begin
+        ahb_read(neighbours[i]);
+        push(seq(xfer(1'b0, neighbours[i], 32'h0)));
+        ahb_write(neighbours[i], 32'hffff_ffff);
+        push(seq(xfer(1'b1, neighbours[i], 32'h0)));
+      end
+      ahb_read(ADDR_CONTROL);
+
+      // back to back, and beside mapped offsets in both orders
+      ahb_read(12'h00C);
+      ahb_read(12'h014);
+      ahb_write(12'h134, 32'hffff_ffff);
+      push(seq(xfer(1'b0, 12'hFFC, 32'h0)));
+      ahb_read(ADDR_ID);
+      ahb_read(12'h0FC);
+      ahb_read(ADDR_CONTROL);
+      ahb_write(ADDR_CONTROL, 32'h0);
+      ahb_write(12'h404, 32'hffff_ffff);
+      ahb_write(ADDR_CONTROL, 32'h1);
+      ahb_read(12'h134);
+      ahb_read(ADDR_STATUS);
+      ahb_read(ADDR_SNAPSHOT);
+      ahb_read(12'h014);
+      ahb_read(ADDR_SNAPSHOT);
+      ahb_read(ADDR_COUNT0);
+      ahb_read(12'h00C);
+      ahb_read(ADDR_COUNT12);
+      ahb_read(ADDR_CONTROL);
+
+      // IDLE in place of the next transfer in the second ERROR cycle
+      ahb_write(ADDR_CONTROL, 32'h0);
+      ahb_write(12'h00C, 32'hffff_ffff);
+      push(cancelled(xfer(1'b1, ADDR_CONTROL, 32'h1)));
+      ahb_read(ADDR_CONTROL);
+      ahb_read(12'h134);
+      push(cancelled(xfer(1'b0, ADDR_SNAPSHOT, 32'h0)));
+      ahb_read(12'hFFC);
+      push(cancelled(seq(xfer(1'b0, 12'h0FC, 32'h0))));
+      ahb_read(ADDR_ID);
+
+      // this block's address held while the second slave waits
+      for (int w = 0; w < 4; w++) begin
+        push(other_xfer(w, 1'b1, ADDR_CONTROL));
+        ahb_read(12'h00C);
+        push(other_xfer(w, 1'b0, 12'h134));
+        ahb_write(12'h014, 32'hffff_ffff);
+        ahb_read(ADDR_CONTROL);
+        push(other_xfer(w, 1'b1, 12'h0FC));
+        push(seq(xfer(1'b0, 12'hFFC, 32'h0)));
+        push(other_xfer(w, 1'b0, ADDR_ID));
+        ahb_write(ADDR_CONTROL, 32'(w % 2 == 0));
+        push(other_xfer(w, 1'b1, 12'h404));
+        ahb_read(ADDR_CONTROL);
+        push(other_xfer(w, 1'b0, ADDR_SNAPSHOT));
+        ahb_read(ADDR_SNAPSHOT);
+        push(other_xfer(w, 1'b0, 12'h00C));
+        push(seq(xfer(1'b0, ADDR_COUNT12, 32'h0)));
+        ahb_read(12'h134);
+        push(other_xfer(w, 1'b0, ADDR_STATUS));
+        ahb_read(ADDR_ID);
+        push(other_xfer(w, 1'b1, ADDR_CONTROL));
+        push(other_xfer(3 - w, 1'b0, 12'hFFC));
+        op = xfer(1'b0, 12'h00C, 32'h0);
+        op.trans = 2'(w % 2);
+        push(op);
+        ahb_read(ADDR_CONTROL);
+      end
+    endfunction
+
     // TEST PROGRAMS
     function mix_t quiet_mix();
       mix_t mix;
@@ -845,6 +1033,31 @@
         ahb_read(ADDR_ID);
         ahb_snapshot_all();
         ahb_idle(40);
+
+        // reset in the first ERROR cycle, an unmapped read held there and
+        // another presented in the last reset cycle
+        ahb_write(ADDR_CONTROL, 32'h1);
+        ahb_read(12'h00C);
+        ahb_fabric_reset(0, 2 + round, 1'b1, 1'b1, xfer(1'b0, 12'h134, 32'h0));
+        ahb_read(12'hFFC);
+        ahb_read(ADDR_CONTROL);
+        ahb_idle(6);
+
+        // reset in the second ERROR cycle, with a new unmapped write taken
+        // at the edge that samples it
+        ahb_write(ADDR_CONTROL, 32'h1);
+        ahb_write(12'h014, 32'hffff_ffff);
+        ahb_fabric_reset(1, 2 + round, 1'b1, 1'b1, seq(xfer(1'b1, 12'h0FC, 32'hffff_ffff)));
+        push(seq(xfer(1'b1, 12'h404, 32'hffff_ffff)));
+        ahb_read(ADDR_CONTROL);
+        ahb_idle(6);
+
+        // reset in the second ERROR cycle with the bus idle
+        ahb_read(12'h134);
+        ahb_fabric_reset(1, 2, 1'b0, 1'b0, xfer(1'b0, 12'h0, 32'h0));
+        ahb_write(12'hC04, 32'hffff_ffff);
+        ahb_read(ADDR_CONTROL);
+        ahb_idle(10);
       end
     endfunction
 
@@ -881,6 +1094,7 @@
       ahb_read(ADDR_CONTROL);
 
       ahb_snapshot_all();
+      unmapped_program();
       for (int i = 0; i < 60; i++)
         ahb_queue.push_back(random_xfer());
       ahb_snapshot_all();
@@ -898,8 +1112,12 @@
         ahb_read(ADDR_STATUS);
         ahb_read(ADDR_SNAPSHOT);
         ahb_read(ADDR_COUNT0 + 12'(4 * k));
+        ahb_write(unmapped_offset(), 32'hffff_ffff);
+        ahb_read(unmapped_offset());
         ahb_wait_core(start + 46 + k);
         ahb_read(ADDR_SNAPSHOT);
+        ahb_wait_core(start + 51);
+        ahb_read(unmapped_offset());
         ahb_wait_core(start + 54 + k);
         ahb_snapshot_all();
         ahb_read(ADDR_STATUS);
@@ -1158,6 +1376,17 @@
   int        errors_seen;
   int        waits_abandoned;
 
+  // ERROR RESPONSES
+  int        unmapped_errors;
+  int        unmapped_seq;
+  int        unmapped_core_reset;
+  int        unmapped_after_reset;
+  int        cancels;
+  int        held_for_other;
+  int        other_wait_states;
+  int        resets_in_first_error;
+  int        resets_in_second_error;
+
   function automatic bit any_reset(int first, int last);
     for (int k = first; k <= last; k++)
       if (k < 2 || st.reset_cycle(k))
@@ -1195,8 +1424,8 @@
     word = op.addr[11:2];
     case (word)
       10'h000: begin
-        if (value !== {16'h5052, 8'(NUM_PREGS), 8'h01})
-          report_error($sformatf("fabric cycle %0d ID expected %h seen %h", f, {16'h5052, 8'(NUM_PREGS), 8'h01}, value));
+        if (value !== {16'h5052, 8'(NUM_PREGS), ID_VERSION})
+          report_error($sformatf("fabric cycle %0d ID expected %h seen %h", f, {16'h5052, 8'(NUM_PREGS), ID_VERSION}, value));
       end
       10'h001: begin
         if (value !== {31'h0, control[0]})
@@ -1422,6 +1651,14 @@
       bench_fail("no waiting SNAPSHOT read was abandoned by a fabric reset");
     if (test_name == "core_reset" && errors_seen == 0)
       bench_fail("no SNAPSHOT read ended with ERROR");
+    if ((test_name == "ahb" || test_name == "random" || test_name == "fabric_reset") && unmapped_errors == 0)
+      bench_fail("no transfer to an unmapped offset ended with ERROR");
+    if ((test_name == "ahb" || test_name == "random") && held_for_other == 0)
+      bench_fail("no address phase of this block was held by the second slave's wait states");
+    if (test_name == "ahb" && (cancels == 0 || unmapped_seq == 0 || unmapped_core_reset == 0))
+      bench_fail("no cancelled transfer, SEQ transfer to an unmapped offset or unmapped transfer during a core reset");
+    if (test_name == "fabric_reset" && (resets_in_first_error == 0 || resets_in_second_error == 0 || unmapped_after_reset == 0))
+      bench_fail("no fabric reset in each ERROR cycle followed by an unmapped transfer in the first normal cycle");
     if (st.window_last >= st.window_first) begin
       $display("FIGURE operands_per_cycle %0.3f", real'(operand_count) / real'(st.window_last - st.window_first + 1));
       $display("FIGURE writes_per_cycle %0.3f", real'(write_count) / real'(st.window_last - st.window_first + 1));
@@ -1432,6 +1669,9 @@
     $display("operands checked: %0d from the file, %0d bypassed (%0d cancelled, %0d integer, %0d shared), %0d out of range, %0d held",
              seen_file, seen_bypass, seen_cancelled, seen_integer, seen_shared, seen_out_of_range, seen_held);
     $display("snapshots: %0d OKAY, %0d ERROR, %0d abandoned while waiting", snapshots_ok, errors_seen, waits_abandoned);
+    $display("unmapped: %0d ERROR (%0d SEQ, %0d during a core reset, %0d in the first cycle after a fabric reset), %0d cancelled in the second ERROR cycle, fabric resets in the first ERROR cycle %0d and in the second %0d",
+             unmapped_errors, unmapped_seq, unmapped_core_reset, unmapped_after_reset, cancels, resets_in_first_error, resets_in_second_error);
+    $display("second slave: %0d wait states, %0d cycles with an address phase of this block held", other_wait_states, held_for_other);
     $display("BENCH PASS");
     $finish;
   end
@@ -1459,8 +1699,14 @@
     logic    ready;
     logic    resp;
     logic [31:0] rdata;
+    logic    bus_ready;
     logic [51:0] fabric_inputs;
     real     decoy_time;
+    bit      other_busy;
+    int      other_left;
+    int      next_owner;
+    bit      first_error;
+    int      last_error_end;
 
     ahb_done = 1'b0;
     control = 32'h0;
@@ -1469,6 +1715,22 @@
     last_fabric_reset = 0;
     errors_seen = 0;
     waits_abandoned = 0;
+    unmapped_errors = 0;
+    unmapped_seq = 0;
+    unmapped_core_reset = 0;
+    unmapped_after_reset = 0;
+    cancels = 0;
+    held_for_other = 0;
+    other_wait_states = 0;
+    resets_in_first_error = 0;
+    resets_in_second_error = 0;
+    phase_owner = OWNER_NONE;
+    other_ready = 1'b1;
+    ready_decoy = 1'b0;
+    other_busy = 1'b0;
+    other_left = 0;
+    next_owner = OWNER_NONE;
+    last_error_end = -10;
     a_busy = 1'b0;
     hold = 1'b0;
     d_busy = 1'b0;
@@ -1492,6 +1754,14 @@
       in_reset = f >= 2 && !rst_prev;
       core_now = core_edges + 1;
 
+      // data phase owner and the second slave's ready, reset with the bus
+      if (in_reset) begin
+        next_owner = OWNER_NONE;
+        other_busy = 1'b0;
+      end
+      phase_owner = next_owner;
+      other_ready = !(other_busy && other_left > 0);
+
       // next address phase
       if (in_reset) begin
         hold = 1'b0;
@@ -1516,11 +1786,6 @@
               r_op = st.ahb_queue.pop_front();
               reset_start = r_op.delay;
               reset_left = r_op.count;
-              if (r_op.pre && r_op.delay == 0) begin
-                a_op = r_op;
-                a_op.kind = OP_XFER;
-                a_busy = 1'b1;
-              end
               break;
             end else begin
               a_op = st.ahb_queue.pop_front();
@@ -1538,6 +1803,13 @@
         if (reset_start > 0) begin
           reset_start--;
         end else begin
+          // a transfer presented in the cycle that drives the reset low
+          if (r_op.pre && reset_left == r_op.count && !a_busy && !in_reset) begin
+            a_op = r_op;
+            a_op.kind = OP_XFER;
+            a_busy = 1'b1;
+            a_core = core_now;
+          end
           rst_now = 1'b0;
           reset_left--;
         end
@@ -1551,14 +1823,16 @@
 
       fabric_inputs = {rst_now, a_busy ? a_op.sel : 1'b0, a_busy ? a_op.addr : 12'h0, a_busy ? a_op.trans : 2'b00,
                        a_busy ? a_op.write : 1'b0, a_busy ? a_op.size : 3'd2, d_busy && d_op.write ? d_op.wdata : 32'h0};
-      ahb_done = st.ahb_queue.size() == 0 && !a_busy && !d_busy && reset_left == 0;
+      ahb_done = st.ahb_queue.size() == 0 && !a_busy && !d_busy && !other_busy && reset_left == 0;
 
       // decoy until 60% of the fabric cycle, with the reset kept
       decoy_time = 0.0;
       if (late_inputs && f > 1) begin
         {fab_rst_n, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata} = fabric_inputs ^ {1'b0, {51{1'b1}}};
+        ready_decoy = 1'b1;
         decoy_time = 0.6 * FAB_PERIOD - 0.3;
         #(decoy_time);
+        ready_decoy = 1'b0;
       end
       {fab_rst_n, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata} = fabric_inputs;
 
@@ -1570,9 +1844,15 @@
       ready = ahb_hreadyout;
       resp = ahb_hresp;
       rdata = ahb_hrdata;
+      bus_ready = ahb_hready;
       core_now = core_edges + 1;
+      if (trace_on)
+        $display("AHBTRACE %0d %s", f, lower_hex($sformatf("%h %h %h %h %h %h %h %h %h %h %h",
+                 fab_rst_n, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata,
+                 ahb_hready, ahb_hreadyout, ahb_hrdata, ahb_hresp)));
       if (judged == 0 && in_reset)
         judged = f;
+      first_error = 1'b0;
 
       if (judged == 0) begin
         // not judged before the first fabric reset cycle
@@ -1581,6 +1861,10 @@
           report_error($sformatf("fabric cycle %0d in reset: hreadyout %b hresp %b hrdata %h", f, ready, resp, rdata));
         if (d_busy && is_snapshot_read(d_op) && d_cycles > 0)
           waits_abandoned++;
+        if (d_busy && !st.mapped(d_op.addr) && d_error)
+          resets_in_first_error++;
+        if (f == last_error_end + 1)
+          resets_in_second_error++;
         d_busy = 1'b0;
         control = 32'h0;
         count_mode = 0;
@@ -1600,6 +1884,7 @@
               report_error($sformatf("fabric cycle %0d SNAPSHOT read still waiting after %0d cycles", f, d_cycles));
           end else if (ready === 1'b0 && resp === 1'b1) begin
             d_error = 1'b1;
+            first_error = 1'b1;
           end else if (ready === 1'b1 && resp === 1'b0) begin
             if (!any_normal(d_core - 1, core_now)) begin
               report_error($sformatf("fabric cycle %0d SNAPSHOT ended OKAY, core in reset in cycles %0d to %0d", f, d_core - 1, core_now));
@@ -1616,6 +1901,23 @@
             report_error($sformatf("fabric cycle %0d SNAPSHOT data phase: hreadyout %b hresp %b", f, ready, resp));
             d_busy = 1'b0;
           end
+        end else if (!st.mapped(d_op.addr)) begin
+          if (!d_error) begin
+            if (ready !== 1'b0 || resp !== 1'b1 || rdata !== 32'h0)
+              report_error($sformatf("fabric cycle %0d first ERROR cycle of %s %h: hreadyout %b hresp %b hrdata %h",
+                                     f, d_op.write ? "write" : "read", d_op.addr, ready, resp, rdata));
+            d_error = 1'b1;
+            first_error = 1'b1;
+          end else begin
+            if (ready !== 1'b1 || resp !== 1'b1 || rdata !== 32'h0)
+              report_error($sformatf("fabric cycle %0d second ERROR cycle of %s %h: hreadyout %b hresp %b hrdata %h",
+                                     f, d_op.write ? "write" : "read", d_op.addr, ready, resp, rdata));
+            unmapped_errors++;
+            unmapped_seq += d_op.trans == 2'b11;
+            unmapped_core_reset += any_reset(d_core, core_now);
+            last_error_end = f;
+            d_busy = 1'b0;
+          end
         end else begin
           if (ready !== 1'b1 || resp !== 1'b0)
             report_error($sformatf("fabric cycle %0d data phase of %s %h: hreadyout %b hresp %b",
@@ -1630,19 +1932,41 @@
         report_error($sformatf("fabric cycle %0d no transfer in data phase: hreadyout %b hresp %b", f, ready, resp));
       end
 
+      // second slave's data phase
+      if (other_busy && !in_reset) begin
+        if (other_ready)
+          other_busy = 1'b0;
+        else
+          other_left--;
+      end
+
       // address phase taken at this edge
       hold = 1'b0;
       if (a_busy && !in_reset && judged != 0) begin
-        if (ready !== 1'b1) begin
+        if (bus_ready !== 1'b1) begin
           hold = 1'b1;
+          if (phase_owner == OWNER_OTHER && a_op.sel && a_op.trans[1])
+            held_for_other++;
+          if (first_error && a_op.cancel) begin
+            a_op.trans = 2'b00;
+            cancels++;
+          end
         end else if (a_op.sel && a_op.trans[1]) begin
           d_busy = 1'b1;
           d_op = a_op;
           d_error = 1'b0;
           d_cycles = 0;
           d_core = a_core;
+          if (f == last_fabric_reset + 1 && !st.mapped(a_op.addr))
+            unmapped_after_reset++;
+        end else if (a_op.other && a_op.trans[1]) begin
+          other_busy = 1'b1;
+          other_left = a_op.waits;
+          other_wait_states += a_op.waits;
         end
       end
+      if (bus_ready === 1'b1)
+        next_owner = !a_busy || in_reset || judged == 0 ? OWNER_NONE : a_op.sel ? OWNER_BLOCK : a_op.other ? OWNER_OTHER : OWNER_NONE;
       rst_prev = rst_now;
       if (error_count > 0)
         bench_fail($sformatf("%0d AHB mismatches, first at fabric cycle %0d or before", error_count, f));
--- a/tb/reset_tb.sv
+++ b/tb/reset_tb.sv
@@ -5,7 +5,7 @@
 
   localparam int NUM_PREGS = 112;
   localparam int NUMBERS = 128;                 // every 7-bit register number
-  localparam bit [31:0] ID_VALUE = {16'h5052, 8'(NUM_PREGS), 8'd1};
+  localparam bit [31:0] ID_VALUE = {16'h5052, 8'(NUM_PREGS), 8'd2};
 
   // PORTS
   logic          clk = 1'b0;
