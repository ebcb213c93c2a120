-- ------------------------------------------------------------------
-- lre_messages.m: replay, recovery and ordering message model
-- ------------------------------------------------------------------

-- ==================================================================
-- Sizes and rule switches
-- ==================================================================

const
  LOG_SIZE       : 2;
  SEQ_SPACE      : 8;   -- three-bit sequence numbers
  LOG_HEAD       : 5;
  WRITES         : 4;
  FAILURES       : 3;
  MEDIA_ERRORS   : 1;
  WINDOW         : 2;
  STREAM_DEPTH   : 4;
  QUEUE_DEPTH    : 3;
  WALKER_DEPTH   : 2;
  RETURN_SLOTS   : 3;
  LAPS           : 1;

  -- the drain proof is slow at six writes, so the longest run omits it
  PROGRESS       : true;

  -- Every switch is true in the specified design. make model also
  -- builds copies with one switch false, and each must fail.
  RENUMBER_AT_RECOVERY : true;
  CHECKPOINT_WAITS     : true;
  NOOP_ON_CONFLICT     : true;
  LIMIT_FOLLOWS_HEAD   : true;
  MODULAR_SUPERSEDING  : true;

-- ==================================================================
-- Types
-- ==================================================================

type
  LineId   : 0..1;
  SeqNum   : 0..SEQ_SPACE-1;
  SeqSpan  : 0..SEQ_SPACE-1;
  SlotId   : 0..LOG_SIZE-1;
  WriteId  : 0..WRITES;
  StreamIx : 0..STREAM_DEPTH-1;
  QueueIx  : 0..QUEUE_DEPTH-1;
  WalkIx   : 0..WALKER_DEPTH-1;
  ReturnIx : 0..RETURN_SLOTS-1;

  Marker : enum { MARK_NONE, MARK_RECORD, MARK_NOOP };

  Header : record
    marker    : Marker;
    line      : LineId;
    seq       : SeqNum;
    crc       : WriteId;
    bad       : boolean;
    discarded : boolean;
  end;

  LogSlot : record
    header : Header;
    data   : WriteId;
  end;

  Checkpoint : record
    valid : boolean;
    saved : SeqNum;
  end;

  TableEntry : record
    valid : boolean;
    line  : LineId;
    seq   : SeqNum;
  end;

  -- media commands
  CommandKind : enum { LOG_DATA, LOG_HEADER, LOG_NOOP, READ_LOG, READ_HOME,
                       READ_RECORD, HOME_WRITE, CHECKPOINT_WRITE };

  Command : record
    kind   : CommandKind;
    seq    : SeqNum;
    line   : LineId;
    value  : WriteId;
    expect : WriteId;
  end;

  Stream : record
    count : 0..STREAM_DEPTH;
    entry : array [StreamIx] of Command;
  end;

  -- media returns, in any order
  MediaReturn : record
    valid  : boolean;
    host   : boolean;
    value  : WriteId;
    expect : WriteId;
    seq    : SeqNum;
    header : Header;
  end;

  -- conflict queue
  WaitReason : enum { CONFLICT, BLOCKED };

  Waiting : record
    write   : boolean;
    line    : LineId;
    value   : WriteId;
    reason  : WaitReason;
    cleared : boolean;
  end;

  -- walker requests to the slice
  WalkerOp : enum { REPLAY_LOOKUP, REPLAY_CLEAR };

  WalkerMessage : record
    op  : WalkerOp;
    seq : SeqNum;
  end;

  DescriptorKind : enum { DESC_RECORD, DESC_NOOP, DESC_HOLE };

  Descriptor : record
    kind : DescriptorKind;
    line : LineId;
  end;

  RecordState : enum { NOT_TAKEN, NOOP_DONE, LOOKING, SKIPPED, READING,
                       LOADED, HOME_SENT, CLEARING, CLEARED };

  WalkRecord : record
    state : RecordState;
    value : WriteId;
  end;

  Mode : enum { RECOVERING, CHECKPOINTING, OPEN };

  CheckpointState : enum { CP_IDLE, CP_WAIT, CP_SENT };

-- ==================================================================
-- State
-- ==================================================================

var
  -- media contents
  home        : array [LineId] of WriteId;
  log         : array [SlotId] of LogSlot;
  checkpoint  : Checkpoint;

  -- media port
  host_stream   : Stream;
  replay_stream : Stream;
  returns       : array [ReturnIx] of MediaReturn;

  -- engine
  mode        : Mode;
  entry       : TableEntry;
  queue_count : 0..QUEUE_DEPTH;
  queue       : array [QueueIx] of Waiting;
  walker_count : 0..WALKER_DEPTH;
  walker_fifo  : array [WalkIx] of WalkerMessage;
  descriptor  : array [SlotId] of Descriptor;
  walk        : array [SlotId] of WalkRecord;
  tail        : SeqNum;
  head        : SeqNum;
  taken       : SeqNum;
  committed   : SeqNum;
  saved_head  : SeqNum;
  superseding : SeqNum;
  cp_state    : CheckpointState;
  cp_head     : SeqNum;
  cp_wait     : SeqNum;
  recover_pos : SeqNum;
  recover_end : SeqNum;
  reads_out   : 0..1;

  -- run bounds
  writes_taken : 0..WRITES;
  failures     : 0..FAILURES;
  media_errors : 0..MEDIA_ERRORS;

  -- reference values for the checks
  newest      : array [LineId] of WriteId;
  durable     : array [LineId] of WriteId;
  epoch_error : boolean;
  laps        : 0..LAPS;

-- ==================================================================
-- Helpers
-- ==================================================================

function slot_of(s : SeqNum) : SlotId;
begin
  return s % LOG_SIZE;
end;

-- sequence arithmetic modulo the number space
function seq_plus(s : SeqNum; k : 0..SEQ_SPACE) : SeqNum;
begin
  return (s + k) % SEQ_SPACE;
end;

function seq_ahead(older : SeqNum; newer : SeqNum) : SeqSpan;
begin
  return (newer + SEQ_SPACE - older) % SEQ_SPACE;
end;

-- b - a taken as a signed number is positive
function seq_newer(b : SeqNum; a : SeqNum) : boolean;
begin
  return seq_ahead(a, b) > 0 & seq_ahead(a, b) < SEQ_SPACE / 2;
end;

procedure push(var st : Stream; c : Command);
begin
  if st.count = STREAM_DEPTH then
    error "command stream overflow";
  end;
  st.entry[st.count] := c;
  st.count := st.count + 1;
end;

procedure pop(var st : Stream);
begin
  for i : StreamIx do
    if i + 1 < st.count then
      st.entry[i] := st.entry[i + 1];
    end;
  end;
  st.count := st.count - 1;
  undefine st.entry[st.count];
end;

procedure add_return(r : MediaReturn);
var
  done : boolean;
begin
  done := false;
  for i : ReturnIx do
    if !done & !returns[i].valid then
      returns[i] := r;
      done := true;
    end;
  end;
  if !done then
    error "return slots overflow";
  end;
end;

procedure send_walker(op : WalkerOp; s : SeqNum);
begin
  if walker_count = WALKER_DEPTH then
    error "walker channel overflow";
  end;
  walker_fifo[walker_count].op := op;
  walker_fifo[walker_count].seq := s;
  walker_count := walker_count + 1;
end;

procedure pop_walker();
begin
  for i : WalkIx do
    if i + 1 < walker_count then
      walker_fifo[i] := walker_fifo[i + 1];
    end;
  end;
  walker_count := walker_count - 1;
  undefine walker_fifo[walker_count];
end;

-- laps counts the times the saved head has come round to its first
-- value again, for the covers only
procedure save_head(s : SeqNum);
begin
  if checkpoint.valid & laps < LAPS then
    if seq_ahead((LOG_HEAD + LOG_SIZE) % SEQ_SPACE, checkpoint.saved)
       + seq_ahead(checkpoint.saved, s) >= SEQ_SPACE then
      laps := laps + 1;
    end;
  end;
  checkpoint.valid := true;
  checkpoint.saved := s;
  saved_head := s;
end;

procedure clear_header(var h : Header);
begin
  undefine h;
  h.marker := MARK_NONE;
  h.bad := false;
  h.discarded := false;
end;

-- A request is eligible once its index saw an effective clear, or
-- when it was only blocked and no older request waits on the index.
-- The model has one index, so any older waiting request counts.
function eligible(k : QueueIx) : boolean;
begin
  if k >= queue_count then
    return false;
  end;
  if queue[k].cleared then
    return true;
  end;
  return queue[k].reason = BLOCKED & k = 0;
end;

function any_eligible() : boolean;
begin
  return exists k : QueueIx do eligible(k) end;
end;

function queue_holds_write() : boolean;
begin
  return exists k : QueueIx do k < queue_count & queue[k].write end;
end;

function log_room() : boolean;
begin
  return seq_ahead(saved_head, tail) < LOG_SIZE;
end;

procedure remove_waiting(k : QueueIx);
begin
  for i : QueueIx do
    if i >= k & i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure enqueue(write : boolean; line : LineId; value : WriteId; reason : WaitReason);
begin
  if queue_count = QUEUE_DEPTH then
    error "conflict queue overflow";
  end;
  queue[queue_count].write := write;
  queue[queue_count].line := line;
  queue[queue_count].value := value;
  queue[queue_count].reason := reason;
  queue[queue_count].cleared := false;
  queue_count := queue_count + 1;
end;

-- ==================================================================
-- Slice decisions
-- ==================================================================

-- Host write decision. position is the queue entry of a retry, or
-- queue_count for a new request.
procedure decide_write(line : LineId; value : WriteId; position : 0..QUEUE_DEPTH);
var
  s       : SeqNum;
  blocked : boolean;
  c       : Command;
begin
  s := tail;
  tail := seq_plus(tail, 1);
  blocked := position > 0;

  if blocked | (entry.valid & entry.line != line) then
    -- no-op record keeps the log and the walk queue without a hole
    if NOOP_ON_CONFLICT then
      undefine c;
      c.kind := LOG_NOOP;
      c.seq := s;
      push(host_stream, c);
      descriptor[slot_of(s)].kind := DESC_NOOP;
      undefine descriptor[slot_of(s)].line;
    else
      descriptor[slot_of(s)].kind := DESC_HOLE;
      undefine descriptor[slot_of(s)].line;
    end;
    if position = queue_count then
      enqueue(true, line, value, (blocked ? BLOCKED : CONFLICT));
    else
      queue[position].reason := (blocked ? BLOCKED : CONFLICT);
      queue[position].cleared := false;
    end;
  else
    entry.valid := true;
    entry.line := line;
    entry.seq := s;
    undefine c;
    c.kind := LOG_DATA;
    c.seq := s;
    c.value := value;
    push(host_stream, c);
    c.kind := LOG_HEADER;
    c.line := line;
    push(host_stream, c);
    descriptor[slot_of(s)].kind := DESC_RECORD;
    descriptor[slot_of(s)].line := line;
    if position < queue_count then
      remove_waiting(position);
    end;
  end;
end;

procedure decide_read(line : LineId; expect : WriteId; position : 0..QUEUE_DEPTH);
var
  c : Command;
begin
  if position > 0 then
    if position = queue_count then
      enqueue(false, line, expect, BLOCKED);
    else
      queue[position].cleared := false;
    end;
    return;
  end;
  undefine c;
  c.expect := expect;
  if entry.valid & entry.line = line then
    c.kind := READ_LOG;
    c.seq := entry.seq;
  else
    c.kind := READ_HOME;
    c.line := line;
  end;
  push(host_stream, c);
  if position < queue_count then
    remove_waiting(position);
  end;
end;

-- ==================================================================
-- Start
-- ==================================================================

startstate "power on"
begin
  for l : LineId do
    home[l] := 0;
    newest[l] := 0;
    durable[l] := 0;
  end;
  for i : SlotId do
    clear_header(log[i].header);
    log[i].data := 0;
    undefine descriptor[i];
    walk[i].state := NOT_TAKEN;
    undefine walk[i].value;
  end;
  checkpoint.valid := false;
  undefine checkpoint.saved;
  host_stream.count := 0;
  undefine host_stream.entry;
  replay_stream.count := 0;
  undefine replay_stream.entry;
  for i : ReturnIx do
    undefine returns[i];
    returns[i].valid := false;
  end;
  entry.valid := false;
  undefine entry.line;
  undefine entry.seq;
  queue_count := 0;
  undefine queue;
  walker_count := 0;
  undefine walker_fifo;
  tail := 0;
  head := 0;
  taken := 0;
  committed := 0;
  saved_head := 0;
  undefine superseding;
  cp_state := CP_IDLE;
  undefine cp_head;
  undefine cp_wait;
  reads_out := 0;
  writes_taken := 0;
  failures := 0;
  media_errors := 0;
  epoch_error := false;
  laps := 0;

  -- CTRL.START on a fresh log, a few records below the wrap
  mode := RECOVERING;
  recover_pos := LOG_HEAD;
  undefine recover_end;
end;

-- ==================================================================
-- Foreground
-- ==================================================================

ruleset line : LineId do

  rule "host write"
    mode = OPEN & writes_taken < WRITES & log_room() & !any_eligible()
    & host_stream.count + 2 <= STREAM_DEPTH & queue_count < QUEUE_DEPTH
  ==>
  begin
    writes_taken := writes_taken + 1;
    newest[line] := writes_taken;
    decide_write(line, writes_taken, queue_count);
  end;

  rule "host read"
    mode = OPEN & reads_out = 0 & !any_eligible()
    & host_stream.count + 2 <= STREAM_DEPTH & queue_count < QUEUE_DEPTH
  ==>
  begin
    reads_out := 1;
    decide_read(line, newest[line], queue_count);
  end;

end;

-- oldest eligible request first
rule "retry"
  mode = OPEN & any_eligible() & log_room() & host_stream.count + 2 <= STREAM_DEPTH
==>
var
  k : QueueIx;
  found : boolean;
begin
  found := false;
  for i : QueueIx do
    if !found & eligible(i) then
      k := i;
      found := true;
    end;
  end;
  if queue[k].write then
    decide_write(queue[k].line, queue[k].value, k);
  else
    decide_read(queue[k].line, queue[k].value, k);
  end;
end;

-- ==================================================================
-- Walker, normal operation
-- ==================================================================

-- take the oldest committed descriptor; the pace is free
rule "walker take"
  mode = OPEN & seq_newer(committed, taken) & seq_ahead(head, taken) < WINDOW
  & walker_count < WALKER_DEPTH
==>
var
  n : SlotId;
begin
  n := slot_of(taken);
  switch descriptor[n].kind
  case DESC_NOOP:
    walk[n].state := NOOP_DONE;
  case DESC_RECORD:
    walk[n].state := LOOKING;
    send_walker(REPLAY_LOOKUP, taken);
  else
    error "walker took a descriptor that is not committed";
  end;
  taken := seq_plus(taken, 1);
end;

rule "slice decides walker request"
  mode = OPEN & walker_count > 0
==>
var
  m : WalkerMessage;
  n : SlotId;
  c : Command;
begin
  m := walker_fifo[0];
  pop_walker();
  n := slot_of(m.seq);
  switch m.op
  case REPLAY_LOOKUP:
    if walk[n].state != LOOKING then
      error "lookup result for a record that is not looking";
    end;
    if entry.valid & entry.line = descriptor[n].line & entry.seq = m.seq then
      walk[n].state := READING;
      undefine c;
      c.kind := READ_RECORD;
      c.seq := m.seq;
      push(replay_stream, c);
    else
      -- an unreplayed record's line keeps its entry until its clear
      if !entry.valid | entry.line != descriptor[n].line then
        error "replay lookup found the entry of another line";
      end;
      if !seq_newer(entry.seq, m.seq) then
        error "replay lookup found an entry older than its record";
      end;
      walk[n].state := SKIPPED;
      if MODULAR_SUPERSEDING then
        if seq_newer(entry.seq, superseding) then
          superseding := entry.seq;
        end;
      elsif entry.seq > superseding then
        -- plain compare, wrong once the numbers wrap
        superseding := entry.seq;
      end;
    end;
  case REPLAY_CLEAR:
    if walk[n].state != CLEARING then
      error "clear result for a record that is not clearing";
    end;
    if entry.valid & entry.line = descriptor[n].line & entry.seq = m.seq then
      entry.valid := false;
      undefine entry.line;
      undefine entry.seq;
      for k : QueueIx do
        if k < queue_count then
          queue[k].cleared := true;
        end;
      end;
    end;
    walk[n].state := CLEARED;
  end;
end;

-- home writes are issued in log order
function home_next(var s : SeqNum) : boolean;
begin
  for i : 0..WINDOW-1 do
    if i < seq_ahead(head, taken) then
      switch walk[slot_of(seq_plus(head, i))].state
      case NOOP_DONE, SKIPPED, HOME_SENT, CLEARING, CLEARED:
      case LOADED:
        s := seq_plus(head, i);
        return true;
      else
        return false;
      end;
    end;
  end;
  return false;
end;

rule "walker home write"
  mode = OPEN & seq_newer(taken, head)
==>
var
  s : SeqNum;
  c : Command;
begin
  if home_next(s) then
    undefine c;
    c.kind := HOME_WRITE;
    c.seq := s;
    c.line := descriptor[slot_of(s)].line;
    c.value := walk[slot_of(s)].value;
    push(replay_stream, c);
    walk[slot_of(s)].state := HOME_SENT;
  end;
end;

rule "walker retire"
  mode = OPEN & seq_newer(taken, head)
  & (walk[slot_of(head)].state = NOOP_DONE | walk[slot_of(head)].state = SKIPPED
     | walk[slot_of(head)].state = CLEARED)
==>
begin
  walk[slot_of(head)].state := NOT_TAKEN;
  undefine walk[slot_of(head)].value;
  undefine descriptor[slot_of(head)];
  head := seq_plus(head, 1);
end;

-- Either trigger of the checkpoint may come at any time. The limit is
-- the superseding number as it stands. A number older than the head is
-- then set to the number before the head, since a number left behind by
-- more than half the number space reads as newer than every header and
-- a later wait would never end. A lookup that raises the number is a
-- rule of its own, before or after this one.
rule "walker checkpoint"
  mode = OPEN & cp_state = CP_IDLE & seq_newer(head, saved_head)
==>
begin
  cp_state := CP_WAIT;
  cp_head := head;
  cp_wait := superseding;
  if LIMIT_FOLLOWS_HEAD & seq_ahead(head, superseding) >= SEQ_SPACE / 2 then
    superseding := seq_plus(head, SEQ_SPACE - 1);
  end;
end;

rule "walker checkpoint issue"
  mode = OPEN & cp_state = CP_WAIT
  & (!CHECKPOINT_WAITS | seq_newer(committed, cp_wait))
==>
var
  c : Command;
begin
  undefine c;
  c.kind := CHECKPOINT_WRITE;
  c.seq := cp_head;
  push(replay_stream, c);
  cp_state := CP_SENT;
  undefine cp_wait;
end;

-- ==================================================================
-- Media port
-- ==================================================================

-- Commands to one line execute in acceptance order and an accepted
-- write is persistent, so each command takes effect at its handshake.
procedure accept(c : Command);
var
  r : MediaReturn;
  n : SlotId;
begin
  undefine r;
  r.valid := true;
  switch c.kind
  case LOG_DATA:
    log[slot_of(c.seq)].data := c.value;
  case LOG_HEADER, LOG_NOOP:
    if c.seq != committed then
      if descriptor[slot_of(committed)].kind != DESC_HOLE then
        error "log headers accepted out of record order";
      end;
    end;
    n := slot_of(c.seq);
    log[n].header.marker := (c.kind = LOG_HEADER ? MARK_RECORD : MARK_NOOP);
    log[n].header.seq := c.seq;
    log[n].header.bad := false;
    log[n].header.discarded := false;
    if c.kind = LOG_HEADER then
      log[n].header.line := c.line;
      log[n].header.crc := c.value;
      durable[c.line] := c.value;
    else
      undefine log[n].header.line;
      undefine log[n].header.crc;
    end;
    if c.seq = committed then
      committed := seq_plus(c.seq, 1);
    end;
  case READ_LOG:
    r.host := true;
    r.value := log[slot_of(c.seq)].data;
    r.expect := c.expect;
    add_return(r);
  case READ_HOME:
    r.host := true;
    r.value := home[c.line];
    r.expect := c.expect;
    add_return(r);
  case READ_RECORD:
    r.host := false;
    r.seq := c.seq;
    r.header := log[slot_of(c.seq)].header;
    r.value := log[slot_of(c.seq)].data;
    add_return(r);
  case HOME_WRITE:
    home[c.line] := c.value;
    n := slot_of(c.seq);
    if walk[n].state != HOME_SENT then
      error "home write accepted for a record that did not send one";
    end;
    walk[n].state := CLEARING;
    send_walker(REPLAY_CLEAR, c.seq);
  case CHECKPOINT_WRITE:
    if cp_state != CP_SENT then
      error "checkpoint accepted while none was sent";
    end;
    save_head(c.seq);
    cp_state := CP_IDLE;
    undefine cp_head;
  end;
end;

rule "media accepts host command"
  mode = OPEN & host_stream.count > 0
==>
begin
  accept(host_stream.entry[0]);
  pop(host_stream);
end;

rule "media accepts replay command"
  mode = OPEN & replay_stream.count > 0 & walker_count < WALKER_DEPTH
==>
begin
  accept(replay_stream.entry[0]);
  pop(replay_stream);
end;

ruleset i : ReturnIx do
  rule "media return"
    returns[i].valid
  ==>
  var
    r : MediaReturn;
    n : SlotId;
  begin
    r := returns[i];
    undefine returns[i];
    returns[i].valid := false;
    if r.host then
      if reads_out = 0 then
        error "host read data with no read outstanding";
      end;
      if r.value != r.expect then
        error "host read did not return the newest written value";
      end;
      reads_out := 0;
    else
      n := slot_of(r.seq);
      if walk[n].state != READING then
        error "log read data for a record that is not reading";
      end;
      if r.header.marker != MARK_RECORD | r.header.bad | r.header.seq != r.seq
         | r.header.line != descriptor[n].line | r.header.crc != r.value then
        error "normal walk read a record that fails its checks";
      end;
      walk[n].state := LOADED;
      walk[n].value := r.value;
    end;
  end;
end;

-- ==================================================================
-- Power failure and recovery
-- ==================================================================

-- Volatile state is lost. An uncorrectable error may appear in one
-- log header at the same time, which ends a later recovery there.
ruleset bad_slot : 0..LOG_SIZE do
  rule "power failure"
    failures < FAILURES & (bad_slot = LOG_SIZE | media_errors < MEDIA_ERRORS)
  ==>
  begin
    failures := failures + 1;
    if bad_slot < LOG_SIZE then
      media_errors := media_errors + 1;
      if log[bad_slot].header.marker != MARK_NONE then
        log[bad_slot].header.bad := true;
        if !checkpoint.valid
           | seq_ahead(checkpoint.saved, log[bad_slot].header.seq) < LOG_SIZE then
          epoch_error := true;
        end;
      end;
    end;

    host_stream.count := 0;
    undefine host_stream.entry;
    replay_stream.count := 0;
    undefine replay_stream.entry;
    for i : ReturnIx do
      undefine returns[i];
      returns[i].valid := false;
    end;
    entry.valid := false;
    undefine entry.line;
    undefine entry.seq;
    queue_count := 0;
    undefine queue;
    walker_count := 0;
    undefine walker_fifo;
    for i : SlotId do
      undefine descriptor[i];
      walk[i].state := NOT_TAKEN;
      undefine walk[i].value;
    end;
    undefine superseding;
    cp_state := CP_IDLE;
    undefine cp_head;
    undefine cp_wait;
    reads_out := 0;
    undefine tail;
    undefine head;
    undefine taken;
    undefine committed;
    undefine saved_head;

    mode := RECOVERING;
    if checkpoint.valid then
      recover_pos := checkpoint.saved;
    else
      recover_pos := LOG_HEAD;
    end;
    undefine recover_end;
  end;
end;

rule "recovery step"
  mode = RECOVERING
==>
var
  h : Header;
  d : WriteId;
begin
  h := log[slot_of(recover_pos)].header;
  d := log[slot_of(recover_pos)].data;
  if h.marker != MARK_NONE & !h.bad & h.seq = recover_pos
     & (h.marker = MARK_NOOP | h.crc = d) then
    if h.discarded then
      error "recovery took a record that an earlier recovery discarded";
    end;
    if h.marker = MARK_RECORD then
      home[h.line] := d;
    end;
    recover_pos := seq_plus(recover_pos, 1);
  else
    recover_end := recover_pos;
    mode := CHECKPOINTING;
  end;
end;

-- the new tail makes every record left on the media stale
rule "recovery checkpoint accepted"
  mode = CHECKPOINTING
==>
var
  t : SeqNum;
begin
  if RENUMBER_AT_RECOVERY then
    t := seq_plus(recover_end, LOG_SIZE);
  else
    t := recover_end;
  end;
  save_head(t);
  for i : SlotId do
    if log[i].header.marker != MARK_NONE then
      log[i].header.discarded := true;
    end;
  end;
  tail := t;
  head := t;
  taken := t;
  committed := t;
  superseding := seq_plus(t, SEQ_SPACE - 1);

  if !epoch_error then
    for l : LineId do
      if home[l] != durable[l] then
        error "a write whose log write was accepted is lost after recovery";
      end;
    end;
  end;
  for l : LineId do
    newest[l] := home[l];
    durable[l] := home[l];
  end;
  epoch_error := false;
  recover_pos := 0;
  undefine recover_end;
  mode := OPEN;
end;

-- ==================================================================
-- Properties
-- ==================================================================

-- pointers in order within the log's window from the saved head
invariant "walker window"
  mode != OPEN
  | (seq_ahead(saved_head, head) <= seq_ahead(saved_head, taken)
     & seq_ahead(saved_head, taken) <= seq_ahead(saved_head, committed)
     & seq_ahead(saved_head, committed) <= seq_ahead(saved_head, tail)
     & seq_ahead(saved_head, tail) <= LOG_SIZE
     & seq_ahead(head, taken) <= WINDOW);

-- from every state the engine can drain: no write waits for ever and
-- the walk reaches the tail
liveness "host writes progress"
  !PROGRESS | (mode = OPEN & queue_count = 0 & head = tail);

cover "a write and a read wait together"
  mode = OPEN & queue_count = 2 & queue[0].write & !queue[1].write;

cover "a record is skipped as superseded"
  mode = OPEN & exists i : SlotId do walk[i].state = SKIPPED end;

cover "a host read goes to the log"
  mode = OPEN & exists i : StreamIx do i < host_stream.count & host_stream.entry[i].kind = READ_LOG end;

cover "a waiting write saw its clear"
  mode = OPEN & queue_count > 0 & queue[0].write & queue[0].cleared;

-- wrap of the sequence numbers
cover "records live on both sides of the wrap"
  mode = OPEN & tail < saved_head;

-- a run without power failures has no recovery to cover
cover "a recovery walk takes a record across the wrap"
  FAILURES = 0
  | mode = RECOVERING & checkpoint.valid & recover_pos < checkpoint.saved;

cover "the saved head has gone LAPS times round the numbers"
  laps = LAPS;
