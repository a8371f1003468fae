-- SIZES

const
  DEPTH: 2;             -- record FIFO entries
  NUM_EVENTS: 3;        -- at most MAX_RECORDS
  MAX_RECORDS: 3;       -- one past DEPTH, so that an event can stream
  WAKE_EDGES: 4;        -- core root edges by which the gate must pass an edge
  MARKER_SIZE: 1;       -- events a marker covers at most (65,535 in the block)

  -- Cleared by the model-bad target only: the close decision then counts
  -- free entries from the pointers alone.
  COUNT_IN_FLIGHT: true;

  -- Cleared by the model-bad target only: an event's records may then follow
  -- any marker of a run, not only its last.
  AFTER_LAST_MARKER: true;

  -- Cleared by the run-order models, which take a fourth event instead, so
  -- that a run of two lost events can have a later event behind it.
  DOMAIN_RESETS: true;

type
  ptr_t: 0..2*DEPTH-1;
  event_t: 0..NUM_EVENTS;
  amount_t: 0..MAX_RECORDS;
  run_t: 0..NUM_EVENTS;
  free_t: -MAX_RECORDS-1..DEPTH;
  wait_t: 0..WAKE_EDGES;

  kind_t: enum {CHANNEL, MARKER};
  hit_t: enum {NO_HIT, OPENS, CLOSES};

  entry_t: record
    kind: kind_t;
    number: event_t;    -- first number of a marker
    index: amount_t;
    count: amount_t;
    cut: boolean;
  end;

var

-- INPUTS

  stop_req: boolean;
  acq_reset_bit: boolean;       -- APB register bits
  core_reset_bit: boolean;

-- ACQ REGISTERS

  next_event: event_t;
  window_open: boolean;
  window_number: event_t;
  window_to_marker: boolean;

  issue_active: boolean;        -- records of a closed event still to issue
  issue_stream: boolean;
  issue_number: event_t;
  issue_index: amount_t;
  issue_count: amount_t;
  issue_cut: boolean;

  stage_valid: boolean;         -- write stage, one entry
  stage: entry_t;

  marker_valid: boolean;
  marker_first: event_t;
  marker_count: run_t;

  stop_ack: boolean;

  wptr: ptr_t;
  rptr_sync1: ptr_t;
  rptr_sync2: ptr_t;

  acq_reset_sync1: boolean;     -- reset by rst_n only
  acq_reset_sync2: boolean;
  acq_hold: boolean;
  acq_reset: boolean;

  fifo: array [0..DEPTH-1] of entry_t;

-- CORE REGISTERS

  rptr: ptr_t;
  wptr_sync1: ptr_t;            -- ungated root
  wptr_sync2: ptr_t;
  gate_closed: boolean;

  core_reset_sync1: boolean;
  core_reset_sync2: boolean;
  core_hold: boolean;
  core_reset: boolean;

-- OBSERVER

  read_last: event_t;           -- last number taken by the core
  read_expect: amount_t;        -- next record index of a partly read event
  read_resync: boolean;         -- core reset seen, indices unknown until a start
  wait_edges: wait_t;

  stops_left: boolean;
  acq_resets_left: boolean;
  core_resets_left: boolean;

-- POINTER ARITHMETIC

function distance(from: ptr_t; upto: ptr_t): 0..2*DEPTH-1;
begin
  return (upto + 2*DEPTH - from) % (2*DEPTH);
end;

function in_flight(): 0..MAX_RECORDS+1;
var
  total: 0..MAX_RECORDS+1;
begin
  total := 0;
  if stage_valid then
    total := total + 1;
  end;
  if issue_active & !issue_stream then
    total := total + issue_count - issue_index;
  end;
  return total;
end;

function acq_free(): free_t;
begin
  if COUNT_IN_FLIGHT then
    return DEPTH - distance(rptr_sync2, wptr) - in_flight();
  end;
  return DEPTH - distance(rptr_sync2, wptr);
end;

function traffic_follows(): boolean;
begin
  return next_event < NUM_EVENTS;
end;

-- ACQ CLOCK EDGE

procedure clear_issue();
begin
  issue_active := false;
  issue_stream := false;
  undefine issue_number;
  undefine issue_index;
  undefine issue_count;
  undefine issue_cut;
end;

procedure clear_window();
begin
  window_open := false;
  undefine window_number;
  undefine window_to_marker;
end;

procedure clear_marker();
begin
  marker_valid := false;
  undefine marker_first;
  undefine marker_count;
end;

procedure clear_stage();
begin
  stage_valid := false;
  undefine stage;
end;

procedure join_marker(number: event_t);
begin
  if marker_valid then
    assert marker_first + marker_count = number "pending marker would not cover consecutive numbers";
    marker_count := marker_count + 1;
  else
    marker_valid := true;
    marker_first := number;
    marker_count := 1;
  end;
end;

-- Decision at window close, from the state before the edge. A marker that
-- leaves at this edge goes ahead of the event, which then needs one more
-- free entry, and must be the run's last. The event joins the marker as it
-- is after this edge's issue.
procedure close_event(count: amount_t; cut: boolean; free: free_t; to_marker: boolean; marker_pending: boolean; marker_issued: boolean);
begin
  if to_marker | (marker_pending & !marker_issued) | (AFTER_LAST_MARKER & marker_issued & marker_valid) then
    join_marker(window_number);
  elsif (marker_issued & count + 1 <= free) | (!marker_pending & count <= free) then
    issue_active := true;
    issue_stream := false;
    issue_number := window_number;
    issue_index := 0;
    issue_count := count;
    issue_cut := cut;
  elsif !marker_pending & !cut & count > DEPTH & free = DEPTH then
    issue_active := true;
    issue_stream := true;
    issue_number := window_number;
    issue_index := 0;
    issue_count := count;
    issue_cut := false;
  else
    join_marker(window_number);
  end;
  clear_window();
end;

-- The record count matters only at a close or a cut.
ruleset hit: hit_t; count: 1..MAX_RECORDS do
  rule "acq_clk edge"
    hit = CLOSES | count = 1 | (stop_req & !stop_ack & window_open)
  ==>
  var
    free: free_t;
    was_active: boolean;
    was_stream: boolean;
    was_stage: boolean;
    was_window: boolean;
    was_to_marker: boolean;
    was_marker: boolean;
    was_ack: boolean;
    was_hold: boolean;
    was_reset: boolean;
    was_sync2: boolean;
    marker_issued: boolean;
    next_stage_valid: boolean;
    next_stage: entry_t;
  begin
    free := acq_free();
    was_active := issue_active;
    was_stream := issue_active & issue_stream;
    was_stage := stage_valid;
    was_window := window_open;
    was_to_marker := window_open & window_to_marker;
    was_marker := marker_valid;
    was_ack := stop_ack;
    was_hold := acq_hold;
    was_reset := acq_reset;
    was_sync2 := acq_reset_sync2;

    -- write stage
    if stage_valid & !was_hold & !was_reset then
      assert distance(rptr, wptr) < DEPTH "write overwrites an unread entry";
      assert !was_ack "write after the stop was acknowledged";
      fifo[wptr % DEPTH] := stage;
      wptr := (wptr + 1) % (2*DEPTH);
    end;
    next_stage_valid := false;
    undefine next_stage;
    marker_issued := false;

    if !was_hold & !was_reset then

      -- issue one entry
      if issue_active & (!issue_stream | free > 0) then
        next_stage_valid := true;
        next_stage.kind := CHANNEL;
        next_stage.number := issue_number;
        next_stage.index := issue_index;
        next_stage.count := issue_count;
        next_stage.cut := issue_cut;
        issue_index := issue_index + 1;
        if issue_index = issue_count then
          clear_issue();
        end;
      elsif !issue_active & marker_valid & !stop_req & !was_ack & free > 0 then
        next_stage_valid := true;
        next_stage.kind := MARKER;
        next_stage.number := marker_first;
        next_stage.cut := true;
        if marker_count > MARKER_SIZE then
          next_stage.count := MARKER_SIZE;
          marker_first := marker_first + MARKER_SIZE;
          marker_count := marker_count - MARKER_SIZE;
        else
          next_stage.count := marker_count;
          clear_marker();
        end;
        marker_issued := true;
      end;

      -- window and stop
      if stop_req & !was_ack & was_window then
        close_event(count, true, free, was_to_marker, was_marker, marker_issued);
      elsif hit = CLOSES & was_window & !stop_req then
        close_event(count, false, free, was_to_marker, was_marker, marker_issued);
      elsif hit = OPENS & !was_window & !stop_req & !was_ack & traffic_follows() then
        window_open := true;
        window_number := next_event;
        window_to_marker := was_active;
        next_event := next_event + 1;
      end;

      if stop_req & !was_ack & was_stream & issue_active then
        clear_issue();
      end;
      if stop_req & !was_ack & !was_window & !was_active & !was_stage then
        stop_ack := true;
      end;
      if !stop_req & was_ack then
        stop_ack := false;
      end;
    end;

    stage_valid := next_stage_valid;
    stage := next_stage;

    -- synchronizers, reset by rst_n only
    rptr_sync2 := rptr_sync1;
    rptr_sync1 := rptr;

    -- domain reset: one held cycle, then reset
    acq_reset_sync2 := acq_reset_sync1;
    acq_reset_sync1 := acq_reset_bit;
    acq_hold := was_sync2 & !was_hold & !was_reset;
    acq_reset := was_sync2 & (was_hold | was_reset);

    -- The first edge of the held cycle ends the window and the write. The
    -- pending marker stays and takes the open event, so that its numbers
    -- stay consecutive.
    if acq_hold then
      if window_open & marker_valid then
        join_marker(window_number);
      end;
      clear_window();
      clear_issue();
      clear_stage();
    end;
    if acq_reset then
      stop_ack := true;
    end;
  end;
end;

-- CORE ROOT CLOCK EDGE

procedure take_entry(entry: entry_t);
begin
  if entry.kind = MARKER | entry.index = 0 then
    if !isundefined(read_last) then
      assert entry.number > read_last "entry repeats or reorders an event number";
    end;
    if entry.kind = MARKER then
      read_last := entry.number + entry.count - 1;
      undefine read_expect;
    else
      read_last := entry.number;
      if entry.count > 1 then
        read_expect := 1;
      else
        undefine read_expect;
      end;
    end;
    read_resync := false;
  elsif !read_resync then
    assert !isundefined(read_expect) "record arrives without the start of its event";
    assert entry.number = read_last & entry.index = read_expect "record out of order";
    if read_expect + 1 = entry.count then
      undefine read_expect;
    else
      read_expect := read_expect + 1;
    end;
  end;
end;

ruleset ready: boolean; idle: boolean do
  rule "core_clk root edge"
    true
  ==>
  var
    gated: boolean;
    not_empty: boolean;
    was_hold: boolean;
    was_reset: boolean;
    was_sync2: boolean;
  begin
    not_empty := wptr_sync2 != rptr;
    was_hold := core_hold;
    was_reset := core_reset;
    was_sync2 := core_reset_sync2;

    -- The wake path runs from the second synchronizer stage straight to the
    -- gate enable, so a closed gate passes this edge.
    gated := !gate_closed | not_empty | was_reset | was_hold;

    if gated then
      wait_edges := 0;
    elsif wptr != rptr then
      assert wait_edges + 1 < WAKE_EDGES "gate still closed four core cycles after a record entered";
      wait_edges := wait_edges + 1;
    end;

    -- read side
    if gated & !was_hold & !was_reset & ready & not_empty then
      assert distance(rptr, wptr) > 0 "read of an unwritten entry";
      take_entry(fifo[rptr % DEPTH]);
      undefine fifo[rptr % DEPTH];
      rptr := (rptr + 1) % (2*DEPTH);
    end;

    -- gate control on the ungated root
    if not_empty | was_reset | was_hold then
      gate_closed := false;
    elsif idle then
      gate_closed := true;
    end;

    wptr_sync2 := wptr_sync1;
    wptr_sync1 := wptr;

    core_reset_sync2 := core_reset_sync1;
    core_reset_sync1 := core_reset_bit;
    core_hold := was_sync2 & !was_hold & !was_reset;
    core_reset := was_sync2 & (was_hold | was_reset);
    if core_reset & !was_reset then
      undefine read_expect;
      read_resync := true;
    end;
  end;
end;

-- ENVIRONMENT

rule "acq_stop_req rises"
  !stop_req & !stop_ack & stops_left & traffic_follows()
==>
begin
  stop_req := true;
  stops_left := false;
end;

rule "acq_stop_req falls"
  stop_req & stop_ack
==>
begin
  stop_req := false;
end;

rule "acq reset bit set"
  !acq_reset_bit & acq_resets_left & traffic_follows()
==>
begin
  acq_reset_bit := true;
  acq_resets_left := false;
end;

rule "acq reset bit cleared"
  acq_reset_bit
==>
begin
  acq_reset_bit := false;
end;

rule "core reset bit set"
  !core_reset_bit & core_resets_left & traffic_follows()
==>
begin
  core_reset_bit := true;
  core_resets_left := false;
end;

rule "core reset bit cleared"
  core_reset_bit
==>
begin
  core_reset_bit := false;
end;

-- CHIP RESET

startstate "rst_n released"
begin
  stop_req := false;
  acq_reset_bit := false;
  core_reset_bit := false;

  next_event := 0;
  clear_window();
  clear_issue();
  clear_stage();
  clear_marker();
  stop_ack := false;
  wptr := 0;
  rptr_sync1 := 0;
  rptr_sync2 := 0;
  acq_reset_sync1 := false;
  acq_reset_sync2 := false;
  acq_hold := false;
  acq_reset := false;
  undefine fifo;

  rptr := 0;
  wptr_sync1 := 0;
  wptr_sync2 := 0;
  gate_closed := false;
  core_reset_sync1 := false;
  core_reset_sync2 := false;
  core_hold := false;
  core_reset := false;

  undefine read_last;
  undefine read_expect;
  read_resync := false;
  wait_edges := 0;
  stops_left := true;
  acq_resets_left := DOMAIN_RESETS;
  core_resets_left := DOMAIN_RESETS;
end;

-- PROPERTIES

invariant "pointers consistent"
  distance(rptr, wptr) <= DEPTH
  & distance(rptr_sync2, rptr) + distance(rptr, wptr) <= DEPTH
  & distance(rptr_sync1, rptr) <= distance(rptr_sync2, rptr)
  & distance(rptr, wptr_sync2) <= distance(rptr, wptr_sync1)
  & distance(rptr, wptr_sync1) <= distance(rptr, wptr);

invariant "FIFO holds exactly the entries between the pointers"
  forall slot: 0..DEPTH-1 do
    isundefined(fifo[slot].kind) = ((slot + DEPTH - rptr % DEPTH) % DEPTH >= distance(rptr, wptr))
  end;

invariant "acknowledged stop leaves nothing in flight"
  stop_ack -> (!issue_active & !stage_valid);

liveness "every entry is written and read"
  !window_open & !issue_active & !stage_valid & !marker_valid & wptr = rptr
  & !stop_req & !stop_ack & !acq_reset & !core_reset;
