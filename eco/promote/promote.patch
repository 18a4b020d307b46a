--- a/rtl/prefetch_buffer.sv
+++ b/rtl/prefetch_buffer.sv
@@ -313,12 +313,23 @@
   logic               request_fire;
   logic [41:0]        request_line;
   logic               fill_complete;
+  logic               promote_hold;
+  logic               request_sent;
+  logic [ENTRIES-1:0] request_taken;
+  logic [4:0]         request_pointer;
 
   assign request_limit = (l2_limit == 4'd0 || l2_limit > 4'd8) ? 4'd8 : l2_limit;
   assign request_allowed = (credit_count != 4'd0) & (outstanding_count < request_limit);
-  assign request_pick = request_allowed ? lowest_one(entry_pending & ~entry_requested) : '0;
+  assign request_pick = request_allowed ? first_from(entry_pending & ~entry_requested, request_pointer) : '0;
   assign request_fire = request_pick != '0;
 
+  // Picks go round from the entry after the last one sent, so that a pending
+  // entry is never passed over for good. While a promote is due the pick is
+  // not sent, so that only lines already requested can fill ahead of the
+  // promote's reads.
+  assign request_sent = request_fire & ~promote_hold;
+  assign request_taken = promote_hold ? '0 : request_pick;
+
   always_comb begin
     request_line = '0;
     for (int e = 0; e < ENTRIES; e++) begin
@@ -336,10 +347,14 @@
       credit_count <= CREDITS;
       outstanding_count <= '0;
       l2_req_valid <= 1'b0;
+      request_pointer <= '0;
     end else begin
-      credit_count <= credit_count + 4'(credit_return) - 4'(request_fire);
-      outstanding_count <= outstanding_count + 4'(request_fire) - 4'(fill_complete);
-      l2_req_valid <= request_fire;
+      if (request_sent) begin
+        request_pointer <= encode(request_pick) + 5'd1;
+      end
+      credit_count <= credit_count + 4'(credit_return) - 4'(request_sent);
+      outstanding_count <= outstanding_count + 4'(request_sent) - 4'(fill_complete);
+      l2_req_valid <= request_sent;
     end
   end
 
@@ -347,7 +362,7 @@
 
   clock_gate u_request_gate (
     .clk       (clk),
-    .enable    (request_fire | rst),
+    .enable    (request_sent | rst),
     .scan_en   (scan_en),
     .gated_clk (request_clk)
   );
@@ -403,6 +418,14 @@
   assign promote_start = ~promote_reading & ~read_return & ~head_valid & ~tail_valid & (promote_candidates != '0);
   assign promote_read = promote_reading & ~fill_write;
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      promote_hold <= 1'b0;
+    end else begin
+      promote_hold <= promote_candidates != '0;
+    end
+  end
+
   always_comb begin
     promote_line = '0;
     for (int e = 0; e < ENTRIES; e++) begin
@@ -552,7 +575,7 @@
   // the invalidation's cycle counts as sent.
   assign hit_now = entry_hit | hit_set;
   assign inval_stale = inval_hit & hit_now;
-  assign inval_drop = inval_hit & ~hit_now & entry_pending & (entry_requested | request_pick);
+  assign inval_drop = inval_hit & ~hit_now & entry_pending & (entry_requested | request_taken);
   assign inval_free = inval_hit & ~hit_now & ~inval_drop;
 
   // Flags of a free entry are left as they are and cleared by the next allocation.
@@ -576,7 +599,7 @@
         stale_next[e] = 1'b0;
         dropping_next[e] = 1'b0;
       end else begin
-        if (request_pick[e]) begin
+        if (request_taken[e]) begin
           requested_next[e] = 1'b1;
         end
         if (hit_set[e]) begin
