const
  ENTRY_COUNT: 2;
  QUEUE_COUNT: 2;
  LINE_COUNT: 3;
  PREFETCH_ONLY_LINE: 0;                 -- never demanded, only takes victims
  CREDIT_COUNT: 2;

type
  entry_t: scalarset(ENTRY_COUNT);
  queue_t: scalarset(QUEUE_COUNT);
  line_t: 0 .. LINE_COUNT - 1;
  producer_t: 0 .. 1;
  slot_t: 0 .. 1;
  beat_t: 0 .. 1;
  version_t: 0 .. 1;                     -- 1 is newer than 0
  credit_t: 0 .. CREDIT_COUNT;

  data_t: record
    line: line_t;
    version: version_t;
  end;

  -- QUEUE
  queue_state_t: enum { Q_FREE, Q_PROBED, Q_MISS };
  queue_entry_t: record
    state: queue_state_t;
    producer: producer_t;
    slot: slot_t;
    behind: boolean;                     -- an older miss answer is still unchecked
  end;

  -- BUFFER
  buffer_state_t: enum { B_FREE, B_PENDING, B_FILLED };
  buffer_entry_t: record
    state: buffer_state_t;
    line: line_t;
    requested: boolean;
    arrived: array[beat_t] of boolean;
    data: array[beat_t] of data_t;
    hit: boolean;
    stale: boolean;
    drop: boolean;
    reads: 0 .. 2;                       -- promote beats taken by the L1
  end;

  -- L2
  l2_state_t: enum { L2_IDLE, L2_SENDING };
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
  queue: array[queue_t] of queue_entry_t;

  buffer: array[entry_t] of buffer_entry_t;
  credits: credit_t;

  l2: array[entry_t] of l2_request_t;
  credit_returns: credit_t;
  memory: array[line_t] of version_t;
  inval_line: line_t;                   -- invalidation in flight
  inval_at_buffer: boolean;

  l1: array[line_t] of l1_line_t;
  l1_seen: array[line_t] of version_t;
  promote_open: line_t;                  -- line whose beat 0 the L1 took

-- FUNCTIONS
function consumer(producer: producer_t; slot: slot_t): line_t;
begin
  if producer = 0 then
    return slot;
  else
    return slot + 1;
  end;
end;

function queue_line(q: queue_t): line_t;
begin
  return consumer(queue[q].producer, queue[q].slot);
end;

function demand_visible(e: entry_t): boolean;
begin
  return buffer[e].state != B_FREE & !buffer[e].stale & !buffer[e].drop;
end;

function l1_holds(x: line_t): boolean;
begin
  return l1[x].state = L1_VALID | l1[x].state = L1_INSTALLING;
end;

function l1_answers_hit(x: line_t): boolean;
begin
  return l1[x].state != L1_NONE;
end;

procedure free_queue(q: queue_t);
begin
  queue[q].state := Q_FREE;
  undefine queue[q].producer;
  undefine queue[q].slot;
  undefine queue[q].behind;
end;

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

procedure walk(q: queue_t; answered: line_t);
begin
  if queue[q].slot = 0 & consumer(queue[q].producer, 1) != answered then
    queue[q].slot := 1;
    queue[q].state := Q_PROBED;
  else
    free_queue(q);
  end;
end;

procedure miss_checked(q: queue_t);
begin
  for r: queue_t do
    if r != q & queue[r].state = Q_MISS then
      queue[r].behind := false;
    end;
  end;
  queue[q].state := Q_PROBED;
  undefine queue[q].behind;
end;

function waiting_invalidation(): boolean;
begin
  return !isundefined(inval_line) & !inval_at_buffer;
end;

-- Versions are kept relative, so that the state space closes: once no copy
-- of a line's older data is left, its newer version is renamed 0.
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
  for e: entry_t do
    for b: beat_t do
      if !isundefined(buffer[e].data[b].line) & buffer[e].data[b].line = x
         & buffer[e].data[b].version = 0 then
        return false;
      end;
    end;
    if l2[e].state != L2_IDLE & l2[e].line = x & l2[e].version = 0 then
      return false;
    end;
  end;
  return true;
end;

procedure rename_versions();
begin
  for x: line_t do
    if isundefined(inval_line) & only_new(x) then
      memory[x] := 0;
      l1_seen[x] := 0;
      if !isundefined(l1[x].version) then
        l1[x].version := 0;
      end;
      if !isundefined(l1[x].lookup_version) then
        l1[x].lookup_version := 0;
      end;
      for e: entry_t do
        for b: beat_t do
          if !isundefined(buffer[e].data[b].line) & buffer[e].data[b].line = x then
            buffer[e].data[b].version := 0;
          end;
        end;
        if l2[e].state != L2_IDLE & l2[e].line = x then
          l2[e].version := 0;
        end;
      end;
    end;
  end;
end;

function next_miss(q: queue_t): boolean;
begin
  return queue[q].state = Q_MISS & !queue[q].behind;
end;

function miss_matches(q: queue_t): boolean;
begin
  return exists e: entry_t do
    buffer[e].state != B_FREE & buffer[e].line = queue_line(q)
  end;
end;

function miss_pending(x: line_t): boolean;
begin
  return exists q: queue_t do
    queue[q].state = Q_MISS & queue_line(q) = x
  end;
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

function promote_due(): boolean;
begin
  return exists e: entry_t do buffer[e].state = B_FILLED & buffer[e].hit end;
end;

function victim(e: entry_t): boolean;
begin
  if buffer[e].state = B_FREE then
    return true;
  end;
  return !(exists f: entry_t do buffer[f].state = B_FREE end)
       & buffer[e].state = B_FILLED & !buffer[e].hit;
end;

startstate "reset"
begin
  for q: queue_t do
    free_queue(q);
  end;

  for e: entry_t do
    free_entry(e);
    l2[e].state := L2_IDLE;
    undefine l2[e].line;
    undefine l2[e].version;
    undefine l2[e].sent;
  end;
  credits := CREDIT_COUNT;
  credit_returns := 0;

  for x: line_t do
    memory[x] := 0;
    l1[x].state := L1_NONE;
    undefine l1[x].lookup_version;
    undefine l1[x].inval_seen;
    undefine l1[x].version;
    l1_seen[x] := 0;
  end;
  undefine inval_line;
  undefine inval_at_buffer;
  undefine promote_open;
end;

-- PRODUCER COMMIT AND PROBE
ruleset p: producer_t do
  ruleset q: queue_t do
    rule "commit"
      queue[q].state = Q_FREE
      & !(exists r: queue_t do
            queue[r].state != Q_FREE & queue_line(r) = consumer(p, 0)
          end)
    ==>
    begin
      queue[q].state := Q_PROBED;
      queue[q].producer := p;
      queue[q].slot := 0;
    end;
  end;
end;

ruleset q: queue_t do
  rule "L1 answers probe"
    queue[q].state = Q_PROBED
  ==>
  var x: line_t;
  begin
    x := queue_line(q);
    if l1_answers_hit(x) then
      walk(q, x);
    else
      queue[q].state := Q_MISS;
      queue[q].behind := exists r: queue_t do r != q & queue[r].state = Q_MISS end;
    end;
  end;

  rule "miss dropped, invalidation holds port"
    next_miss(q) & waiting_invalidation()
  ==>
  begin
    miss_checked(q);
    free_queue(q);
  end;

  rule "miss finds line in buffer"
    next_miss(q) & miss_matches(q)
  ==>
  begin
    miss_checked(q);
    walk(q, queue_line(q));
  end;

  rule "miss finds no victim"
    next_miss(q) & !miss_matches(q) & !(exists e: entry_t do victim(e) end)
  ==>
  begin
    miss_checked(q);
    free_queue(q);
  end;

  ruleset e: entry_t do
    rule "miss allocates"
      next_miss(q) & !miss_matches(q) & victim(e)
    ==>
    begin
      free_entry(e);
      buffer[e].state := B_PENDING;
      buffer[e].line := queue_line(q);
      buffer[e].requested := false;
      for b: beat_t do
        buffer[e].arrived[b] := false;
      end;
      buffer[e].hit := false;
      buffer[e].stale := false;
      buffer[e].drop := false;
      buffer[e].reads := 0;
      miss_checked(q);
      free_queue(q);
      rename_versions();
    end;
  end;
end;

-- DEMAND LOOKUP
ruleset x: line_t do
  rule "L1 demand lookup"
    l1[x].state = L1_NONE & x != PREFETCH_ONLY_LINE
  ==>
  begin
    l1[x].state := L1_LOOKUP;
    l1[x].lookup_version := l1_seen[x];
    l1[x].inval_seen := false;
  end;

  rule "demand compare"
    l1[x].state = L1_LOOKUP & !miss_pending(x)
  ==>
  var found: boolean;
  begin
    found := false;
    for e: entry_t do
      if demand_visible(e) & buffer[e].line = x then
        buffer[e].hit := true;
        found := true;
      end;
    end;

    -- a miss is filled by the L1 itself
    if found then
      l1[x].state := L1_WAIT_PROMOTE;
    else
      l1[x].state := L1_VALID;
      l1[x].version := memory[x];
      undefine l1[x].lookup_version;
      undefine l1[x].inval_seen;
      rename_versions();
    end;
  end;
end;

-- L2 REQUEST, FILL AND CREDIT
-- The hold flop lets a request through in the first cycle that an entry is
-- due. Here that request is the one taken just before the fill or the demand
-- compare that makes the entry due.
ruleset e: entry_t do
  rule "L2 request"
    buffer[e].state = B_PENDING & !buffer[e].requested & credits > 0 & !promote_due()
  ==>
  begin
    if l2[e].state != L2_IDLE then
      error "request for an id that the L2 still holds";
    end;
    buffer[e].requested := true;
    credits := credits - 1;
    l2[e].state := L2_SENDING;
    l2[e].line := buffer[e].line;
    l2[e].version := memory[buffer[e].line];
    for b: beat_t do
      l2[e].sent[b] := false;
    end;
  end;

  ruleset b: beat_t do
    rule "fill beat"
      l2[e].state = L2_SENDING & !l2[e].sent[b]
    ==>
    begin
      l2[e].sent[b] := true;

      if buffer[e].state != B_PENDING | !buffer[e].requested then
        error "fill beat for an entry that is not waiting for one";
      end;
      if buffer[e].arrived[b] then
        error "fill beat twice";
      end;
      buffer[e].arrived[b] := true;
      if !buffer[e].drop then
        buffer[e].data[b].line := l2[e].line;
        buffer[e].data[b].version := l2[e].version;
      end;
      if buffer[e].arrived[0] & buffer[e].arrived[1] then
        if buffer[e].drop then
          free_entry(e);
        else
          buffer[e].state := B_FILLED;
        end;
      end;

      if l2[e].sent[0] & l2[e].sent[1] then
        l2[e].state := L2_IDLE;
        undefine l2[e].line;
        undefine l2[e].version;
        undefine l2[e].sent;
        credit_returns := credit_returns + 1;
      end;
      rename_versions();
    end;
  end;
end;

rule "credit return"
  credit_returns > 0
==>
begin
  credit_returns := credit_returns - 1;
  if credits = CREDIT_COUNT then
    error "credit above its maximum";
  end;
  credits := credits + 1;
end;

-- INVALIDATION
ruleset x: line_t do
  rule "store by another core"
    isundefined(inval_line) & forall y: line_t do memory[y] = 0 end
  ==>
  begin
    memory[x] := 1;
    inval_line := x;
    inval_at_buffer := false;
  end;
end;

rule "buffer invalidation"
  waiting_invalidation()
==>
begin
  inval_at_buffer := true;
  for e: entry_t do
    if buffer[e].state != B_FREE & buffer[e].line = inval_line then
      if buffer[e].hit then
        buffer[e].stale := true;
      elsif buffer[e].state = B_FILLED then
        free_entry(e);
      elsif !buffer[e].requested then
        free_entry(e);
      else
        buffer[e].drop := true;
      end;
    end;
  end;
  rename_versions();
end;

-- The L2 delivers an invalidation to the buffer no later than to the L1, and
-- the buffer takes it a cycle after delivery. Taking it at the L1 after the
-- buffer keeps every later lookup behind it, which is the same order.
rule "L1 invalidation"
  !isundefined(inval_line) & inval_at_buffer
==>
var x: line_t;
begin
  x := inval_line;
  undefine inval_line;
  undefine inval_at_buffer;
  l1_seen[x] := l1_seen[x] + 1;
  switch l1[x].state
  case L1_VALID, L1_INSTALLING:
    l1[x].state := L1_NONE;
    undefine l1[x].version;
  case L1_LOOKUP, L1_WAIT_PROMOTE, L1_PROMOTING:
    l1[x].inval_seen := true;
  else
  end;
  rename_versions();
end;

-- PROMOTE
ruleset e: entry_t do
  rule "L1 takes promote beat"
    buffer[e].state = B_FILLED & buffer[e].hit & buffer[e].reads < 2
    & !(exists f: entry_t do
          f != e & buffer[f].state = B_FILLED & buffer[f].reads = 1
        end)
  ==>
  var x: line_t;
      b: beat_t;
  begin
    x := buffer[e].line;
    b := buffer[e].reads;
    buffer[e].reads := buffer[e].reads + 1;

    if b = 0 then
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

    if buffer[e].data[b].line != x then
      error "promote carries another line's data";
    end;
    if buffer[e].data[b].version < l1[x].lookup_version then
      error "promote older than an invalidation seen before the lookup";
    end;

    if b = 0 then
      l1[x].state := L1_PROMOTING;
      promote_open := x;
    else
      undefine promote_open;
      if l1[x].inval_seen then
        l1[x].state := L1_NONE;
        undefine l1[x].version;
      else
        l1[x].state := L1_INSTALLING;
        l1[x].version := buffer[e].data[b].version;
      end;
      undefine l1[x].lookup_version;
      undefine l1[x].inval_seen;
      free_entry(e);
      rename_versions();
    end;
  end;
end;

-- L1 OWN EVENTS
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
    (e != f & demand_visible(e) & demand_visible(f)) -> buffer[e].line != buffer[f].line
  end end;

invariant "one outstanding L2 request per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & l2[e].state != L2_IDLE & l2[f].state != L2_IDLE) -> l2[e].line != l2[f].line
  end end;

invariant "line not in the L1 and the buffer at once"
  forall e: entry_t do
    demand_visible(e) -> !l1_holds(buffer[e].line)
  end;

invariant "credits conserved"
  credits + credit_returns + l2_busy() = CREDIT_COUNT;

-- DATA
invariant "L1 line not older than an invalidation it has seen"
  forall x: line_t do
    (l1[x].state = L1_VALID | l1[x].state = L1_INSTALLING) -> l1[x].version >= l1_seen[x]
  end;

-- ORDER AND DEADLOCK
liveness "every reported hit promoted"
  forall x: line_t do
    l1[x].state != L1_WAIT_PROMOTE & l1[x].state != L1_PROMOTING
  end;

liveness "every pending entry filled"
  forall e: entry_t do buffer[e].state != B_PENDING end;

liveness "every queue entry freed"
  forall q: queue_t do queue[q].state = Q_FREE end;
