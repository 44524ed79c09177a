const
  INSTRUMENTS: 3;
  BANKS: 2;
  ENTRIES: 4;
  DATA_MOD: 2;
  PREFETCH_DEPTH: 2;
  WIN_LIMIT: 3;
  READ_TO_WRITE: 4;
  HEAD_BOUND: 5;
  DRAIN_BOUND: 8;

type
  instrument_t: 0..INSTRUMENTS-1;
  arrival_t: 0..INSTRUMENTS;
  bank_t: 0..BANKS-1;
  entry_index_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  data_t: 0..DATA_MOD-1;
  fifo_count_t: 0..INSTRUMENTS;
  prefetch_count_t: 0..PREFETCH_DEPTH;
  wins_t: 0..WIN_LIMIT;
  read_age_t: 0..READ_TO_WRITE;
  head_wait_t: 0..HEAD_BOUND;
  drain_wait_t: 0..DRAIN_BOUND;

  entry_state_t: enum {FREE, NEED_READ, READING, WRITE_PENDING, WRITTEN};
  op_t: enum {OP_FIRST, OP_RMW, OP_FOLD, OP_DRAIN};

  -- acc and slot values count the updates folded, modulo DATA_MOD
  entry_t: record
    state: entry_state_t;
    instrument: instrument_t;
    acc: data_t;
    read_age: read_age_t;
  end;

  request_t: record
    valid: boolean;
    op: op_t;
    entry: entry_index_t;
    instrument: instrument_t;
    expected: data_t;
  end;

  tag_t: record
    valid: boolean;
    instrument: instrument_t;
  end;

  bank_state_t: record
    request: request_t;
    entries: array [entry_index_t] of entry_t;
    order: array [entry_index_t] of entry_index_t;
    order_count: entry_count_t;
  end;

  instrument_register_t: record
    valid: boolean;
    instrument: instrument_t;
  end;

var
  head: instrument_register_t;
  head_wait: head_wait_t;

  tags: array [bank_t] of array [entry_index_t] of tag_t;
  dirty: array [instrument_t] of boolean;
  wins: wins_t;

  bank: array [bank_t] of bank_state_t;
  slot: array [instrument_t] of data_t;

  staging: instrument_register_t;
  macro: array [0..INSTRUMENTS-1] of instrument_t;
  macro_count: fifo_count_t;
  refill: instrument_register_t;
  prefetch: array [0..PREFETCH_DEPTH-1] of instrument_t;
  prefetch_count: prefetch_count_t;
  drain_wait: drain_wait_t;

  accepted: array [instrument_t] of data_t;
  dirtied: array [0..INSTRUMENTS-1] of instrument_t;
  dirtied_count: fifo_count_t;

function bank_of(i: instrument_t): bank_t;
begin
  if i < 2 then
    return 0;
  end;
  return 1;
end;

function plus(a: data_t; b: data_t): data_t;
begin
  return (a + b) % DATA_MOD;
end;

function fifo_count(): 0..INSTRUMENTS + 2;
var
  total: 0..INSTRUMENTS + 2;
begin
  total := macro_count + prefetch_count;
  if staging.valid then
    total := total + 1;
  end;
  if refill.valid then
    total := total + 1;
  end;
  return total;
end;

-- a tag whose retire flag is up neither matches nor blocks allocation, except
-- when last cycle's fold went into it, because that entry stays in flight
function fold_sent(b: bank_t; e: entry_index_t): boolean;
begin
  if !bank[b].request.valid then
    return false;
  end;
  return bank[b].request.op = OP_FOLD & bank[b].request.entry = e;
end;

function retiring(b: bank_t; e: entry_index_t): boolean;
begin
  return bank[b].entries[e].state = WRITTEN & !fold_sent(b, e);
end;

function matches(b: bank_t; e: entry_index_t; i: instrument_t): boolean;
begin
  if !tags[b][e].valid | retiring(b, e) then
    return false;
  end;
  return tags[b][e].instrument = i;
end;

function in_table(i: instrument_t): boolean;
begin
  return exists e: entry_index_t do matches(bank_of(i), e, i) end;
end;

function pending(state: entry_state_t): boolean;
begin
  return state = NEED_READ | state = READING | state = WRITE_PENDING;
end;

procedure idle_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure free_entry(b: bank_t; e: entry_index_t);
var
  position: entry_count_t;
begin
  undefine bank[b].entries[e];
  bank[b].entries[e].state := FREE;
  position := 0;
  for k: entry_index_t do
    if k < bank[b].order_count then
      if bank[b].order[k] != e then
        bank[b].order[position] := bank[b].order[k];
        position := position + 1;
      end;
    end;
  end;
  bank[b].order_count := position;
  undefine bank[b].order[position];
end;

-- the write queue is served in the order in which entries became pending
procedure requeue(b: bank_t; e: entry_index_t);
var
  position: entry_count_t;
begin
  position := 0;
  for k: entry_index_t do
    if k < bank[b].order_count then
      if bank[b].order[k] != e then
        bank[b].order[position] := bank[b].order[k];
        position := position + 1;
      end;
    end;
  end;
  bank[b].order[position] := e;
end;

procedure allocate_entry(b: bank_t; e: entry_index_t; i: instrument_t);
begin
  bank[b].entries[e].instrument := i;
  bank[b].order[bank[b].order_count] := e;
  bank[b].order_count := bank[b].order_count + 1;
end;

-- bank cycle

procedure bank_cycle(b: bank_t);
var
  r: request_t;
  port_used: boolean;
  write_entry: entry_count_t;
  read_entry: entry_count_t;
  fold_entry: entry_count_t;
  e: entry_index_t;
  written: array [entry_index_t] of boolean;
  read_now: array [entry_index_t] of boolean;
  was: array [entry_index_t] of entry_state_t;
begin
  r := bank[b].request;
  port_used := false;
  write_entry := ENTRIES;
  read_entry := ENTRIES;
  fold_entry := ENTRIES;
  for k: entry_index_t do
    written[k] := false;
    read_now[k] := false;
    was[k] := bank[b].entries[k].state;
  end;

  -- request checks
  if r.valid then
    switch r.op
    case OP_FOLD:
      if !pending(was[r.entry]) & was[r.entry] != WRITTEN then
        error "fold into a retired entry";
      end;
      if bank[b].entries[r.entry].instrument != r.instrument then
        error "fold into an entry of another instrument";
      end;
      fold_entry := r.entry;
    case OP_FIRST, OP_RMW:
      if was[r.entry] != FREE then
        error "new update into an entry in use";
      end;
    case OP_DRAIN:
      if exists k: entry_index_t do pending(was[k]) & bank[b].entries[k].instrument = r.instrument end then
        error "drain read while a write of its instrument is pending";
      end;
    end;
  end;

  -- port priority: drain, oldest write, oldest read
  if r.valid & r.op = OP_DRAIN then
    port_used := true;
    assert !isundefined(slot[r.instrument]) "drain of an unwritten slot";
    assert slot[r.instrument] = r.expected "drain misses an accepted update";
    undefine slot[r.instrument];
  end;
  if !port_used then
    for k: entry_index_t do
      if k < bank[b].order_count & write_entry = ENTRIES then
        if was[bank[b].order[k]] = WRITE_PENDING then
          write_entry := bank[b].order[k];
        end;
      end;
    end;
    if write_entry < ENTRIES then
      port_used := true;
      e := write_entry;
      slot[bank[b].entries[e].instrument] := bank[b].entries[e].acc;
      written[e] := true;
      undefine bank[b].entries[e].read_age;
    end;
  end;
  if !port_used then
    for k: entry_index_t do
      if k < bank[b].order_count & read_entry = ENTRIES then
        if was[bank[b].order[k]] = NEED_READ then
          read_entry := bank[b].order[k];
        end;
      end;
    end;
    if read_entry = ENTRIES & r.valid & r.op = OP_RMW then
      read_entry := r.entry;
    end;
    if read_entry < ENTRIES then
      port_used := true;
      read_now[read_entry] := true;
    end;
  end;

  -- new entries from the request register
  if r.valid & (r.op = OP_FIRST | r.op = OP_RMW) then
    allocate_entry(b, r.entry, r.instrument);
    bank[b].entries[r.entry].acc := 1;
    if r.op = OP_FIRST then
      bank[b].entries[r.entry].state := WRITE_PENDING;
    else
      bank[b].entries[r.entry].state := NEED_READ;
    end;
  end;

  -- entry state
  for k: entry_index_t do
    switch was[k]
    case FREE:
    case NEED_READ:
    case READING:
      bank[b].entries[k].state := WRITE_PENDING;
    case WRITE_PENDING:
      if written[k] then
        bank[b].entries[k].state := WRITTEN;
      end;
    case WRITTEN:
      if fold_entry != k then
        free_entry(b, k);
      end;
    end;
  end;

  -- reads merge the slot into acc, data returns on the next cycle
  for k: entry_index_t do
    if read_now[k] then
      e := k;
      assert !isundefined(slot[bank[b].entries[e].instrument]) "read of an unwritten slot";
      bank[b].entries[e].acc := plus(bank[b].entries[e].acc, slot[bank[b].entries[e].instrument]);
      bank[b].entries[e].state := READING;
      bank[b].entries[e].read_age := 0;
    end;
  end;

  -- a fold after the write was issued needs one more write
  if fold_entry < ENTRIES then
    e := fold_entry;
    bank[b].entries[e].acc := plus(bank[b].entries[e].acc, 1);
    if was[e] = WRITTEN | written[e] then
      bank[b].entries[e].state := WRITE_PENDING;
    end;
  end;

  -- write queue order
  for k: entry_index_t do
    if bank[b].entries[k].state = WRITE_PENDING & (was[k] = READING | was[k] = WRITTEN | written[k]) then
      requeue(b, k);
    end;
  end;

  -- read to write age
  for k: entry_index_t do
    if !isundefined(bank[b].entries[k].read_age) then
      assert bank[b].entries[k].read_age < READ_TO_WRITE "read to write over four cycles";
      bank[b].entries[k].read_age := bank[b].entries[k].read_age + 1;
    end;
  end;
end;

-- dirty FIFO

procedure fifo_cycle(pop: boolean; push: boolean; push_instrument: instrument_t);
var
  refill_next: instrument_register_t;
begin
  undefine refill_next;
  refill_next.valid := false;

  if pop then
    assert prefetch_count > 0 "pop of an empty prefetch queue";
    for p: 0..PREFETCH_DEPTH-2 do
      if p + 1 < prefetch_count then
        prefetch[p] := prefetch[p+1];
      end;
    end;
    prefetch_count := prefetch_count - 1;
    undefine prefetch[prefetch_count];
  end;

  -- refill data lands ahead of a push on the same edge
  if refill.valid then
    assert prefetch_count < PREFETCH_DEPTH "prefetch overflow";
    prefetch[prefetch_count] := refill.instrument;
    prefetch_count := prefetch_count + 1;
  end;

  if staging.valid then
    if macro_count = 0 & prefetch_count < PREFETCH_DEPTH then
      prefetch[prefetch_count] := staging.instrument;
      prefetch_count := prefetch_count + 1;
    else
      macro[macro_count] := staging.instrument;
      macro_count := macro_count + 1;
    end;
  elsif macro_count > 0 & prefetch_count < PREFETCH_DEPTH then
    refill_next.valid := true;
    refill_next.instrument := macro[0];
    for m: 0..INSTRUMENTS-2 do
      if m + 1 < macro_count then
        macro[m] := macro[m+1];
      end;
    end;
    macro_count := macro_count - 1;
    undefine macro[macro_count];
  end;

  refill := refill_next;
  undefine staging;
  staging.valid := push;
  if push then
    staging.instrument := push_instrument;
  end;
end;

-- one core_clk cycle

procedure cycle(arrival: arrival_t; drain_allowed: boolean);
var
  i: instrument_t;
  b: bank_t;
  h: instrument_t;
  hb: bank_t;
  drain_ready: boolean;
  drain_eligible: boolean;
  update_ok: boolean;
  match_entry: entry_count_t;
  free_index: entry_count_t;
  do_drain: boolean;
  do_update: boolean;
  new_request: array [bank_t] of request_t;
  push: boolean;
  retire_tag: array [bank_t] of array [entry_index_t] of boolean;
begin
  for k: bank_t do
    idle_request(new_request[k]);
  end;
  push := false;

  -- drain candidate
  drain_ready := false;
  drain_eligible := false;
  if prefetch_count > 0 then
    h := prefetch[0];
    hb := bank_of(h);
    drain_ready := drain_allowed;
    if bank[hb].request.valid then
      if bank[hb].request.op = OP_DRAIN then
        drain_ready := false;
      end;
    end;
    drain_eligible := drain_ready & !in_table(h);
  end;

  -- update candidate
  update_ok := false;
  match_entry := ENTRIES;
  free_index := ENTRIES;
  if head.valid then
    i := head.instrument;
    b := bank_of(i);
    for e: entry_index_t do
      if match_entry = ENTRIES & matches(b, e, i) then
        match_entry := e;
      end;
      if free_index = ENTRIES & (!tags[b][e].valid | retiring(b, e)) then
        free_index := e;
      end;
    end;
    update_ok := match_entry < ENTRIES | free_index < ENTRIES;

    -- updates to the FIFO head instrument wait while its drain is ready
    if drain_ready then
      if i = h then
        update_ok := false;
      end;
    end;
  end;

  -- arbitration
  do_drain := drain_eligible & (!update_ok | wins = WIN_LIMIT);
  do_update := !do_drain & update_ok;
  if do_drain then
    wins := 0;
  elsif do_update & drain_eligible & wins < WIN_LIMIT then
    wins := wins + 1;
  elsif !drain_eligible then
    wins := 0;
  end;

  -- tag retire, unless a fold went into the entry last cycle
  for k: bank_t do
    for e: entry_index_t do
      retire_tag[k][e] := tags[k][e].valid & retiring(k, e);
    end;
  end;

  -- dispatch
  if do_update then
    accepted[i] := plus(accepted[i], 1);
    new_request[b].valid := true;
    new_request[b].instrument := i;
    if match_entry < ENTRIES then
      new_request[b].op := OP_FOLD;
      new_request[b].entry := match_entry;
    else
      new_request[b].entry := free_index;
      retire_tag[b][free_index] := false;
      if dirty[i] then
        new_request[b].op := OP_RMW;
      else
        new_request[b].op := OP_FIRST;
        dirty[i] := true;
        push := true;
        assert dirtied_count < INSTRUMENTS "dirtied list overflow";
        dirtied[dirtied_count] := i;
        dirtied_count := dirtied_count + 1;
      end;
    end;
  end;
  if do_drain then
    assert dirty[h] "drain of a clean instrument";
    assert dirtied_count > 0 & dirtied[0] = h "dirty FIFO out of first-dirtied order";
    for d: 0..INSTRUMENTS-2 do
      if d + 1 < dirtied_count then
        dirtied[d] := dirtied[d+1];
      end;
    end;
    dirtied_count := dirtied_count - 1;
    undefine dirtied[dirtied_count];
    dirty[h] := false;
    new_request[hb].valid := true;
    new_request[hb].op := OP_DRAIN;
    new_request[hb].instrument := h;
    new_request[hb].expected := accepted[h];
    accepted[h] := 0;
  end;

  -- banks and FIFO
  for k: bank_t do
    bank_cycle(k);
  end;
  if push then
    fifo_cycle(do_drain, true, i);
  else
    fifo_cycle(do_drain, false, 0);
  end;

  -- dispatch registers
  for k: bank_t do
    for e: entry_index_t do
      if retire_tag[k][e] then
        undefine tags[k][e];
        tags[k][e].valid := false;
      end;
    end;
    bank[k].request := new_request[k];
  end;
  if do_update & match_entry = ENTRIES then
    tags[b][free_index].valid := true;
    tags[b][free_index].instrument := i;
  end;

  -- progress bounds
  if drain_allowed & fifo_count() > 0 & !do_drain then
    assert drain_wait < DRAIN_BOUND "drain held off";
    drain_wait := drain_wait + 1;
  else
    drain_wait := 0;
  end;
  if head.valid & !do_update then
    assert head_wait < HEAD_BOUND "update held off";
    head_wait := head_wait + 1;
  else
    head_wait := 0;
  end;

  -- buffer output register
  if !head.valid | do_update then
    undefine head;
    head.valid := arrival < INSTRUMENTS;
    if head.valid then
      head.instrument := arrival;
    end;
  end;
end;

startstate "reset"
begin
  undefine head;
  head.valid := false;
  head_wait := 0;
  for k: bank_t do
    for e: entry_index_t do
      undefine tags[k][e];
      tags[k][e].valid := false;
      undefine bank[k].entries[e];
      bank[k].entries[e].state := FREE;
    end;
    idle_request(bank[k].request);
    undefine bank[k].order;
    bank[k].order_count := 0;
  end;
  for i: instrument_t do
    dirty[i] := false;
    accepted[i] := 0;
  end;
  wins := 0;
  undefine slot;
  undefine staging;
  staging.valid := false;
  undefine macro;
  macro_count := 0;
  undefine refill;
  refill.valid := false;
  undefine prefetch;
  prefetch_count := 0;
  drain_wait := 0;
  undefine dirtied;
  dirtied_count := 0;
end;

ruleset arrival: arrival_t; drain_allowed: boolean do
  rule "cycle"
    true
  ==>
  begin
    cycle(arrival, drain_allowed);
  end;
end;

invariant "one pending entry per instrument"
  forall i: instrument_t do
    forall e: entry_index_t do
      forall f: entry_index_t do
        (e != f & pending(bank[bank_of(i)].entries[e].state) & pending(bank[bank_of(i)].entries[f].state))
          -> (bank[bank_of(i)].entries[e].instrument != i | bank[bank_of(i)].entries[f].instrument != i)
      end
    end
  end;

invariant "dirty FIFO holds the dirty instruments"
  fifo_count() = dirtied_count;

invariant "closing condition implies an idle bank"
  (fifo_count() = 0 & !(exists k: bank_t do exists e: entry_index_t do tags[k][e].valid end end))
    -> forall k: bank_t do forall e: entry_index_t do !pending(bank[k].entries[e].state) end end;
