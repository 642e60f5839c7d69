-- Shard front end cycle by cycle, with its tables, write buffer, write queue and engine

const
  SLOTS: 4;
  IDS: 3;
  LEVELS: 3;
  EVENTS: 5;
  BOOKS: 4;
  BUFFER: 8;
  QUEUE: 4;
  PRIO_MAX: 7;
  WAIT_LIMIT: 24;
  DRAIN_LIMIT: 24;

  -- 1 makes the unlink trust a record's previous pointer whenever the slot
  -- that it names is valid, instead of asking the level entry for the head
  STALE_PREV: 0;

  -- input choices: none, 9 accepts, 6 cancels, 18 amends, 2 fills
  CHOICES: 36;

type
  slot_t: 0..SLOTS-1;
  id_t: 0..IDS-1;
  level_t: 0..LEVELS-1;
  instrument_t: 0..1;
  way_t: 0..1;
  qty_t: 0..2;
  agg_t: 0..6;
  count_t: 0..IDS;
  prio_t: 0..PRIO_MAX;
  choice_t: 0..CHOICES-1;
  book_t: 0..BOOKS-1;
  kind_t: enum { ACCEPT, CANCEL, AMEND, FILL };
  phase_t: enum { START, READ, RETIRE };
  buffer_index_t: 0..BUFFER-1;
  buffer_count_t: 0..BUFFER;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  event_count_t: 0..EVENTS;
  slot_flags_t: array [slot_t] of boolean;
  level_flags_t: array [level_t] of boolean;

  record_r: record
    id: id_t;
    qty: qty_t;
    prio: prio_t;
    next: slot_t;
    prev: slot_t;
    level: level_t;
  end;

  level_r: record
    orders: count_t;
    agg: agg_t;
    head: slot_t;
    tail: slot_t;
    arrivals: prio_t;
  end;

  event_r: record
    kind: kind_t;
    id: id_t;
    instrument: instrument_t;
    level: level_t;
    qty: qty_t;
  end;

  -- record write buffer entry; whole means that every field is known
  pending_r: record
    slot: slot_t;
    whole: boolean;
    set_next: boolean;
    set_prev: boolean;
    data: record_r;
  end;

  queued_r: record
    level: level_t;
    data: level_r;
  end;

  way_read_r: record
    valid: boolean;
    data: record_r;
  end;

  stage_m_r: record
    busy: boolean;
    ev: event_r;
  end;

  -- what stage M hands to stage U
  stage_u_r: record
    busy: boolean;
    ev: event_r;
    way: array [way_t] of way_read_r;
    found: boolean;
    slot: slot_t;
    read_level: level_t;
    level_valid: boolean;
    level_data: level_r;
    new_valid: boolean;
    new_data: level_r;
  end;

  engine_r: record
    busy: boolean;
    level: level_t;
    phase: phase_t;
    remaining: qty_t;
    current: slot_t;
    held: record_r;
    data: level_r;
  end;

  -- the book as the specification defines it
  order_r: record
    resting: boolean;
    level: level_t;
    qty: qty_t;
    prio: prio_t;
    slot: slot_t;
  end;

  book_level_r: record
    queue: array [0..IDS-1] of id_t;
    orders: count_t;
    arrivals: prio_t;
  end;

var
  record_bank: array [slot_t] of record_r;
  record_valid: slot_flags_t;
  level_bank: array [level_t] of level_r;
  level_valid: level_flags_t;
  buffer: array [buffer_index_t] of pending_r;
  buffer_count: buffer_count_t;
  queue: array [queue_index_t] of queued_r;
  queue_count: queue_count_t;

  head: event_r;
  head_busy: boolean;
  park: event_r;
  park_busy: boolean;
  issued_last: boolean;
  -- instrument whose writes may still wait in the write structures, or a mix
  write_pending: boolean;
  write_mixed: boolean;
  write_instrument: instrument_t;
  stage_m: stage_m_r;
  stage_u: stage_u_r;
  engine: engine_r;

  book: array [id_t] of order_r;
  book_level: array [level_t] of book_level_r;
  retired: array [id_t] of boolean;
  refilled: array [slot_t] of boolean;
  events_left: event_count_t;
  waited: 0..WAIT_LIMIT;
  drained: 0..DRAIN_LIMIT;

-- hashes: way 0 holds slots 0 and 1, way 1 slots 2 and 3, one bank each

function hash(id: id_t; w: way_t): slot_t;
begin
  if w = 0 then
    if id = 1 then return 1; end;
    return 0;
  end;
  if id = 2 then return 3; end;
  return 2;
end;

-- levels 0 and 1 belong to instrument 0 (level 0 is its best), level 2 to instrument 1
function instrument_of(l: level_t): instrument_t;
begin
  if l = LEVELS - 1 then return 1; end;
  return 0;
end;

function decode(c: choice_t): event_r;
var
  e: event_r;
  n: 0..CHOICES;
begin
  undefine e;
  if c <= 9 then
    n := c - 1;
    e.kind := ACCEPT;
    e.id := n / 3;
    e.level := n % 3;
    e.instrument := instrument_of(e.level);
    e.qty := 1;
  elsif c <= 15 then
    n := c - 10;
    e.kind := CANCEL;
    e.id := n / 2;
    e.instrument := n % 2;
  elsif c <= 33 then
    n := c - 16;
    e.kind := AMEND;
    e.id := n / 6;
    e.level := (n / 2) % 3;
    e.instrument := instrument_of(e.level);
    e.qty := n % 2 + 1;
  else
    e.kind := FILL;
    e.instrument := 0;
    e.qty := c - 33;
  end;
  return e;
end;

-- merged views of the tables

function merged_record(x: slot_t): record_r;
var
  r: record_r;
begin
  r := record_bank[x];
  for i: buffer_index_t do
    if i < buffer_count then
      if buffer[i].slot = x then
        if buffer[i].whole then
          r := buffer[i].data;
        else
          if buffer[i].set_next then r.next := buffer[i].data.next; end;
          if buffer[i].set_prev then r.prev := buffer[i].data.prev; end;
        end;
      end;
    end;
  end;
  return r;
end;

function queue_merge(l: level_t; bank: level_r): level_r;
var
  d: level_r;
begin
  d := bank;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].level = l then
        d := queue[i].data;
      end;
    end;
  end;
  return d;
end;

function merged_level(l: level_t): level_r;
begin
  return queue_merge(l, level_bank[l]);
end;

function has_pending(x: slot_t): boolean;
begin
  return exists i: buffer_index_t do i < buffer_count & buffer[i].slot = x end;
end;

function has_queued(l: level_t): boolean;
begin
  return exists i: queue_index_t do i < queue_count & queue[i].level = l end;
end;

-- record write buffer and level write queue

procedure buffer_put(x: slot_t; whole: boolean; set_next: boolean; set_prev: boolean; data: record_r);
var
  found: boolean;
begin
  found := false;
  for i: buffer_index_t do
    if i < buffer_count then
      if buffer[i].slot = x then
        found := true;
        if whole then
          buffer[i].whole := true;
          buffer[i].data := data;
        else
          if set_next then
            buffer[i].set_next := true;
            buffer[i].data.next := data.next;
          end;
          if set_prev then
            buffer[i].set_prev := true;
            buffer[i].data.prev := data.prev;
          end;
        end;
      end;
    end;
  end;
  if !found then
    assert buffer_count < BUFFER "record write buffer entry written while held";
    undefine buffer[buffer_count];
    buffer[buffer_count].slot := x;
    buffer[buffer_count].whole := whole;
    buffer[buffer_count].set_next := set_next;
    buffer[buffer_count].set_prev := set_prev;
    buffer[buffer_count].data := data;
    buffer_count := buffer_count + 1;
  end;
end;

procedure set_next(x: slot_t; n: slot_t);
var
  d: record_r;
begin
  undefine d;
  d.next := n;
  buffer_put(x, false, true, false, d);
end;

procedure set_prev(x: slot_t; p: slot_t);
var
  d: record_r;
begin
  undefine d;
  d.prev := p;
  buffer_put(x, false, false, true, d);
end;

-- a push replaces the entry of its level, so the queue holds a level once
procedure queue_push(l: level_t; d: level_r);
var
  found: boolean;
begin
  found := false;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].level = l then
        assert !found "two queue entries for one level";
        cover "push replaces the queue entry of its level" true;
        found := true;
        queue[i].data := d;
      end;
    end;
  end;
  if !found then
    assert queue_count < QUEUE "level write queue entry written while held";
    queue[queue_count].level := l;
    queue[queue_count].data := d;
    queue_count := queue_count + 1;
  end;
end;

procedure buffer_remove(k: buffer_index_t);
begin
  for i: buffer_index_t do
    if i >= k & i + 1 < buffer_count then
      buffer[i] := buffer[i + 1];
    end;
  end;
  undefine buffer[buffer_count - 1];
  buffer_count := buffer_count - 1;
end;

procedure queue_remove(k: queue_index_t);
begin
  for i: queue_index_t do
    if i >= k & i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

-- the book as specified

function book_agg(l: level_t): agg_t;
var
  n: agg_t;
begin
  n := 0;
  for i: 0..IDS-1 do
    if i < book_level[l].orders then
      n := n + book[book_level[l].queue[i]].qty;
    end;
  end;
  return n;
end;

function slot_taken(x: slot_t): boolean;
begin
  return exists i: id_t do book[i].resting & book[i].slot = x end;
end;

procedure book_link(id: id_t; l: level_t; qty: qty_t);
begin
  book[id].resting := true;
  book[id].level := l;
  book[id].qty := qty;
  book[id].prio := book_level[l].arrivals;
  book_level[l].queue[book_level[l].orders] := id;
  book_level[l].orders := book_level[l].orders + 1;
  book_level[l].arrivals := book_level[l].arrivals + 1;
end;

procedure book_unlink(id: id_t);
var
  l: level_t;
  found: boolean;
begin
  l := book[id].level;
  found := false;
  for i: 0..IDS-1 do
    if i < book_level[l].orders then
      if book_level[l].queue[i] = id then
        found := true;
      end;
      if found & i + 1 < book_level[l].orders then
        book_level[l].queue[i] := book_level[l].queue[i + 1];
      end;
    end;
  end;
  undefine book_level[l].queue[book_level[l].orders - 1];
  book_level[l].orders := book_level[l].orders - 1;
  if book_level[l].orders = 0 then
    book_level[l].arrivals := 0;
  end;
  undefine book[id];
  book[id].resting := false;
end;

function neighbours(a: id_t; b: id_t): boolean;
var
  l: level_t;
begin
  if !book[a].resting | !book[b].resting then
    return false;
  end;
  if book[a].level != book[b].level then
    return false;
  end;
  l := book[a].level;
  for i: 0..IDS-2 do
    if i + 1 < book_level[l].orders then
      if (book_level[l].queue[i] = a & book_level[l].queue[i + 1] = b)
         | (book_level[l].queue[i] = b & book_level[l].queue[i + 1] = a) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a resting order placed straight into the banks, for the starting books
procedure preload(id: id_t; l: level_t; qty: qty_t);
var
  x: slot_t;
  r: record_r;
begin
  if slot_taken(hash(id, 0)) then
    x := hash(id, 1);
  else
    x := hash(id, 0);
  end;
  undefine r;
  r.id := id;
  r.qty := qty;
  r.level := l;
  r.prio := book_level[l].arrivals;
  if level_valid[l] then
    r.prev := level_bank[l].tail;
    record_bank[level_bank[l].tail].next := x;
    level_bank[l].orders := level_bank[l].orders + 1;
    level_bank[l].agg := level_bank[l].agg + qty;
    level_bank[l].tail := x;
    level_bank[l].arrivals := level_bank[l].arrivals + 1;
  else
    level_valid[l] := true;
    level_bank[l].orders := 1;
    level_bank[l].agg := qty;
    level_bank[l].head := x;
    level_bank[l].tail := x;
    level_bank[l].arrivals := 1;
  end;
  record_bank[x] := r;
  record_valid[x] := true;
  book_link(id, l, qty);
  book[id].slot := x;
end;

-- stage U

-- Unlink follows the level entry at the ends of the list: a head's previous
-- pointer and a tail's next pointer may be stale and are never followed.
procedure unlink(x: slot_t; r: record_r; var d: level_r);
var
  at_head: boolean;
begin
  if STALE_PREV = 1 then
    at_head := true;
    if !isundefined(r.prev) then
      if record_valid[r.prev] then
        at_head := false;
      end;
    end;
  else
    at_head := d.head = x;
  end;

  if at_head & !isundefined(r.prev) then
    if record_valid[r.prev] then
      cover "unlinked head's previous slot holds another order" true;
      if refilled[r.prev] then
        cover "unlinked head's previous slot was retired by a fill and reused" true;
      end;
    end;
  end;

  if at_head & d.tail = x then
    undefine d.head;
    undefine d.tail;
  elsif at_head then
    d.head := r.next;
  elsif d.tail = x then
    d.tail := r.prev;
  else
    set_next(r.prev, r.next);
    set_prev(r.next, r.prev);
  end;
  d.orders := d.orders - 1;
  d.agg := d.agg - r.qty;
end;

procedure link(x: slot_t; var r: record_r; l: level_t; var d: level_r; valid: boolean);
begin
  r.level := l;
  undefine r.next;
  if valid then
    r.prio := d.arrivals;
    r.prev := d.tail;
    set_next(d.tail, x);
    d.orders := d.orders + 1;
    d.agg := d.agg + r.qty;
    d.tail := x;
    d.arrivals := d.arrivals + 1;
  else
    r.prio := 0;
    undefine r.prev;
    d.orders := 1;
    d.agg := r.qty;
    d.head := x;
    d.tail := x;
    d.arrivals := 1;
  end;
end;

procedure check_delta(id: id_t; qty: qty_t; prio: prio_t; l: level_t; d: level_r; valid: boolean);
begin
  assert book[id].qty = qty "delta quantity differs from the book";
  assert book[id].prio = prio "delta priority differs from the book";
  if valid then
    assert d.orders = book_level[l].orders & d.agg = book_agg(l) "delta level totals differ from the book";
  else
    assert book_level[l].orders = 0 "level emptied that the book still holds";
  end;
end;

procedure stage_u_step(level_data: level_r; var valid_next: slot_flags_t; var level_next: level_flags_t);
var
  e: event_r;
  x: slot_t;
  r: record_r;
  d: level_r;
  n: level_r;
  free: boolean;
  keep: boolean;
  known: boolean;
begin
  e := stage_u.ev;

  if e.kind = ACCEPT then
    -- An order that the running sweep has retired may still look resting to
    -- an accept of another instrument, so either outcome is taken there.
    known := exists w: way_t do stage_u.way[w].valid & stage_u.way[w].data.id = e.id end;
    if book[e.id].resting then
      assert known "duplicate accept taken";
    elsif !retired[e.id] then
      assert !known "accept rejected as a duplicate of no order";
    end;
    if !known then
      free := exists w: way_t do !stage_u.way[w].valid end;
      assert free "table full with three orders";
      if !stage_u.way[0].valid then x := hash(e.id, 0); else x := hash(e.id, 1); end;
      assert !slot_taken(x) "record slot written while held";
      d := level_data;
      undefine r;
      r.id := e.id;
      r.qty := e.qty;
      link(x, r, e.level, d, stage_u.level_valid);
      buffer_put(x, true, false, false, r);
      queue_push(e.level, d);
      valid_next[x] := true;
      level_next[e.level] := true;

      book_link(e.id, e.level, e.qty);
      book[e.id].slot := x;
      check_delta(e.id, r.qty, r.prio, e.level, d, true);
    end;

  elsif e.kind = CANCEL | e.kind = AMEND then
    known := false;
    if book[e.id].resting then
      known := instrument_of(book[e.id].level) = e.instrument;
    end;
    assert known = stage_u.found "order lookup differs from the book";
    if known then
      x := stage_u.slot;
      assert x = book[e.id].slot "order found in another slot";
      if stage_u.way[0].valid & stage_u.way[0].data.id = e.id then
        r := stage_u.way[0].data;
      else
        r := stage_u.way[1].data;
      end;
      assert stage_u.level_valid "order on an empty level";
      d := level_data;
      keep := false;
      if e.kind = AMEND then
        keep := e.level = r.level & e.qty <= r.qty;
      end;

      if keep then
        d.agg := d.agg - r.qty + e.qty;
        r.qty := e.qty;
        buffer_put(x, true, false, false, r);
        queue_push(r.level, d);
        book[e.id].qty := e.qty;
        check_delta(e.id, r.qty, r.prio, r.level, d, true);
      else
        unlink(x, r, d);
        book_unlink(e.id);
        if e.kind = CANCEL then
          valid_next[x] := false;
          if d.orders = 0 then
            level_next[r.level] := false;
          else
            queue_push(r.level, d);
          end;
          if d.orders > 0 then
            assert d.orders = book_level[r.level].orders & d.agg = book_agg(r.level) "delete level totals differ from the book";
          else
            assert book_level[r.level].orders = 0 "level emptied that the book still holds";
          end;
        else
          -- moved order joins the tail of its new level, possibly the same one
          if e.level = r.level then
            r.qty := e.qty;
            link(x, r, e.level, d, d.orders > 0);
            buffer_put(x, true, false, false, r);
            queue_push(e.level, d);
          else
            if d.orders = 0 then
              level_next[r.level] := false;
            else
              queue_push(r.level, d);
            end;
            n := stage_u.new_data;
            r.qty := e.qty;
            link(x, r, e.level, n, stage_u.new_valid);
            buffer_put(x, true, false, false, r);
            queue_push(e.level, n);
            d := n;
          end;
          level_next[e.level] := true;
          book_link(e.id, e.level, e.qty);
          book[e.id].slot := x;
          check_delta(e.id, r.qty, r.prio, e.level, d, true);
        end;
      end;
    end;
  end;
end;

-- room for one more event while the events in stages M and U may still write

function buffer_need(e: event_r): 0..4;
begin
  if e.kind = AMEND then return 4; end;
  return 2;
end;

function queue_need(e: event_r): 0..2;
begin
  if e.kind = AMEND then return 2; end;
  return 1;
end;

-- stage U knows whether its amend stays on its level, and then it pushes that level alone
function stage_u_pushes(): 0..2;
begin
  if stage_u.ev.kind = AMEND & stage_u.found then
    if stage_u.read_level = stage_u.ev.level then return 1; end;
  end;
  return queue_need(stage_u.ev);
end;

function room(e: event_r): boolean;
var
  held: 0..12;
  pushes: 0..6;
begin
  held := buffer_need(e);
  pushes := queue_need(e);
  if stage_m.busy then
    held := held + buffer_need(stage_m.ev);
    pushes := pushes + queue_need(stage_m.ev);
  end;
  if stage_u.busy then
    held := held + buffer_need(stage_u.ev);
    pushes := pushes + stage_u_pushes();
  end;
  return BUFFER - buffer_count >= held & queue_count + pushes <= QUEUE;
end;

function all_done(): boolean;
begin
  return events_left = 0 & !head_busy & !park_busy & !stage_m.busy & !stage_u.busy
         & buffer_count = 0 & queue_count = 0 & !engine.busy;
end;

-- one clock cycle

procedure cycle(c: choice_t);
var
  valid_next: slot_flags_t;
  level_next: level_flags_t;
  record_read: slot_flags_t;
  level_read: level_flags_t;
  issue: boolean;
  issue_ev: event_r;
  from_park: boolean;
  to_park: boolean;
  to_sweep: boolean;
  next_u: stage_u_r;
  e: event_r;
  r: record_r;
  reads: 0..2;
  k: buffer_count_t;
  q: queue_count_t;
  engine_write: boolean;
  wait: boolean;
  u_level: level_r;
  writes_drained: boolean;
  written_clear: boolean;
  m_busy: boolean;
begin
  writes_drained := !stage_m.busy & !stage_u.busy & buffer_count = 0 & queue_count = 0;
  m_busy := stage_m.busy;
  valid_next := record_valid;
  level_next := level_valid;
  for x: slot_t do record_read[x] := false; end;
  for l: level_t do level_read[l] := false; end;

  -- stage U's level data, read in stage M, merged with the queue as it arrives
  undefine u_level;
  if stage_u.busy then
    if !isundefined(stage_u.read_level) then
      u_level := queue_merge(stage_u.read_level, stage_u.level_data);
    end;
  end;

  -- stage I: the parked event first once the sweep has ended, then the head
  issue := false;
  from_park := false;
  to_park := false;
  to_sweep := false;
  wait := false;
  undefine issue_ev;
  if park_busy & !engine.busy then
    if !issued_last & room(park) then
      issue := true;
      from_park := true;
      issue_ev := park;
    else
      wait := true;
    end;
  elsif head_busy then
    if head.kind = FILL then
      -- only writes of the swept instrument hold a fill back
      written_clear := !write_pending;
      if write_pending then
        written_clear := !write_mixed & write_instrument != head.instrument;
      end;
      if !engine.busy & !park_busy & written_clear then
        to_sweep := true;
        if stage_m.busy | stage_u.busy | buffer_count > 0 | queue_count > 0 then
          cover "fill starts beside writes of another instrument" true;
        end;
      else
        wait := true;
      end;
    elsif engine.busy & head.instrument = 0 then
      if !park_busy then
        to_park := true;
        if head.kind = AMEND & head.level != engine.level then
          cover "amend parked while the sweep walks another level" true;
        end;
        if head.kind = AMEND then
          if book[head.id].resting then
            if book[head.id].level != head.level & head.level <= 1 then
              cover "amend moves an order to a level under sweep" true;
            end;
          end;
        end;
      else
        wait := true;
      end;
    elsif park_busy & head.id = park.id then
      wait := true;
    elsif !issued_last & room(head) then
      issue := true;
      issue_ev := head;
    else
      wait := true;
    end;
  end;

  if issue then
    if stage_u.busy then
      if stage_u.ev.kind != FILL & stage_u.ev.id = issue_ev.id then
        cover "two events for one order in consecutive slots" true;
      end;
    end;
    if stage_u.busy then
      if stage_u.ev.kind = CANCEL & issue_ev.kind = CANCEL & neighbours(stage_u.ev.id, issue_ev.id) then
        cover "two cancels of neighbouring records" true;
      end;
    end;
    if engine.busy then
      cover "event of another instrument during a sweep" true;
    end;
    if from_park then
      cover "parked event issues after the sweep" true;
    end;
    record_read[hash(issue_ev.id, 0)] := true;
    record_read[hash(issue_ev.id, 1)] := true;
    if issue_ev.kind = AMEND then
      level_read[issue_ev.level] := true;
    end;
  end;

  -- stage M: way data merged with the buffer, level read issued
  undefine next_u;
  next_u.busy := false;
  if stage_m.busy then
    e := stage_m.ev;
    next_u.busy := true;
    next_u.ev := e;
    next_u.found := false;
    for w: way_t do
      next_u.way[w].valid := record_valid[hash(e.id, w)];
      if record_valid[hash(e.id, w)] then
        next_u.way[w].data := merged_record(hash(e.id, w));
        if e.kind = CANCEL & next_u.way[w].data.id = e.id & has_pending(hash(e.id, w)) then
          cover "cancel takes its record's pointers from the write buffer" true;
        end;
        if e.kind != ACCEPT & next_u.way[w].data.id = e.id
           & instrument_of(next_u.way[w].data.level) = e.instrument then
          next_u.found := true;
          next_u.slot := hash(e.id, w);
          next_u.read_level := next_u.way[w].data.level;
        end;
      end;
    end;
    if e.kind = ACCEPT then
      next_u.read_level := e.level;
    end;
    if !isundefined(next_u.read_level) then
      level_read[next_u.read_level] := true;
      next_u.level_valid := level_valid[next_u.read_level];
      next_u.level_data := level_bank[next_u.read_level];
    end;
    if e.kind = AMEND then
      -- read in stage I, merged here as it arrives
      next_u.new_valid := level_valid[e.level];
      if level_valid[e.level] then
        next_u.new_data := merged_level(e.level);
      end;
    end;
  end;

  -- walk engine, one resting order every two cycles
  engine_write := false;
  if engine.busy then
    if engine.phase = START then
      assert !has_queued(engine.level) "level under sweep in the write queue";
      if level_valid[engine.level] then
        level_read[engine.level] := true;
        engine.data := level_bank[engine.level];
        engine.current := engine.data.head;
        engine.phase := READ;
      elsif engine.level = 0 then
        engine.level := 1;
      else
        undefine engine;
        engine.busy := false;
      end;
    elsif engine.phase = READ then
      assert !has_pending(engine.current) "record under sweep in the write buffer";
      record_read[engine.current] := true;
      engine.held := record_bank[engine.current];
      engine.phase := RETIRE;
    else
      r := engine.held;
      assert book_level[engine.level].orders > 0 "engine walks past the book";
      assert book_level[engine.level].queue[0] = r.id "engine retires out of order";
      assert book[r.id].qty = r.qty & book[r.id].prio = r.prio "engine record differs from the book";
      if r.qty <= engine.remaining then
        engine.remaining := engine.remaining - r.qty;
        valid_next[engine.current] := false;
        book_unlink(r.id);
        retired[r.id] := true;
        refilled[engine.current] := true;
        engine.data.orders := engine.data.orders - 1;
        engine.data.agg := engine.data.agg - r.qty;
        if engine.data.orders = 0 then
          level_next[engine.level] := false;
          assert book_level[engine.level].orders = 0 "level emptied that the book still holds";
          engine.phase := START;
          if engine.level = 0 & engine.remaining > 0 then
            engine.level := 1;
          else
            undefine engine;
            engine.busy := false;
          end;
        else
          engine.data.head := r.next;
          engine.current := r.next;
          if engine.remaining = 0 then
            engine_write := true;
          else
            engine.phase := READ;
          end;
        end;
      else
        r.qty := r.qty - engine.remaining;
        record_read[engine.current] := true;
        record_bank[engine.current] := r;
        book[r.id].qty := r.qty;
        engine.data.agg := engine.data.agg - engine.remaining;
        engine.remaining := 0;
        engine_write := true;
      end;
      if engine_write then
        assert engine.data.orders = book_level[engine.level].orders
               & engine.data.agg = book_agg(engine.level) "level write-back differs from the book";
        level_read[engine.level] := true;
        level_bank[engine.level] := engine.data;
        undefine engine;
        engine.busy := false;
      end;
    end;
  end;

  -- record write buffer: a write in every bank and two reads a cycle in banks
  -- that no stage or engine uses in this cycle
  k := 0;
  while k < buffer_count do
    if buffer[k].whole & !record_read[buffer[k].slot] then
      record_bank[buffer[k].slot] := buffer[k].data;
      record_read[buffer[k].slot] := true;
      buffer_remove(k);
    else
      k := k + 1;
    end;
  end;
  reads := 0;
  for i: buffer_index_t do
    if i < buffer_count then
      if reads < 2 & !buffer[i].whole & !record_read[buffer[i].slot] then
        record_read[buffer[i].slot] := true;
        r := record_bank[buffer[i].slot];
        if buffer[i].set_next then r.next := buffer[i].data.next; end;
        if buffer[i].set_prev then r.prev := buffer[i].data.prev; end;
        buffer[i].data := r;
        buffer[i].whole := true;
        reads := reads + 1;
      end;
    end;
  end;

  -- level write queue: in a cycle in which stage M is empty, every entry in a
  -- bank that no stage or engine reads, in any order
  q := 0;
  while q < queue_count & !m_busy do
    if !level_read[queue[q].level] then
      if q > 0 then
        cover "write queue writes past an entry whose level is read" true;
      end;
      level_bank[queue[q].level] := queue[q].data;
      queue_remove(q);
    else
      q := q + 1;
    end;
  end;

  -- stage U, after the bank writes so that its entries land at the end of the cycle
  if stage_u.busy then
    stage_u_step(u_level, valid_next, level_next);
  end;

  -- end of cycle: the write register follows issues until the write structures drain
  if issue then
    if write_pending & !writes_drained then
      write_mixed := write_mixed | write_instrument != issue_ev.instrument;
    else
      write_mixed := false;
    end;
    write_pending := true;
    write_instrument := issue_ev.instrument;
  elsif writes_drained then
    write_pending := false;
    write_mixed := false;
    undefine write_instrument;
  end;
  record_valid := valid_next;
  level_valid := level_next;
  stage_u := next_u;
  undefine stage_m;
  stage_m.busy := false;
  issued_last := issue | to_sweep;
  if issue then
    stage_m.busy := true;
    stage_m.ev := issue_ev;
  end;
  if from_park then
    undefine park;
    park_busy := false;
  end;
  if to_park then
    park := head;
    park_busy := true;
  end;
  if to_sweep then
    engine.busy := true;
    engine.level := 0;
    engine.phase := START;
    engine.remaining := head.qty;
  end;
  if (issue & !from_park) | to_park | to_sweep then
    undefine head;
    head_busy := false;
  end;

  if !engine.busy & !stage_m.busy & !stage_u.busy then
    for i: id_t do retired[i] := false; end;
  end;

  if wait then
    assert waited + 1 < WAIT_LIMIT "event never issues";
    waited := waited + 1;
  else
    waited := 0;
  end;

  if c > 0 then
    head := decode(c);
    head_busy := true;
    events_left := events_left - 1;
  end;

  if events_left = 0 & !head_busy then
    assert drained + 1 < DRAIN_LIMIT "pipeline never drains";
    drained := drained + 1;
  end;
end;

-- starting books (empty, A B D on level 0, A B on level 0 with D on level 1,
-- A on level 0 with B on level 2)

ruleset b: book_t do
  startstate "reset with a book"
  begin
    undefine record_bank;
    undefine level_bank;
    for x: slot_t do
      record_valid[x] := false;
      refilled[x] := false;
    end;
    for l: level_t do level_valid[l] := false; end;
    undefine buffer;
    buffer_count := 0;
    undefine queue;
    queue_count := 0;
    undefine head;
    head_busy := false;
    undefine park;
    park_busy := false;
    issued_last := false;
    write_pending := false;
    write_mixed := false;
    undefine write_instrument;
    undefine stage_m;
    stage_m.busy := false;
    undefine stage_u;
    stage_u.busy := false;
    undefine engine;
    engine.busy := false;
    undefine book;
    for i: id_t do
      book[i].resting := false;
      retired[i] := false;
    end;
    undefine book_level;
    for l: level_t do
      book_level[l].orders := 0;
      book_level[l].arrivals := 0;
    end;
    events_left := EVENTS;
    waited := 0;
    drained := 0;

    if b = 1 then
      preload(0, 0, 2);
      preload(1, 0, 1);
      preload(2, 0, 1);
    elsif b = 2 then
      preload(0, 0, 1);
      preload(1, 0, 2);
      preload(2, 1, 1);
    elsif b = 3 then
      preload(0, 0, 1);
      preload(1, 2, 1);
    end;
  end;
end;

ruleset c: choice_t do
  rule "clock"
    !all_done() & (c = 0 | (!head_busy & events_left > 0))
  ==>
  begin
    cycle(c);
  end;
end;

-- Enabled only once every event has gone through, so that any other state
-- without a move is reported as a deadlock.
rule "all done"
  all_done()
==>
begin
end;

-- Every level that the engine is not walking, seen through the write buffer
-- and queue, must hold exactly the book's queue.

function level_matches(l: level_t): boolean;
var
  d: level_r;
  n: count_t;
begin
  if engine.busy & engine.level = l then
    return true;
  end;
  n := book_level[l].orders;
  if n = 0 then
    return !level_valid[l];
  end;
  if !level_valid[l] then
    return false;
  end;
  d := merged_level(l);
  return d.orders = n & d.agg = book_agg(l) & d.arrivals = book_level[l].arrivals
         & d.head = book[book_level[l].queue[0]].slot
         & d.tail = book[book_level[l].queue[n - 1]].slot;
end;

function list_matches(l: level_t): boolean;
var
  r: record_r;
  id: id_t;
  x: slot_t;
begin
  if engine.busy & engine.level = l then
    return true;
  end;
  for i: 0..IDS-1 do
    if i < book_level[l].orders then
      id := book_level[l].queue[i];
      x := book[id].slot;
      if !record_valid[x] then
        return false;
      end;
      r := merged_record(x);
      if r.id != id | r.level != l | r.qty != book[id].qty | r.prio != book[id].prio then
        return false;
      end;
      if i > 0 then
        if r.prev != book[book_level[l].queue[i - 1]].slot then
          return false;
        end;
      end;
      if i + 1 < book_level[l].orders then
        if r.next != book[book_level[l].queue[i + 1]].slot then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "levels equal the book"
  forall l: level_t do level_matches(l) end;

invariant "lists equal the book"
  forall l: level_t do list_matches(l) end;

invariant "valid bits equal the book"
  forall x: slot_t do record_valid[x] = slot_taken(x) end;
