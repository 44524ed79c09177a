const
  INSTRUMENTS: 2;
  ID_MOD: 4;
  BUFFER_DEPTH: 2;
  BUF_THRESHOLD: 2;
  CLOSE_THRESHOLD: 0;
  POP_LIMIT: 2;
  EGRESS_DEPTH: 2;
  RUN_SLOTS: 4;
  WIN_LIMIT: 3;
  CLOSE_BOUND: 15;

type
  instrument_t: 0..INSTRUMENTS-1;
  arrival_t: 0..INSTRUMENTS;
  id_t: 0..ID_MOD-1;
  dirty_count_t: 0..INSTRUMENTS;
  record_count_t: 0..INSTRUMENTS;
  buffer_count_t: 0..BUFFER_DEPTH;
  egress_count_t: 0..EGRESS_DEPTH;
  flight_t: 0..EGRESS_DEPTH + 1;
  run_count_t: 0..RUN_SLOTS;
  pops_t: 0..POP_LIMIT;
  wins_t: 0..WIN_LIMIT;
  bound_t: 0..CLOSE_BOUND;

  fill_t: enum {FILL_LOW, FILL_MID, FILL_HIGH};
  state_t: enum {LIVE, CONFLATE, DRAIN, CLOSE};
  kind_t: enum {KIND_UPDATE, KIND_CONFLATED, KIND_OPEN_FENCE, KIND_CLOSE_FENCE};
  op_t: enum {OP_NONE, OP_LIVE, OP_UPDATE, OP_DRAIN, OP_OPEN_FENCE, OP_CLOSE_FENCE};

  update_t: record
    instrument: instrument_t;
    id: id_t;
  end;

  -- ids count from the next update the egress expects for the instrument
  run_t: record
    first: id_t;
    count: id_t;
  end;

  beat_t: record
    valid: boolean;
    kind: kind_t;
    instrument: instrument_t;
    run: run_t;
    fence_count: record_count_t;
  end;

  entry_t: record
    busy: boolean;
    first_write: boolean;
    acc: run_t;
  end;

  ghost_run_t: record
    instrument: instrument_t;
    drained: boolean;
    before_drain: boolean;
  end;

var
  state: state_t;
  ready_registered: boolean;

  buffer: array [0..BUFFER_DEPTH-1] of update_t;
  buffer_count: buffer_count_t;
  next_id: array [instrument_t] of id_t;

  dirty: array [instrument_t] of boolean;
  fifo: array [0..INSTRUMENTS-1] of instrument_t;
  fifo_count: dirty_count_t;
  entry: array [instrument_t] of entry_t;
  slot: array [instrument_t] of run_t;

  conflated: boolean;
  opened: boolean;
  open_count: dirty_count_t;
  pops: pops_t;
  sent_records: record_count_t;
  wins: wins_t;
  closing_in_flight: boolean;

  record_stage: beat_t;
  egress: array [0..EGRESS_DEPTH-1] of beat_t;
  egress_count: egress_count_t;

  runs: array [0..RUN_SLOTS-1] of ghost_run_t;
  run_count: run_count_t;
  in_episode: boolean;
  seen_records: record_count_t;
  before_drain_left: dirty_count_t;

  good_cycles: bound_t;

function plus(a: id_t; b: id_t): id_t;
begin
  return (a + b) % ID_MOD;
end;

function minus(a: id_t; b: id_t): id_t;
begin
  return (a + ID_MOD - b) % ID_MOD;
end;

procedure idle_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

function beats_in_flight(): flight_t;
begin
  if record_stage.valid then
    return egress_count + 1;
  end;
  return egress_count;
end;

function any_busy(): boolean;
begin
  return exists i: instrument_t do entry[i].busy end;
end;

-- next id to leave the buffer for an instrument
function dispatch_next(i: instrument_t): id_t;
begin
  for b: 0..BUFFER_DEPTH-1 do
    if b < buffer_count then
      if buffer[b].instrument = i then
        return buffer[b].id;
      end;
    end;
  end;
  return next_id[i];
end;

-- next id not yet covered by a beat issued to the egress
function issued_next(i: instrument_t): id_t;
var
  next: id_t;
begin
  next := 0;
  for e: 0..EGRESS_DEPTH-1 do
    if e < egress_count then
      if (egress[e].kind = KIND_UPDATE | egress[e].kind = KIND_CONFLATED) & egress[e].instrument = i then
        next := plus(egress[e].run.first, egress[e].run.count);
      end;
    end;
  end;
  if record_stage.valid then
    if record_stage.kind = KIND_CONFLATED & record_stage.instrument = i then
      next := plus(record_stage.run.first, record_stage.run.count);
    end;
  end;
  return next;
end;

-- renumber the ids of one instrument once the egress has taken some
procedure advance(i: instrument_t; taken: id_t);
begin
  next_id[i] := minus(next_id[i], taken);
  for b: 0..BUFFER_DEPTH-1 do
    if b < buffer_count then
      if buffer[b].instrument = i then
        buffer[b].id := minus(buffer[b].id, taken);
      end;
    end;
  end;
  if !isundefined(slot[i].first) then
    slot[i].first := minus(slot[i].first, taken);
  end;
  if entry[i].busy then
    entry[i].acc.first := minus(entry[i].acc.first, taken);
  end;
  for e: 0..EGRESS_DEPTH-1 do
    if e < egress_count then
      if (egress[e].kind = KIND_UPDATE | egress[e].kind = KIND_CONFLATED) & egress[e].instrument = i then
        egress[e].run.first := minus(egress[e].run.first, taken);
      end;
    end;
  end;
  if record_stage.valid then
    if record_stage.kind = KIND_CONFLATED & record_stage.instrument = i then
      record_stage.run.first := minus(record_stage.run.first, taken);
    end;
  end;
end;

procedure reset_episode();
begin
  conflated := false;
  opened := false;
  undefine open_count;
  pops := 0;
  sent_records := 0;
  wins := 0;
end;

-- egress observer

procedure observe(b: beat_t);
begin
  switch b.kind
  case KIND_UPDATE:
    if in_episode then
      error "live update between the fences";
    end;
    assert b.run.first = 0 "live update out of order";
    advance(b.instrument, 1);

  case KIND_OPEN_FENCE:
    if in_episode then
      error "opening fence inside an episode";
    end;
    in_episode := true;
    seen_records := 0;
    before_drain_left := b.fence_count;

  case KIND_CONFLATED:
    if !in_episode then
      error "conflated record outside the fences";
    end;
    assert run_count > 0 "record without a run";
    assert runs[0].drained & runs[0].instrument = b.instrument "record out of first-dirtied order";
    if before_drain_left > 0 then
      assert runs[0].before_drain "opening count too large";
      before_drain_left := before_drain_left - 1;
    else
      assert !runs[0].before_drain "opening count too small";
    end;
    assert b.run.first = 0 "record does not continue the last run";
    for r: 0..RUN_SLOTS-2 do
      if r + 1 < run_count then
        runs[r] := runs[r+1];
      end;
    end;
    run_count := run_count - 1;
    undefine runs[run_count];
    seen_records := (seen_records + 1) % (INSTRUMENTS + 1);
    advance(b.instrument, b.run.count);

  case KIND_CLOSE_FENCE:
    if !in_episode then
      error "closing fence without an opening fence";
    end;
    assert b.fence_count = seen_records "closing count differs from records sent";
    assert before_drain_left = 0 "records dirty at drain entry missing";
    in_episode := false;
    undefine seen_records;
    undefine before_drain_left;
  end;
end;

procedure push_egress(b: beat_t);
begin
  assert egress_count < EGRESS_DEPTH "egress queue overflow";
  egress[egress_count] := b;
  egress_count := egress_count + 1;
end;

-- one core_clk cycle

procedure cycle(arrival: arrival_t; fill: fill_t; ready: boolean);
var
  occupancy: buffer_count_t;
  credit: boolean;
  head: update_t;
  head_valid: boolean;
  fifo_head_busy: boolean;
  drain_ready: boolean;
  drain_eligible: boolean;
  update_ok: boolean;
  op: op_t;
  next_state: state_t;
  new_record: beat_t;
  new_live: beat_t;
  i: instrument_t;
  touched: array [instrument_t] of boolean;
  marked: dirty_count_t;
  found: boolean;
begin
  -- decisions from the registers
  occupancy := buffer_count;
  credit := beats_in_flight() < EGRESS_DEPTH;

  -- egress transfer, ahead of the rest so that the renumbered ids are used
  if ready & egress_count > 0 then
    observe(egress[0]);
    for e: 0..EGRESS_DEPTH-2 do
      if e + 1 < egress_count then
        egress[e] := egress[e+1];
      end;
    end;
    egress_count := egress_count - 1;
    idle_beat(egress[egress_count]);
  end;

  head_valid := buffer_count > 0;
  if head_valid then
    head := buffer[0];
  else
    undefine head;
  end;
  fifo_head_busy := false;
  if fifo_count > 0 then
    fifo_head_busy := entry[fifo[0]].busy;
  end;
  drain_ready := (state = DRAIN | state = CLOSE) & opened & fill != FILL_HIGH
                 & fifo_count > 0 & credit;
  drain_eligible := drain_ready & !fifo_head_busy;
  update_ok := (state = CONFLATE | state = DRAIN) & head_valid;

  -- hold updates to the instrument at the FIFO head while its drain is ready,
  -- not only while its entry is busy, or a hot instrument starves its own drain
  if update_ok & drain_ready then
    if head.instrument = fifo[0] then
      update_ok := false;
    end;
  end;

  -- an empty episode ends on this edge, so its head must go live instead
  if state = CONFLATE & fill = FILL_LOW & !conflated then
    update_ok := false;
  end;

  -- op select
  op := OP_NONE;
  switch state
  case LIVE:
    if head_valid & credit & !closing_in_flight then
      op := OP_LIVE;
    end;
  case CONFLATE:
    if update_ok then
      op := OP_UPDATE;
    end;
  case DRAIN:
    if !opened then
      if credit then
        op := OP_OPEN_FENCE;
      elsif update_ok then
        op := OP_UPDATE;
      end;
    elsif drain_eligible & (!update_ok | wins = WIN_LIMIT) then
      op := OP_DRAIN;
    elsif update_ok then
      op := OP_UPDATE;
    end;
  case CLOSE:
    if !opened then
      if credit then
        op := OP_OPEN_FENCE;
      end;
    elsif drain_eligible then
      op := OP_DRAIN;
    elsif fifo_count = 0 & !any_busy() & credit then
      op := OP_CLOSE_FENCE;
    end;
  end;

  -- drain win count, reset in any cycle without an eligible drain
  if op = OP_DRAIN then
    wins := 0;
  elsif op = OP_UPDATE & drain_eligible & wins < WIN_LIMIT then
    wins := wins + 1;
  elsif !drain_eligible then
    wins := 0;
  end;

  -- state transitions
  next_state := state;
  switch state
  case LIVE:
    if fill = FILL_HIGH | occupancy >= BUF_THRESHOLD then
      next_state := CONFLATE;
    end;
  case CONFLATE:
    if fill = FILL_LOW then
      if conflated then
        next_state := DRAIN;
      else
        next_state := LIVE;
      end;
    end;
  case DRAIN:
    if (fifo_count <= CLOSE_THRESHOLD | pops = POP_LIMIT) & fill != FILL_HIGH & ready_registered then
      next_state := CLOSE;
    end;
  case CLOSE:
    if op = OP_CLOSE_FENCE then
      next_state := LIVE;
    elsif fill = FILL_HIGH | (occupancy >= BUF_THRESHOLD & !ready_registered) then
      next_state := DRAIN;
    end;
  end;

  -- progress bound
  if (state = DRAIN | state = CLOSE) & fill != FILL_HIGH & ready then
    assert good_cycles < CLOSE_BOUND "episode does not close under sustained traffic";
    good_cycles := good_cycles + 1;
  else
    good_cycles := 0;
  end;

  -- dispatch
  idle_beat(new_record);
  idle_beat(new_live);
  for k: instrument_t do
    touched[k] := false;
  end;

  switch op
  case OP_NONE:

  case OP_LIVE:
    i := head.instrument;
    assert !dirty[i] & !entry[i].busy "live update of a dirty instrument";
    assert issued_next(i) = head.id "live update overtakes a record";
    new_live.valid := true;
    new_live.kind := KIND_UPDATE;
    new_live.instrument := i;
    new_live.run.first := head.id;
    new_live.run.count := 1;

  case OP_UPDATE:
    i := head.instrument;
    conflated := true;
    touched[i] := true;
    if entry[i].busy then
      assert plus(entry[i].acc.first, entry[i].acc.count) = head.id "fold out of order";
      entry[i].acc.count := plus(entry[i].acc.count, 1);
    else
      entry[i].busy := true;
      entry[i].acc.first := head.id;
      entry[i].acc.count := 1;
      entry[i].first_write := !dirty[i];
      if !dirty[i] then
        dirty[i] := true;
        fifo[fifo_count] := i;
        fifo_count := fifo_count + 1;
        assert run_count < RUN_SLOTS "ghost run list overflow";
        runs[run_count].instrument := i;
        runs[run_count].drained := false;
        runs[run_count].before_drain := false;
        run_count := run_count + 1;
      end;
    end;

  case OP_DRAIN:
    i := fifo[0];
    for f: 0..INSTRUMENTS-2 do
      if f + 1 < fifo_count then
        fifo[f] := fifo[f+1];
      end;
    end;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
    dirty[i] := false;
    if pops < POP_LIMIT then
      pops := pops + 1;
    end;
    sent_records := (sent_records + 1) % (INSTRUMENTS + 1);
    assert !isundefined(slot[i].first) "drain of an empty slot";
    assert slot[i].first = issued_next(i) "drain misses the start of its run";
    assert plus(slot[i].first, slot[i].count) = dispatch_next(i) "drain misses an accepted update";
    found := false;
    for r: 0..RUN_SLOTS-1 do
      if !found & r < run_count then
        if !runs[r].drained then
          assert runs[r].instrument = i "dirty FIFO out of first-dirtied order";
          runs[r].drained := true;
          found := true;
        end;
      end;
    end;
    assert found "drain without a run";
    new_record.valid := true;
    new_record.kind := KIND_CONFLATED;
    new_record.instrument := i;
    new_record.run := slot[i];
    undefine slot[i];

  case OP_OPEN_FENCE:
    opened := true;
    new_record.valid := true;
    new_record.kind := KIND_OPEN_FENCE;
    new_record.fence_count := open_count;

  case OP_CLOSE_FENCE:
    for k: instrument_t do
      assert !dirty[k] & dispatch_next(k) = issued_next(k) "closing fence before every update was drained";
    end;
    new_record.valid := true;
    new_record.kind := KIND_CLOSE_FENCE;
    new_record.fence_count := sent_records;
    closing_in_flight := true;
    good_cycles := 0;
  end;

  if op = OP_UPDATE | op = OP_LIVE then
    for b: 0..BUFFER_DEPTH-2 do
      if b + 1 < buffer_count then
        buffer[b] := buffer[b+1];
      end;
    end;
    buffer_count := buffer_count - 1;
    undefine buffer[buffer_count];
  end;

  -- bank writes, one cycle after the last update into an entry
  for k: instrument_t do
    if entry[k].busy & !touched[k] then
      if entry[k].first_write then
        slot[k] := entry[k].acc;
      else
        assert !isundefined(slot[k].first) "read of an empty slot";
        assert plus(slot[k].first, slot[k].count) = entry[k].acc.first "merge out of order";
        slot[k].count := plus(slot[k].count, entry[k].acc.count);
      end;
      undefine entry[k];
      entry[k].busy := false;
    end;
  end;

  -- egress queue input, live beats one stage ahead of records
  if new_live.valid & record_stage.valid then
    error "two egress sources in one cycle";
  end;
  if record_stage.valid then
    if record_stage.kind = KIND_CLOSE_FENCE then
      closing_in_flight := false;
    end;
    push_egress(record_stage);
  end;
  if new_live.valid then
    push_egress(new_live);
  end;
  record_stage := new_record;

  -- ingress
  if arrival < INSTRUMENTS & occupancy < BUFFER_DEPTH then
    buffer[buffer_count].instrument := arrival;
    buffer[buffer_count].id := next_id[arrival];
    next_id[arrival] := plus(next_id[arrival], 1);
    buffer_count := buffer_count + 1;
  end;

  -- state register
  if state = CONFLATE & next_state = DRAIN then
    open_count := fifo_count;
    marked := 0;
    for r: 0..RUN_SLOTS-1 do
      if r < run_count then
        if !runs[r].drained then
          runs[r].before_drain := true;
          marked := marked + 1;
        end;
      end;
    end;
    assert marked = fifo_count "dirty count differs from open runs";
  end;
  if (state = LIVE & next_state = CONFLATE) | op = OP_CLOSE_FENCE then
    reset_episode();
  end;
  state := next_state;
  ready_registered := ready;
end;

startstate "reset"
begin
  state := LIVE;
  ready_registered := false;
  undefine buffer;
  buffer_count := 0;
  undefine fifo;
  fifo_count := 0;
  undefine slot;
  undefine runs;
  run_count := 0;
  for i: instrument_t do
    next_id[i] := 0;
    dirty[i] := false;
    undefine entry[i];
    entry[i].busy := false;
  end;
  reset_episode();
  closing_in_flight := false;
  idle_beat(record_stage);
  for e: 0..EGRESS_DEPTH-1 do
    idle_beat(egress[e]);
  end;
  egress_count := 0;
  in_episode := false;
  undefine seen_records;
  undefine before_drain_left;
  good_cycles := 0;
end;

ruleset arrival: arrival_t; fill: fill_t; ready: boolean do
  rule "cycle"
    true
  ==>
  begin
    cycle(arrival, fill, ready);
  end;
end;

invariant "dirty map matches the dirty FIFO"
  forall i: instrument_t do
    dirty[i] = exists f: 0..INSTRUMENTS-1 do f < fifo_count & fifo[f] = i end
  end;

invariant "episode registers only inside an episode"
  (state = LIVE | state = CONFLATE) -> !opened;
