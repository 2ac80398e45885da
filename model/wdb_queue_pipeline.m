-- =====================================================================
-- wdb_queue_pipeline.m
-- Partition queue pipeline, one rule per core clock edge
-- =====================================================================
--
-- One bank, three line addresses (lines 0 and 1 in row 0, line 2 in row
-- 1), three queue slots, two lines in the PHY FIFO, one history entry
-- and a minimum interval of two cycles. Only blacklisted notices are
-- modelled, since the others change nothing that the queue reads. Drain
-- credits, the PHY side and the end of a PHY clear are free inputs at
-- every edge. A PHY reset returns its lines in one edge. Lookups are
-- checked as an invariant on every state, which is what a lookup
-- captured at the edge before compares against. Pool lines and data are
-- left out (the message model covers them).

const
  SLOTS        : 3;
  LINES        : 3;
  ROWS         : 2;
  FIFO_LINES   : 2;
  MIN_INTERVAL : 2;

type
  Slot       : scalarset(SLOTS);
  Line       : 0..LINES-1;
  Row        : 0..ROWS-1;
  LineInput  : 0..LINES;
  RowInput   : 0..ROWS;
  Interval   : 0..MIN_INTERVAL;
  FifoCount  : 0..FIFO_LINES;
  PhyInput   : enum { PHY_QUIET, PHY_ADVANCE, PHY_RESET };

  EntryState : enum { QUEUED, IN_FLIGHT };
  Entry : record
    valid      : boolean;
    state      : EntryState;
    superseded : boolean;
    line       : Line;
    row_hold   : boolean;
  end;

  LinePort : record
    valid : boolean;
    line  : Line;
  end;

  NoticeStage : record
    valid : boolean;
    row   : Row;
  end;

var
  -- Port flops
  enq_port          : LinePort;
  done_port         : boolean;

  -- Tracker stages after capture, permutation and table read
  notice            : array [1..3] of NoticeStage;

  -- Queue
  queue             : array [Slot] of Entry;
  older             : array [Slot] of array [Slot] of boolean;
  in_flight         : array [0..FIFO_LINES-1] of Slot;
  in_flight_count   : FifoCount;
  completions       : FifoCount;
  credits           : 0..SLOTS;
  phy_clear         : boolean;

  -- History and bank state
  history_valid     : boolean;
  history_row       : Row;
  history_remaining : Interval;
  overflow          : Interval;
  rfm_pending       : boolean;

  -- Reference state for the checks
  row_timer         : array [Row] of Interval;
  present           : array [Line] of boolean;

-- ---------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------
function row_of(line: Line): Row;
begin
  return line / 2;
end;

function live(s: Slot; line: Line): boolean;
begin
  return queue[s].valid
       & queue[s].line = line
       & (queue[s].state = QUEUED | !queue[s].superseded);
end;

function ready(s: Slot): boolean;
begin
  return queue[s].valid
       & queue[s].state = QUEUED
       & !queue[s].row_hold
       & !rfm_pending
       & overflow = 0;
end;

function entries(): 0..SLOTS;
var
  count : 0..SLOTS;
begin
  count := 0;
  for s: Slot do
    if queue[s].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- ---------------------------------------------------------------------
-- Core clock edge
-- ---------------------------------------------------------------------
ruleset enq: LineInput; blacklisted: RowInput; done: boolean; credit: boolean; phy: PhyInput do
  rule "core clock edge"
    (enq = LINES | credits > 0)
    & (blacklisted = ROWS | !notice[1].valid)
    & (phy != PHY_ADVANCE | phy_clear | completions < in_flight_count)
    & (phy != PHY_RESET | !phy_clear)
  ==>
  var
    picked        : boolean;
    pick_slot     : Slot;
    oldest        : boolean;
    row           : Row;
    made          : boolean;
    restarted     : boolean;
    expired       : boolean;
    expired_row   : Row;
    replaced      : boolean;
    superseding   : boolean;
    new_slot      : Slot;
    placed        : boolean;
    completed     : boolean;
    done_slot     : Slot;
    returned      : 0..2;
    kept          : FifoCount;
  begin
    -- Pick of the oldest ready entry
    picked := false;
    if credit & in_flight_count < FIFO_LINES & !phy_clear & phy != PHY_RESET then
      for s: Slot do
        if ready(s) then
          oldest := true;
          for t: Slot do
            if t != s & ready(t) then
              if older[t][s] then
                oldest := false;
              endif;
            endif;
          endfor;
          if oldest then
            assert !picked "two entries picked";
            picked := true;
            pick_slot := s;
          endif;
        endif;
      endfor;
    endif;
    if picked then
      if row_timer[row_of(queue[pick_slot].line)] > 0 then
        error "write to a row inside its minimum interval picked";
      endif;
    endif;

    -- Enqueue decision against the queue after the previous edge
    replaced := false;
    superseding := false;
    if enq_port.valid then
      for s: Slot do
        if live(s, enq_port.line) then
          if queue[s].state = QUEUED & !(picked & s = pick_slot) then
            replaced := true;
          else
            superseding := true;
            queue[s].superseded := true;
          endif;
        endif;
      endfor;
    endif;

    -- Tracker edge 4
    if overflow > 0 then
      overflow := overflow - 1;
    endif;
    for r: Row do
      if row_timer[r] > 0 then
        row_timer[r] := row_timer[r] - 1;
      endif;
    endfor;

    made := false;
    restarted := false;
    expired := false;
    if notice[3].valid then
      row := notice[3].row;
      rfm_pending := true;
      row_timer[row] := MIN_INTERVAL;
      if history_valid & history_row = row then
        restarted := true;
        history_remaining := MIN_INTERVAL;
      elsif !history_valid then
        made := true;
      else
        overflow := MIN_INTERVAL;
      endif;
    elsif done_port then
      rfm_pending := false;
    endif;

    if history_valid & !restarted then
      if history_remaining = 1 then
        expired := true;
        expired_row := history_row;
        history_valid := false;
        undefine history_row;
        undefine history_remaining;
      else
        history_remaining := history_remaining - 1;
      endif;
    endif;
    if made then
      history_valid := true;
      history_row := row;
      history_remaining := MIN_INTERVAL;
    endif;

    -- Row hold flags of the entries already queued or in flight
    for s: Slot do
      if queue[s].valid then
        if made & row_of(queue[s].line) = row then
          queue[s].row_hold := true;
        endif;
        if expired & row_of(queue[s].line) = expired_row then
          queue[s].row_hold := false;
        endif;
      endif;
    endfor;

    -- Completion in pick order, waiting while a replacement has line_free_
    completed := false;
    if completions > 0 & !replaced then
      completed := true;
      done_slot := in_flight[0];
      if !queue[done_slot].superseded then
        present[queue[done_slot].line] := false;
      endif;
      for i: 0..FIFO_LINES-2 do
        if i + 1 < in_flight_count then
          in_flight[i] := in_flight[i + 1];
        endif;
      endfor;
      in_flight_count := in_flight_count - 1;
      undefine in_flight[in_flight_count];
      completions := completions - 1;
    endif;

    -- New entry in a slot that was free after the previous edge
    if enq_port.valid & !replaced then
      placed := false;
      for s: Slot do
        if !placed & !queue[s].valid then
          placed := true;
          new_slot := s;
        endif;
      endfor;
      assert placed "enqueue without a free slot";
    endif;
    if completed then
      undefine queue[done_slot];
      queue[done_slot].valid := false;
    endif;
    if enq_port.valid & !replaced then
      queue[new_slot].valid := true;
      queue[new_slot].state := QUEUED;
      queue[new_slot].superseded := false;
      queue[new_slot].line := enq_port.line;
      queue[new_slot].row_hold := history_valid & history_row = row_of(enq_port.line);
      for s: Slot do
        if s != new_slot & queue[s].valid then
          older[s][new_slot] := true;
          older[new_slot][s] := false;
        endif;
      endfor;
    endif;
    if enq_port.valid then
      present[enq_port.line] := true;
    endif;

    -- Pick takes effect
    if picked then
      queue[pick_slot].state := IN_FLIGHT;
      in_flight[in_flight_count] := pick_slot;
      in_flight_count := in_flight_count + 1;
    endif;

    -- PHY side
    if phy = PHY_ADVANCE then
      if phy_clear then
        phy_clear := false;
      else
        completions := completions + 1;
      endif;
    endif;

    -- A PHY reset returns lines not yet sent, and completes the others in order
    if phy = PHY_RESET then
      phy_clear := true;
      kept := 0;
      for i: 0..FIFO_LINES-1 do
        if i < in_flight_count then
          if i < completions | queue[in_flight[i]].superseded then
            in_flight[kept] := in_flight[i];
            kept := kept + 1;
          else
            queue[in_flight[i]].state := QUEUED;
          endif;
        endif;
      endfor;
      for i: 0..FIFO_LINES-1 do
        if i >= kept then
          undefine in_flight[i];
        endif;
      endfor;
      in_flight_count := kept;
      completions := kept;
    endif;

    -- Credits back to the top
    returned := 0;
    if replaced then
      returned := returned + 1;
    endif;
    if completed then
      returned := returned + 1;
    endif;
    credits := credits + returned;
    if enq != LINES then
      credits := credits - 1;
    endif;

    -- Age matrix of free slots is idle
    for s: Slot do
      for t: Slot do
        if s = t | !queue[s].valid | !queue[t].valid then
          undefine older[s][t];
        endif;
      endfor;
    endfor;

    -- Port capture
    notice[3] := notice[2];
    notice[2] := notice[1];
    undefine notice[1];
    notice[1].valid := blacklisted != ROWS;
    if blacklisted != ROWS then
      notice[1].row := blacklisted;
    endif;

    undefine enq_port;
    enq_port.valid := enq != LINES;
    if enq != LINES then
      enq_port.line := enq;
    endif;

    done_port := done;
  end;
endruleset;

-- ---------------------------------------------------------------------
-- Reset state
-- ---------------------------------------------------------------------
startstate "reset"
begin
  undefine enq_port;
  enq_port.valid := false;
  done_port := false;
  for i: 1..3 do
    undefine notice[i];
    notice[i].valid := false;
  endfor;

  for s: Slot do
    undefine queue[s];
    queue[s].valid := false;
  endfor;
  undefine older;
  undefine in_flight;
  in_flight_count := 0;
  completions := 0;
  credits := SLOTS;
  phy_clear := false;

  history_valid := false;
  undefine history_row;
  undefine history_remaining;
  overflow := 0;
  rfm_pending := false;

  for r: Row do
    row_timer[r] := 0;
  endfor;
  for l: Line do
    present[l] := false;
  endfor;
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

invariant "a lookup hits exactly the lines with a newest write"
  forall line: Line do
    (exists s: Slot do live(s, line) endexists) = present[line]
  endforall;

invariant "row hold flags follow the history"
  forall s: Slot do
    queue[s].valid ->
      queue[s].row_hold = (history_valid & history_row = row_of(queue[s].line))
  endforall;

invariant "every row inside its interval is held"
  forall r: Row do
    row_timer[r] > 0 ->
      ((history_valid & history_row = r & history_remaining >= row_timer[r])
       | overflow >= row_timer[r])
  endforall;

invariant "credits match free slots"
  credits + (enq_port.valid ? 1 : 0) + entries() = SLOTS;

liveness "the queue can always drain"
  forall s: Slot do !queue[s].valid endforall;
