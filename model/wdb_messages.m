-- =====================================================================
-- wdb_messages.m
-- Enqueue, forward, drain and pool line reuse messages
-- =====================================================================
--
-- One subchannel, two line addresses, three pool lines, three queue
-- slots, three lines in the PHY FIFO, one forward request at a time and
-- six host writes in all. Holds are not modelled, so a pick may take any
-- queued entry. Latencies are replaced by message order: enqueues and
-- lookups share one ordered channel to the partition, and hits and line
-- frees share one ordered channel back to the top. A PHY reset acts in
-- one step (the clear takes no time), and a second one waits until the
-- beats discarded by the first have arrived. Core and ring resets are
-- left out.

const
  LINES       : 2;
  POOL_LINES  : 3;
  SLOTS       : 3;
  FIFO_LINES  : 3;
  WRITES      : 6;
  TO_PART_MAX : 4;
  TO_TOP_MAX  : 4;
  READS_MAX   : 6;

type
  Line       : scalarset(LINES);
  PoolLine   : scalarset(POOL_LINES);
  Slot       : scalarset(SLOTS);
  Version    : 0..WRITES;
  FifoCount  : 0..FIFO_LINES;
  ReadCount  : 0..READS_MAX;

  PartKind   : enum { ENQUEUE, LOOKUP };
  PartMessage : record
    kind    : PartKind;
    line    : Line;
    pool    : PoolLine;
    version : Version;
  end;

  TopKind    : enum { HIT, MISS, LINE_FREE };
  TopMessage : record
    kind : TopKind;
    pool : PoolLine;
  end;

  EntryState : enum { QUEUED, IN_FLIGHT };
  Entry : record
    valid      : boolean;
    state      : EntryState;
    superseded : boolean;
    line       : Line;
    pool       : PoolLine;
    version    : Version;
  end;

  PoolRead : record
    line    : Line;
    pool    : PoolLine;
    version : Version;
    stale   : boolean;
  end;

  FifoLine : record
    line    : Line;
    version : Version;
  end;

  ForwardState : enum { FORWARD_IDLE, FORWARD_LOOKUP, FORWARD_READ };

var
  -- Top: ingest, allocator, pool, forward path
  credits           : 0..SLOTS;
  writes_left       : 0..WRITES;
  newest            : array [Line] of Version;
  line_free         : array [PoolLine] of boolean;
  read_pending      : array [PoolLine] of boolean;
  pool_data_line    : array [PoolLine] of Line;
  pool_data_version : array [PoolLine] of Version;
  forward_state     : ForwardState;
  forward_line      : Line;
  forward_expect    : Version;
  forward_pool      : PoolLine;

  -- Channels
  to_part           : array [0..TO_PART_MAX-1] of PartMessage;
  to_part_count     : 0..TO_PART_MAX;
  to_top            : array [0..TO_TOP_MAX-1] of TopMessage;
  to_top_count      : 0..TO_TOP_MAX;
  reads             : array [0..READS_MAX-1] of PoolRead;
  reads_count       : ReadCount;
  beats             : array [0..READS_MAX-1] of PoolRead;
  beats_count       : ReadCount;

  -- Partition
  queue             : array [Slot] of Entry;
  in_flight         : array [0..FIFO_LINES-1] of Slot;
  in_flight_count   : FifoCount;
  discard           : ReadCount;
  partition_newest  : array [Line] of Version;

  -- PHY side
  fifo              : array [0..FIFO_LINES-1] of FifoLine;
  fifo_count        : FifoCount;
  sent              : FifoCount;
  drained           : array [Line] of Version;

-- ---------------------------------------------------------------------
-- Channel helpers
-- ---------------------------------------------------------------------
procedure push_part(kind: PartKind; line: Line);
begin
  assert to_part_count < TO_PART_MAX "to_part overflow";
  undefine to_part[to_part_count];
  to_part[to_part_count].kind := kind;
  to_part[to_part_count].line := line;
  to_part_count := to_part_count + 1;
end;

procedure pop_part();
begin
  for i: 0..TO_PART_MAX-2 do
    if i + 1 < to_part_count then
      to_part[i] := to_part[i + 1];
    endif;
  endfor;
  to_part_count := to_part_count - 1;
  undefine to_part[to_part_count];
end;

procedure push_top(kind: TopKind);
begin
  assert to_top_count < TO_TOP_MAX "to_top overflow";
  undefine to_top[to_top_count];
  to_top[to_top_count].kind := kind;
  to_top_count := to_top_count + 1;
end;

procedure push_top_line(kind: TopKind; pool: PoolLine);
begin
  push_top(kind);
  to_top[to_top_count - 1].pool := pool;
end;

procedure pop_top();
begin
  for i: 0..TO_TOP_MAX-2 do
    if i + 1 < to_top_count then
      to_top[i] := to_top[i + 1];
    endif;
  endfor;
  to_top_count := to_top_count - 1;
  undefine to_top[to_top_count];
end;

procedure pop_reads();
begin
  for i: 0..READS_MAX-2 do
    if i + 1 < reads_count then
      reads[i] := reads[i + 1];
    endif;
  endfor;
  reads_count := reads_count - 1;
  undefine reads[reads_count];
end;

procedure pop_beats();
begin
  for i: 0..READS_MAX-2 do
    if i + 1 < beats_count then
      beats[i] := beats[i + 1];
    endif;
  endfor;
  beats_count := beats_count - 1;
  undefine beats[beats_count];
end;

-- ---------------------------------------------------------------------
-- Top helpers
-- ---------------------------------------------------------------------
procedure drop_data(pool: PoolLine);
begin
  if line_free[pool] & !read_pending[pool] then
    undefine pool_data_line[pool];
    undefine pool_data_version[pool];
  endif;
end;

-- ---------------------------------------------------------------------
-- Partition helpers
-- ---------------------------------------------------------------------
function live(s: Slot; line: Line): boolean;
begin
  return queue[s].valid
       & queue[s].line = line
       & (queue[s].state = QUEUED | !queue[s].superseded);
end;

procedure free_slot(s: Slot);
begin
  push_top_line(LINE_FREE, queue[s].pool);
  credits := credits + 1;
  undefine queue[s];
  queue[s].valid := false;
end;

function credits_balance(): boolean;
var
  count : 0..SLOTS + TO_PART_MAX + SLOTS;
begin
  count := credits;
  for i: 0..TO_PART_MAX-1 do
    if i < to_part_count then
      if to_part[i].kind = ENQUEUE then
        count := count + 1;
      endif;
    endif;
  endfor;
  for s: Slot do
    if queue[s].valid then
      count := count + 1;
    endif;
  endfor;
  return count = SLOTS;
end;

function quiescent(): boolean;
begin
  return to_part_count = 0 & to_top_count = 0 & reads_count = 0 & beats_count = 0
       & fifo_count = 0 & forward_state = FORWARD_IDLE
       & forall s: Slot do !queue[s].valid endforall;
end;

-- ---------------------------------------------------------------------
-- Host ingest and forward requests
-- ---------------------------------------------------------------------
ruleset line: Line; pool: PoolLine do
  rule "host write"
    writes_left > 0 & credits > 0 & line_free[pool] & !read_pending[pool]
  ==>
  begin
    writes_left := writes_left - 1;
    credits := credits - 1;
    newest[line] := newest[line] + 1;
    line_free[pool] := false;
    pool_data_line[pool] := line;
    pool_data_version[pool] := newest[line];
    push_part(ENQUEUE, line);
    to_part[to_part_count - 1].pool := pool;
    to_part[to_part_count - 1].version := newest[line];
  end;
endruleset;

ruleset line: Line do
  rule "forward request"
    forward_state = FORWARD_IDLE
  ==>
  begin
    push_part(LOOKUP, line);
    forward_state := FORWARD_LOOKUP;
    forward_line := line;
    forward_expect := newest[line];
  end;
endruleset;

-- ---------------------------------------------------------------------
-- Partition: enqueue and lookup
-- ---------------------------------------------------------------------
rule "partition takes enqueue"
  to_part_count > 0 & to_part[0].kind = ENQUEUE
==>
var
  replaced : boolean;
  placed   : boolean;
begin
  alias message: to_part[0] do
    replaced := false;
    for s: Slot do
      if live(s, message.line) then
        if queue[s].state = QUEUED then
          push_top_line(LINE_FREE, queue[s].pool);
          queue[s].pool := message.pool;
          queue[s].version := message.version;
          credits := credits + 1;
          replaced := true;
        else
          queue[s].superseded := true;
        endif;
      endif;
    endfor;

    if !replaced then
      placed := false;
      for s: Slot do
        if !placed & !queue[s].valid then
          queue[s].valid := true;
          queue[s].state := QUEUED;
          queue[s].superseded := false;
          queue[s].line := message.line;
          queue[s].pool := message.pool;
          queue[s].version := message.version;
          placed := true;
        endif;
      endfor;
      assert placed "enqueue without a free slot";
    endif;

    partition_newest[message.line] := message.version;
  endalias;
  pop_part();
end;

rule "partition answers lookup"
  to_part_count > 0 & to_part[0].kind = LOOKUP
==>
var
  hit : boolean;
begin
  hit := false;
  for s: Slot do
    if live(s, to_part[0].line) then
      assert !hit "two live entries for one line";
      hit := true;
      push_top_line(HIT, queue[s].pool);
    endif;
  endfor;
  if !hit then
    push_top(MISS);
  endif;
  pop_part();
end;

-- ---------------------------------------------------------------------
-- Top: hits, misses and line frees in arrival order
-- ---------------------------------------------------------------------
rule "top takes hit"
  to_top_count > 0 & to_top[0].kind = HIT
==>
begin
  if forward_state != FORWARD_LOOKUP then
    error "hit without a lookup";
  endif;
  read_pending[to_top[0].pool] := true;
  forward_pool := to_top[0].pool;
  forward_state := FORWARD_READ;
  pop_top();
end;

rule "top takes miss"
  to_top_count > 0 & to_top[0].kind = MISS
==>
begin
  if forward_state != FORWARD_LOOKUP then
    error "miss without a lookup";
  endif;
  if drained[forward_line] < forward_expect then
    error "miss while the newest write has not been drained";
  endif;
  forward_state := FORWARD_IDLE;
  undefine forward_line;
  undefine forward_expect;
  pop_top();
end;

rule "top takes line free"
  to_top_count > 0 & to_top[0].kind = LINE_FREE
==>
begin
  alias pool: to_top[0].pool do
    if line_free[pool] then
      error "pool line freed twice";
    endif;
    line_free[pool] := true;
    drop_data(pool);
  endalias;
  pop_top();
end;

rule "forward pool read"
  forward_state = FORWARD_READ
==>
begin
  if isundefined(pool_data_version[forward_pool])
   | pool_data_line[forward_pool] != forward_line
   | pool_data_version[forward_pool] != forward_expect then
    error "forward read returned other than the newest write";
  endif;
  read_pending[forward_pool] := false;
  drop_data(forward_pool);
  forward_state := FORWARD_IDLE;
  undefine forward_line;
  undefine forward_expect;
  undefine forward_pool;
end;

-- ---------------------------------------------------------------------
-- Drain
-- ---------------------------------------------------------------------
ruleset s: Slot do
  rule "pick"
    queue[s].valid & queue[s].state = QUEUED & in_flight_count < FIFO_LINES
  ==>
  begin
    queue[s].state := IN_FLIGHT;
    in_flight[in_flight_count] := s;
    in_flight_count := in_flight_count + 1;
    assert reads_count < READS_MAX "pool read overflow";
    reads[reads_count].line := queue[s].line;
    reads[reads_count].pool := queue[s].pool;
    reads[reads_count].version := queue[s].version;
    reads[reads_count].stale := false;
    reads_count := reads_count + 1;
  end;
endruleset;

rule "drain feed reads pool"
  reads_count > 0 & beats_count < READS_MAX
==>
begin
  alias request: reads[0] do
    if !request.stale then
      if isundefined(pool_data_version[request.pool])
       | pool_data_line[request.pool] != request.line
       | pool_data_version[request.pool] != request.version then
        error "drain read of a pool line that was reused";
      endif;
    endif;
    beats[beats_count] := request;
    beats_count := beats_count + 1;
  endalias;
  pop_reads();
end;

rule "partition takes beats"
  beats_count > 0
==>
begin
  alias arriving: beats[0] do
    if discard > 0 then
      if !arriving.stale then
        error "beats of a live line discarded";
      endif;
      discard := discard - 1;
    else
      if arriving.stale then
        error "beats of a flushed line written to the FIFO";
      endif;
      assert fifo_count < FIFO_LINES "PHY FIFO overflow";
      fifo[fifo_count].line := arriving.line;
      fifo[fifo_count].version := arriving.version;
      fifo_count := fifo_count + 1;
    endif;
  endalias;
  pop_beats();
end;

rule "PHY sends line"
  fifo_count > 0
==>
begin
  assert sent < in_flight_count "line sent with no entry in flight";
  alias head: fifo[0]; entry: queue[in_flight[sent]] do
    if entry.line != head.line | entry.version != head.version then
      error "drained line is not the next entry in pick order";
    endif;
    if head.version <= drained[head.line] then
      error "write drained twice or after a newer one";
    endif;
    if !entry.superseded & head.version != partition_newest[head.line] then
      error "live entry drained with other than its newest write";
    endif;
    drained[head.line] := head.version;
  endalias;
  sent := sent + 1;
  for i: 0..FIFO_LINES-2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

rule "completion"
  sent > 0
==>
begin
  free_slot(in_flight[0]);
  for i: 0..FIFO_LINES-2 do
    if i + 1 < in_flight_count then
      in_flight[i] := in_flight[i + 1];
    endif;
  endfor;
  in_flight_count := in_flight_count - 1;
  undefine in_flight[in_flight_count];
  sent := sent - 1;
end;

-- ---------------------------------------------------------------------
-- PHY reset of the channel
-- ---------------------------------------------------------------------
rule "PHY reset"
  in_flight_count > 0 & discard = 0
==>
begin
  undefine fifo;
  fifo_count := 0;

  for i: 0..READS_MAX-1 do
    if i < reads_count then
      reads[i].stale := true;
    endif;
    if i < beats_count then
      beats[i].stale := true;
    endif;
  endfor;
  discard := reads_count + beats_count;

  -- Lines sent in full complete, so they are not announced twice
  for i: 0..FIFO_LINES-1 do
    if i < in_flight_count then
      if i < sent | queue[in_flight[i]].superseded then
        free_slot(in_flight[i]);
      else
        queue[in_flight[i]].state := QUEUED;
      endif;
    endif;
  endfor;
  undefine in_flight;
  in_flight_count := 0;
  sent := 0;
end;

-- ---------------------------------------------------------------------
-- Reset state
-- ---------------------------------------------------------------------
startstate "reset"
begin
  credits := SLOTS;
  writes_left := WRITES;
  for line: Line do
    newest[line] := 0;
    partition_newest[line] := 0;
    drained[line] := 0;
  endfor;
  for pool: PoolLine do
    line_free[pool] := true;
    read_pending[pool] := false;
    undefine pool_data_line[pool];
    undefine pool_data_version[pool];
  endfor;
  forward_state := FORWARD_IDLE;
  undefine forward_line;
  undefine forward_expect;
  undefine forward_pool;

  undefine to_part;
  to_part_count := 0;
  undefine to_top;
  to_top_count := 0;
  undefine reads;
  reads_count := 0;
  undefine beats;
  beats_count := 0;

  for s: Slot do
    undefine queue[s];
    queue[s].valid := false;
  endfor;
  undefine in_flight;
  in_flight_count := 0;
  discard := 0;

  undefine fifo;
  fifo_count := 0;
  sent := 0;
end;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------
invariant "one live entry per line"
  forall line: Line do
    forall s: Slot do
      forall t: Slot do
        (s != t & live(s, line)) -> !live(t, line)
      endforall
    endforall
  endforall;

invariant "an entry owns its pool line and data"
  forall s: Slot do
    queue[s].valid ->
      (!line_free[queue[s].pool]
       & !isundefined(pool_data_version[queue[s].pool])
       & pool_data_line[queue[s].pool] = queue[s].line
       & pool_data_version[queue[s].pool] = queue[s].version)
  endforall;

invariant "a pending forward read keeps its pool line"
  forward_state = FORWARD_READ ->
    (read_pending[forward_pool]
     & !isundefined(pool_data_version[forward_pool])
     & pool_data_line[forward_pool] = forward_line
     & pool_data_version[forward_pool] = forward_expect);

invariant "no pool line is lost"
  forall pool: PoolLine do
    line_free[pool]
    | (exists s: Slot do queue[s].valid & queue[s].pool = pool endexists)
    | (exists i: 0..TO_PART_MAX-1 do
         i < to_part_count & to_part[i].kind = ENQUEUE & to_part[i].pool = pool endexists)
    | (exists i: 0..TO_TOP_MAX-1 do
         i < to_top_count & to_top[i].kind = LINE_FREE & to_top[i].pool = pool endexists)
  endforall;

invariant "credits match free slots"
  credits_balance();

invariant "the newest write of every line is drained when idle"
  quiescent() -> forall line: Line do drained[line] = newest[line] endforall;

liveness "the queue can always drain"
  quiescent();
