--- a/rtl/prefetch_regs.sv
+++ b/rtl/prefetch_regs.sv
@@ -205,21 +205,25 @@
       waiting <= 1'b0;
       settling <= 1'b0;
       request_toggle <= 1'b0;
-      counter_index <= 3'd0;
       ahb_hreadyout <= 1'b1;
       ahb_hresp <= 1'b0;
     end else begin
       waiting <= waiting_next;
       settling <= settling_next;
       request_toggle <= request_toggle_next;
-      if (waiting_next & ~waiting) begin
-        counter_index <= {ahb_haddr[5], ahb_haddr[3:2]};
-      end
       ahb_hreadyout <= hreadyout_next;
       ahb_hresp <= hresp_next;
     end
   end
 
+  // The core can sample the index while a fabric reset aborts a read, so the
+  // index has no reset and changes only when a read starts.
+  always_ff @(posedge fabric_clk) begin
+    if (~fabric_rst & waiting_next & ~waiting) begin
+      counter_index <= {ahb_haddr[5], ahb_haddr[3:2]};
+    end
+  end
+
   // READ DATA
   logic read_clock;
 
@@ -330,19 +334,22 @@
 
   assign snapshot_load = request_core ^ echo_toggle;
 
+  // The fabric side can take the snapshot up to two fabric edges after a core
+  // reset starts, before it sees the core-in-reset flag. The snapshot is
+  // therefore never cleared or loaded while the core is in reset.
   clock_gate u_snapshot_gate (
     .clk       (clk),
-    .enable    (snapshot_load | rst),
+    .enable    (snapshot_load & ~rst),
     .scan_en   (scan_en),
     .gated_clk (snapshot_clock)
   );
 
   always_ff @(posedge snapshot_clock) begin
-    if (rst) begin
-      snapshot <= 32'd0;
-    end else begin
-      snapshot <= counter_value[counter_index];
-    end
+    snapshot <= counter_value[counter_index];
   end
 
+  // The read data crossing takes the snapshot as held, so it may change only
+  // at the edge after a cycle with a request and no core reset.
+  snapshot_hold : assert property (@(posedge clk) (snapshot != $past(snapshot)) |-> $past(snapshot_load & ~rst));
+
 endmodule
