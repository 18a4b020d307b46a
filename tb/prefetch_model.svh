localparam int WINDOW_ENTRIES = 38;
localparam int QUEUE_ENTRIES = 16;
localparam int BUFFER_ENTRIES = 32;

class queue_entry;
  int        index;                                // also the probe tag
  int        age;
  bit [41:0] line;
  bit [41:0] next_line;
  bit        has_next;                             // slot 1 still to probe
  int        state;
  longint    birth;

  function new(int entry, int age_value, bit [41:0] first, bit [41:0] second, bit second_used, longint step);
    index = entry;
    age = age_value;
    line = first;
    next_line = second;
    has_next = second_used;
    state = 1;
    birth = step;
  endfunction
endclass

class training_record;
  bit [1:0]   bank;
  bit [7:0]   set;
  int         lane;                                // priority lane at the bank
  int         count;                               // consumers, lane 0 first
  bit [12:0]  tag [2];
  bit [10:0]  hash [2];
  bit [11:0]  offset [2];
  bit [127:0] set_data;                            // {way 1, way 0}
  bit [1:0]   pending;                             // ways still to write
  bit         granted;
endclass

class candidate_record;
  longint    due;                                  // step of the queue write
  bit        valid [2];
  bit [41:0] first [2];
  bit [41:0] second [2];
  bit        has_second [2];
endclass

typedef struct {
  int         entry;
  bit         beat;
  bit [41:0]  line;
  bit [255:0] data;
} promote_beat_t;

class prefetch_model;
  localparam int FREE = 0;
  localparam int PENDING = 1;
  localparam int FILLED = 2;

  localparam int READY = 1;
  localparam int STAGED = 2;
  localparam int ISSUED = 3;

  bit trace;

  // SETTINGS AS SEEN IN THE CORE DOMAIN
  bit enable;
  int issue_gap;
  int l2_limit;

  // STEP, ERRORS AND COUNTERS
  longint    step;
  longint    cycle_now;
  int        promote_bound;
  string     errors [$];
  bit [31:0] count [8];
  bit        ever_reset;
  int        reset_run;                            // core cycles in reset, counted until the first reset has acted

  realtime   history_time [256];
  bit [31:0] history_count [256][8];
  int        history_next;

  // WINDOW
  bit [22:0] window_key [WINDOW_ENTRIES];
  bit [47:0] window_value [WINDOW_ENTRIES];
  bit        window_valid [WINDOW_ENTRIES];
  int        window_next;

  // PAIR TABLE
  bit [63:0]       table_row [4][2][256];
  int              sweep_left;
  training_record  train_read [$];
  training_record  train_merge [$];
  training_record  train_write [$];
  training_record  train_written [$];
  candidate_record candidates [$];
  int              writes_skipped;
  int              reads_forwarded;

  // QUEUE
  queue_entry slots [QUEUE_ENTRIES];
  int         stage [$];                           // entries in the probe output stage
  int         next_age;
  longint     last_issue;
  bit         response_valid;                      // response registered a cycle ago
  bit [3:0]   response_tag;
  bit [1:0]   response_status;
  int         walker_drops;

  // BUFFER
  int         buffer_state [BUFFER_ENTRIES];
  bit [41:0]  buffer_line [BUFFER_ENTRIES];
  bit         buffer_requested [BUFFER_ENTRIES];
  bit [1:0]   buffer_beats [BUFFER_ENTRIES];
  bit [255:0] buffer_data [BUFFER_ENTRIES][2];
  bit         buffer_hit [BUFFER_ENTRIES];
  bit         buffer_stale [BUFFER_ENTRIES];
  bit         buffer_dropping [BUFFER_ENTRIES];
  int         replace_pointer;
  int         credits;
  int         outstanding;
  int         request_now;                         // entry picked in the last cycle, or -1

  // PROMOTE
  bit            promote_reading;
  int            promote_entry;
  bit            promote_read_beat;
  bit            read_return;
  bit            read_return_beat;
  promote_beat_t promote_stage [$];
  longint        promote_progress;

  // EVENTS OF THE LAST STEP, FOR THE BENCH
  bit         allocated;
  bit [41:0]  allocated_line;
  int         allocated_entry;
  int         picked_entry;
  int         inval_outcome;                       // 0 none, 1 freed, 2 dropping, 3 stale
  int         inval_entry_seen;
  longint     last_probe_step;

  // REGISTERED PORT INPUTS AND EXPECTED OUTPUTS
  core_in_t   held;
  core_out_t  expect_out;
  bit [1:0]   demand_hit_pipe;
  bit [1:0][4:0] demand_entry_pipe;

  function new();
    enable = 0;
    issue_gap = 0;
    l2_limit = 8;
    step = 0;
    cycle_now = 0;
    promote_bound = 200;
    ever_reset = 0;
    reset_run = 0;
    history_next = 0;
    writes_skipped = 0;
    reads_forwarded = 0;
    walker_drops = 0;
    reset();
  endfunction

  function void error(string text);
    errors.push_back($sformatf("core cycle %0d: %s", cycle_now, text));
  endfunction

  // RESET
  function void reset();
    foreach (count[i])
      count[i] = 0;
    foreach (window_valid[i]) begin
      window_valid[i] = 0;
      window_key[i] = 0;
      window_value[i] = 0;
    end
    window_next = 0;
    foreach (table_row[b, w, s])
      table_row[b][w][s] = 0;
    sweep_left = 256;
    train_read.delete();
    train_merge.delete();
    train_write.delete();
    train_written.delete();
    candidates.delete();
    foreach (slots[i])
      slots[i] = null;
    stage.delete();
    next_age = 0;
    last_issue = -1000;
    response_valid = 0;
    response_tag = 0;
    response_status = 0;
    for (int e = 0; e < BUFFER_ENTRIES; e++) begin
      buffer_state[e] = FREE;
      buffer_line[e] = 0;
      buffer_requested[e] = 0;
      buffer_beats[e] = 0;
      buffer_hit[e] = 0;
      buffer_stale[e] = 0;
      buffer_dropping[e] = 0;
    end
    replace_pointer = 0;
    credits = 8;
    outstanding = 0;
    request_now = -1;
    promote_reading = 0;
    promote_entry = -1;
    promote_read_beat = 0;
    read_return = 0;
    read_return_beat = 0;
    promote_stage.delete();
    promote_progress = step;
    allocated = 0;
    picked_entry = -1;
    inval_outcome = 0;
    inval_entry_seen = -1;
    held = '0;
    expect_out = '0;
    demand_hit_pipe = 0;
    demand_entry_pipe = 0;
  endfunction

  // QUERIES
  function int limit_value();
    return (l2_limit == 0 || l2_limit > 8) ? 8 : l2_limit;
  endfunction

  function int holder(bit [41:0] line);
    for (int e = 0; e < BUFFER_ENTRIES; e++)
      if (buffer_state[e] != FREE && buffer_line[e] == line)
        return e;
    return -1;
  endfunction

  // Held as a usable copy: pending or filled, neither stale nor dropping.
  function bit holds_live(bit [41:0] line);
    int e = holder(line);
    return e >= 0 && !buffer_stale[e] && !buffer_dropping[e];
  endfunction

  function int buffer_used();
    int used = 0;
    for (int e = 0; e < BUFFER_ENTRIES; e++)
      if (buffer_state[e] != FREE)
        used++;
    return used;
  endfunction

  function int queue_used();
    int used = 0;
    foreach (slots[i])
      if (slots[i] != null)
        used++;
    return used;
  endfunction

  function int victim_choice();
    for (int i = 0; i < BUFFER_ENTRIES; i++)
      if (buffer_state[(replace_pointer + i) % BUFFER_ENTRIES] == FREE)
        return (replace_pointer + i) % BUFFER_ENTRIES;
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      int e = (replace_pointer + i) % BUFFER_ENTRIES;
      if (buffer_state[e] == FILLED && !buffer_hit[e])
        return e;
    end
    return -1;
  endfunction

  function bit idle();
    if (queue_used() != 0 || stage.size() != 0 || candidates.size() != 0 || response_valid)
      return 0;
    if (train_read.size() != 0 || train_merge.size() != 0 || train_write.size() != 0)
      return 0;
    if (held.commit[0].valid || held.commit[1].valid || held.resp_valid || held.fill_valid)
      return 0;
    if (outstanding != 0 || promote_reading || read_return || promote_stage.size() != 0 || request_now >= 0)
      return 0;
    for (int e = 0; e < BUFFER_ENTRIES; e++)
      if (buffer_state[e] == PENDING || buffer_hit[e])
        return 0;
    return 1;
  endfunction

  function bit [31:0] counter(int index);
    return count[index];
  endfunction

  // Every value that a counter held at an edge from time_from to time_to.
  function bit counter_seen(int index, bit [31:0] value, realtime time_from, realtime time_to);
    int slot;
    for (int i = 0; i < 256; i++) begin
      slot = (history_next + 255 - i) % 256;
      if (history_time[slot] > time_to)
        continue;
      if (history_time[slot] < time_from)
        return 0;
      if (history_count[slot][index] == value)
        return 1;
    end
    return 0;
  endfunction

  // The count that a counter showed at a given time.
  function bit [31:0] count_at(int index, realtime at);
    int slot;
    for (int i = 0; i < 256; i++) begin
      slot = (history_next + 255 - i) % 256;
      if (history_time[slot] <= at)
        return history_count[slot][index];
    end
    return 0;
  endfunction

  function void note_history(realtime edge_time);
    history_time[history_next] = edge_time;
    for (int i = 0; i < 8; i++)
      history_count[history_next][i] = count[i];
    history_next = (history_next + 1) % 256;
  endfunction

  // ROWS
  function bit [63:0] merge_into_row(bit [63:0] row, bit [10:0] hash, bit [11:0] offset);
    bit [24:0] slot [2];
    slot[0] = row[49:25];
    slot[1] = row[24:0];
    for (int i = 0; i < 2; i++)
      if (slot[i][1:0] != 0 && slot[i][24:14] == hash && slot[i][13:2] == offset) begin
        if (slot[i][1:0] != 3)
          slot[i][1:0] = slot[i][1:0] + 1;
        row[49:25] = slot[0];
        row[24:0] = slot[1];
        return row;
      end
    if (slot[0][1:0] == 0)
      slot[0] = {hash, offset, 2'd1};
    else if (slot[1][1:0] == 0)
      slot[1] = {hash, offset, 2'd1};
    else if (slot[0][1:0] < slot[1][1:0])
      slot[0] = {hash, offset, 2'd1};
    else
      slot[1] = {hash, offset, 2'd1};
    row[49:25] = slot[0];
    row[24:0] = slot[1];
    return row;
  endfunction

  function bit [127:0] merge_into_set(bit [127:0] set_data, bit [12:0] tag, bit [10:0] hash, bit [11:0] offset);
    bit [63:0] way [2];
    int sum [2];
    int victim;
    way[0] = set_data[63:0];
    way[1] = set_data[127:64];
    for (int w = 0; w < 2; w++)
      if (way[w][63] && way[w][62:50] == tag) begin
        way[w] = merge_into_row(way[w], hash, offset);
        return {way[1], way[0]};
      end
    for (int w = 0; w < 2; w++)
      sum[w] = int'(way[w][1:0]) + int'(way[w][26:25]);
    if (!way[0][63])
      victim = 0;
    else if (!way[1][63])
      victim = 1;
    else
      victim = (sum[0] < sum[1]) ? 0 : 1;
    way[victim] = {1'b1, tag, hash, offset, 2'd1, 25'd0};
    return {way[1], way[0]};
  endfunction

  // OUTPUT CHECK
  // Compares the outputs of the cycle before the edge that ends it.
  function void check(core_out_t seen, core_in_t now);
    cycle_now = step + 1;

    for (int lane = 0; lane < 2; lane++)
      if (seen.demand_hit[lane] !== expect_out.demand_hit[lane] || seen.demand_entry[lane] !== expect_out.demand_entry[lane])
        error($sformatf("demand%0d hit %0d entry %0d, expected hit %0d entry %0d", lane, seen.demand_hit[lane], seen.demand_entry[lane], expect_out.demand_hit[lane], expect_out.demand_entry[lane]));

    if (seen.probe_valid !== expect_out.probe_valid)
      error($sformatf("l1_probe_valid %0d, expected %0d (line %h)", seen.probe_valid, expect_out.probe_valid, expect_out.probe_line));
    else if (seen.probe_valid && (seen.probe_line !== expect_out.probe_line || seen.probe_tag !== expect_out.probe_tag))
      error($sformatf("probe of line %h tag %0d, expected line %h tag %0d", seen.probe_line, seen.probe_tag, expect_out.probe_line, expect_out.probe_tag));

    if (seen.req_valid !== expect_out.req_valid)
      error($sformatf("l2_req_valid %0d, expected %0d (line %h entry %0d)", seen.req_valid, expect_out.req_valid, expect_out.req_line, expect_out.req_id));
    else if (seen.req_valid && (seen.req_line !== expect_out.req_line || seen.req_id !== expect_out.req_id))
      error($sformatf("L2 request of line %h entry %0d, expected line %h entry %0d", seen.req_line, seen.req_id, expect_out.req_line, expect_out.req_id));

    if (seen.fill_valid !== expect_out.fill_valid)
      error($sformatf("l1_fill_valid %0d, expected %0d (line %h beat %0d)", seen.fill_valid, expect_out.fill_valid, expect_out.fill_line, expect_out.fill_beat));
    else if (seen.fill_valid) begin
      if (seen.fill_line !== expect_out.fill_line || seen.fill_beat !== expect_out.fill_beat)
        error($sformatf("promote beat %0d of line %h, expected beat %0d of line %h", seen.fill_beat, seen.fill_line, expect_out.fill_beat, expect_out.fill_line));
      else if (seen.fill_data !== expect_out.fill_data)
        error($sformatf("promote beat %0d of line %h carries data that the L2 did not fill", seen.fill_beat, seen.fill_line));
    end
  endfunction

  // EDGE
  // One rising edge of core_clk: the work of the cycle that it ends.
  function void clock_edge(core_in_t now, bit in_reset, realtime edge_time);
    bit        match [2];
    bit [22:0] producer [2];
    bit [22:0] own_key [2];
    bit        lookup_on;
    training_record next_read [$];
    training_record next_merge [$];
    training_record next_write [$];
    training_record record;
    candidate_record candidate;
    bit        bank_busy [4];
    bit        bank_lookup [4];
    bit [7:0]  bank_set [4];
    bit [1:0]  bank;
    bit [7:0]  set;
    bit [127:0] source;
    bit [127:0] way_set;
    bit [1:0]  inherited;
    bit        forwarded;
    bit [63:0] way_row;
    bit        lane_hit;
    bit [24:0] slot0;
    bit [24:0] slot1;
    bit [41:0] line0;
    bit [41:0] line1;
    int        slot;

    queue_entry walked;
    bit        walk_free;
    bit        walk_next;
    bit        to_buffer;
    bit [41:0] miss_line;
    int        issue;
    int        taken [2];
    int        free_entry;
    bit        duplicate;

    int        request;
    int        victim;
    bit [1:0]  lane_hits;
    bit [1:0][4:0] lane_entries;
    int        inval_entry;
    int        fill_entry;
    int        release_entry;
    bit        fill_accept;
    bit        fill_write;
    bit        promote_start;
    int        promote_pick;
    bit        waiting_promote;
    promote_beat_t beat_record;

    step++;
    cycle_now = step;
    allocated = 0;
    picked_entry = -1;
    inval_outcome = 0;
    inval_entry_seen = -1;

    // Outputs are judged only once the first reset has surely acted. The block's
    // own synchronizer can start in either state, so the bench's copy of it may
    // run up to two cycles ahead, and the synchronous clear takes one more.
    if (in_reset) begin
      reset();
      reset_run++;
      if (reset_run >= 4)
        ever_reset = 1;
      note_history(edge_time);
      return;
    end
    reset_run = 0;

    // WINDOW SEARCH AND WRITES
    lookup_on = enable && sweep_left == 0;
    for (int lane = 0; lane < 2; lane++) begin
      match[lane] = 0;
      producer[lane] = 0;
      own_key[lane] = pc_key(held.commit[lane].pc);
      if (!held.commit[lane].valid)
        continue;
      if (lane == 1 && held.commit[0].valid && held.commit[0].value == held.commit[1].base) begin
        match[1] = 1;
        producer[1] = own_key[0];
        continue;
      end
      for (int back = 1; back <= WINDOW_ENTRIES; back++) begin
        slot = (window_next + WINDOW_ENTRIES - back) % WINDOW_ENTRIES;
        if (window_valid[slot] && window_value[slot] == held.commit[lane].base) begin
          match[lane] = 1;
          producer[lane] = window_key[slot];
          break;
        end
      end
    end
    for (int lane = 0; lane < 2; lane++)
      if (held.commit[lane].valid) begin
        window_key[window_next] = own_key[lane];
        window_value[window_next] = held.commit[lane].value;
        window_valid[window_next] = 1;
        window_next = (window_next + 1) % WINDOW_ENTRIES;
      end
    count[SEARCH_MATCH] += 32'(match[0]) + 32'(match[1]);

    // TRAINING REQUESTS FOR CYCLE 2
    for (int lane = 0; lane < 2; lane++) begin
      if (!match[lane])
        continue;
      if (lane == 1 && next_read.size() == 1 && next_read[0].bank == producer[1][1:0] && next_read[0].set == producer[1][9:2]) begin
        record = next_read[0];
        record.count = 2;
      end
      else begin
        record = new();
        record.bank = producer[lane][1:0];
        record.set = producer[lane][9:2];
        record.lane = lane;
        record.count = 1;
        next_read.push_back(record);
      end
      record.tag[record.count - 1] = producer[lane][22:10];
      record.hash[record.count - 1] = pc_hash(held.commit[lane].pc);
      record.offset[record.count - 1] = held.commit[lane].offset;
    end

    // BANK ARBITRATION
    foreach (bank_busy[b]) begin
      bank_busy[b] = 0;
      bank_lookup[b] = 0;
      bank_set[b] = 0;
    end
    candidate = new();
    candidate.due = step + 3;
    for (int lane = 0; lane < 2; lane++) begin
      candidate.valid[lane] = 0;
      if (!lookup_on || !held.commit[lane].valid)
        continue;
      bank = own_key[lane][1:0];
      set = own_key[lane][9:2];
      if (bank_busy[bank] && !(bank_lookup[bank] && bank_set[bank] == set)) begin
        count[BANK_DROP]++;
        continue;
      end
      bank_busy[bank] = 1;
      bank_lookup[bank] = 1;
      bank_set[bank] = set;
      lane_hit = 0;
      for (int w = 1; w >= 0; w--) begin
        way_row = table_row[bank][w][set];
        if (way_row[63] && way_row[62:50] == own_key[lane][22:10]) begin
          lane_hit = 1;
          slot0 = way_row[49:25];
          slot1 = way_row[24:0];
        end
      end
      if (!lane_hit || (slot0[1:0] == 0 && slot1[1:0] == 0))
        continue;
      line0 = line_of(held.commit[lane].value, slot0[13:2]);
      line1 = line_of(held.commit[lane].value, slot1[13:2]);
      candidate.valid[lane] = 1;
      candidate.first[lane] = (slot0[1:0] != 0) ? line0 : line1;
      candidate.second[lane] = line1;
      candidate.has_second[lane] = slot0[1:0] != 0 && slot1[1:0] != 0 && line1 != line0;
      if (trace)
        $display("  model lookup lane %0d key %h: slot 0 %h, slot 1 %h, lines %h %h", lane, own_key[lane], slot0, slot1, line0, line1);
    end
    if (candidate.valid[0] || candidate.valid[1])
      candidates.push_back(candidate);

    // A training that changes nothing and carries no unwritten ways asks for no bank.
    for (int order = 0; order < 2; order++)
      foreach (train_write[i])
        if (train_write[i].lane == order) begin
          bank = train_write[i].bank;
          train_write[i].granted = 0;
          if (train_write[i].pending == 0) begin
            writes_skipped++;
            continue;
          end
          if (bank_busy[bank]) begin
            count[BANK_DROP]++;
            if (trace)
              $display("  model drops the training write of bank %0d set %0d", bank, train_write[i].set);
          end
          else begin
            bank_busy[bank] = 1;
            train_write[i].granted = 1;
            if (train_write[i].pending[0])
              table_row[bank][0][train_write[i].set] = train_write[i].set_data[63:0];
            if (train_write[i].pending[1])
              table_row[bank][1][train_write[i].set] = train_write[i].set_data[127:64];
          end
        end

    // A training read of a set that an older training holds in cycle 3 or 4 is forwarded and needs no bank.
    for (int order = 0; order < 2; order++)
      foreach (train_read[i])
        if (train_read[i].lane == order) begin
          if (!lookup_on)
            continue;
          bank = train_read[i].bank;
          set = train_read[i].set;
          forwarded = 0;
          foreach (train_write[j])
            if (train_write[j].bank == bank && train_write[j].set == set)
              forwarded = 1;
          foreach (train_merge[j])
            if (train_merge[j].bank == bank && train_merge[j].set == set)
              forwarded = 1;
          if (!forwarded && bank_busy[bank]) begin
            count[BANK_DROP]++;
            if (trace)
              $display("  model drops the training read of bank %0d set %0d", bank, set);
            continue;
          end
          if (forwarded)
            reads_forwarded++;
          else begin
            bank_busy[bank] = 1;
            train_read[i].set_data = {table_row[bank][1][set], table_row[bank][0][set]};
          end
          next_merge.push_back(train_read[i]);
        end

    // TRAINING MERGE IN CYCLE 3
    foreach (train_merge[i]) begin
      record = train_merge[i];
      source = record.set_data;
      inherited = 0;
      forwarded = 0;
      foreach (train_write[j])
        if (train_write[j].bank == record.bank && train_write[j].set == record.set) begin
          source = train_write[j].set_data;
          inherited = train_write[j].granted ? 2'b00 : train_write[j].pending;
          forwarded = 1;
        end
      if (!forwarded)
        foreach (train_written[j])
          if (train_written[j].bank == record.bank && train_written[j].set == record.set) begin
            source = train_written[j].set_data;
            inherited = train_written[j].granted ? 2'b00 : train_written[j].pending;
          end
      if (trace)
        $display("  model merge bank %0d set %0d from %h%s", record.bank, record.set, source, forwarded ? " (forwarded)" : "");
      // A way is written when either consumer's merge changes it, even if lane 1's undoes lane 0's.
      record.set_data = source;
      record.pending = inherited;
      for (int c = 0; c < record.count; c++) begin
        way_set = record.set_data;
        record.set_data = merge_into_set(record.set_data, record.tag[c], record.hash[c], record.offset[c]);
        if (record.set_data[63:0] != way_set[63:0])
          record.pending[0] = 1;
        if (record.set_data[127:64] != way_set[127:64])
          record.pending[1] = 1;
      end
      if (trace)
        $display("  model merged %0d consumers (tag %h hash %h offset %0d) into %h, ways to write %b", record.count, record.tag[0], record.hash[0], record.offset[0], record.set_data, record.pending);
      next_write.push_back(record);
    end

    train_written = train_write;
    train_write = next_write;
    train_merge = next_merge;
    train_read = next_read;
    if (sweep_left > 0)
      sweep_left--;

    // QUEUE: WALKER
    // A response is registered at the end of its cycle, its entry is selected in the next and
    // handled in the one after, with the invalidation compare of that cycle.
    walked = null;
    walk_free = 0;
    walk_next = 0;
    to_buffer = 0;
    miss_line = 0;
    if (response_valid && slots[response_tag] != null && slots[response_tag].state == ISSUED)
      walked = slots[response_tag];
    if (walked != null) begin
      if (response_status == STATUS_MISS) begin
        if (held.inval_valid) begin
          count[PREFETCH_DROP]++;
          walker_drops++;
          walk_free = 1;
        end
        else if (holder(walked.line) >= 0)
          walk_next = 1;
        else begin
          to_buffer = 1;
          miss_line = walked.line;
          walk_free = 1;
        end
      end
      else
        walk_next = 1;
      if (walk_next && !walked.has_next)
        walk_free = 1;
    end

    // QUEUE: ISSUE FROM REGISTERED STATE
    issue = -1;
    if (stage.size() < 2 && step - last_issue - 1 >= issue_gap)
      foreach (slots[i])
        if (slots[i] != null && slots[i].state == READY && (issue < 0 || slots[i].age < slots[issue].age))
          issue = i;

    // QUEUE: CANDIDATES IN CYCLE 4
    taken[0] = -1;
    taken[1] = -1;
    if (candidates.size() != 0 && candidates[0].due == step) begin
      candidate = candidates.pop_front();
      for (int order = 0; order < 2; order++) begin
        int lane = 1 - order;
        if (!candidate.valid[lane])
          continue;
        count[CANDIDATE]++;
        duplicate = walked != null && walked.has_next && walked.next_line == candidate.first[lane];
        foreach (slots[i])
          if (slots[i] != null && slots[i].line == candidate.first[lane])
            duplicate = 1;
        if (lane == 0 && candidate.valid[1] && candidate.first[1] == candidate.first[0])
          duplicate = 1;
        free_entry = -1;
        for (int i = QUEUE_ENTRIES - 1; i >= 0; i--)
          if (slots[i] == null && taken[1] != i)
            free_entry = i;
        if (duplicate || free_entry < 0) begin
          count[PREFETCH_DROP]++;
          continue;
        end
        taken[lane] = free_entry;
      end
    end

    // QUEUE: OUTPUT STAGE AND UPDATES
    if (stage.size() != 0 && now.probe_ready) begin
      slots[stage[0]].state = ISSUED;
      void'(stage.pop_front());
      count[PROBE]++;
      last_probe_step = step;
    end
    if (issue >= 0) begin
      slots[issue].state = STAGED;
      stage.push_back(issue);
      last_issue = step;
    end
    if (walked != null) begin
      if (walk_free)
        slots[walked.index] = null;
      else begin
        walked.line = walked.next_line;
        walked.has_next = 0;
        walked.state = READY;
      end
    end
    for (int order = 0; order < 2; order++) begin
      int lane = 1 - order;
      if (taken[lane] >= 0) begin
        slots[taken[lane]] = new(taken[lane], next_age, candidate.first[lane], candidate.second[lane], candidate.has_second[lane], step);
        next_age++;
      end
    end
    response_valid = held.resp_valid;
    response_tag = held.resp_tag;
    response_status = held.resp_status;

    // BUFFER: DECISIONS FROM REGISTERED STATE
    request = -1;
    if (credits > 0 && outstanding < limit_value())
      for (int e = 0; e < BUFFER_ENTRIES; e++)
        if (buffer_state[e] == PENDING && !buffer_requested[e]) begin
          request = e;
          break;
        end

    victim = -1;
    if (to_buffer) begin
      victim = victim_choice();
      if (victim < 0)
        count[PREFETCH_DROP]++;
    end

    lane_hits = 0;
    lane_entries = 0;
    for (int lane = 0; lane < 2; lane++) begin
      if (!held.demand_valid[lane])
        continue;
      if (victim >= 0 && miss_line == held.demand_line[lane]) begin
        lane_hits[lane] = 1;
        lane_entries[lane] = 5'(victim);
        continue;
      end
      for (int e = 0; e < BUFFER_ENTRIES; e++)
        if (e != victim && buffer_state[e] != FREE && !buffer_stale[e] && !buffer_dropping[e] && buffer_line[e] == held.demand_line[lane]) begin
          lane_hits[lane] = 1;
          lane_entries[lane] = 5'(e);
        end
    end

    inval_entry = -1;
    if (held.inval_valid)
      inval_entry = holder(held.inval_line);

    fill_entry = -1;
    fill_accept = 0;
    fill_write = 0;
    if (held.fill_valid) begin
      fill_entry = int'(held.fill_id);
      fill_accept = buffer_state[fill_entry] == PENDING && buffer_requested[fill_entry] && request_now != fill_entry && !buffer_beats[fill_entry][held.fill_beat];
      fill_write = fill_accept && !buffer_dropping[fill_entry];
    end

    // PROMOTE: DECISIONS FROM REGISTERED STATE
    promote_pick = -1;
    for (int e = BUFFER_ENTRIES - 1; e >= 0; e--)
      if (buffer_state[e] == FILLED && buffer_hit[e])
        promote_pick = e;
    promote_start = !promote_reading && !read_return && promote_stage.size() == 0 && promote_pick >= 0;

    // BUFFER: UPDATES
    if (request_now >= 0)
      count[L2_REQUEST]++;
    request_now = request;
    if (request >= 0) begin
      buffer_requested[request] = 1;
      credits--;
      outstanding++;
      picked_entry = request;
    end
    if (held.credit)
      credits++;

    if (victim >= 0) begin
      buffer_state[victim] = PENDING;
      buffer_line[victim] = miss_line;
      buffer_requested[victim] = 0;
      buffer_beats[victim] = 0;
      buffer_hit[victim] = 0;
      buffer_stale[victim] = 0;
      buffer_dropping[victim] = 0;
      replace_pointer = (victim + 1) % BUFFER_ENTRIES;
      allocated = 1;
      allocated_line = miss_line;
      allocated_entry = victim;
    end

    for (int lane = 0; lane < 2; lane++)
      if (lane_hits[lane]) begin
        buffer_hit[lane_entries[lane]] = 1;
        count[DEMAND_HIT]++;
      end

    // The fill of a cycle is applied before its invalidation.
    if (held.fill_valid) begin
      if (!fill_write)
        count[FILL_DROP]++;
      if (fill_accept) begin
        buffer_beats[fill_entry][held.fill_beat] = 1;
        if (fill_write)
          buffer_data[fill_entry][held.fill_beat] = held.fill_data;
        if (buffer_beats[fill_entry] == 2'b11) begin
          outstanding--;
          if (buffer_dropping[fill_entry]) begin
            buffer_state[fill_entry] = FREE;
            buffer_dropping[fill_entry] = 0;
          end
          else
            buffer_state[fill_entry] = FILLED;
        end
      end
    end

    if (inval_entry >= 0 && buffer_state[inval_entry] != FREE) begin
      inval_entry_seen = inval_entry;
      if (buffer_hit[inval_entry]) begin
        buffer_stale[inval_entry] = 1;
        inval_outcome = 3;
      end
      else if (buffer_state[inval_entry] == FILLED) begin
        buffer_state[inval_entry] = FREE;
        inval_outcome = 1;
      end
      else if (buffer_requested[inval_entry]) begin
        buffer_dropping[inval_entry] = 1;
        inval_outcome = 2;
      end
      else begin
        buffer_state[inval_entry] = FREE;
        inval_outcome = 1;
      end
    end

    // PROMOTE: READS, OUTPUT STAGE AND START
    release_entry = -1;
    if (promote_stage.size() != 0 && now.fill_ready) begin
      beat_record = promote_stage.pop_front();
      if (beat_record.beat)
        release_entry = beat_record.entry;
    end
    if (read_return) begin
      beat_record.entry = promote_entry;
      beat_record.beat = read_return_beat;
      beat_record.line = buffer_line[promote_entry];
      beat_record.data = buffer_data[promote_entry][read_return_beat];
      promote_stage.push_back(beat_record);
    end
    read_return = promote_reading && !fill_write;
    read_return_beat = promote_read_beat;
    if (promote_start) begin
      promote_reading = 1;
      promote_read_beat = 0;
      promote_entry = promote_pick;
    end
    else if (promote_reading && !fill_write) begin
      promote_reading = !promote_read_beat;
      promote_read_beat = 1;
    end

    // The entry is free from the cycle after the L1 takes its second beat.
    if (release_entry >= 0) begin
      buffer_state[release_entry] = FREE;
      buffer_hit[release_entry] = 0;
      buffer_stale[release_entry] = 0;
    end

    // Some promote beat must be taken while any entry waits for its promote.
    waiting_promote = 0;
    for (int e = 0; e < BUFFER_ENTRIES; e++)
      if (buffer_state[e] == FILLED && buffer_hit[e])
        waiting_promote = 1;
    if (!waiting_promote || (promote_stage.size() != 0 && now.fill_ready))
      promote_progress = step;
    else if (step - promote_progress > promote_bound) begin
      error($sformatf("no promote beat taken for %0d cycles while entries wait for their promote", promote_bound));
      promote_progress = step;
    end

    // EXPECTED OUTPUTS OF THE NEXT CYCLE
    expect_out = '0;
    expect_out.demand_hit = demand_hit_pipe;
    expect_out.demand_entry = demand_entry_pipe;
    demand_hit_pipe = lane_hits;
    demand_entry_pipe = lane_entries;
    if (stage.size() != 0) begin
      expect_out.probe_valid = 1;
      expect_out.probe_line = slots[stage[0]].line;
      expect_out.probe_tag = 4'(stage[0]);
    end
    if (request >= 0) begin
      expect_out.req_valid = 1;
      expect_out.req_line = buffer_line[request];
      expect_out.req_id = 5'(request);
    end
    if (promote_stage.size() != 0) begin
      expect_out.fill_valid = 1;
      expect_out.fill_line = promote_stage[0].line;
      expect_out.fill_beat = promote_stage[0].beat;
      expect_out.fill_data = promote_stage[0].data;
    end

    note_history(edge_time);
    held = now;
  endfunction
endclass
