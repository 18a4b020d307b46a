// Prefetch buffer with 32 line tags in flops, L2 requests, fills and promotes to the L1.
module prefetch_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   l2_limit,
  input  logic         miss_valid,
  input  logic [41:0]  miss_line,
  input  logic         demand0_valid,
  input  logic [41:0]  demand0_line,
  input  logic         demand1_valid,
  input  logic [41:0]  demand1_line,
  input  logic         l1_fill_ready,
  input  logic         l2_credit,
  input  logic         l2_fill_valid,
  input  logic [4:0]   l2_fill_id,
  input  logic         l2_fill_beat,
  input  logic [255:0] l2_fill_data,
  input  logic         l2_inval_valid,
  input  logic [41:0]  l2_inval_line,
  output logic         miss_present,
  output logic         demand0_hit,
  output logic [4:0]   demand0_entry,
  output logic         demand1_hit,
  output logic [4:0]   demand1_entry,
  output logic         l2_req_valid,
  output logic [41:0]  l2_req_line,
  output logic [4:0]   l2_req_id,
  output logic         l1_fill_valid,
  output logic [41:0]  l1_fill_line,
  output logic         l1_fill_beat,
  output logic [255:0] l1_fill_data,
  output logic         l2_request_count,
  output logic         miss_drop_count,
  output logic [1:0]   demand_hit_count,
  output logic         fill_drop_count
);

  localparam int ENTRIES = 32;
  localparam logic [3:0] CREDITS = 4'd8;

  // Prefix OR in doubling steps, five gates deep instead of a ripple.
  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] candidates);
    logic [ENTRIES-1:0] below;
    below = candidates << 1;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return candidates & ~below;
  endfunction

  // Circular search from start
  function automatic logic [ENTRIES-1:0] first_from(input logic [ENTRIES-1:0] candidates, input logic [4:0] start);
    logic [ENTRIES-1:0] upper;
    upper = candidates & ~((ENTRIES'(1) << start) - ENTRIES'(1));
    if (upper != '0) begin
      return lowest_one(upper);
    end
    return lowest_one(candidates);
  endfunction

  function automatic logic [4:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        index = index | 5'(i);
      end
    end
    return index;
  endfunction

  // INPUT FLOPS
  // The demand and invalidation inputs are registered once for each group of
  // eight tags, so that each copy drives only its own group's compares. The
  // copies are kept, because synthesis would otherwise merge equal registers.
  localparam int GROUPS = 4;
  localparam int GROUP_ENTRIES = ENTRIES / GROUPS;

  logic [GROUPS-1:0][1:0]       lookup_valid;
  logic [GROUPS-1:0][1:0][41:0] lookup_line;
  logic [GROUPS-1:0]            inval_valid;
  logic [GROUPS-1:0][41:0]      inval_line;
  logic             fill_valid;
  logic [4:0]       fill_id;
  logic             fill_beat;
  logic [255:0]     fill_data;
  logic             credit_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      fill_valid <= l2_fill_valid;
      credit_return <= l2_credit;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_input_copy
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        lookup_valid[group] <= '0;
        inval_valid[group] <= 1'b0;
      end else begin
        lookup_valid[group] <= {demand1_valid, demand0_valid};
        inval_valid[group] <= l2_inval_valid;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      lookup_line[group] <= {demand1_line, demand0_line};
      inval_line[group] <= l2_inval_line;
    end
  end

  // Data inputs load every cycle and are used only with their valid.
  always_ff @(posedge clk) begin
    fill_id <= l2_fill_id;
    fill_beat <= l2_fill_beat;
    fill_data <= l2_fill_data;
  end

  // ENTRY STATE
  logic [41:0]        entry_line [ENTRIES];
  logic [ENTRIES-1:0] entry_pending;
  logic [ENTRIES-1:0] entry_filled;
  logic [ENTRIES-1:0] entry_requested;
  logic [ENTRIES-1:0] entry_received0;  // beat 0 in
  logic [ENTRIES-1:0] entry_received1;  // beat 1 in
  logic [ENTRIES-1:0] entry_hit;
  logic [ENTRIES-1:0] entry_stale;
  logic [ENTRIES-1:0] entry_dropping;
  logic [ENTRIES-1:0] held_entry;       // tag written at the end of this cycle
  logic [41:0]        held_line;

  logic               promote_done;
  logic [4:0]         promote_entry;
  logic [ENTRIES-1:0] entry_release;
  logic [ENTRIES-1:0] entry_live;
  logic [ENTRIES-1:0] entry_lookup;

  // The promoted entry is freed in the cycle after the L1 takes its second beat, and it is
  // masked as free during that cycle, so l1_fill_ready reaches no flop outside the output stage.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_release[e] = promote_done & (promote_entry == 5'(e));
    end
  end

  assign entry_live = (entry_pending | entry_filled) & ~entry_release;
  assign entry_lookup = entry_live & ~entry_stale & ~entry_dropping;

  // DEMAND COMPARE
  logic [1:0][ENTRIES-1:0] demand_match;
  logic [1:0]              demand_bypass;
  logic [ENTRIES-1:0]      hit_set;

  // The held line and the bypass are compared once, with the first group's copy.
  for (genvar lane = 0; lane < 2; lane++) begin : g_compare
    logic held_match;

    assign held_match = held_line == lookup_line[0][lane];

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      localparam int GROUP = e / GROUP_ENTRIES;
      logic line_match;

      assign line_match = held_entry[e] ? held_match : entry_line[e] == lookup_line[GROUP][lane];
      assign demand_match[lane][e] = lookup_valid[GROUP][lane] & entry_lookup[e] & line_match;
    end

    assign demand_bypass[lane] = lookup_valid[0][lane] & (lookup_line[0][lane] == miss_line);
  end

  assign hit_set = demand_match[0] | demand_match[1];

  // INVALIDATION AND MISS PORT
  logic [GROUPS-1:0][41:0] port_line;
  logic [ENTRIES-1:0] port_match;
  logic               port_found;
  logic [ENTRIES-1:0] inval_hit;

  logic               held_port_match;

  for (genvar group = 0; group < GROUPS; group++) begin : g_port_line
    assign port_line[group] = inval_valid[group] ? inval_line[group] : miss_line;
  end

  assign held_port_match = held_line == port_line[0];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_port
    localparam int GROUP = e / GROUP_ENTRIES;
    logic line_match;

    assign line_match = held_entry[e] ? held_port_match : entry_line[e] == port_line[GROUP];
    assign port_match[e] = entry_live[e] & line_match;
    assign inval_hit[e] = inval_valid[GROUP] & port_match[e];
  end

  assign port_found = |port_match;

  // VICTIM CHOICE
  logic [4:0]         replace_pointer;
  logic [ENTRIES-1:0] free_entries;
  logic [ENTRIES-1:0] evictable_entries;
  logic [ENTRIES-1:0] victim;
  logic [4:0]         victim_index;
  logic               victim_found;
  logic               allocate;
  logic [ENTRIES-1:0] entry_allocate;
  logic               miss_drop;

  assign free_entries = ~(entry_pending | entry_filled) | entry_release;
  assign evictable_entries = entry_filled & ~entry_hit;
  assign victim = (free_entries != '0) ? first_from(free_entries, replace_pointer) : first_from(evictable_entries, replace_pointer);
  assign victim_index = encode(victim);
  assign victim_found = (free_entries | evictable_entries) != '0;

  assign miss_present = miss_valid & ~inval_valid[0] & port_found;
  assign allocate = miss_valid & ~inval_valid[0] & ~port_found & victim_found;
  assign miss_drop = miss_valid & (inval_valid[0] | ~port_found & ~victim_found);
  assign entry_allocate = allocate ? victim : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      replace_pointer <= '0;
    end else if (allocate) begin
      replace_pointer <= victim_index + 5'd1;
    end
  end

  // Tag flops
  // An allocated line reaches its tag one cycle late, through the holding
  // register, so that the tag clock gates are enabled from flops. In that
  // cycle the holding register stands in for the entry's tag at the three
  // compare ports and at the request select.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_entry <= '0;
    end else begin
      held_entry <= entry_allocate;
    end
  end

  always_ff @(posedge clk) begin
    held_line <= miss_line;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_tag
    logic        tag_clk;
    logic [41:0] tag;

    clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (held_entry[e] | rst),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (rst) begin
        tag <= '0;
      end else begin
        tag <= held_line;
      end
    end

    assign entry_line[e] = tag;
  end

  // DEMAND ANSWER
  logic [1:0]      answer_hit;
  logic [1:0][4:0] answer_entry;
  logic [1:0]      answer_hit_next;
  logic [1:0][4:0] answer_entry_next;

  // Victim masked only on allocation
  for (genvar lane = 0; lane < 2; lane++) begin : g_answer
    logic [ENTRIES-1:0] masked_match;
    logic [4:0]         allocate_entry;

    assign masked_match = demand_match[lane] & ~victim;
    assign allocate_entry = demand_bypass[lane] ? victim_index : encode(masked_match);
    assign answer_hit_next[lane] = allocate ? demand_bypass[lane] | (masked_match != '0) : demand_match[lane] != '0;
    assign answer_entry_next[lane] = allocate ? allocate_entry : encode(demand_match[lane]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_hit <= '0;
      answer_entry <= '0;
      demand0_hit <= 1'b0;
      demand0_entry <= '0;
      demand1_hit <= 1'b0;
      demand1_entry <= '0;
    end else begin
      answer_hit <= answer_hit_next;
      answer_entry <= answer_entry_next;
      demand0_hit <= answer_hit[0];
      demand0_entry <= answer_entry[0];
      demand1_hit <= answer_hit[1];
      demand1_entry <= answer_entry[1];
    end
  end

  // L2 REQUESTS
  logic [3:0]         credit_count;
  logic [3:0]         outstanding_count;
  logic [3:0]         request_limit;
  logic               request_allowed;
  logic [ENTRIES-1:0] request_pick;
  logic               request_fire;
  logic [41:0]        request_line;
  logic               fill_complete;

  assign request_limit = (l2_limit == 4'd0 || l2_limit > 4'd8) ? 4'd8 : l2_limit;
  assign request_allowed = (credit_count != 4'd0) & (outstanding_count < request_limit);
  assign request_pick = request_allowed ? lowest_one(entry_pending & ~entry_requested) : '0;
  assign request_fire = request_pick != '0;

  always_comb begin
    request_line = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (request_pick[e]) begin
        request_line = request_line | entry_line[e];
      end
    end
    if ((request_pick & held_entry) != '0) begin
      request_line = held_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= CREDITS;
      outstanding_count <= '0;
      l2_req_valid <= 1'b0;
    end else begin
      credit_count <= credit_count + 4'(credit_return) - 4'(request_fire);
      outstanding_count <= outstanding_count + 4'(request_fire) - 4'(fill_complete);
      l2_req_valid <= request_fire;
    end
  end

  logic request_clk;

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_fire | rst),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (rst) begin
      l2_req_line <= '0;
      l2_req_id <= '0;
    end else begin
      l2_req_line <= request_line;
      l2_req_id <= encode(request_pick);
    end
  end

  // FILL
  logic               fill_early;
  logic               fill_accept;
  logic               fill_write;
  logic               fill_drop;
  logic [ENTRIES-1:0] fill_pick;
  logic [ENTRIES-1:0] fill_done;

  // The requested flag is set at the pick, a cycle before l2_req_valid. A beat that reached
  // the ports ahead of its own request is dropped.
  assign fill_early = l2_req_valid & (l2_req_id == fill_id);
  assign fill_accept = fill_valid & entry_pending[fill_id] & entry_requested[fill_id] & ~fill_early;
  assign fill_write = fill_accept & ~entry_dropping[fill_id];
  assign fill_drop = fill_valid & ~fill_write;
  assign fill_complete = fill_accept & (fill_beat ? entry_received0[fill_id] : entry_received1[fill_id]);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fill_pick[e] = fill_accept & (fill_id == 5'(e));
      fill_done[e] = fill_complete & (fill_id == 5'(e));
    end
  end

  // PROMOTE
  logic               promote_reading;
  logic               promote_read_beat;
  logic               promote_read;
  logic [ENTRIES-1:0] promote_candidates;
  logic [ENTRIES-1:0] promote_pick;
  logic               promote_start;
  logic [41:0]        promote_line;
  logic               read_return;
  logic               read_return_beat;
  logic               head_valid;
  logic               tail_valid;

  assign promote_candidates = entry_filled & entry_hit & ~entry_release;
  assign promote_pick = lowest_one(promote_candidates);
  assign promote_start = ~promote_reading & ~read_return & ~head_valid & ~tail_valid & (promote_candidates != '0);
  assign promote_read = promote_reading & ~fill_write;

  always_comb begin
    promote_line = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (promote_pick[e]) begin
        promote_line = promote_line | entry_line[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      promote_reading <= 1'b0;
      promote_read_beat <= 1'b0;
      promote_entry <= '0;
      read_return <= 1'b0;
      read_return_beat <= 1'b0;
    end else begin
      if (promote_start) begin
        promote_reading <= 1'b1;
        promote_read_beat <= 1'b0;
        promote_entry <= encode(promote_pick);
      end else if (promote_read) begin
        promote_reading <= ~promote_read_beat;
        promote_read_beat <= 1'b1;
      end
      read_return <= promote_read;
      read_return_beat <= promote_read_beat;
    end
  end

  logic line_clk;

  clock_gate u_line_gate (
    .clk       (clk),
    .enable    (promote_start | rst),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (rst) begin
      l1_fill_line <= '0;
    end else begin
      l1_fill_line <= promote_line;
    end
  end

  // BUFFER SRAM
  logic         sram_enable;
  logic [5:0]   sram_address;
  logic [255:0] sram_read_data;

  assign sram_enable = fill_write | promote_read;
  assign sram_address = fill_write ? {fill_id, fill_beat} : {promote_entry, promote_read_beat};

  buffer_sram u_buffer_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (fill_write),
    .address    (sram_address),
    .write_data (fill_data),
    .read_data  (sram_read_data)
  );

  // OUTPUT STAGE
  logic         head_beat;
  logic         head_pop;
  logic         head_load;
  logic         tail_load;
  logic [255:0] tail_data;

  // The tail only ever holds beat 1, because beat 0 always lands in an empty stage.
  assign head_pop = head_valid & l1_fill_ready;
  assign head_load = head_pop & tail_valid | read_return & (~head_valid | head_pop);
  assign tail_load = read_return & head_valid & ~head_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_beat <= 1'b0;
      tail_valid <= 1'b0;
      promote_done <= 1'b0;
    end else begin
      head_valid <= head_load | head_valid & ~head_pop;
      if (head_load) begin
        head_beat <= tail_valid | read_return_beat;
      end
      tail_valid <= tail_load | tail_valid & ~head_pop;
      promote_done <= head_pop & head_beat;
    end
  end

  logic head_clk;
  logic tail_clk;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load | rst),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load | rst),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      l1_fill_data <= '0;
    end else if (tail_valid) begin
      l1_fill_data <= tail_data;
    end else begin
      l1_fill_data <= sram_read_data;
    end
  end

  always_ff @(posedge tail_clk) begin
    if (rst) begin
      tail_data <= '0;
    end else begin
      tail_data <= sram_read_data;
    end
  end

  assign l1_fill_valid = head_valid;
  assign l1_fill_beat = head_beat;

  // ENTRY UPDATE
  logic [ENTRIES-1:0] hit_now;
  logic [ENTRIES-1:0] inval_stale;
  logic [ENTRIES-1:0] inval_drop;
  logic [ENTRIES-1:0] inval_free;
  logic [ENTRIES-1:0] pending_next;
  logic [ENTRIES-1:0] filled_next;
  logic [ENTRIES-1:0] requested_next;
  logic [ENTRIES-1:0] received0_next;
  logic [ENTRIES-1:0] received1_next;
  logic [ENTRIES-1:0] hit_next;
  logic [ENTRIES-1:0] stale_next;
  logic [ENTRIES-1:0] dropping_next;

  // A demand that compares with the invalidation is ordered first, and a request picked in
  // the invalidation's cycle counts as sent.
  assign hit_now = entry_hit | hit_set;
  assign inval_stale = inval_hit & hit_now;
  assign inval_drop = inval_hit & ~hit_now & entry_pending & (entry_requested | request_pick);
  assign inval_free = inval_hit & ~hit_now & ~inval_drop;

  // Flags of a free entry are left as they are and cleared by the next allocation.
  always_comb begin
    pending_next = entry_pending;
    filled_next = entry_filled;
    requested_next = entry_requested;
    received0_next = entry_received0;
    received1_next = entry_received1;
    hit_next = entry_hit;
    stale_next = entry_stale;
    dropping_next = entry_dropping;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_allocate[e]) begin
        pending_next[e] = 1'b1;
        filled_next[e] = 1'b0;
        requested_next[e] = 1'b0;
        received0_next[e] = 1'b0;
        received1_next[e] = 1'b0;
        hit_next[e] = demand_bypass != '0;
        stale_next[e] = 1'b0;
        dropping_next[e] = 1'b0;
      end else begin
        if (request_pick[e]) begin
          requested_next[e] = 1'b1;
        end
        if (hit_set[e]) begin
          hit_next[e] = 1'b1;
        end
        if (fill_pick[e] & ~fill_beat) begin
          received0_next[e] = 1'b1;
        end
        if (fill_pick[e] & fill_beat) begin
          received1_next[e] = 1'b1;
        end
        if (inval_stale[e]) begin
          stale_next[e] = 1'b1;
        end
        if (inval_drop[e]) begin
          dropping_next[e] = 1'b1;
        end
        if (fill_done[e]) begin
          pending_next[e] = 1'b0;
          filled_next[e] = ~dropping_next[e];
        end
        if (inval_free[e] | entry_release[e]) begin
          pending_next[e] = 1'b0;
          filled_next[e] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_pending <= '0;
      entry_filled <= '0;
      entry_requested <= '0;
      entry_received0 <= '0;
      entry_received1 <= '0;
      entry_hit <= '0;
      entry_stale <= '0;
      entry_dropping <= '0;
    end else begin
      entry_pending <= pending_next;
      entry_filled <= filled_next;
      entry_requested <= requested_next;
      entry_received0 <= received0_next;
      entry_received1 <= received1_next;
      entry_hit <= hit_next;
      entry_stale <= stale_next;
      entry_dropping <= dropping_next;
    end
  end

  // EVENT COUNTS
  logic miss_drop_flag;
  logic fill_drop_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_drop_flag <= 1'b0;
      fill_drop_flag <= 1'b0;
    end else begin
      miss_drop_flag <= miss_drop;
      fill_drop_flag <= fill_drop;
    end
  end

  assign l2_request_count = l2_req_valid;
  assign miss_drop_count = miss_drop_flag;
  assign demand_hit_count = {answer_hit[0] & answer_hit[1], answer_hit[0] ^ answer_hit[1]};
  assign fill_drop_count = fill_drop_flag;

endmodule
