--- a/rtl/prefetch_buffer.sv
+++ b/rtl/prefetch_buffer.sv
@@ -49,6 +49,16 @@
     return candidates & ~below;
   endfunction
 
+  // Entries above the lowest candidate, the prefix OR of lowest_one
+  function automatic logic [ENTRIES-1:0] above_lowest(input logic [ENTRIES-1:0] candidates);
+    logic [ENTRIES-1:0] below;
+    below = candidates << 1;
+    for (int step = 1; step < ENTRIES; step = step * 2) begin
+      below = below | (below << step);
+    end
+    return below;
+  endfunction
+
   // Circular search from start
   function automatic logic [ENTRIES-1:0] first_from(input logic [ENTRIES-1:0] candidates, input logic [4:0] start);
     logic [ENTRIES-1:0] upper;
@@ -313,10 +323,22 @@
   logic               request_fire;
   logic [41:0]        request_line;
   logic               fill_complete;
+  logic               promote_hold;
+  logic [ENTRIES-1:0] request_candidates;
+  logic [ENTRIES-1:0] request_upper;
+  logic [ENTRIES-1:0] request_above;    // entries after the last one sent
 
   assign request_limit = (l2_limit == 4'd0 || l2_limit > 4'd8) ? 4'd8 : l2_limit;
-  assign request_allowed = (credit_count != 4'd0) & (outstanding_count < request_limit);
-  assign request_pick = request_allowed ? lowest_one(entry_pending & ~entry_requested) : '0;
+  // Picks go round from the entry after the last one sent, so that a pending
+  // entry is never passed over for good. The entries after it are kept as a
+  // mask rather than a pointer, because the pick lies on the request line's
+  // path and a decoded pointer would add to it. While a promote is due
+  // nothing is picked, so that only lines already requested can fill ahead
+  // of the promote's reads.
+  assign request_allowed = (credit_count != 4'd0) & (outstanding_count < request_limit) & ~promote_hold;
+  assign request_candidates = entry_pending & ~entry_requested;
+  assign request_upper = request_candidates & request_above;
+  assign request_pick = ~request_allowed ? '0 : (request_upper != '0) ? lowest_one(request_upper) : lowest_one(request_candidates);
   assign request_fire = request_pick != '0;
 
   always_comb begin
@@ -336,7 +358,11 @@
       credit_count <= CREDITS;
       outstanding_count <= '0;
       l2_req_valid <= 1'b0;
+      request_above <= '1;
     end else begin
+      if (request_fire) begin
+        request_above <= (request_upper != '0) ? above_lowest(request_upper) : above_lowest(request_candidates);
+      end
       credit_count <= credit_count + 4'(credit_return) - 4'(request_fire);
       outstanding_count <= outstanding_count + 4'(request_fire) - 4'(fill_complete);
       l2_req_valid <= request_fire;
@@ -403,6 +429,14 @@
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
--- a/tb/bench_tests.svh
+++ b/tb/bench_tests.svh
@@ -2137,8 +2137,488 @@
     finish_run();
   endtask
 
-  task automatic run_test();
-    case (test_name)
+  // PROMOTE BOUND
+  // Watch at the ports: L2 requests and fills give each line's last fill beat, demand hits open a
+  // wait, and every beat on the fill port counts toward k of the waits that are due.
+  bit          watch_on;
+  promote_wait watch_open [$];
+  bit [41:0]   request_line [BUFFER_ENTRIES];
+  bit [1:0]    request_beats [BUFFER_ENTRIES];
+  int          requested_entry [bit [41:0]];
+  longint      last_fill_of [bit [41:0]];
+  core_in_t    recent_inputs [$];
+  bit [41:0]   offered_line [$];
+  longint      offered_cycle [$];
+
+  int          watch_checked;
+  int          watch_checked_before;
+  longint      watch_wait_max;
+  int          watch_wait_max_k;
+  int          watch_k_max;
+  longint      watch_margin_min;
+  int          watch_hit_first;
+  int          watch_fill_first;
+
+  bit          stream_on;
+  longint      stream_cycles;
+  longint      stream_beats;
+  longint      stream_run;
+  longint      stream_run_max;
+
+  task automatic promote_watch_start();
+    watch_open.delete();
+    requested_entry.delete();
+    last_fill_of.delete();
+    recent_inputs.delete();
+    offered_line.delete();
+    offered_cycle.delete();
+    foreach (request_beats[e])
+      request_beats[e] = 0;
+    watch_checked = 0;
+    watch_wait_max = 0;
+    watch_wait_max_k = 0;
+    watch_k_max = 0;
+    watch_margin_min = 1000;
+    watch_hit_first = 0;
+    watch_fill_first = 0;
+    stream_on = 0;
+    stream_cycles = 0;
+    stream_beats = 0;
+    stream_run = 0;
+    stream_run_max = 0;
+    watch_on = 1;
+  endtask
+
+  // The simulator stops at $error, so the whole message goes out first.
+  function automatic void promote_missed(string text);
+    $display("BENCH FAIL: %s", text);
+    $error("promote bound missed");
+  endfunction
+
+  function automatic string wait_text(promote_wait waiting);
+    return $sformatf("promote of line %h (entry %0d, hit on demand%0d_hit in cycle %0d, last fill beat in cycle %0d, due from cycle %0d)",
+                     waiting.line, waiting.entry, waiting.lane, waiting.hit, waiting.filled, waiting.due);
+  endfunction
+
+  // First beat of a promote: at most 19 + 5k cycles after the cycle it became due, which is
+  // 18 + 5k after its hit or 21 + 5k after its last fill beat.
+  function automatic void promote_offered(promote_wait waiting);
+    int     k;
+    longint bound;
+    k = waiting.others.num();
+    bound = waiting.due + 19 + 5 * k;
+    watch_checked++;
+    if (waiting.filled + 2 > waiting.hit - 1)
+      watch_hit_first++;
+    else
+      watch_fill_first++;
+    if (cycle - waiting.hit > watch_wait_max) begin
+      watch_wait_max = cycle - waiting.hit;
+      watch_wait_max_k = k;
+    end
+    if (k > watch_k_max)
+      watch_k_max = k;
+    if (bound - cycle < watch_margin_min)
+      watch_margin_min = bound - cycle;
+    if (cycle > bound)
+      promote_missed($sformatf("%s first offered in cycle %0d, %0d cycles after the hit, with k = %0d: bound is cycle %0d (18 + 5k after the hit, 21 + 5k after the last fill beat)",
+                               wait_text(waiting), cycle, cycle - waiting.hit, k, bound));
+  endfunction
+
+  function automatic void promote_watch(core_in_t cin, core_out_t seen);
+    promote_wait waiting;
+    promote_wait still_open [$];
+    bit [41:0]   line;
+    bit [41:0]   first_line;
+    int          entry;
+
+    // L2 requests and fill beats
+    if (seen.req_valid === 1'b1) begin
+      entry = int'(seen.req_id);
+      request_line[entry] = seen.req_line;
+      request_beats[entry] = 0;
+      requested_entry[seen.req_line] = entry;
+      last_fill_of.delete(seen.req_line);
+    end
+    if (cin.fill_valid) begin
+      entry = int'(cin.fill_id);
+      request_beats[entry][cin.fill_beat] = 1;
+      if (request_beats[entry] == 2'b11)
+        last_fill_of[request_line[entry]] = cycle;
+    end
+
+    // Hits answer the lookups of three cycles ago; both lanes on one line make one promote.
+    recent_inputs.push_back(cin);
+    if (recent_inputs.size() > 4)
+      void'(recent_inputs.pop_front());
+    first_line = 0;
+    for (int lane = 0; lane < 2; lane++)
+      if (seen.demand_hit[lane] === 1'b1 && recent_inputs.size() == 4 && recent_inputs[0].demand_valid[lane]) begin
+        line = recent_inputs[0].demand_line[lane];
+        if (lane == 1 && seen.demand_hit[0] === 1'b1 && line == first_line)
+          continue;
+        first_line = line;
+        waiting = new(line, int'(seen.demand_entry[lane]), lane, cycle);
+        watch_open.push_back(waiting);
+      end
+
+    // A wait is due from the cycle before its hit or the second cycle after its last fill beat,
+    // whichever is later. Beats offered before this cycle come from the short history.
+    foreach (watch_open[i]) begin
+      waiting = watch_open[i];
+      if (waiting.due >= 0 || !requested_entry.exists(waiting.line) || requested_entry[waiting.line] != waiting.entry || !last_fill_of.exists(waiting.line))
+        continue;
+      waiting.filled = last_fill_of[waiting.line];
+      waiting.due = waiting.hit - 1 > waiting.filled + 2 ? waiting.hit - 1 : waiting.filled + 2;
+      foreach (offered_line[j])
+        if (offered_cycle[j] >= waiting.due && offered_line[j] != waiting.line)
+          waiting.others[offered_line[j]] = 1;
+    end
+
+    // Beat on the fill port
+    if (seen.fill_valid === 1'b1) begin
+      foreach (watch_open[i]) begin
+        waiting = watch_open[i];
+        if (seen.fill_line != waiting.line) begin
+          if (waiting.first < 0 && waiting.due >= 0 && waiting.due <= cycle)
+            waiting.others[seen.fill_line] = 1;
+        end
+        else if (waiting.first >= 0) begin
+          if (seen.fill_beat === 1'b1 && cin.fill_ready)
+            waiting.taken = cycle;
+        end
+        else if (seen.fill_beat !== 1'b0 || waiting.due < 0 || waiting.due > cycle) begin
+          bench_error($sformatf("%s: beat %0d offered in cycle %0d, before the line was due", wait_text(waiting), seen.fill_beat, cycle));
+          waiting.first = cycle;
+        end
+        else begin
+          waiting.first = cycle;
+          promote_offered(waiting);
+          requested_entry.delete(waiting.line);
+          last_fill_of.delete(waiting.line);
+        end
+      end
+      offered_line.push_back(seen.fill_line);
+      offered_cycle.push_back(cycle);
+      if (offered_line.size() > 4) begin
+        void'(offered_line.pop_front());
+        void'(offered_cycle.pop_front());
+      end
+    end
+
+    // A request picked in the first cycle that an entry is due still goes out, and none is
+    // picked from the next cycle until the entry is freed, the cycle after its last beat.
+    if (seen.req_valid === 1'b1)
+      foreach (watch_open[i]) begin
+        waiting = watch_open[i];
+        if (waiting.due >= 0 && cycle >= waiting.due + 2 && (waiting.taken < 0 || cycle <= waiting.taken + 1))
+          bench_error($sformatf("%s: L2 request of line %h in cycle %0d, while the entry is due", wait_text(waiting), seen.req_line, cycle));
+      end
+
+    // k is at most 31, so no promote can be offered later than 174 cycles after it is due.
+    foreach (watch_open[i]) begin
+      waiting = watch_open[i];
+      if (waiting.first < 0 && waiting.due >= 0 && cycle > waiting.due + 19 + 5 * 31 && cycle > waiting.due + 19 + 5 * waiting.others.num()) begin
+        promote_missed($sformatf("%s not offered by cycle %0d, with k = %0d so far: bound exceeded", wait_text(waiting), cycle, waiting.others.num()));
+        waiting.first = cycle;
+      end
+      if (waiting.taken < 0 || cycle <= waiting.taken + 1)
+        still_open.push_back(waiting);
+    end
+    watch_open = still_open;
+
+    // Fill stream
+    if (stream_on) begin
+      stream_cycles++;
+      if (cin.fill_valid) begin
+        stream_beats++;
+        stream_run++;
+        if (stream_run > stream_run_max)
+          stream_run_max = stream_run;
+      end
+      else
+        stream_run = 0;
+    end
+  endfunction
+
+  task automatic promote_watch_end();
+    foreach (watch_open[i])
+      bench_error($sformatf("%s: %s", wait_text(watch_open[i]), watch_open[i].first < 0 ? "never offered" : "last beat never taken"));
+    watch_open.delete();
+    watch_on = 0;
+  endtask
+
+  task automatic stream_start();
+    stream_cycles = 0;
+    stream_beats = 0;
+    stream_run = 0;
+    stream_run_max = 0;
+    stream_on = 1;
+  endtask
+
+  function automatic real stream_share();
+    return stream_cycles == 0 ? 0.0 : real'(stream_beats) / real'(stream_cycles);
+  endfunction
+
+  // Scenario end: every hit of it has had its promote checked.
+  task automatic promotes_settle(string what, int expected);
+    ticks(4);
+    for (int i = 0; i < 400 && watch_open.size() != 0; i++)
+      tick();
+    $display("promote_bound: %s: %0d promotes checked", what, watch_checked - watch_checked_before);
+    if (watch_checked - watch_checked_before < expected)
+      bench_error($sformatf("%s: %0d promotes checked, expected at least %0d", what, watch_checked - watch_checked_before, expected));
+    watch_checked_before = watch_checked;
+  endtask
+
+  // A line of the buffer that a lookup can hit now: filled, or pending with its request out.
+  function automatic int target_entry(int state, int skip);
+    int entry;
+    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
+      entry = (skip + i) % BUFFER_ENTRIES;
+      if (model.buffer_state[entry] == state && !model.buffer_hit[entry] && !model.buffer_stale[entry] && !model.buffer_dropping[entry]
+          && !l1.busy_line(model.buffer_line[entry]))
+        return entry;
+    end
+    return -1;
+  endfunction
+
+  // Answers wait, so that no miss allocates and no filled line is evicted. The pending lines
+  // keep the fill stream going meanwhile.
+  task automatic hold_allocations(int cycles);
+    l1.pause = 1;
+    ticks(cycles);
+  endtask
+
+  task automatic demand_line(int lane, bit [41:0] line);
+    next_demand_valid[lane] = 1;
+    next_demand_line[lane] = line;
+  endtask
+
+  // A request whose beats the L2 keeps back until the test sends them.
+  function automatic int held_request();
+    for (int i = l2.requests.size() - 1; i >= 0; i--)
+      if (!l2.requests[i].sent[0] && !l2.requests[i].sent[1] && !l1.busy_line(l2.requests[i].line)) begin
+        l2.requests[i].due[0] = cycle + 100000;
+        l2.requests[i].due[1] = cycle + 100000;
+        return i;
+      end
+    return -1;
+  endfunction
+
+  task automatic test_promote_bound();
+    int        entry;
+    int        found;
+    int        lines;
+    int        skip;
+    int        slot;
+    bit [41:0] line;
+    bit [41:0] other;
+    longint    lookup_cycle;
+    longint    last_beat_cycle;
+    longint    start;
+    real       quiet_share;
+    longint    quiet_run;
+
+    start_run();
+    promote_watch_start();
+    watch_checked_before = 0;
+    set_enable(1);
+    setup_walks(16);
+    train_walks();
+
+    // The L2 sends a beat in every cycle that it has one, and returns each credit at once.
+    preload_percent = 0;
+    l1.delay_min = 1;
+    l1.delay_max = 2;
+    l2.fill_min = 1;
+    l2.fill_max = 1;
+    l2.credit_min = 1;
+    l2.credit_max = 1;
+    l2.burst_limit = 1 << 30;
+    traffic_mode = 1;
+    ticks(100);
+
+    // STREAM WITH NO PROMOTE
+    stream_start();
+    ticks(400);
+    quiet_share = stream_share();
+    quiet_run = stream_run_max;
+    $display("promote_bound: with no promote due, a fill beat in %0d of %0d cycles, longest run %0d", stream_beats, stream_cycles, stream_run_max);
+    if (quiet_share < 0.95 || quiet_run < 200)
+      bench_error($sformatf("bench timing: the fill stream is not continuous (%0d beats in %0d cycles)", stream_beats, stream_cycles));
+    stream_start();
+
+    // ONE PROMOTE, FILLED LINE
+    for (int round = 0; round < 8; round++) begin
+      hold_allocations(4 + round);
+      entry = -1;
+      for (int i = 0; i < 30 && entry < 0; i++) begin
+        entry = target_entry(model.FILLED, random.range(0, 31));
+        if (entry < 0)
+          tick();
+      end
+      if (entry < 0)
+        bench_error("bench timing: no filled line to hit");
+      else
+        demand_line(round % 2, model.buffer_line[entry]);
+      tick();
+      l1.pause = 0;
+      promotes_settle($sformatf("filled line, round %0d", round), 1);
+      ticks(30);
+    end
+
+    // ONE PROMOTE, PENDING LINE
+    for (int round = 0; round < 6; round++) begin
+      found = -1;
+      for (int i = 0; i < 20 && found < 0; i++) begin
+        tick();
+        foreach (l2.requests[j])
+          if (!l2.requests[j].sent[0] && !l2.requests[j].sent[1] && !l1.busy_line(l2.requests[j].line))
+            found = j;
+      end
+      if (found < 0) begin
+        bench_error("bench timing: no fresh L2 request to hit");
+        continue;
+      end
+      demand_line(round % 2, l2.requests[found].line);
+      tick();
+      promotes_settle($sformatf("pending line, round %0d", round), 1);
+      ticks(30);
+    end
+
+    // SEVERAL PROMOTES
+    for (int round = 0; round < 6; round++) begin
+      lines = 0;
+      hold_allocations(6);
+      skip = random.range(0, 31);
+      for (int group = 0; group < 4; group++) begin
+        for (int lane = 0; lane < 2; lane++) begin
+          entry = target_entry(lane == round % 2 || round % 3 == 0 ? model.FILLED : model.PENDING, skip + 5 * group + lane);
+          if (entry < 0 || (lane == 1 && next_demand_valid[0] && next_demand_line[0] == model.buffer_line[entry]))
+            continue;
+          demand_line(lane, model.buffer_line[entry]);
+          lines++;
+        end
+        tick();
+      end
+      ticks(3);
+      l1.pause = 0;
+      promotes_settle($sformatf("several lines, round %0d", round), lines);
+      ticks(30);
+    end
+
+    // LOOKUP NEAR THE LAST FILL BEAT
+    // The last beat of a held request is sent in cycle f and the lookup is made in f + offset, so
+    // that the hit on the port comes from f - 1 to f + 5 and the compare from f - 3 to f + 3.
+    for (int round = 0; round < 2; round++)
+      for (int offset = -4; offset <= 2; offset++) begin
+        slot = -1;
+        for (int i = 0; i < 20 && slot < 0; i++) begin
+          tick();
+          slot = held_request();
+        end
+        if (slot < 0) begin
+          bench_error("bench timing: no fresh L2 request to hold back");
+          continue;
+        end
+        line = l2.requests[slot].line;
+        l1.pause = 1;
+        last_beat_cycle = cycle + 8;
+        lookup_cycle = last_beat_cycle + offset;
+        while (cycle < last_beat_cycle + 6) begin
+          if (cycle + 1 == lookup_cycle)
+            demand_line(round, line);
+          if (cycle + 1 == last_beat_cycle - 3)
+            deliver_beat(line, 1 - round);
+          if (cycle + 1 == last_beat_cycle)
+            deliver_beat(line, round);
+          tick();
+          if (cycle == lookup_cycle + 3 && last_seen.demand_hit[round] !== 1'b1)
+            bench_error($sformatf("bench timing: the lookup of line %h %0d cycles from its last fill beat did not hit", line, offset));
+        end
+        l1.pause = 0;
+        promotes_settle($sformatf("lookup %0d cycles from the last fill beat, lane %0d", offset, round), 1);
+        ticks(30);
+      end
+
+    // INVALIDATION DURING THE WAIT
+    // The hit line goes stale and its promote still goes out. Other lines of the buffer are
+    // invalidated too, so that some of the fills in flight are dropped.
+    for (int round = 0; round < 6; round++) begin
+      hold_allocations(6);
+      entry = target_entry(round % 2 == 0 ? model.FILLED : model.PENDING, random.range(0, 31));
+      if (entry < 0) begin
+        bench_error("bench timing: no line to hit before an invalidation");
+        l1.pause = 0;
+        continue;
+      end
+      line = model.buffer_line[entry];
+      demand_line(0, line);
+      ticks(3 + round);
+      next_inval_valid = 1;
+      next_inval_line = line;
+      tick();
+      for (int i = 0; i < 4; i++) begin
+        other = inval_choice();
+        if (other != line) begin
+          next_inval_valid = 1;
+          next_inval_line = other;
+        end
+        ticks(2);
+      end
+      l1.pause = 0;
+      promotes_settle($sformatf("invalidation %0d cycles after the lookup", 3 + round), 1);
+      ticks(30);
+    end
+
+    // CREDITS AT ZERO DURING THE WAIT
+    // The L2 keeps its credits until the block has none, a line is hit, and the credits come back
+    // while the promote still waits.
+    for (int round = 0; round < 6; round++) begin
+      l2.hold_credits = 1;
+      for (int i = 0; i < 100 && l2.block_credits != 0; i++)
+        tick();
+      if (l2.block_credits != 0)
+        bench_error("bench timing: the block still holds credits");
+      hold_allocations(2);
+      entry = target_entry(round % 2 == 0 ? model.FILLED : model.PENDING, random.range(0, 31));
+      if (entry < 0)
+        entry = target_entry(round % 2 == 0 ? model.PENDING : model.FILLED, random.range(0, 31));
+      if (entry >= 0)
+        demand_line(1, model.buffer_line[entry]);
+      ticks(4 + 2 * round);
+      l2.hold_credits = 0;
+      l1.pause = 0;
+      promotes_settle($sformatf("credits held for %0d cycles after the lookup", 4 + 2 * round), entry >= 0 ? 1 : 0);
+      ticks(30);
+    end
+
+    // RANDOM HITS AND INVALIDATIONS UNDER THE STREAM
+    demand_percent = 6;
+    inval_percent = 2;
+    ticks(2000);
+    demand_percent = 0;
+    inval_percent = 0;
+    promotes_settle("random lookups", 10);
+    stream_on = 0;
+
+    traffic_off();
+    drain(4000);
+    promote_watch_end();
+    $display("promote_bound: %0d promotes checked (%0d due from the hit, %0d from the last fill beat), longest wait %0d cycles from the hit with k = %0d, largest k %0d, least margin %0d cycles",
+             watch_checked, watch_fill_first, watch_hit_first, watch_wait_max, watch_wait_max_k, watch_k_max, watch_margin_min);
+    if (watch_fill_first == 0 || watch_hit_first == 0)
+      bench_error("bench timing: promotes were not due both from their hit and from their last fill beat");
+    $display("promote_bound: a fill beat in %0d of %0d cycles with hits (%0.3f), longest run %0d cycles",
+             stream_beats, stream_cycles, stream_share(), stream_run_max);
+    $display("FIGURE promote_wait_max_cycles %0d", watch_wait_max);
+    $display("FIGURE fill_beat_share %0.3f", quiet_share);
+    finish_run();
+  endtask
+
+  task automatic run_named(string name);
+    case (name)
       "workload": test_workload();
       "latency": test_latency();
       "core_reset": test_core_reset();
@@ -2150,9 +2630,34 @@
       "training": test_training();
       "registers": test_registers();
       "random": test_random();
+      "promote_bound": test_promote_bound();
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
--- a/tb/bench_types.svh
+++ b/tb/bench_types.svh
@@ -130,3 +130,27 @@ class bench_random;
     return next()[47:0];
   endfunction
 endclass
+
+// A demand hit whose promote is awaited at the fill port.
+class promote_wait;
+  bit [41:0] line;
+  int        entry;
+  int        lane;
+  longint    hit;                                  // cycle of the hit on demand{i}_hit
+  longint    filled;                               // cycle of the line's last fill beat, or -1
+  longint    due;                                  // first cycle that counts toward k, or -1
+  longint    first;                                // cycle of its first beat, or -1
+  longint    taken;                                // cycle the L1 takes its last beat, or -1
+  bit        others [bit [41:0]];                  // other lines offered since then
+
+  function new(bit [41:0] hit_line, int hit_entry, int hit_lane, longint hit_cycle);
+    line = hit_line;
+    entry = hit_entry;
+    lane = hit_lane;
+    hit = hit_cycle;
+    filled = -1;
+    due = -1;
+    first = -1;
+    taken = -1;
+  endfunction
+endclass
--- a/tb/l1d_prefetch_tb.sv
+++ b/tb/l1d_prefetch_tb.sv
@@ -56,6 +56,7 @@ module l1d_prefetch_tb;
 
   // RUN SETTINGS
   string  test_name;
+  string  then_name;                               // test that follows in the same run, or empty
   longint seed;
   real    core_period;
   real    fabric_period;
@@ -65,6 +66,8 @@ module l1d_prefetch_tb;
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("then=%s", then_name))
+      then_name = "";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period))
@@ -767,6 +770,8 @@ module l1d_prefetch_tb;
         l1.invalidate(cin.inval_line);
         l2.invalidate(cin.inval_line);
       end
+      if (watch_on)
+        promote_watch(cin, seen);
       l1.fetches_done(fetched);
       foreach (fetched[i])
         if (model.holds_live(fetched[i]))
@@ -1379,7 +1384,8 @@ module l1d_prefetch_tb;
     if (idle_total() == 0)
       bench_error("no IDLE or BUSY address phase with HSEL high was checked");
     report_errors();
-    $display("FIGURE cycles %0d", cycle);
+    if (then_name == "")
+      $display("FIGURE cycles %0d", cycle);
     if (error_count != 0 || failed) begin
       if (!failed)
         $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
@@ -1390,6 +1396,8 @@ module l1d_prefetch_tb;
     $display("test %s: %0d probes, %0d answers, %0d L2 requests, %0d promotes, counters %0d %0d %0d %0d %0d %0d %0d %0d",
              test_name, model.count[PROBE], l1.answered, l2.received, l1.promotes,
              model.count[0], model.count[1], model.count[2], model.count[3], model.count[4], model.count[5], model.count[6], model.count[7]);
+    if (then_name != "")
+      return;
     $display("BENCH PASS");
     $finish;
   endtask
--- a/tb/prefetch_model.svh
+++ b/tb/prefetch_model.svh
@@ -119,6 +119,8 @@ class prefetch_model;
   int         credits;
   int         outstanding;
   int         request_now;                         // entry picked in the last cycle, or -1
+  bit         promote_hold;                        // an entry was due for promotion in the last cycle
+  int         request_pointer;                     // entry after the one picked last
 
   // PROMOTE
   bit            promote_reading;
@@ -203,6 +205,8 @@ class prefetch_model;
     credits = 8;
     outstanding = 0;
     request_now = -1;
+    promote_hold = 0;
+    request_pointer = 0;
     promote_reading = 0;
     promote_entry = -1;
     promote_read_beat = 0;
@@ -447,6 +451,7 @@ class prefetch_model;
     bit        promote_start;
     int        promote_pick;
     bit        waiting_promote;
+    bit        due [BUFFER_ENTRIES];
     promote_beat_t beat_record;
 
     step++;
@@ -763,12 +768,14 @@ class prefetch_model;
 
     // BUFFER: DECISIONS FROM REGISTERED STATE
     request = -1;
-    if (credits > 0 && outstanding < limit_value())
-      for (int e = 0; e < BUFFER_ENTRIES; e++)
+    if (credits > 0 && outstanding < limit_value() && !promote_hold)
+      for (int i = 0; i < BUFFER_ENTRIES; i++) begin
+        int e = (request_pointer + i) % BUFFER_ENTRIES;
         if (buffer_state[e] == PENDING && !buffer_requested[e]) begin
           request = e;
           break;
         end
+      end
 
     victim = -1;
     if (to_buffer) begin
@@ -809,9 +816,11 @@ class prefetch_model;
 
     // PROMOTE: DECISIONS FROM REGISTERED STATE
     promote_pick = -1;
-    for (int e = BUFFER_ENTRIES - 1; e >= 0; e--)
-      if (buffer_state[e] == FILLED && buffer_hit[e])
+    for (int e = BUFFER_ENTRIES - 1; e >= 0; e--) begin
+      due[e] = buffer_state[e] == FILLED && buffer_hit[e];
+      if (due[e])
         promote_pick = e;
+    end
     promote_start = !promote_reading && !read_return && promote_stage.size() == 0 && promote_pick >= 0;
 
     // BUFFER: UPDATES
@@ -820,6 +829,7 @@ class prefetch_model;
     request_now = request;
     if (request >= 0) begin
       buffer_requested[request] = 1;
+      request_pointer = (request + 1) % BUFFER_ENTRIES;
       credits--;
       outstanding++;
       picked_entry = request;
@@ -913,6 +923,13 @@ class prefetch_model;
       promote_read_beat = 1;
     end
 
+    // An entry due in this cycle holds the requests of the next, also in the cycle that the L1
+    // takes its last beat.
+    promote_hold = 0;
+    for (int e = 0; e < BUFFER_ENTRIES; e++)
+      if (due[e])
+        promote_hold = 1;
+
     // The entry is free from the cycle after the L1 takes its second beat.
     if (release_entry >= 0) begin
       buffer_state[release_entry] = FREE;
