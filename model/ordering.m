-- Event order across shards: commands, credits, reorder buffers and the sequencer

const
  SHARDS: 2;
  EVENTS: 3;
  ENGINES: 3;
  TICKETS: 3;
  LEVELS: 3;
  DEEP: 4;
  ROB_SLOTS: 3;
  CMD_CREDITS: 1;
  RET_CREDITS: 1;
  ORDER_SLOTS: 2;
  FEED_SLOTS: 1;

  -- Slots that a reservation must leave free for the oldest unfinished
  -- ticket. The first plan had none (0).
  KEEP_FREE: 1;

  -- Event shapes: an accept, cancel or amend without a message or with one,
  -- then a fill that finds nothing, and fills over levels of 1 and 1, 1 and 2,
  -- and DEEP, 2 and 1 orders. Every fill may sweep instrument 0, and the fill
  -- over levels of 1 and 1 instrument 1 too.
  SINGLES: 2;
  SHAPES: 6;
  MAX_TOTAL: 7;

type
  shard_t: scalarset(SHARDS);
  engine_t: scalarset(ENGINES);
  seq_t: 0..EVENTS-1;
  seq_count_t: 0..EVENTS;
  level_t: 0..LEVELS-1;
  level_count_t: 0..LEVELS;
  delta_t: 0..DEEP;
  total_t: 0..MAX_TOTAL;
  shape_t: 0..SHAPES-1;
  instrument_t: 0..1;
  half_t: 0..1;
  rob_index_t: 0..ROB_SLOTS-1;
  rob_count_t: 0..ROB_SLOTS;

  event_r: record
    shard: shard_t;
    instrument: instrument_t;
    sweep: boolean;
    empty: boolean;
    levels: level_count_t;
    count: array [level_t] of delta_t;
    released: total_t;
    published: total_t;
  end;

  -- a delta held in the reorder buffer, tagged with its place in the order
  entry_r: record
    seq: seq_t;
    level: level_t;
    index: delta_t;
    valid: boolean;
  end;

  -- a walk engine on one level, or the parked event
  writer_r: record
    busy: boolean;
    seq: seq_t;
    level: level_t;
    written: delta_t;
    reserved: boolean;
  end;

  beat_slot_r: record
    valid: boolean;
    last: boolean;
    seq: seq_t;
    level: level_t;
    index: delta_t;
  end;

  beat_r: record
    seq: seq_t;
    slot: array [half_t] of beat_slot_r;
  end;

  shard_r: record
    commands: array [0..CMD_CREDITS-1] of seq_t;
    command_count: 0..CMD_CREDITS;
    park: writer_r;
    sweeping: boolean;
    sweep_seq: seq_t;
    sweep_tickets: level_count_t;
    sweep_next: level_count_t;
    engine: array [engine_t] of writer_r;
    tickets: 0..TICKETS;
    rob: array [rob_index_t] of entry_r;
    rob_count: rob_count_t;
    ret_credit: 0..RET_CREDITS;
  end;

  return_queue_r: record
    beats: array [0..RET_CREDITS-1] of beat_r;
    count: 0..RET_CREDITS;
  end;

var
  ev: array [seq_t] of event_r;
  next_seq: seq_count_t;
  pending: boolean;
  cmd_credit: array [shard_t] of 0..CMD_CREDITS;
  order: array [0..ORDER_SLOTS-1] of seq_t;
  order_count: 0..ORDER_SLOTS;
  shard: array [shard_t] of shard_r;
  retq: array [shard_t] of return_queue_r;
  beat_half: half_t;
  feed_used: 0..FEED_SLOTS;

-- event shapes

function shape_levels(shape: shape_t): level_count_t;
begin
  if shape <= SINGLES then return 1; end;
  if shape = SHAPES - 1 then return 3; end;
  return 2;
end;

function shape_count(shape: shape_t; level: level_t): delta_t;
begin
  if shape = SHAPES - 1 then
    if level = 0 then return DEEP; end;
    if level = 1 then return 2; end;
    return 1;
  end;
  if shape = SINGLES + 2 & level = 1 then return 2; end;
  return 1;
end;

function total(e: seq_t): total_t;
var
  n: total_t;
begin
  n := 0;
  for l: level_t do
    if l < ev[e].levels then
      n := n + ev[e].count[l];
    end;
  end;
  return n;
end;

function level_at(e: seq_t; position: total_t): level_t;
var
  rest: total_t;
begin
  rest := position;
  for l: level_t do
    if l < ev[e].levels then
      if rest < ev[e].count[l] then
        return l;
      end;
      rest := rest - ev[e].count[l];
    end;
  end;
  error "position past the end of the event";
  return 0;
end;

function index_at(e: seq_t; position: total_t): delta_t;
var
  rest: total_t;
begin
  rest := position;
  for l: level_t do
    if l < ev[e].levels then
      if rest < ev[e].count[l] then
        return rest;
      end;
      rest := rest - ev[e].count[l];
    end;
  end;
  error "position past the end of the event";
  return 0;
end;

function before(seq_a: seq_t; level_a: level_t; seq_b: seq_t; level_b: level_t): boolean;
begin
  return seq_a < seq_b | (seq_a = seq_b & level_a < level_b);
end;

function entry_before(a: entry_r; b: entry_r): boolean;
begin
  if a.seq != b.seq then return a.seq < b.seq; end;
  if a.level != b.level then return a.level < b.level; end;
  return a.index < b.index;
end;

-- reorder buffer accounting

function held_by(w: writer_r): 0..ROB_SLOTS;
begin
  if w.busy then
    if w.reserved then
      return ev[w.seq].count[w.level] - w.written;
    end;
  end;
  return 0;
end;

function reserved_slots(s: shard_t): 0..ROB_SLOTS;
var
  n: 0..ROB_SLOTS;
begin
  n := held_by(shard[s].park);
  for g: engine_t do
    n := n + held_by(shard[s].engine[g]);
  end;
  return n;
end;

function spare_slots(s: shard_t): rob_count_t;
begin
  return ROB_SLOTS - shard[s].rob_count - reserved_slots(s);
end;

-- True when no unfinished ticket of the shard comes before (seq, level).
-- A ticketed sweep level that no engine has taken yet is unfinished.
function oldest(s: shard_t; seq: seq_t; level: level_t): boolean;
begin
  if shard[s].park.busy then
    if before(shard[s].park.seq, 0, seq, level) then
      return false;
    end;
  end;
  for g: engine_t do
    if shard[s].engine[g].busy then
      if before(shard[s].engine[g].seq, shard[s].engine[g].level, seq, level) then
        return false;
      end;
    end;
  end;
  if shard[s].sweeping then
    if shard[s].sweep_next < ev[shard[s].sweep_seq].levels then
      if before(shard[s].sweep_seq, shard[s].sweep_next, seq, level) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- room for a later ticket to reserve count slots
function room(s: shard_t; seq: seq_t; level: level_t; count: delta_t): boolean;
begin
  if oldest(s, seq, level) then
    return spare_slots(s) >= 1;
  end;
  return spare_slots(s) >= count + KEEP_FREE;
end;

function can_reserve(s: shard_t; w: writer_r): boolean;
begin
  if !w.busy then
    return false;
  end;
  if w.reserved | w.written > 0 then
    return false;
  end;
  if oldest(s, w.seq, w.level) then
    return false;
  end;
  return spare_slots(s) >= ev[w.seq].count[w.level] + KEEP_FREE;
end;

function can_write(s: shard_t; w: writer_r): boolean;
begin
  if !w.busy then
    return false;
  end;
  if w.reserved then
    return true;
  end;
  if !oldest(s, w.seq, w.level) then
    return false;
  end;
  return spare_slots(s) >= 1;
end;

-- Slot addresses are not modelled. The buffer is kept sorted in release
-- order, so that states differing only in addresses are one state.
procedure rob_insert(s: shard_t; seq: seq_t; level: level_t; index: delta_t);
var
  entry: entry_r;
  i: rob_count_t;
  moving: boolean;
begin
  assert shard[s].rob_count < ROB_SLOTS "reorder buffer slot written while held";
  entry.seq := seq;
  entry.level := level;
  entry.index := index;
  entry.valid := !ev[seq].empty;
  i := shard[s].rob_count;
  moving := true;
  while moving do
    if i = 0 then
      moving := false;
    elsif entry_before(entry, shard[s].rob[i - 1]) then
      shard[s].rob[i] := shard[s].rob[i - 1];
      i := i - 1;
    else
      moving := false;
    end;
  end;
  if i > 0 then
    assert entry_before(shard[s].rob[i - 1], entry) "one delta written twice";
  end;
  shard[s].rob[i] := entry;
  shard[s].rob_count := shard[s].rob_count + 1;
end;

procedure write_delta(s: shard_t; var w: writer_r);
begin
  rob_insert(s, w.seq, w.level, w.written);
  w.written := w.written + 1;
  if w.written = ev[w.seq].count[w.level] then
    undefine w;
    w.busy := false;
  end;
end;

-- The dispatcher is done with a sweep once every level has gone to an engine;
-- the engines may still walk while the next sweep starts.
procedure settle_sweep(s: shard_t);
begin
  if shard[s].sweeping then
    if shard[s].sweep_next = ev[shard[s].sweep_seq].levels then
      shard[s].sweeping := false;
      undefine shard[s].sweep_seq;
      undefine shard[s].sweep_tickets;
      undefine shard[s].sweep_next;
    end;
  end;
end;

procedure pop_command(s: shard_t);
var
  i: 0..CMD_CREDITS;
begin
  i := 1;
  while i < shard[s].command_count do
    shard[s].commands[i - 1] := shard[s].commands[i];
    i := i + 1;
  end;
  undefine shard[s].commands[shard[s].command_count - 1];
  shard[s].command_count := shard[s].command_count - 1;
  assert cmd_credit[s] < CMD_CREDITS "command credit returned twice";
  cmd_credit[s] := cmd_credit[s] + 1;
end;

-- front end issue checks

function head_command(s: shard_t): seq_count_t;
begin
  if shard[s].command_count = 0 then
    return EVENTS;
  end;
  return shard[s].commands[0];
end;

function dispatcher_idle(s: shard_t): boolean;
begin
  if shard[s].sweeping then
    return shard[s].sweep_tickets = ev[shard[s].sweep_seq].levels;
  end;
  return true;
end;

function walked(s: shard_t; e: seq_t): boolean;
begin
  return exists g: engine_t do
    shard[s].engine[g].busy & ev[shard[s].engine[g].seq].instrument = ev[e].instrument
  end;
end;

function swept(s: shard_t; e: seq_t): boolean;
begin
  if shard[s].sweeping then
    if ev[shard[s].sweep_seq].instrument = ev[e].instrument then
      return true;
    end;
  end;
  return walked(s, e);
end;

function any_sweep(s: shard_t): boolean;
begin
  return shard[s].sweeping | exists g: engine_t do shard[s].engine[g].busy end;
end;

function can_issue(s: shard_t): boolean;
var
  e: seq_count_t;
begin
  e := head_command(s);
  if e = EVENTS then
    return false;
  end;
  if ev[e].sweep | swept(s, e) then
    return false;
  end;
  if shard[s].park.busy & !any_sweep(s) then
    return false;
  end;
  return dispatcher_idle(s) & shard[s].tickets < TICKETS & room(s, e, 0, 1);
end;

function can_park(s: shard_t): boolean;
var
  e: seq_count_t;
begin
  e := head_command(s);
  if e = EVENTS then
    return false;
  end;
  if ev[e].sweep | !swept(s, e) | shard[s].park.busy then
    return false;
  end;
  return dispatcher_idle(s) & shard[s].tickets < TICKETS & room(s, e, 0, 1);
end;

function can_start_sweep(s: shard_t): boolean;
var
  e: seq_count_t;
begin
  e := head_command(s);
  if e = EVENTS then
    return false;
  end;
  return ev[e].sweep & !shard[s].sweeping & !shard[s].park.busy & !walked(s, e);
end;

-- release side

function release_event(s: shard_t): seq_count_t;
begin
  for e: seq_t do
    if e < next_seq then
      if ev[e].shard = s then
        if ev[e].released < total(e) then
          return e;
        end;
      end;
    end;
  end;
  return EVENTS;
end;

function rob_head_is(s: shard_t; e: seq_t): boolean;
var
  position: total_t;
begin
  if shard[s].rob_count = 0 then
    return false;
  end;
  position := ev[e].released;
  return shard[s].rob[0].seq = e & shard[s].rob[0].level = level_at(e, position)
         & shard[s].rob[0].index = index_at(e, position);
end;

function can_release(s: shard_t): boolean;
var
  e: seq_count_t;
begin
  if shard[s].ret_credit = 0 then
    return false;
  end;
  e := release_event(s);
  if e = EVENTS then
    return false;
  end;
  return rob_head_is(s, e);
end;

procedure take_slot(s: shard_t; e: seq_t; var slot: beat_slot_r);
begin
  slot.valid := shard[s].rob[0].valid;
  slot.seq := e;
  slot.level := shard[s].rob[0].level;
  slot.index := shard[s].rob[0].index;
  if slot.index + 1 = ev[e].count[slot.level] then
    shard[s].tickets := shard[s].tickets - 1;
  end;
  for i: 1..ROB_SLOTS-1 do
    if i < shard[s].rob_count then
      shard[s].rob[i - 1] := shard[s].rob[i];
    end;
  end;
  undefine shard[s].rob[shard[s].rob_count - 1];
  shard[s].rob_count := shard[s].rob_count - 1;
  ev[e].released := ev[e].released + 1;
  slot.last := ev[e].released = total(e);
  if !slot.valid then
    undefine slot.level;
    undefine slot.index;
  end;
end;

-- sequencer side

function sequencer_ready(): boolean;
var
  e: seq_t;
  s: shard_t;
begin
  if order_count = 0 then
    return false;
  end;
  e := order[0];
  s := ev[e].shard;
  if retq[s].count = 0 then
    return false;
  end;
  if retq[s].beats[0].slot[beat_half].valid then
    return feed_used < FEED_SLOTS;
  end;
  return true;
end;

function all_published(): boolean;
begin
  return next_seq = EVENTS & !pending & order_count = 0 & feed_used = 0;
end;

startstate "reset"
begin
  undefine ev;
  for e: seq_t do
    ev[e].released := 0;
    ev[e].published := 0;
  end;
  next_seq := 0;
  pending := false;
  undefine order;
  order_count := 0;
  for s: shard_t do
    cmd_credit[s] := CMD_CREDITS;
    undefine shard[s];
    shard[s].command_count := 0;
    shard[s].park.busy := false;
    shard[s].sweeping := false;
    for g: engine_t do
      shard[s].engine[g].busy := false;
    end;
    shard[s].tickets := 0;
    shard[s].rob_count := 0;
    shard[s].ret_credit := RET_CREDITS;
    undefine retq[s];
    retq[s].count := 0;
  end;
  beat_half := 0;
  feed_used := 0;
end;

-- matching core and parser

ruleset s: shard_t; shape: shape_t; instrument: instrument_t do
  rule "core offers an event"
    !pending & next_seq < EVENTS
    & (shape = 0 -> instrument = 1) & (shape >= SINGLES & shape != SINGLES + 1 -> instrument = 0)
  ==>
  begin
    ev[next_seq].shard := s;
    ev[next_seq].instrument := instrument;
    ev[next_seq].sweep := shape >= SINGLES;
    ev[next_seq].empty := shape = 0 | shape = SINGLES;
    ev[next_seq].levels := shape_levels(shape);
    for l: level_t do
      if l < shape_levels(shape) then
        ev[next_seq].count[l] := shape_count(shape, l);
      end;
    end;
    pending := true;
  end;
end;

rule "parser sends the command"
  pending & cmd_credit[ev[next_seq].shard] > 0 & order_count < ORDER_SLOTS
==>
var
  s: shard_t;
begin
  s := ev[next_seq].shard;
  assert shard[s].command_count < CMD_CREDITS "command queue slot written while held";
  shard[s].commands[shard[s].command_count] := next_seq;
  shard[s].command_count := shard[s].command_count + 1;
  cmd_credit[s] := cmd_credit[s] - 1;
  order[order_count] := next_seq;
  order_count := order_count + 1;
  next_seq := next_seq + 1;
  pending := false;
end;

-- shard front end

ruleset s: shard_t do
  -- An issued event never stalls, so its delta reaches the buffer in the
  -- same step as the issue.
  rule "front end issues an event"
    can_issue(s)
  ==>
  var
    e: seq_t;
  begin
    if any_sweep(s) then
      cover "event of another instrument issues during a sweep" true;
    end;
    e := shard[s].commands[0];
    pop_command(s);
    shard[s].tickets := shard[s].tickets + 1;
    rob_insert(s, e, 0, 0);
  end;

  rule "front end parks an event of the swept instrument"
    can_park(s)
  ==>
  var
    e: seq_t;
  begin
    cover "event parked during a sweep" true;
    e := shard[s].commands[0];
    pop_command(s);
    shard[s].tickets := shard[s].tickets + 1;
    shard[s].park.busy := true;
    shard[s].park.seq := e;
    shard[s].park.level := 0;
    shard[s].park.written := 0;
    shard[s].park.reserved := true;
  end;

  rule "parked event issues after the sweep"
    shard[s].park.busy & !any_sweep(s)
  ==>
  begin
    write_delta(s, shard[s].park);
  end;

  rule "dispatcher takes a fill"
    can_start_sweep(s)
  ==>
  var
    e: seq_t;
  begin
    e := shard[s].commands[0];
    if any_sweep(s) then
      cover "sweep starts while another instrument's walk runs" true;
    end;
    pop_command(s);
    shard[s].sweeping := true;
    shard[s].sweep_seq := e;
    shard[s].sweep_tickets := 0;
    shard[s].sweep_next := 0;
  end;

  rule "dispatcher takes a ticket"
    shard[s].sweeping & !dispatcher_idle(s) & shard[s].tickets < TICKETS
  ==>
  begin
    shard[s].sweep_tickets := shard[s].sweep_tickets + 1;
    shard[s].tickets := shard[s].tickets + 1;
  end;
end;

-- walk engines

ruleset s: shard_t; g: engine_t do
  rule "dispatcher gives a level to an engine"
    shard[s].sweeping & !shard[s].engine[g].busy
    & shard[s].sweep_next < shard[s].sweep_tickets
  ==>
  begin
    shard[s].engine[g].busy := true;
    shard[s].engine[g].seq := shard[s].sweep_seq;
    shard[s].engine[g].level := shard[s].sweep_next;
    shard[s].engine[g].written := 0;
    shard[s].engine[g].reserved := false;
    shard[s].sweep_next := shard[s].sweep_next + 1;
    settle_sweep(s);
  end;

  rule "engine reserves its level"
    can_reserve(s, shard[s].engine[g])
  ==>
  begin
    if exists h: engine_t do
         shard[s].engine[h].busy & shard[s].engine[h].seq = shard[s].engine[g].seq
         & ev[shard[s].engine[h].seq].count[shard[s].engine[h].level] = DEEP
       end then
      cover "later level reserves while a level deeper than the buffer is unfinished" true;
    end;
    shard[s].engine[g].reserved := true;
  end;

  rule "engine writes a delta"
    can_write(s, shard[s].engine[g])
  ==>
  begin
    write_delta(s, shard[s].engine[g]);
    settle_sweep(s);
  end;
end;

-- release into a return beat

ruleset s: shard_t do
  rule "shard sends a return beat"
    can_release(s)
  ==>
  var
    e: seq_t;
    beat: beat_r;
  begin
    e := release_event(s);
    undefine beat;
    beat.seq := e;
    take_slot(s, e, beat.slot[0]);
    beat.slot[1].valid := false;
    beat.slot[1].last := false;
    if !beat.slot[0].last then
      if rob_head_is(s, e) then
        take_slot(s, e, beat.slot[1]);
        if beat.slot[0].level != beat.slot[1].level then
          cover "beat carries two levels of one sweep" true;
        end;
      end;
    end;

    shard[s].ret_credit := shard[s].ret_credit - 1;
    assert retq[s].count < RET_CREDITS "return queue slot written while held";
    retq[s].beats[retq[s].count] := beat;
    retq[s].count := retq[s].count + 1;
  end;
end;

-- sequencer and feed buffer

rule "sequencer takes a slot"
  sequencer_ready()
==>
var
  e: seq_t;
  s: shard_t;
  slot: beat_slot_r;
  position: total_t;
  finished: boolean;
  i: 0..RET_CREDITS;
begin
  e := order[0];
  s := ev[e].shard;
  assert retq[s].beats[0].seq = e "return beat for another event";
  slot := retq[s].beats[0].slot[beat_half];

  if slot.valid | slot.last then
    assert slot.seq = e "beat carries a slot of another event";
    position := ev[e].published;
    assert position < total(e) "slot past the end of the event";
    if slot.valid then
      assert !ev[e].empty "message from an event that makes none";
      assert slot.level = level_at(e, position) & slot.index = index_at(e, position) "delta out of order";
      feed_used := feed_used + 1;
    else
      assert ev[e].empty "empty slot in an event with messages";
    end;
    ev[e].published := position + 1;
  end;

  if slot.last then
    assert ev[e].published = total(e) "last slot before the end of the event";
    for j: 1..ORDER_SLOTS-1 do
      if j < order_count then
        order[j - 1] := order[j];
      end;
    end;
    undefine order[order_count - 1];
    order_count := order_count - 1;
  end;

  finished := beat_half = 1 | slot.last;
  if beat_half = 0 & slot.last then
    assert !retq[s].beats[0].slot[1].valid & !retq[s].beats[0].slot[1].last "slot after the last one";
  end;
  if beat_half = 0 & !slot.last
     & !retq[s].beats[0].slot[1].valid & !retq[s].beats[0].slot[1].last then
    finished := true;
  end;

  if finished then
    i := 1;
    while i < retq[s].count do
      retq[s].beats[i - 1] := retq[s].beats[i];
      i := i + 1;
    end;
    undefine retq[s].beats[retq[s].count - 1];
    retq[s].count := retq[s].count - 1;
    assert shard[s].ret_credit < RET_CREDITS "return credit returned twice";
    shard[s].ret_credit := shard[s].ret_credit + 1;
    beat_half := 0;
  else
    beat_half := 1;
  end;
end;

rule "feed takes a message"
  feed_used > 0
==>
begin
  feed_used := feed_used - 1;
end;

-- Enabled only when everything has been published, so that the checker
-- reports any other state without a move as a deadlock.
rule "all published"
  all_published()
==>
begin
end;

-- checks

invariant "command credits are conserved"
  forall s: shard_t do cmd_credit[s] + shard[s].command_count = CMD_CREDITS end;

invariant "return credits are conserved"
  forall s: shard_t do shard[s].ret_credit + retq[s].count = RET_CREDITS end;

invariant "reservations fit the free slots"
  forall s: shard_t do shard[s].rob_count + reserved_slots(s) <= ROB_SLOTS end;

invariant "every delta published once"
  all_published() -> forall e: seq_t do ev[e].published = total(e) & ev[e].released = total(e) end;

cover "reorder buffer full"
  exists s: shard_t do shard[s].rob_count = ROB_SLOTS end;

cover "feed backpressure reaches the event port"
  exists s: shard_t do
    feed_used = FEED_SLOTS & retq[s].count = RET_CREDITS & cmd_credit[s] = 0
    & pending & ev[next_seq].shard = s
  end;

cover "feed backpressure stops a front end with the buffer full"
  exists s: shard_t do
    feed_used = FEED_SLOTS & retq[s].count = RET_CREDITS & shard[s].rob_count = ROB_SLOTS
    & shard[s].command_count > 0
  end;

cover "sequencer waits on one shard while the other's queue is full"
  order_count > 0 & retq[ev[order[0]].shard].count = 0
  & exists s: shard_t do retq[s].count = RET_CREDITS end;

