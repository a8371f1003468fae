-- SIZES

const
  DEPTH: 2;             -- record FIFO entries
  NUM_EVENTS: 3;        -- event numbers per trace, at most MAX_RECORDS
  MAX_RECORDS: 3;       -- one past DEPTH, so that an event can stream
  NUM_LANES: 2;
  SLOTS: 2;             -- items held by the combiner
  OUT_DEPTH: 2;
  BYTES: 2;             -- first and last byte of a link record

  -- Set by the model-bad target only, to show that the checks fail when a
  -- domain reset moves the pointers on its side.
  POINTERS_FOLLOW_DOMAIN_RESET: false;

  -- Set for the two-event run. The liveness proof is too slow at three
  -- events, where stuck detection stands in for it.
  CHECK_LIVENESS: false;

type
  ptr_t: 0..2*DEPTH-1;
  out_ptr_t: 0..2*OUT_DEPTH-1;
  event_t: 0..NUM_EVENTS;
  amount_t: 0..MAX_RECORDS;
  byte_t: 0..BYTES-1;
  slot_t: 0..SLOTS-1;
  lane_t: scalarset(NUM_LANES);

  kind_t: enum {CHANNEL, MARKER};

  entry_t: record
    kind: kind_t;
    number: event_t;    -- first number of a marker
    index: amount_t;
    count: amount_t;    -- records of an event, or numbers in a marker
    cut: boolean;
  end;

  item_t: record
    kind: kind_t;
    number: event_t;
    count: amount_t;
    fits: amount_t;
    cut: boolean;
  end;

  out_t: record
    first: event_t;
    last: event_t;
    flagged: boolean;
  end;

  dispatch_state_t: enum {IDLE, IN_EVENT, DISCARD};

-- ACQ DOMAIN

var
  acq_reset: boolean;
  stop_req: boolean;
  stop_ack: boolean;
  next_event: event_t;

  window_open: boolean;
  window_number: event_t;
  window_to_marker: boolean;    -- opened while a write or stream was in progress

  write_active: boolean;
  write_stream: boolean;
  write_number: event_t;
  write_index: amount_t;
  write_count: amount_t;
  write_cut: boolean;

  marker_valid: boolean;
  marker_first: event_t;
  marker_count: amount_t;

  wptr: ptr_t;
  rptr_sync: ptr_t;             -- both synchronizer stages

  fifo: array [0..DEPTH-1] of entry_t;

-- CORE DOMAIN

  core_reset: boolean;
  gate_open: boolean;
  apb_request: boolean;
  rptr: ptr_t;
  wptr_sync: ptr_t;             -- both synchronizer stages, ungated root

  dispatch_state: dispatch_state_t;
  dispatch_number: event_t;
  dispatch_count: amount_t;
  dispatch_got: amount_t;

  lane_busy: array [lane_t] of boolean;
  lane_number: array [lane_t] of event_t;

  items: array [slot_t] of item_t;
  item_count: 0..SLOTS;
  emit_next: event_t;           -- reset by rst_n only

  framer_valid: boolean;
  framer: out_t;

  out_wptr: out_ptr_t;
  out_rptr_sync: out_ptr_t;
  out_fifo: array [0..OUT_DEPTH-1] of out_t;

-- LINK DOMAIN AND RECEIVER

  link_reset: boolean;
  out_rptr: out_ptr_t;
  out_wptr_sync: out_ptr_t;
  link_byte: byte_t;
  resend_cut: boolean;          -- reset by rst_n only

  receive_byte: byte_t;
  receive_next: event_t;

-- DISTURBANCES LEFT AND OBSERVER

  stops_left: boolean;
  acq_resets_left: boolean;
  core_resets_left: boolean;
  link_resets_left: boolean;
  apb_left: boolean;

  records_lost: array [0..NUM_EVENTS-1] of boolean;

-- POINTER ARITHMETIC

function distance(from: ptr_t; upto: ptr_t): 0..2*DEPTH-1;
begin
  return (upto + 2*DEPTH - from) % (2*DEPTH);
end;

function out_distance(from: out_ptr_t; upto: out_ptr_t): 0..2*OUT_DEPTH-1;
begin
  return (upto + 2*OUT_DEPTH - from) % (2*OUT_DEPTH);
end;

function acq_free(): 0..DEPTH;
begin
  return DEPTH - distance(rptr_sync, wptr);
end;

function traffic_follows(): boolean;
begin
  return next_event < NUM_EVENTS;
end;

-- ACQ WRITE SIDE

procedure write_entry(kind: kind_t; number: event_t; index: amount_t; count: amount_t; cut: boolean);
begin
  assert distance(rptr, wptr) < DEPTH "write overwrites an unread entry";
  assert isundefined(fifo[wptr % DEPTH].kind) "write overwrites an unread entry";
  fifo[wptr % DEPTH].kind := kind;
  fifo[wptr % DEPTH].number := number;
  fifo[wptr % DEPTH].count := count;
  fifo[wptr % DEPTH].cut := cut;
  if kind = CHANNEL then
    fifo[wptr % DEPTH].index := index;
  end;
  wptr := (wptr + 1) % (2*DEPTH);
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

procedure start_write(number: event_t; count: amount_t; cut: boolean; stream: boolean);
begin
  write_active := true;
  write_stream := stream;
  write_number := number;
  write_index := 0;
  write_count := count;
  write_cut := cut;
end;

procedure clear_write();
begin
  write_active := false;
  write_stream := false;
  undefine write_number;
  undefine write_index;
  undefine write_count;
  undefine write_cut;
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

-- A pending marker leaves ahead of the event that closes, and the event then
-- needs one more free entry. During a stop the marker stays, and the event
-- joins it.
procedure close_event(count: amount_t; cut: boolean);
begin
  if window_to_marker then
    join_marker(window_number);
  else
    assert !write_active "window closes while a write is in progress";
    if marker_valid & !stop_req & acq_free() > 0 then
      write_entry(MARKER, marker_first, 0, marker_count, true);
      clear_marker();
    end;
    if marker_valid then
      join_marker(window_number);
    elsif count <= acq_free() then
      start_write(window_number, count, cut, false);
    elsif !cut & count > DEPTH & acq_free() = DEPTH then
      start_write(window_number, count, cut, true);
    else
      join_marker(window_number);
    end;
  end;
  clear_window();
end;

rule "window opens"
  !acq_reset & !window_open & !stop_req & !stop_ack & next_event < NUM_EVENTS
==>
begin
  window_open := true;
  window_number := next_event;
  window_to_marker := write_active;
  next_event := next_event + 1;
end;

ruleset count: 1..MAX_RECORDS do
  rule "window closes"
    !acq_reset & window_open & !stop_req
  ==>
  begin
    close_event(count, false);
  end;
end;

rule "record written"
  !acq_reset & write_active & (!write_stream | acq_free() > 0)
==>
begin
  assert acq_free() > 0 "write without a free entry";
  write_entry(CHANNEL, write_number, write_index, write_count, write_cut);
  write_index := write_index + 1;
  if write_index = write_count then
    clear_write();
  end;
end;

-- Held from acq_stop_req until acq_stop_ack falls, so that the write side
-- stays still while acq_clk is stopped.
rule "marker written"
  !acq_reset & marker_valid & !write_active & !stop_req & !stop_ack & acq_free() > 0
==>
begin
  write_entry(MARKER, marker_first, 0, marker_count, true);
  clear_marker();
end;

-- One register stands for each two-flop synchronizer. Steps interleave
-- freely, so it can lag the pointer by any number of steps, which covers
-- what the second stage adds.
rule "acq synchronizer"
  rptr_sync != rptr
==>
begin
  rptr_sync := rptr;
end;

-- ACQ STOP HANDSHAKE

rule "stop requested"
  !stop_req & !stop_ack & stops_left & traffic_follows()
==>
begin
  stop_req := true;
  stops_left := false;
end;

ruleset count: 1..MAX_RECORDS do
  rule "stop cuts open window"
    !acq_reset & stop_req & !stop_ack & window_open
  ==>
  begin
    close_event(count, true);
  end;
end;

rule "stop abandons stream"
  !acq_reset & stop_req & !stop_ack & write_active & write_stream
==>
begin
  records_lost[write_number] := true;
  clear_write();
end;

rule "stop acknowledged"
  !acq_reset & stop_req & !stop_ack & !window_open & !write_active
==>
begin
  stop_ack := true;
end;

rule "stop request falls"
  stop_req & stop_ack
==>
begin
  stop_req := false;
end;

rule "stop acknowledge falls"
  !acq_reset & !stop_req & stop_ack
==>
begin
  stop_ack := false;
end;

-- ACQ DOMAIN RESET

rule "acq domain reset"
  !acq_reset & acq_resets_left & traffic_follows()
==>
begin
  acq_reset := true;
  acq_resets_left := false;
  if write_active then
    records_lost[write_number] := true;
  end;
  clear_write();

  -- The pending marker survives, and takes the open event so that its
  -- numbers stay consecutive.
  if window_open & marker_valid then
    join_marker(window_number);
  end;
  clear_window();
  stop_ack := true;

  if POINTERS_FOLLOW_DOMAIN_RESET then
    wptr := 0;
    rptr_sync := 0;
  end;
end;

rule "acq domain reset ends"
  acq_reset
==>
begin
  acq_reset := false;
end;

-- CORE DISPATCHER

function free_lane_exists(): boolean;
begin
  return exists lane: lane_t do !lane_busy[lane] end;
end;

procedure give_to_lane(number: event_t);
var
  done: boolean;
begin
  done := false;
  for lane: lane_t do
    if !done & !lane_busy[lane] then
      lane_busy[lane] := true;
      lane_number[lane] := number;
      done := true;
    end;
  end;
  assert done "no free lane";
end;

procedure append_item(kind: kind_t; number: event_t; count: amount_t; cut: boolean);
begin
  assert item_count < SLOTS "combiner full";
  items[item_count].kind := kind;
  items[item_count].number := number;
  items[item_count].count := count;
  items[item_count].cut := cut;
  if kind = CHANNEL then
    items[item_count].fits := 0;
  end;
  item_count := item_count + 1;
end;

procedure close_cut(number: event_t; got: amount_t);
var
  found: boolean;
begin
  found := false;
  for slot: slot_t do
    if slot < item_count then
      if items[slot].kind = CHANNEL & items[slot].number = number then
        items[slot].count := got;
        items[slot].cut := true;
        found := true;
      end;
    end;
  end;
  assert found "cut closes an event the combiner does not hold";
  records_lost[number] := true;
end;

procedure set_dispatch_idle();
begin
  dispatch_state := IDLE;
  undefine dispatch_number;
  undefine dispatch_count;
  undefine dispatch_got;
end;

-- Whether the head entry can be taken now, and which resources it needs.
function can_dispatch(): boolean;
var
  head: entry_t;
begin
  head := fifo[rptr % DEPTH];
  if head.kind = MARKER then
    return item_count < SLOTS;
  end;
  if head.index = 0 then
    return item_count < SLOTS & free_lane_exists();
  end;
  if dispatch_state = DISCARD then
    return true;
  end;
  return free_lane_exists();
end;

procedure start_item(head: entry_t);
begin
  if head.kind = MARKER then
    append_item(MARKER, head.number, head.count, true);
    set_dispatch_idle();
  elsif head.index = 0 then
    append_item(CHANNEL, head.number, head.count, head.cut);
    give_to_lane(head.number);
    if head.count = 1 then
      set_dispatch_idle();
    else
      dispatch_state := IN_EVENT;
      dispatch_number := head.number;
      dispatch_count := head.count;
      dispatch_got := 1;
    end;
  else
    error "record arrives without the start of its event";
  end;
end;

rule "dispatcher reads entry"
  gate_open & !core_reset & wptr_sync != rptr & can_dispatch()
==>
var
  head: entry_t;
begin
  assert distance(rptr, wptr) > 0 "read of an unwritten entry";
  assert !isundefined(fifo[rptr % DEPTH].kind) "read of an unwritten entry";
  head := fifo[rptr % DEPTH];
  undefine fifo[rptr % DEPTH];
  rptr := (rptr + 1) % (2*DEPTH);

  switch dispatch_state
  case DISCARD:
    if head.kind = CHANNEL & head.index > 0 then
      records_lost[head.number] := true;
    else
      start_item(head);
    end;
  case IN_EVENT:
    if head.kind = CHANNEL & head.number = dispatch_number & head.index > 0 then
      assert head.index = dispatch_got "record index skips";
      give_to_lane(head.number);
      dispatch_got := dispatch_got + 1;
      if dispatch_got = dispatch_count then
        set_dispatch_idle();
      end;
    elsif head.kind = MARKER | head.index = 0 then
      close_cut(dispatch_number, dispatch_got);
      start_item(head);
    else
      error "entry not expected in the middle of an event";
    end;
  case IDLE:
    start_item(head);
  end;
end;

rule "core synchronizer"
  wptr_sync != wptr
==>
begin
  wptr_sync := wptr;
end;

-- LANES AND COMBINER

ruleset lane: lane_t do
  rule "lane finishes fit"
    gate_open & !core_reset & lane_busy[lane]
  ==>
  var
    found: boolean;
  begin
    found := false;
    for slot: slot_t do
      if slot < item_count then
        if items[slot].kind = CHANNEL & items[slot].number = lane_number[lane] then
          assert items[slot].fits < items[slot].count "more fits than records";
          items[slot].fits := items[slot].fits + 1;
          found := true;
        end;
      end;
    end;
    assert found "fit for an event the combiner does not hold";
    lane_busy[lane] := false;
    undefine lane_number[lane];
  end;
end;

function head_complete(): boolean;
begin
  if items[0].kind = MARKER then
    return true;
  end;
  return items[0].fits = items[0].count;
end;

procedure pop_item();
begin
  for slot: slot_t do
    if slot + 1 < item_count then
      items[slot] := items[slot + 1];
    end;
  end;
  item_count := item_count - 1;
  undefine items[item_count];
end;

rule "combiner emits"
  gate_open & !core_reset & !framer_valid & item_count > 0
  & (items[0].number != emit_next | head_complete())
==>
begin
  assert items[0].number >= emit_next "item older than the next number to emit";
  framer_valid := true;
  framer.first := emit_next;
  if items[0].number > emit_next then
    framer.last := items[0].number - 1;
    framer.flagged := true;
  else
    if items[0].kind = MARKER then
      framer.last := items[0].number + items[0].count - 1;
      framer.flagged := true;
    else
      framer.last := items[0].number;
      framer.flagged := items[0].cut;
    end;
    pop_item();
  end;
end;

rule "framer writes output entry"
  gate_open & !core_reset & framer_valid & out_distance(out_rptr_sync, out_wptr) < OUT_DEPTH
==>
begin
  assert out_distance(out_rptr, out_wptr) < OUT_DEPTH "output write overwrites an unread entry";
  assert isundefined(out_fifo[out_wptr % OUT_DEPTH].first) "output write overwrites an unread entry";
  out_fifo[out_wptr % OUT_DEPTH] := framer;
  out_wptr := (out_wptr + 1) % (2*OUT_DEPTH);

  -- emit_next moves only here, because a core reset empties the framer.
  emit_next := framer.last + 1;
  framer_valid := false;
  undefine framer;
end;

rule "core output synchronizer"
  gate_open & (out_rptr_sync != out_rptr)
==>
begin
  out_rptr_sync := out_rptr;
end;

-- CORE CLOCK GATE AND APB

rule "core gate closes"
  gate_open & !core_reset & wptr_sync = rptr & !framer_valid & item_count = 0
  & !apb_request & !(exists lane: lane_t do lane_busy[lane] end)
==>
begin
  gate_open := false;
end;

rule "core gate opens"
  !gate_open & (wptr_sync != rptr | apb_request)
==>
begin
  gate_open := true;
end;

rule "apb request"
  !apb_request & apb_left
==>
begin
  apb_request := true;
  apb_left := false;
end;

rule "apb request served"
  gate_open & apb_request
==>
begin
  apb_request := false;
end;

-- CORE DOMAIN RESET

rule "core domain reset"
  !core_reset & core_resets_left & traffic_follows()
==>
begin
  core_reset := true;
  core_resets_left := false;
  gate_open := true;

  if dispatch_state = IN_EVENT then
    records_lost[dispatch_number] := true;
  end;
  dispatch_state := DISCARD;
  undefine dispatch_number;
  undefine dispatch_count;
  undefine dispatch_got;

  for lane: lane_t do
    if lane_busy[lane] then
      records_lost[lane_number[lane]] := true;
    end;
    lane_busy[lane] := false;
    undefine lane_number[lane];
  end;

  for slot: slot_t do
    if slot < item_count then
      if items[slot].kind = CHANNEL then
        records_lost[items[slot].number] := true;
      end;
    end;
  end;
  item_count := 0;
  undefine items;

  framer_valid := false;
  undefine framer;

  if POINTERS_FOLLOW_DOMAIN_RESET then
    rptr := 0;
    wptr_sync := 0;
    out_wptr := 0;
    out_rptr_sync := 0;
  end;
end;

rule "core domain reset ends"
  core_reset
==>
begin
  core_reset := false;
end;

-- LINK SIDE AND RECEIVER

procedure receive(item: out_t; resent: boolean);
begin
  assert item.first <= receive_next "event number never left";
  assert item.first >= receive_next "event number left twice";
  if !item.flagged & !resent then
    assert !records_lost[item.first] "event left whole with records missing";
  end;
  receive_next := item.last + 1;
end;

rule "link sends byte"
  !link_reset & out_wptr_sync != out_rptr
==>
begin
  assert out_distance(out_rptr, out_wptr) > 0 "read of an unwritten output entry";
  assert !isundefined(out_fifo[out_rptr % OUT_DEPTH].first) "read of an unwritten output entry";
  assert receive_byte = link_byte "receiver framing lost";
  if link_byte = BYTES - 1 then
    receive(out_fifo[out_rptr % OUT_DEPTH], resend_cut);
    undefine out_fifo[out_rptr % OUT_DEPTH];
    out_rptr := (out_rptr + 1) % (2*OUT_DEPTH);
    link_byte := 0;
    receive_byte := 0;
    resend_cut := false;
  else
    link_byte := link_byte + 1;
    receive_byte := receive_byte + 1;
  end;
end;

rule "link synchronizer"
  out_wptr_sync != out_wptr
==>
begin
  out_wptr_sync := out_wptr;
end;

rule "link domain reset"
  !link_reset & link_resets_left
==>
begin
  link_reset := true;
  link_resets_left := false;
  resend_cut := resend_cut | (link_byte != 0);
  link_byte := 0;

  -- The serializer restarts its framing with the link domain reset, so the
  -- partly received record is dropped there and sent again whole.
  receive_byte := 0;

  if POINTERS_FOLLOW_DOMAIN_RESET then
    out_rptr := 0;
    out_wptr_sync := 0;
  end;
end;

rule "link domain reset ends"
  link_reset
==>
begin
  link_reset := false;
end;

-- CHIP RESET

startstate "rst_n released"
begin
  acq_reset := false;
  stop_req := false;
  stop_ack := false;
  next_event := 0;
  clear_window();
  clear_write();
  clear_marker();
  wptr := 0;
  rptr_sync := 0;
  undefine fifo;

  core_reset := false;
  gate_open := true;
  apb_request := false;
  rptr := 0;
  wptr_sync := 0;
  set_dispatch_idle();
  for lane: lane_t do
    lane_busy[lane] := false;
    undefine lane_number[lane];
  end;
  undefine items;
  item_count := 0;
  emit_next := 0;
  framer_valid := false;
  undefine framer;
  out_wptr := 0;
  out_rptr_sync := 0;
  undefine out_fifo;

  link_reset := false;
  out_rptr := 0;
  out_wptr_sync := 0;
  link_byte := 0;
  resend_cut := false;
  receive_byte := 0;
  receive_next := 0;

  stops_left := true;
  acq_resets_left := true;
  core_resets_left := true;
  link_resets_left := true;
  apb_left := true;
  for number: 0..NUM_EVENTS-1 do
    records_lost[number] := false;
  end;
end;

-- PROPERTIES

invariant "record FIFO pointers consistent"
  distance(rptr, wptr) <= DEPTH
  & distance(rptr_sync, rptr) + distance(rptr, wptr) <= DEPTH
  & distance(rptr, wptr_sync) <= distance(rptr, wptr);

invariant "record FIFO holds exactly the entries between the pointers"
  forall slot: 0..DEPTH-1 do
    isundefined(fifo[slot].kind) = ((slot + DEPTH - rptr % DEPTH) % DEPTH >= distance(rptr, wptr))
  end;

invariant "output FIFO pointers consistent"
  out_distance(out_rptr, out_wptr) <= OUT_DEPTH
  & out_distance(out_rptr_sync, out_rptr) + out_distance(out_rptr, out_wptr) <= OUT_DEPTH
  & out_distance(out_rptr, out_wptr_sync) <= out_distance(out_rptr, out_wptr);

invariant "acknowledged stop leaves no write in progress"
  stop_ack -> !write_active;

function drained(): boolean;
begin
  return receive_next = next_event & !apb_request
    & !window_open & !write_active & !marker_valid & !stop_req & !stop_ack
    & rptr = wptr & item_count = 0 & !framer_valid & out_rptr = out_wptr
    & !(exists lane: lane_t do lane_busy[lane] end);
end;

-- Every other rule moves the state forward and the disturbances are
-- bounded, so every trace ends where no rule can fire. The checker runs with
-- stuck detection, and this rule lets only a drained state end a trace.
rule "trace ends drained"
  drained()
==>
begin
end;

liveness "every event number leaves"
  !CHECK_LIVENESS | drained();
