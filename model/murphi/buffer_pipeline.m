const
  ENTRY_COUNT: 2;
  LINE_COUNT: 3;
  PREFETCH_ONLY_LINE: 0;                 -- never demanded, only takes victims
  CREDIT_COUNT: 3;                       -- one more than two entries can hold
  STAGE_DEPTH: 2;
  NO_LINE: LINE_COUNT;                   -- idle lane, response or invalidation
  NO_FILL: 2 * ENTRY_COUNT;
  WAIT_LIMIT: 2 * CREDIT_COUNT;          -- fill beats in flight

type
  entry_t: 0 .. ENTRY_COUNT - 1;
  line_t: 0 .. LINE_COUNT - 1;
  line_choice_t: 0 .. LINE_COUNT;
  lanes_t: enum { LANES_1_1, LANES_1_2, LANES_2_2, LANE_1, LANE_2, LANES_IDLE };
  fill_choice_t: 0 .. NO_FILL;           -- entry * 2 + beat
  beat_t: 0 .. 1;
  version_t: 0 .. 1;                     -- 1 is newer than 0
  credit_t: 0 .. CREDIT_COUNT;
  wait_t: 0 .. WAIT_LIMIT + 1;

  data_t: record
    line: line_t;
    version: version_t;
  end;

  -- TAGS AND STATE
  buffer_state_t: enum { B_FREE, B_PENDING, B_FILLED };
  buffer_entry_t: record
    state: buffer_state_t;
    line: line_t;
    requested: boolean;
    arrived: array[beat_t] of boolean;
    data: array[beat_t] of data_t;       -- buffer SRAM rows
    hit: boolean;
    stale: boolean;
    drop: boolean;
    reads: 0 .. 2;                       -- promote beats read from the SRAM
  end;

  inval_action_t: enum { I_NONE, I_STALE, I_FREE, I_DROP };

  promote_beat_t: record
    entry: entry_t;
    beat: beat_t;
    line: line_t;
    data: data_t;
  end;

  -- L2
  l2_state_t: enum { L2_IDLE, L2_REQUESTED, L2_SENDING };
  l2_request_t: record
    state: l2_state_t;
    line: line_t;
    version: version_t;
    sent: array[beat_t] of boolean;
  end;

  -- L1
  l1_state_t: enum { L1_NONE, L1_LOOKUP, L1_WAIT_PROMOTE, L1_PROMOTING,
                     L1_INSTALLING, L1_VALID };
  l1_line_t: record
    state: l1_state_t;
    lookup_version: version_t;           -- invalidations seen before the lookup
    inval_seen: boolean;                 -- invalidation at or after the lookup
    version: version_t;
  end;

var
  buffer: array[entry_t] of buffer_entry_t;
  newest: entry_t;                       -- last allocation, for the FIFO victim
  held: boolean;                         -- an allocated tag not yet written
  held_entry: entry_t;
  held_line: line_t;
  credits: credit_t;
  promote_hold: boolean;
  promote_wait: wait_t;                  -- promote reads lost to fill writes
  sram_read: promote_beat_t;             -- promote read of the last cycle
  stage: array[0 .. STAGE_DEPTH - 1] of promote_beat_t;
  stage_count: 0 .. STAGE_DEPTH;

  l2: array[entry_t] of l2_request_t;
  credit_due: boolean;                   -- l2_credit in the input register
  stream: boolean;                       -- other entries keep the L2 busy
  other_new: boolean;                    -- other line requested last cycle
  other_waiting: credit_t;               -- other lines the L2 holds
  other_half: boolean;                   -- beat 0 of one of them sent
  memory: array[line_t] of version_t;
  l1_inval: line_t;                      -- invalidation still on its way to the L1

  l1: array[line_t] of l1_line_t;
  l1_seen: array[line_t] of version_t;
  promote_open: line_t;                  -- line whose beat 0 the L1 took

-- FUNCTIONS
procedure free_entry(e: entry_t);
begin
  buffer[e].state := B_FREE;
  undefine buffer[e].line;
  undefine buffer[e].requested;
  undefine buffer[e].arrived;
  undefine buffer[e].data;
  undefine buffer[e].hit;
  undefine buffer[e].stale;
  undefine buffer[e].drop;
  undefine buffer[e].reads;
end;

-- The tag of an allocated entry is written at the end of the next cycle, and
-- the holding register stands in for it at the compare ports until then.
function tag_line(e: entry_t): line_t;
begin
  if held & held_entry = e then
    return held_line;
  end;
  return buffer[e].line;
end;

function demand_visible(e: entry_t): boolean;
begin
  return buffer[e].state != B_FREE & !buffer[e].stale & !buffer[e].drop;
end;

function unhit_filled(e: entry_t): boolean;
begin
  return buffer[e].state = B_FILLED & !buffer[e].hit;
end;

function promoting(e: entry_t): boolean;
begin
  return buffer[e].state = B_FILLED & buffer[e].hit;
end;

function lane_line(lanes: lanes_t; lane: 0 .. 1): line_choice_t;
begin
  switch lanes
  case LANES_1_1: return 1;
  case LANES_1_2: return lane = 0 ? 1 : 2;
  case LANES_2_2: return 2;
  case LANE_1: return lane = 0 ? 1 : NO_LINE;
  case LANE_2: return lane = 0 ? 2 : NO_LINE;
  else return NO_LINE;
  end;
end;

function lanes_allowed(lanes: lanes_t): boolean;
begin
  return forall lane: 0 .. 1 do
    lane_line(lanes, lane) = NO_LINE | l1[lane_line(lanes, lane)].state = L1_NONE
  end;
end;

function response_allowed(response: line_choice_t): boolean;
begin
  return response = NO_LINE | l1[response].state = L1_NONE;
end;

function fill_allowed(fill: fill_choice_t): boolean;
begin
  return fill = NO_FILL
       | (l2[fill / 2].state = L2_SENDING & !l2[fill / 2].sent[fill % 2]);
end;

function promote_due(): boolean;
begin
  return exists e: entry_t do promoting(e) end;
end;

function l2_busy(): 0 .. ENTRY_COUNT;
var count: 0 .. ENTRY_COUNT;
begin
  count := 0;
  for e: entry_t do
    if l2[e].state != L2_IDLE then
      count := count + 1;
    end;
  end;
  return count;
end;

function store_allowed(): boolean;
begin
  return isundefined(l1_inval) & forall x: line_t do memory[x] = 0 end;
end;

function l1_holds(x: line_t): boolean;
begin
  return l1[x].state = L1_VALID | l1[x].state = L1_INSTALLING;
end;

procedure l1_lookup(x: line_t);
begin
  if l1[x].state = L1_NONE then
    l1[x].state := L1_LOOKUP;
    l1[x].lookup_version := l1_seen[x];
    l1[x].inval_seen := false;
  end;
end;

procedure l1_lookup_result(x: line_t; found: boolean);
begin
  -- a miss is filled by the L1 itself
  if l1[x].state = L1_LOOKUP then
    if found then
      l1[x].state := L1_WAIT_PROMOTE;
    else
      l1[x].state := L1_VALID;
      l1[x].version := memory[x];
      undefine l1[x].lookup_version;
      undefine l1[x].inval_seen;
    end;
  end;
end;

procedure l1_take_beat();
var x: line_t;
begin
  x := stage[0].line;
  if stage[0].beat = 0 then
    if !isundefined(promote_open) then
      error "promote beats interleaved";
    end;
    if l1[x].state != L1_WAIT_PROMOTE then
      error "promote with no reported hit";
    end;
  else
    if isundefined(promote_open) then
      error "promote beat 1 before beat 0";
    elsif promote_open != x then
      error "promote beats interleaved";
    end;
    if l1[x].state != L1_PROMOTING then
      error "promote beat 1 with no promote open";
    end;
  end;

  if stage[0].data.line != x then
    error "promote carries another line's data";
  end;
  if stage[0].data.version < l1[x].lookup_version then
    error "promote older than an invalidation seen before the lookup";
  end;

  if stage[0].beat = 0 then
    l1[x].state := L1_PROMOTING;
    promote_open := x;
  else
    undefine promote_open;
    if l1[x].inval_seen then
      l1[x].state := L1_NONE;
      undefine l1[x].version;
    else
      l1[x].state := L1_INSTALLING;
      l1[x].version := stage[0].data.version;
    end;
    undefine l1[x].lookup_version;
    undefine l1[x].inval_seen;
  end;
end;

-- Versions are kept relative, so that the state space closes: once no copy
-- of a line's older data is left, its newer version is renamed 0.
function old_data(data: data_t; x: line_t): boolean;
begin
  return !isundefined(data.line) & data.line = x & data.version = 0;
end;

function only_new(x: line_t): boolean;
begin
  if memory[x] = 0 | l1_seen[x] = 0 then
    return false;
  end;
  if !isundefined(l1[x].version) & l1[x].version = 0 then
    return false;
  end;
  if !isundefined(l1[x].lookup_version) & l1[x].lookup_version = 0 then
    return false;
  end;
  if old_data(sram_read.data, x) then
    return false;
  end;
  for i: 0 .. STAGE_DEPTH - 1 do
    if old_data(stage[i].data, x) then
      return false;
    end;
  end;
  for e: entry_t do
    for b: beat_t do
      if old_data(buffer[e].data[b], x) then
        return false;
      end;
    end;
    if l2[e].state != L2_IDLE & l2[e].line = x & l2[e].version = 0 then
      return false;
    end;
  end;
  return true;
end;

procedure rename(var data: data_t; x: line_t);
begin
  if !isundefined(data.line) & data.line = x then
    data.version := 0;
  end;
end;

procedure rename_versions();
begin
  for x: line_t do
    if isundefined(l1_inval) & only_new(x) then
      memory[x] := 0;
      l1_seen[x] := 0;
      if !isundefined(l1[x].version) then
        l1[x].version := 0;
      end;
      if !isundefined(l1[x].lookup_version) then
        l1[x].lookup_version := 0;
      end;
      rename(sram_read.data, x);
      for i: 0 .. STAGE_DEPTH - 1 do
        rename(stage[i].data, x);
      end;
      for e: entry_t do
        for b: beat_t do
          rename(buffer[e].data[b], x);
        end;
        if l2[e].state != L2_IDLE & l2[e].line = x then
          l2[e].version := 0;
        end;
      end;
    end;
  end;
end;

ruleset streaming: boolean do
startstate "reset"
begin
  for e: entry_t do
    free_entry(e);
    l2[e].state := L2_IDLE;
    undefine l2[e].line;
    undefine l2[e].version;
    undefine l2[e].sent;
  end;
  newest := 0;
  held := false;
  undefine held_entry;
  undefine held_line;
  credits := CREDIT_COUNT;
  promote_hold := false;
  promote_wait := 0;
  undefine sram_read;
  undefine stage;
  stage_count := 0;
  credit_due := false;
  stream := streaming;
  other_new := false;
  other_waiting := 0;
  other_half := false;

  for x: line_t do
    memory[x] := 0;
    l1[x].state := L1_NONE;
    undefine l1[x].lookup_version;
    undefine l1[x].inval_seen;
    undefine l1[x].version;
    l1_seen[x] := 0;
  end;
  undefine l1_inval;
  undefine promote_open;
end;
end;

-- CORE CLOCK
-- One rule is one cycle. Its parameters are what the input registers hold in
-- that cycle (the ports of the cycle before) and l1_fill_ready of the cycle.
-- Every decision reads the state as the cycle starts, and the writes follow.
-- Both lanes compare alike, so lane 0 takes the lower line. The L2 returns
-- each credit at the earliest, a cycle after the last fill beat.
--
-- With stream set, the entries above the two modelled ones hold lines that
-- are never demanded or stored to, and one of them is pending whenever a
-- credit is free. They are requested after the modelled entries, and the L2
-- sends their beats line by line in every cycle that it sends no other beat.
-- Three credits then keep a fill write in every cycle, which two entries
-- alone cannot do. Stores are left out of that half to keep it small.
ruleset lanes: lanes_t do
ruleset response: line_choice_t do
ruleset fill: fill_choice_t do
ruleset inval: line_choice_t do
ruleset ready: boolean do
  rule "cycle"
    (!ready | stage_count > 0)
    & fill_allowed(fill)
    & response_allowed(response)
    & lanes_allowed(lanes)
    & (inval = NO_LINE | !stream & store_allowed())
  ==>
  var lane0: line_choice_t;
      lane1: line_choice_t;
      allocate: boolean;
      victim: entry_t;
      hit_now: array[entry_t] of boolean;
      found: boolean;
      hit_entry: entry_t;
      request: boolean;
      request_entry: entry_t;
      request_line: line_t;
      other_request: boolean;
      other_fill: boolean;
      fill_write: boolean;
      due: boolean;
      hold: boolean;
      blocked: boolean;
      fill_entry: entry_t;
      fill_beat: beat_t;
      read: boolean;
      read_entry: entry_t;
      action: array[entry_t] of inval_action_t;
      done: boolean;
      done_entry: entry_t;
  begin
    lane0 := lane_line(lanes, 0);
    lane1 := lane_line(lanes, 1);
    due := promote_due();
    other_fill := fill = NO_FILL & other_waiting > 0;

    -- L2 TAKES LAST CYCLE'S REQUEST
    for e: entry_t do
      if l2[e].state = L2_REQUESTED then
        l2[e].state := L2_SENDING;
      end;
    end;
    if other_new then
      other_waiting := other_waiting + 1;
      other_new := false;
    end;

    -- L1 LOOKUPS AND STORE
    if lane0 != NO_LINE then
      l1_lookup(lane0);
    end;
    if lane1 != NO_LINE then
      l1_lookup(lane1);
    end;
    if inval != NO_LINE then
      memory[inval] := 1;
      l1_inval := inval;
    end;

    -- THIRD TAG PORT, INVALIDATION FIRST
    allocate := false;
    if inval = NO_LINE & response != NO_LINE
       & !(exists e: entry_t do buffer[e].state != B_FREE & tag_line(e) = response end) then
      for e: entry_t do
        if !allocate & buffer[e].state = B_FREE then
          allocate := true;
          victim := e;
        end;
      end;
      for e: entry_t do
        if !allocate & unhit_filled(e)
           & (e != newest | !(exists f: entry_t do f != e & unhit_filled(f) end)) then
          allocate := true;
          victim := e;
        end;
      end;
    end;

    -- DEMAND COMPARE
    for e: entry_t do
      hit_now[e] := false;
    end;
    for lane: 0 .. 1 do
      alias line: (lane = 0 ? lane0 : lane1) do
        if line != NO_LINE then
          found := false;
          for e: entry_t do
            if demand_visible(e) & tag_line(e) = line & !(allocate & e = victim) then
              found := true;
              hit_entry := e;
            end;
          end;
          if allocate & response = line then
            found := true;
            hit_entry := victim;
          end;
          if found then
            hit_now[hit_entry] := true;
          end;
          l1_lookup_result(line, found);
        end;
      end;
    end;

    -- L2 REQUEST
    request := false;
    other_request := false;
    if credits > 0 & !promote_hold then
      for e: entry_t do
        if !request & buffer[e].state = B_PENDING & !buffer[e].requested then
          request := true;
          request_entry := e;
          request_line := tag_line(e);
        end;
      end;
      other_request := stream & !request;
    end;

    -- INVALIDATION
    -- A request sent in this cycle counts as sent, or the entry would free
    -- and take the old request's fill beats after its next allocation.
    for e: entry_t do
      action[e] := I_NONE;
      if inval != NO_LINE & buffer[e].state != B_FREE & tag_line(e) = inval then
        if buffer[e].hit | hit_now[e] then
          action[e] := I_STALE;
        elsif buffer[e].state = B_FILLED then
          action[e] := I_FREE;
        elsif !buffer[e].requested & !(request & request_entry = e) then
          action[e] := I_FREE;
        else
          action[e] := I_DROP;
        end;
      end;
    end;

    -- FILL BEAT
    -- A beat for a dropping entry is not written, so it leaves the SRAM to a
    -- promote read.
    fill_write := other_fill;
    if fill != NO_FILL then
      fill_entry := fill / 2;
      fill_beat := fill % 2;
      if buffer[fill_entry].state != B_PENDING | !buffer[fill_entry].requested then
        error "fill beat for an entry that is not waiting for one";
      end;
      if buffer[fill_entry].arrived[fill_beat] then
        error "fill beat twice";
      end;
      fill_write := !buffer[fill_entry].drop;
    end;

    -- PROMOTE READ, AFTER FILL WRITES
    read := false;
    if stage_count + (isundefined(sram_read.entry) ? 0 : 1) < STAGE_DEPTH then
      for e: entry_t do
        if !read & promoting(e) & buffer[e].reads = 1 then
          read := true;
          read_entry := e;
        end;
      end;
      for e: entry_t do
        if !read & promoting(e) & buffer[e].reads = 0 then
          read := true;
          read_entry := e;
        end;
      end;
    end;
    blocked := read & fill_write;
    if fill_write then
      read := false;
    end;

    -- OUTPUT STAGE AND L1 FILL PORT
    done := false;
    if ready then
      l1_take_beat();
      if stage[0].beat = 1 then
        done := true;
        done_entry := stage[0].entry;
      end;
      for i: 0 .. STAGE_DEPTH - 2 do
        stage[i] := stage[i + 1];
      end;
      undefine stage[STAGE_DEPTH - 1];
      stage_count := stage_count - 1;
    end;
    if !isundefined(sram_read.entry) then
      stage[stage_count] := sram_read;
      stage_count := stage_count + 1;
    end;
    undefine sram_read;
    if read then
      sram_read.entry := read_entry;
      sram_read.beat := buffer[read_entry].reads;
      sram_read.line := buffer[read_entry].line;
      sram_read.data := buffer[read_entry].data[buffer[read_entry].reads];
    end;

    -- The hold flop follows the entries as the cycle starts, so a request can
    -- still be picked in the first cycle that an entry is due.
    hold := exists e: entry_t do promoting(e) & !(done & done_entry = e) end;

    -- ENTRY UPDATE
    for e: entry_t do
      if hit_now[e] & buffer[e].state != B_FREE then
        buffer[e].hit := true;
      end;

      switch action[e]
      case I_STALE:
        buffer[e].stale := true;
      case I_FREE:
        free_entry(e);
      case I_DROP:
        buffer[e].drop := true;
      else
      end;

      if fill != NO_FILL & fill_entry = e then
        buffer[e].arrived[fill_beat] := true;
        buffer[e].data[fill_beat].line := l2[e].line;
        buffer[e].data[fill_beat].version := l2[e].version;
        if buffer[e].arrived[0] & buffer[e].arrived[1] then
          if buffer[e].drop then
            free_entry(e);
          else
            buffer[e].state := B_FILLED;
          end;
        end;
      end;

      if request & request_entry = e & buffer[e].state != B_FREE then
        buffer[e].requested := true;
      end;

      if read & read_entry = e then
        buffer[e].reads := buffer[e].reads + 1;
      end;

      if done & done_entry = e then
        free_entry(e);
      end;

      if allocate & victim = e then
        free_entry(e);
        buffer[e].state := B_PENDING;
        buffer[e].requested := false;
        for b: beat_t do
          buffer[e].arrived[b] := false;
        end;
        buffer[e].hit := hit_now[e];
        buffer[e].stale := false;
        buffer[e].drop := false;
        buffer[e].reads := 0;
        newest := e;
      end;
    end;

    -- L2 AND CREDIT COUNTER
    if fill != NO_FILL then
      l2[fill_entry].sent[fill_beat] := true;
      if l2[fill_entry].sent[0] & l2[fill_entry].sent[1] then
        l2[fill_entry].state := L2_IDLE;
        undefine l2[fill_entry].line;
        undefine l2[fill_entry].version;
        undefine l2[fill_entry].sent;
      end;
    end;
    if request then
      if l2[request_entry].state != L2_IDLE then
        error "request for an id that the L2 still holds";
      end;
      l2[request_entry].state := L2_REQUESTED;
      l2[request_entry].line := request_line;
      l2[request_entry].version := memory[request_line];
      for b: beat_t do
        l2[request_entry].sent[b] := false;
      end;
      credits := credits - 1;
    end;
    if other_fill then
      other_half := !other_half;
      if !other_half then
        other_waiting := other_waiting - 1;
      end;
    end;
    if other_request then
      other_new := true;
      credits := credits - 1;
    end;
    if credit_due then
      if credits = CREDIT_COUNT then
        error "credit above its maximum";
      end;
      credits := credits + 1;
    end;
    credit_due := fill != NO_FILL & l2[fill_entry].state = L2_IDLE
                | other_fill & !other_half;

    -- PROMOTE HOLD AND WAIT
    promote_hold := hold;
    if blocked then
      if promote_wait <= WAIT_LIMIT then
        promote_wait := promote_wait + 1;
      end;
    elsif read | !due then
      promote_wait := 0;
    end;

    -- LATE TAG WRITE
    if held & buffer[held_entry].state != B_FREE then
      buffer[held_entry].line := held_line;
    end;
    held := allocate;
    if allocate then
      held_entry := victim;
      held_line := response;
    else
      undefine held_entry;
      undefine held_line;
    end;

    rename_versions();
  end;
end; end; end; end; end;

-- L1 OWN EVENTS, BETWEEN CLOCK EDGES
-- An invalidation taken here counts as taken in the port cycle of the last
-- rule "cycle", so it applies to lookups up to that cycle.
rule "L1 invalidation"
  !isundefined(l1_inval)
==>
var x: line_t;
begin
  x := l1_inval;
  undefine l1_inval;
  l1_seen[x] := l1_seen[x] + 1;
  switch l1[x].state
  case L1_VALID, L1_INSTALLING:
    l1[x].state := L1_NONE;
    undefine l1[x].version;
  case L1_WAIT_PROMOTE, L1_PROMOTING:
    l1[x].inval_seen := true;
  else
  end;
  rename_versions();
end;

ruleset x: line_t do
  rule "L1 tag install"
    l1[x].state = L1_INSTALLING
  ==>
  begin
    l1[x].state := L1_VALID;
  end;

  rule "L1 eviction"
    l1[x].state = L1_VALID
  ==>
  begin
    l1[x].state := L1_NONE;
    undefine l1[x].version;
    rename_versions();
  end;
end;

-- OWNERSHIP
invariant "one demand-visible entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & demand_visible(e) & demand_visible(f))
    -> tag_line(e) != tag_line(f)
  end end;

invariant "one outstanding L2 request per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & l2[e].state != L2_IDLE & l2[f].state != L2_IDLE) -> l2[e].line != l2[f].line
  end end;

invariant "credits conserved"
  credits + (credit_due ? 1 : 0) + l2_busy() + other_waiting + (other_new ? 1 : 0)
    = CREDIT_COUNT;

invariant "line not in the L1 and the buffer at once"
  forall e: entry_t do
    demand_visible(e) -> !l1_holds(tag_line(e))
  end;

invariant "no lookup left open across a cycle"
  forall x: line_t do l1[x].state != L1_LOOKUP end;

-- DATA
invariant "L1 line not older than an invalidation it has seen"
  forall x: line_t do
    l1_holds(x) -> l1[x].version >= l1_seen[x]
  end;

-- ORDER AND DEADLOCK
-- Liveness here asks only that a good state stays reachable, and some choice
-- of the L2 and the L1 always opens a gap in the fills. A promote held off by
-- fills is therefore caught by the count of reads that a fill write took.
invariant "promote read not held off by more than the beats in flight"
  promote_wait <= WAIT_LIMIT;

liveness "every reported hit promoted"
  forall x: line_t do
    l1[x].state != L1_WAIT_PROMOTE & l1[x].state != L1_PROMOTING
  end;

liveness "every pending entry filled"
  forall e: entry_t do buffer[e].state != B_PENDING end;
