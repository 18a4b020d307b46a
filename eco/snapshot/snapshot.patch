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
+  snapshot_hold : assert property (@(posedge clk) snapshot == $past(snapshot) || $past(snapshot_load & ~rst));
+
 endmodule
--- a/tb/bench_tests.svh
+++ b/tb/bench_tests.svh
@@ -2137,8 +2137,175 @@
     finish_run();
   endtask
 
-  task automatic run_test();
-    case (test_name)
+  // SNAPSHOT RESET
+  // Core edges that sample core_rst_n low. The core logic is in reset from the third.
+  int      core_low_edges;
+  int      core_low_run;                           // low edges of the last core reset
+  realtime core_reset_edge;
+
+  always @(posedge core_clk) begin
+    if (core_rst_n === 1'b0) begin
+      core_low_edges++;
+      if (core_low_edges == 3)
+        core_reset_edge = $realtime;
+    end
+    else if (core_low_edges != 0) begin
+      core_low_run = core_low_edges;
+      core_low_edges = 0;
+    end
+  end
+
+  localparam int CUT_FIRST = 0;                    // read over before core_rst_n falls
+  localparam int CUT_RUNNING = 1;                  // OKAY, read data taken before the core is in reset
+  localparam int CUT_IN_RESET = 2;                 // OKAY, read data taken with the core in reset
+  localparam int CUT_ERROR = 3;
+  localparam int CUT_KINDS = 4;
+
+  function automatic string cut_name(int kind);
+    case (kind)
+      CUT_FIRST: return "over first";
+      CUT_RUNNING: return "OKAY, core running";
+      CUT_IN_RESET: return "OKAY, core in reset";
+      default: return "ERROR";
+    endcase
+  endfunction
+
+  // A core reset of the least length starts at each core cycle of a counter read's data phase,
+  // from the data phase's first cycle to past its end. The snapshot holds another value than
+  // the count, so that a read which took no new snapshot shows.
+  task automatic test_snapshot_reset();
+    localparam int RESET_CYCLES = 8;
+    localparam int OFFSETS = 16;
+    localparam int ROUNDS = 12;
+    localparam int WAIT_RUNNING = 12;
+    localparam int WAIT_AFTER_RESET = 20;
+    localparam int CUT_END_CYCLES = 5;
+    int        target;
+    int        other;
+    int        kind;
+    int        trial;
+    int        into;
+    int        outcomes [OFFSETS + 2][CUT_KINDS];
+    int        totals [CUT_KINDS];
+    bit [11:0] address;
+    bit [31:0] expected;
+    bit [31:0] held;
+    bit [31:0] fresh;
+    realtime   fall;
+    realtime   capture;
+    realtime   margin_least;
+    ahb_op     read;
+    ahb_op     after;
+
+    start_run();
+    foreach (outcomes[offset, k])
+      outcomes[offset][k] = 0;
+    foreach (totals[k])
+      totals[k] = 0;
+    margin_least = never;
+    ahb_expect(12'h010, 32'd0);
+    held = 0;
+
+    for (int round = 0; round < ROUNDS; round++)
+      for (int offset = 0; offset < OFFSETS; offset++) begin
+        trial = round * OFFSETS + offset;
+
+        // Counts, and the snapshot left at another value
+        target = round % 2 == 0 ? FILL_DROP : SEARCH_MATCH;
+        other = round % 2 == 0 ? SEARCH_MATCH : FILL_DROP;
+        address = 12'(16 + 4 * target);
+        make_counts(3 + offset % 5, 9 + offset % 4);
+        if (round / 2 % 2 == 1) begin
+          ahb_expect(12'(16 + 4 * other), model.count[other]);
+          held = model.count[other];
+        end
+        expected = model.count[target];
+        if (expected == 0 || expected == held)
+          bench_error($sformatf("bench timing: COUNTER%0d counts %0d with the snapshot at %0d", target, expected, held));
+        ticks(random.range(0, 2));
+
+        // Read, then the reset offset core cycles into its data phase
+        read = new();
+        read.address = address;
+        ahb_queue.push_back(read);
+        while (!read.taken && !read.done)
+          tick();
+        ticks(offset);
+        if (model.count[target] != expected)
+          bench_error($sformatf("bench timing: COUNTER%0d changed during its read", target));
+        core_rst_drive = 0;
+        after = new();
+        after.address = address;
+        after.after_core_reset = 0;
+        for (int i = 0; i < RESET_CYCLES; i++) begin
+          if (i == 2)
+            ahb_queue.push_back(after);
+          tick();
+        end
+        core_rst_drive = 1;
+        fall = core_low_since;
+        while (!read.done || !after.done)
+          tick();
+
+        // Outcome of the cut read
+        capture = read.end_time - fabric_period;
+        if (read.error)
+          kind = CUT_ERROR;
+        else if (read.end_time <= fall)
+          kind = CUT_FIRST;
+        else if (capture < core_reset_edge)
+          kind = CUT_RUNNING;
+        else
+          kind = CUT_IN_RESET;
+        into = int'($floor((fall - read.start_time) / core_period));
+        outcomes[into][kind]++;
+        totals[kind]++;
+        if (kind == CUT_IN_RESET && capture - core_reset_edge < margin_least)
+          margin_least = capture - core_reset_edge;
+        $display("snapshot_reset: trial %0d, COUNTER%0d, core_rst_n falls %0.3f ns into the data phase: %s, reads %0d, %0d waits; next read reads %0d, %0d waits",
+                 trial, target, fall - read.start_time, cut_name(kind), read.rdata, read.waits, after.rdata, after.waits);
+        if (core_low_run != RESET_CYCLES)
+          bench_error($sformatf("bench timing: core_rst_n low at %0d core edges, expected %0d", core_low_run, RESET_CYCLES));
+        if (!read.error && read.rdata !== expected)
+          bench_error($sformatf("trial %0d: COUNTER%0d read with core_rst_n falling in core cycle %0d of its data phase (%s) gives %0d, the count before the reset is %0d",
+                                trial, target, into, cut_name(kind), read.rdata, expected));
+        if (!read.error && read.waits > WAIT_RUNNING)
+          bench_error($sformatf("trial %0d: COUNTER%0d read waits %0d cycles and ends with OKAY, more than %0d", trial, target, read.waits, WAIT_RUNNING));
+
+        // A read still waiting when core_rst_n falls ends within 5 fabric cycles: two edges for
+        // the core-in-reset flag, one for the response flop and the two cycles of an ERROR response.
+        if (read.end_time > fall + CUT_END_CYCLES * fabric_period)
+          bench_error($sformatf("trial %0d: COUNTER%0d read ends %0.3f ns after core_rst_n falls, more than %0d fabric cycles",
+                                trial, target, read.end_time - fall, CUT_END_CYCLES));
+
+        // The read in the first cycle with the core-in-reset flag clear
+        fresh = model.count[target];
+        if (after.start_cycle != core_reset_end + 1)
+          bench_error($sformatf("bench timing: the read after the reset starts %0d fabric cycles after the core-in-reset flag clears", after.start_cycle - core_reset_end - 1));
+        if (after.error || after.rdata !== fresh)
+          bench_error($sformatf("trial %0d: COUNTER%0d read in the first cycle after the reset gives %0d (error %0d), the count is %0d",
+                                trial, target, after.rdata, after.error, fresh));
+        if (after.waits > WAIT_AFTER_RESET)
+          bench_error($sformatf("trial %0d: COUNTER%0d read in the first cycle after the reset waits %0d cycles, more than %0d",
+                                trial, target, after.waits, WAIT_AFTER_RESET));
+        held = after.rdata;
+        ticks(4);
+      end
+
+    for (int cycles = 0; cycles < OFFSETS + 2; cycles++)
+      $display("snapshot_reset: core_rst_n falls in core cycle %2d of the data phase: %0d over first, %0d OKAY core running, %0d OKAY core in reset, %0d ERROR",
+               cycles, outcomes[cycles][CUT_FIRST], outcomes[cycles][CUT_RUNNING], outcomes[cycles][CUT_IN_RESET], outcomes[cycles][CUT_ERROR]);
+    $display("snapshot_reset: %0d reads, %0d over first, %0d OKAY core running, %0d OKAY core in reset (read data taken at least %0.3f ns after the core reset edge), %0d ERROR",
+             ROUNDS * OFFSETS, totals[CUT_FIRST], totals[CUT_RUNNING], totals[CUT_IN_RESET], margin_least, totals[CUT_ERROR]);
+    for (int k = 0; k < CUT_KINDS; k++)
+      if (totals[k] == 0)
+        bench_error($sformatf("bench timing: no read ended %s", cut_name(k)));
+    finish_run();
+  endtask
+
+
+  task automatic run_named(string name);
+    case (name)
       "workload": test_workload();
       "latency": test_latency();
       "core_reset": test_core_reset();
@@ -2150,9 +2317,34 @@
       "training": test_training();
       "registers": test_registers();
       "random": test_random();
+      "snapshot_reset": test_snapshot_reset();
       default: begin
-        $display("BENCH FAIL: unknown test %s", test_name);
+        $display("BENCH FAIL: unknown test %s", name);
         $finish;
       end
     endcase
   endtask
+
+  // A test returns from finish_run only when another follows it. The next one starts with a
+  // fabric reset, so the model takes the register reset values here.
+  task automatic run_test();
+    string follows;
+    follows = then_name;
+    run_named(test_name);
+    if (follows == "" || failed)
+      return;
+    test_name = then_name;
+    then_name = "";
+    model.enable = 0;
+    model.issue_gap = 0;
+    model.l2_limit = 8;
+    l1.delay_min = 1;
+    l1.delay_max = 4;
+    l1.in_order = 0;
+    l2.fill_min = 2;
+    l2.fill_max = 12;
+    l2.credit_min = 1;
+    l2.credit_max = 10;
+    $display("test %s follows in this run", test_name);
+    run_named(test_name);
+  endtask
--- a/tb/l1d_prefetch_tb.sv
+++ b/tb/l1d_prefetch_tb.sv
@@ -15,6 +15,7 @@
   int        hready_low;                           // cycles of another slave's wait state first
   int        after_release;                        // cycles after a fabric reset release, or -1
   int        after_assert;                         // cycles after a fabric reset assertion, or -1
+  int        after_core_reset;                     // cycles after the edge that clears the core-in-reset flag, or -1
   int        gap;                                  // idle cycles after the previous data phase, or -1
   bit        poll_status;                          // read STATUS again until CORE_RESET reads 0
   int        polls;                                // STATUS reads that showed CORE_RESET
@@ -40,6 +41,7 @@
     hready_low = 0;
     after_release = -1;
     after_assert = -1;
+    after_core_reset = -1;
     gap = -1;
     poll_status = 0;
     polls = 0;
@@ -56,6 +58,7 @@
 
   // RUN SETTINGS
   string  test_name;
+  string  then_name;                               // test that follows in the same run, or empty
   longint seed;
   real    core_period;
   real    fabric_period;
@@ -65,6 +68,8 @@
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("then=%s", then_name))
+      then_name = "";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period))
@@ -883,6 +888,7 @@
   longint  last_data_end;
   int      core_high_edges;
   longint  core_reset_end;
+  longint  core_low_cycle;                         // last fabric edge that sampled core_rst_n low
   longint  fabric_reset_end;
   bit      reg_enable;
   bit [3:0] reg_gap;
@@ -957,6 +963,8 @@
     core_high_edges = core_rst_n === 1'b1 ? core_high_edges + 1 : 0;
     if (core_high_edges == 2)
       core_reset_end = fabric_cycle;
+    if (core_rst_n === 1'b0)
+      core_low_cycle = fabric_cycle;
 
     if (data_op != null && data_done)
       last_data_end = fabric_cycle;
@@ -1051,7 +1059,10 @@
           earliest = last_assert + head.after_assert;
         if (head.gap >= 0)
           earliest = last_data_end + head.gap;
-        if ((reset_left == 0 || head.after_assert >= 0) && (data_op == null || head.pipelined) && fabric_cycle >= earliest && (head.after_release < 0 || last_release > last_assert)) begin
+        if (head.after_core_reset >= 0)
+          earliest = core_reset_end + head.after_core_reset;
+        if ((reset_left == 0 || head.after_assert >= 0) && (data_op == null || head.pipelined) && fabric_cycle >= earliest && (head.after_release < 0 || last_release > last_assert)
+            && (head.after_core_reset < 0 || core_reset_end > core_low_cycle)) begin
           address_op = ahb_queue.pop_front();
           hready_hold = address_op.hready_low;
         end
@@ -1167,6 +1178,7 @@
     last_data_end = 0;
     core_high_edges = 0;
     core_reset_end = -100;
+    core_low_cycle = -100;
     fabric_reset_end = -100;
     hready_hold = 0;
     data_done = 0;
@@ -1379,7 +1391,8 @@
     if (idle_total() == 0)
       bench_error("no IDLE or BUSY address phase with HSEL high was checked");
     report_errors();
-    $display("FIGURE cycles %0d", cycle);
+    if (then_name == "")
+      $display("FIGURE cycles %0d", cycle);
     if (error_count != 0 || failed) begin
       if (!failed)
         $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
@@ -1390,6 +1403,8 @@
     $display("test %s: %0d probes, %0d answers, %0d L2 requests, %0d promotes, counters %0d %0d %0d %0d %0d %0d %0d %0d",
              test_name, model.count[PROBE], l1.answered, l2.received, l1.promotes,
              model.count[0], model.count[1], model.count[2], model.count[3], model.count[4], model.count[5], model.count[6], model.count[7]);
+    if (then_name != "")
+      return;
     $display("BENCH PASS");
     $finish;
   endtask
