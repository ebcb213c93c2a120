-- ------------------------------------------------------------------
-- lre_slice_pipe.m: slice lookup pipeline, cycle by cycle
-- ------------------------------------------------------------------

-- ==================================================================
-- Sizes and rule switches
-- ==================================================================

const
  REQUESTS      : 7;
  WRITES        : 3;
  SEQ_MAX       : 7;
  TRACKER_SIZE  : 4;
  WINDOW        : 2;

  -- Up to six host requests can still reach the queue after the
  -- count that clears fg_req_ready: five in S0 to S4 and one taken
  -- at the edge the register falls. The stop level is cut to one
  -- waiting request, and the queue keeps that reserve of six.
  QUEUE_SIZE    : 6;
  QUEUE_STOP    : 1;

  -- the drain check is slow to prove, so it runs on its own
  PROGRESS      : false;

  -- host traffic; narrowed only to single out one counterexample
  HOST_LINES    : 2;
  HOST_READS    : true;

  -- Every switch is true in the specified design. make model also
  -- builds copies with one switch false, and each must fail.
  S3_BYPASS        : true;
  LIST_AT_DECISION : true;

-- ==================================================================
-- Types
-- ==================================================================

type
  LineId    : 0..1;
  SeqNum    : 0..SEQ_MAX;
  WriteId   : 0..WRITES;
  Ticket    : 0..REQUESTS-1;
  TrackerIx : 0..TRACKER_SIZE-1;
  QueueIx   : 0..QUEUE_SIZE-1;

  Word : record
    valid : boolean;
    line  : LineId;
    seq   : SeqNum;
  end;

  Op : enum { HOST_WRITE, HOST_READ, REPLAY_LOOKUP, REPLAY_CLEAR };

  Outcome : enum { ACCEPTED, CONFLICT, BLOCKED, HIT, MISS, CURRENT,
                   SUPERSEDED, EFFECTIVE, NO_EFFECT };

  -- one register of the pipeline; fields a stage does not use stay
  -- undefined
  Stage : record
    valid   : boolean;
    op      : Op;
    line    : LineId;
    seq     : SeqNum;
    value   : WriteId;
    ticket  : Ticket;
    retry   : boolean;
    macro   : Word;
    tracked : boolean;
    tracker : Word;
    listed  : boolean;
    outcome : Outcome;
    wrote   : boolean;
    word    : Word;
  end;

  TrackerEntry : record
    valid : boolean;
    word  : Word;
    age   : 0..1;
  end;

  Waiting : record
    ticket   : Ticket;
    write    : boolean;
    line     : LineId;
    value    : WriteId;
    reason   : Outcome;
    cleared  : boolean;
    inflight : boolean;
  end;

  RecordKind : enum { NO_RECORD, LINE_RECORD, NOOP_RECORD };

  WalkState : enum { QUEUED, WANT_LOOKUP, LOOKING, SKIPPED, CURRENT_DATA,
                     WANT_CLEAR, CLEARING, DONE };

  LogRecord : record
    kind  : RecordKind;
    line  : LineId;
    value : WriteId;
    state : WalkState;
  end;

-- ==================================================================
-- State
-- ==================================================================

var
  -- pipeline registers
  s0 : Stage;
  s1 : Stage;
  s2 : Stage;
  s3 : Stage;
  s4 : Stage;

  -- slice tables
  macro   : Word;
  tracker : array [TrackerIx] of TrackerEntry;
  listed  : array [Ticket] of boolean;

  -- intake
  ready       : boolean;
  queue_count : 0..QUEUE_SIZE;
  queue       : array [QueueIx] of Waiting;
  next_seq    : 0..SEQ_MAX+1;
  tickets     : 0..REQUESTS;
  writes      : 0..WRITES;

  -- walk queue and walker
  records   : array [SeqNum] of LogRecord;
  pushed    : 0..SEQ_MAX+1;
  committed : 0..SEQ_MAX+1;
  taken     : 0..SEQ_MAX+1;
  head      : 0..SEQ_MAX+1;

  -- reference values for the checks
  live        : array [LineId] of Word;
  home        : array [LineId] of WriteId;
  logged      : array [SeqNum] of WriteId;
  newest      : array [LineId] of WriteId;
  final_next  : 0..REQUESTS;

-- ==================================================================
-- Helpers
-- ==================================================================

procedure empty_stage(var s : Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure empty_word(var w : Word);
begin
  undefine w;
  w.valid := false;
end;

function older_waiting(t : Ticket) : boolean;
begin
  return exists k : QueueIx do k < queue_count & queue[k].ticket < t end;
end;

-- a waiting request becomes eligible after an effective clear, or
-- when it was only blocked and no older request waits
function eligible(k : QueueIx) : boolean;
begin
  if k >= queue_count then
    return false;
  end;
  if queue[k].inflight then
    return false;
  end;
  return queue[k].cleared | (queue[k].reason = BLOCKED & !older_waiting(queue[k].ticket));
end;

function any_eligible() : boolean;
begin
  return exists k : QueueIx do eligible(k) end;
end;

function queue_position(t : Ticket) : QueueIx;
begin
  for k : QueueIx do
    if k < queue_count & queue[k].ticket = t then
      return k;
    end;
  end;
  error "retry of a request that is not waiting";
end;

function stage_is_host(s : Stage) : boolean;
begin
  return s.valid & (s.op = HOST_WRITE | s.op = HOST_READ);
end;

-- ==================================================================
-- S3 decision
-- ==================================================================

procedure decide(var d : Stage);
var
  e       : Word;
  blocked : boolean;
begin
  -- entry: the lookup just ahead, the newest tracker match, the macro
  if S3_BYPASS & s4.valid & s4.wrote then
    e := s4.word;
  elsif d.tracked then
    e := d.tracker;
  else
    e := d.macro;
  end;

  -- blocked by an older request that waits or is on its way
  blocked := false;
  if d.op = HOST_WRITE | d.op = HOST_READ then
    blocked := d.listed;
    if stage_is_host(s4) then
      if (s4.outcome = BLOCKED | s4.outcome = CONFLICT) & s4.ticket < d.ticket then
        blocked := true;
      end;
    end;
  end;

  d.wrote := false;
  switch d.op
  case HOST_WRITE:
    if blocked then
      d.outcome := BLOCKED;
    elsif e.valid & e.line != d.line then
      d.outcome := CONFLICT;
    else
      d.outcome := ACCEPTED;
      d.wrote := true;
      d.word.valid := true;
      d.word.line := d.line;
      d.word.seq := d.seq;
    end;
  case HOST_READ:
    if blocked then
      d.outcome := BLOCKED;
    elsif e.valid & e.line = d.line then
      d.outcome := HIT;
      d.seq := e.seq;
    else
      d.outcome := MISS;
    end;
  case REPLAY_LOOKUP:
    if e.valid & e.line = d.line & e.seq = d.seq then
      d.outcome := CURRENT;
    else
      d.outcome := SUPERSEDED;
    end;
  case REPLAY_CLEAR:
    if e.valid & e.line = d.line & e.seq = d.seq then
      d.outcome := EFFECTIVE;
      d.wrote := true;
      empty_word(d.word);
    else
      d.outcome := NO_EFFECT;
    end;
  end;
  undefine d.macro;
  undefine d.tracker;
  undefine d.tracked;
  undefine d.listed;
end;

-- Checks against the reference values, at the decision edge.
procedure check(d : Stage);
var
  other : LineId;
begin
  other := 1 - d.line;
  switch d.outcome
  case ACCEPTED:
    if live[other].valid then
      error "write accepted over the live entry of another line";
    end;
  case CONFLICT:
    if !live[other].valid then
      error "write met a conflict that does not exist";
    end;
  case HIT:
    if !live[d.line].valid | live[d.line].seq != d.seq then
      error "read hit a record that is not the newest";
    end;
    if logged[d.seq] != d.value then
      error "read returns a log copy that is not the newest write";
    end;
  case MISS:
    if live[d.line].valid then
      error "read missed while the line has an unreplayed record";
    end;
    if home[d.line] != d.value then
      error "read returns a home copy that is not the newest write";
    end;
  case CURRENT:
    if !live[d.line].valid | live[d.line].seq != d.seq then
      error "replay lookup found current a record that is superseded";
    end;
  case SUPERSEDED:
    if live[d.line].valid & live[d.line].seq = d.seq then
      error "replay lookup skipped the newest record of its line";
    end;
  case EFFECTIVE:
    if !live[d.line].valid | live[d.line].seq != d.seq then
      error "replay clear erased a newer write";
    end;
  case NO_EFFECT:
    if live[d.line].valid & live[d.line].seq = d.seq then
      error "replay clear left a replayed record in the table";
    end;
  case BLOCKED:
  end;

  -- requests to one index are decided in the order they were taken
  switch d.outcome
  case ACCEPTED, HIT, MISS:
    if d.ticket != final_next then
      error "host requests to one index decided out of order";
    end;
    final_next := final_next + 1;
  else
  end;

  switch d.outcome
  case ACCEPTED:
    live[d.line] := d.word;
    logged[d.seq] := d.value;
  case EFFECTIVE:
    empty_word(live[d.line]);
  else
  end;
end;

-- ==================================================================
-- Walker bookkeeping
-- ==================================================================

function home_ready(s : SeqNum) : boolean;
begin
  if records[s].state != CURRENT_DATA then
    return false;
  end;
  for i : SeqNum do
    if i >= head & i < s then
      switch records[i].state
      case SKIPPED, WANT_CLEAR, CLEARING, DONE:
      else
        return false;
      end;
    end;
  end;
  return true;
end;

function first_in_state(st : WalkState; var s : SeqNum) : boolean;
begin
  for i : SeqNum do
    if i >= head & i < taken then
      if records[i].state = st then
        s := i;
        return true;
      end;
    end;
  end;
  return false;
end;

-- ==================================================================
-- Start
-- ==================================================================

startstate "reset done"
begin
  empty_stage(s0);
  empty_stage(s1);
  empty_stage(s2);
  empty_stage(s3);
  empty_stage(s4);
  empty_word(macro);
  for i : TrackerIx do
    undefine tracker[i];
    tracker[i].valid := false;
  end;
  for t : Ticket do
    listed[t] := false;
  end;
  ready := true;
  queue_count := 0;
  undefine queue;
  next_seq := 0;
  tickets := 0;
  writes := 0;
  for s : SeqNum do
    undefine records[s];
    records[s].kind := NO_RECORD;
    undefine logged[s];
  end;
  pushed := 0;
  committed := 0;
  taken := 0;
  head := 0;
  for l : LineId do
    empty_word(live[l]);
    home[l] := 0;
    newest[l] := 0;
  end;
  final_next := 0;
end;

-- ==================================================================
-- One clock edge
-- ==================================================================

-- foreground: 0 none or retry, 1 read A, 2 read B, 3 write A, 4 write B
-- walker at S1: 0 none, 1 replay lookup, 2 replay clear
-- walker event: 0 none, 1 header accepted, 2 take, 3 home write accepted
ruleset foreground : 0..4; walker : 0..2; event : 0..3 do
rule "edge"
  (foreground = 0
   | (!any_eligible() & ready & tickets < REQUESTS
      & (foreground - 1) % 2 < HOST_LINES & (foreground >= 3 | HOST_READS)
      & (foreground <= 2 | (writes < WRITES & next_seq <= SEQ_MAX))))
  & (walker = 0 | !s1.valid)
  & (walker != 1 | exists i : SeqNum do i >= head & i < taken & records[i].state = WANT_LOOKUP end)
  & (walker != 2 | exists i : SeqNum do i >= head & i < taken & records[i].state = WANT_CLEAR end)
  & (event != 1 | committed < pushed)
  & (event != 2 | (taken < committed & taken < head + WINDOW))
  & (event != 3 | exists i : SeqNum do i >= head & i < taken & home_ready(i) end)
==>
var
  d        : Stage;
  n3       : Stage;
  n2       : Stage;
  n0       : Stage;
  match    : boolean;
  matched  : Word;
  placed   : boolean;
  k        : QueueIx;
  s        : SeqNum;
  found    : boolean;
begin
  -- S3: decide the lookup, registered at this edge
  d := s3;
  if d.valid then
    decide(d);
    check(d);
  end;

  -- S2 to S3: macro read returns the word landed before this edge,
  -- and the tracker and blocked-list compares use this cycle's tables
  n3 := s2;
  if n3.valid then
    n3.macro := macro;
    match := false;
    for i : TrackerIx do
      if tracker[i].valid then
        -- age 0 is the newer entry
        if !match | tracker[i].age = 0 then
          matched := tracker[i].word;
          match := true;
        end;
      end;
    end;
    n3.tracked := match;
    if match then
      n3.tracker := matched;
    end;
    if n3.op = HOST_WRITE | n3.op = HOST_READ then
      n3.listed := exists t : Ticket do listed[t] & t < n3.ticket end;
    end;
  end;

  -- macro write and tracker ageing
  for i : TrackerIx do
    if tracker[i].valid then
      if tracker[i].age = 0 then
        macro := tracker[i].word;
        tracker[i].age := 1;
      else
        undefine tracker[i];
        tracker[i].valid := false;
      end;
    end;
  end;
  if d.valid & d.wrote then
    placed := false;
    for i : TrackerIx do
      if !placed & !tracker[i].valid then
        tracker[i].valid := true;
        tracker[i].word := d.word;
        tracker[i].age := 0;
        placed := true;
      end;
    end;
    if !placed then
      error "tracker needs a fifth entry";
    end;
  end;

  -- blocked list in the slice
  if stage_is_host(d) then
    if d.outcome = BLOCKED | d.outcome = CONFLICT then
      if !d.retry & LIST_AT_DECISION then
        listed[d.ticket] := true;
      end;
    else
      listed[d.ticket] := false;
    end;
  end;
  if stage_is_host(s4) & !LIST_AT_DECISION then
    if (s4.outcome = BLOCKED | s4.outcome = CONFLICT) & !s4.retry then
      listed[s4.ticket] := true;
    end;
  end;

  -- S4 reaches the intake and the walker
  if s4.valid then
    switch s4.op
    case HOST_WRITE, HOST_READ:
      if s4.op = HOST_WRITE then
        if s4.seq != pushed then
          error "walk queue push out of record order";
        end;
        if s4.outcome = ACCEPTED then
          records[s4.seq].kind := LINE_RECORD;
          records[s4.seq].line := s4.line;
          records[s4.seq].value := s4.value;
        else
          records[s4.seq].kind := NOOP_RECORD;
        end;
        records[s4.seq].state := QUEUED;
        pushed := pushed + 1;
      end;
      if s4.outcome = BLOCKED | s4.outcome = CONFLICT then
        if s4.retry then
          k := queue_position(s4.ticket);
          queue[k].reason := s4.outcome;
          queue[k].cleared := false;
          queue[k].inflight := false;
        else
          if queue_count = QUEUE_SIZE then
            error "conflict queue overflow";
          end;
          queue[queue_count].ticket := s4.ticket;
          queue[queue_count].write := (s4.op = HOST_WRITE);
          queue[queue_count].line := s4.line;
          queue[queue_count].value := s4.value;
          queue[queue_count].reason := s4.outcome;
          queue[queue_count].cleared := false;
          queue[queue_count].inflight := false;
          queue_count := queue_count + 1;
        end;
      elsif s4.retry then
        k := queue_position(s4.ticket);
        for i : QueueIx do
          if i >= k & i + 1 < queue_count then
            queue[i] := queue[i + 1];
          end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
      end;
    case REPLAY_LOOKUP:
      if records[s4.seq].state != LOOKING then
        error "lookup result for a record that is not looking";
      end;
      records[s4.seq].state := (s4.outcome = CURRENT ? CURRENT_DATA : SKIPPED);
    case REPLAY_CLEAR:
      if records[s4.seq].state != CLEARING then
        error "clear result for a record that is not clearing";
      end;
      records[s4.seq].state := DONE;
      if s4.outcome = EFFECTIVE then
        for i : QueueIx do
          if i < queue_count then
            queue[i].cleared := true;
          end;
        end;
      end;
    end;
  end;

  -- S1 to S2, with the walker in a cycle that S1 leaves free
  n2 := s1;
  if !n2.valid & walker != 0 then
    if walker = 1 then
      found := first_in_state(WANT_LOOKUP, s);
      records[s].state := LOOKING;
      n2.op := REPLAY_LOOKUP;
    else
      found := first_in_state(WANT_CLEAR, s);
      records[s].state := CLEARING;
      n2.op := REPLAY_CLEAR;
    end;
    n2.valid := true;
    n2.seq := s;
    n2.line := records[s].line;
    n2.retry := false;
  end;

  -- intake: the oldest eligible retry goes ahead of a new request
  empty_stage(n0);
  if any_eligible() then
    found := false;
    for i : QueueIx do
      if !found & eligible(i) then
        k := i;
        found := true;
      end;
    end;
    queue[k].inflight := true;
    n0.valid := true;
    n0.op := (queue[k].write ? HOST_WRITE : HOST_READ);
    n0.line := queue[k].line;
    n0.value := queue[k].value;
    n0.ticket := queue[k].ticket;
    n0.retry := true;
  elsif foreground != 0 then
    n0.valid := true;
    n0.op := (foreground >= 3 ? HOST_WRITE : HOST_READ);
    n0.line := (foreground - 1) % 2;
    n0.ticket := tickets;
    n0.retry := false;
    tickets := tickets + 1;
    if n0.op = HOST_WRITE then
      writes := writes + 1;
      newest[n0.line] := writes;
      n0.value := writes;
    else
      n0.value := newest[n0.line];
    end;
  end;
  if n0.valid & n0.op = HOST_WRITE then
    if next_seq > SEQ_MAX then
      error "sequence bound of the model reached";
    end;
    n0.seq := next_seq;
    next_seq := next_seq + 1;
  end;

  -- walker event
  switch event
  case 1:
    committed := committed + 1;
  case 2:
    if records[taken].kind = NOOP_RECORD then
      records[taken].state := DONE;
    else
      records[taken].state := WANT_LOOKUP;
    end;
    taken := taken + 1;
  case 3:
    found := false;
    for i : SeqNum do
      if !found & i >= head & i < taken then
        if home_ready(i) then
          found := true;
          s := i;
        end;
      end;
    end;
    home[records[s].line] := records[s].value;
    records[s].state := WANT_CLEAR;
  else
  end;

  -- retire in log order
  if head < taken then
    switch records[head].state
    case SKIPPED, DONE:
      undefine records[head];
      records[head].kind := NO_RECORD;
      head := head + 1;
    else
    end;
  end;

  -- registers
  s4 := d;
  if !s4.valid then
    empty_stage(s4);
  end;
  s3 := n3;
  s2 := n2;
  s1 := s0;
  s0 := n0;
  ready := queue_count < QUEUE_STOP;
end;
end;

-- ==================================================================
-- Properties
-- ==================================================================

-- from every state the slice can drain: every request is decided,
-- nothing waits and the walk reaches the tail
liveness "slice drains"
  !PROGRESS | (queue_count = 0 & !s0.valid & !s1.valid & !s2.valid & !s3.valid & !s4.valid
  & head = pushed & pushed = next_seq);

cover "clear one cycle behind a write to its line"
  s3.valid & s3.op = REPLAY_CLEAR & s4.valid & s4.op = HOST_WRITE
  & s4.outcome = ACCEPTED & s4.line = s3.line;

cover "tracker holds two writes"
  tracker[0].valid & tracker[1].valid;

cover "retry in the pipeline"
  (s2.valid & s2.retry) | (s3.valid & s3.retry);

-- reachable only with one request more than the queue holds
cover "conflict queue full"
  queue_count = QUEUE_SIZE | REQUESTS <= QUEUE_SIZE;
