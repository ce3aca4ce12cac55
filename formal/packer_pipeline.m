-- Packer context pipeline, cycle by cycle, at two contexts.
-- Bytes are abstract: a beat holds BEAT_UNITS units, a cell at most CELL_BEATS beats.

const
  CONTEXTS: 2;
  SEQ_MOD: 2;
  BEAT_UNITS: 2;
  CELL_BEATS: 2;
  QUEUE_DEPTH: 2;

  -- design choices that the variants in the documentation change
  FLUSH_SLOT: 1;
  CANCEL_ON_READ: true;
  TICK_WINS: false;
  STALE_PENDING_GUARD: true;

type
  ctx_t: 0..CONTEXTS-1;
  input_t: 0..CONTEXTS;
  seq_t: 0..SEQ_MOD-1;
  rem_t: 0..BEAT_UNITS-1;
  units_t: 1..BEAT_UNITS;
  open_t: 0..CELL_BEATS-1;
  owed_t: 0..15;
  age_t: 0..2;
  count_t: 0..QUEUE_DEPTH;

  ctx_state_t: record
    rem: rem_t;
    seq: seq_t;
  end;

  -- input register, read stage and resolve stage
  beat_t: record
    valid: boolean;
    ctx: ctx_t;
    units: units_t;
    eop: boolean;
    first: boolean;
    last: boolean;
    flush: boolean;
    read: ctx_state_t;
  end;

  -- running state of the burst in merge
  running_t: record
    valid: boolean;
    ctx: ctx_t;
    state: ctx_state_t;
    open: open_t;
  end;

  -- final state of a burst, merge stages 1 and 2
  final_t: record
    valid: boolean;
    ctx: ctx_t;
    state: ctx_state_t;
  end;

  entry_t: record
    ctx: ctx_t;
    state: ctx_state_t;
  end;

var
  dq_ready: boolean;
  packet_open: boolean;
  packet_ctx: ctx_t;

  in_reg: beat_t;
  rd_reg: beat_t;
  rs_reg: beat_t;
  running: running_t;
  mg1: final_t;
  mg2: final_t;

  ctx_ram: array [ctx_t] of ctx_state_t;
  queue: array [0..QUEUE_DEPTH-1] of entry_t;
  queue_count: count_t;

  pending: array [ctx_t] of boolean;
  aged: array [ctx_t] of boolean;
  chosen: array [ctx_t] of boolean;
  flush_phase: 0..2;
  flush_ctx: ctx_t;

  -- checker state
  truth: array [ctx_t] of ctx_state_t;
  next_seq: array [ctx_t] of seq_t;
  owed: array [ctx_t] of owed_t;
  age: array [ctx_t] of age_t;
  owners: array [ctx_t] of 0..2;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_final(var f: final_t);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_running(var r: running_t);
begin
  undefine r;
  r.valid := false;
end;

procedure emit_cell(c: ctx_t; seq: seq_t; units: 0..CELL_BEATS*BEAT_UNITS; flush: boolean);
begin
  assert seq = next_seq[c] "cell out of sequence";
  assert owed[c] >= units "cell carries bytes never received";
  if flush then
    assert age[c] >= 2 "flush of a remainder younger than half the timeout";
  endif;
  next_seq[c] := (next_seq[c] + 1) % SEQ_MOD;
  owed[c] := owed[c] - units;
end;

function in_queue(c: ctx_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count & queue[i].ctx = c then
      return true;
    endif;
  endfor;
  return false;
end;

-- write-backs of bursts already accepted that have not reached the queue
function write_backs_ahead(): 0..8;
var n: 0..8;
begin
  n := 0;
  if in_reg.valid & in_reg.first then n := n + 1; endif;
  if rd_reg.valid & rd_reg.first then n := n + 1; endif;
  if rs_reg.valid & rs_reg.first then n := n + 1; endif;
  if running.valid then n := n + 1; endif;
  if mg1.valid then n := n + 1; endif;
  if mg2.valid then n := n + 1; endif;
  return n;
end;

startstate
begin
  dq_ready := true;
  packet_open := false;
  undefine packet_ctx;
  clear_beat(in_reg);
  clear_beat(rd_reg);
  clear_beat(rs_reg);
  clear_running(running);
  clear_final(mg1);
  clear_final(mg2);
  undefine queue;
  queue_count := 0;
  for c: ctx_t do
    ctx_ram[c].rem := 0;
    ctx_ram[c].seq := 0;
    truth[c].rem := 0;
    truth[c].seq := 0;
    pending[c] := false;
    aged[c] := false;
    chosen[c] := false;
    next_seq[c] := 0;
    owed[c] := 0;
    age[c] := 0;
    owners[c] := 0;
  endfor;
  flush_phase := 0;
  undefine flush_ctx;
end;

-- one clock cycle: the input offers a beat of context source (CONTEXTS is idle) of the given kind
-- (0 a full beat inside a packet, 1 an EOP beat of one unit, 2 a full EOP beat), and the flush timer may tick
ruleset source: input_t do
ruleset kind: 0..2 do
ruleset tick: boolean do
rule "cycle"
  (source = CONTEXTS -> kind = 0) &
  (source < CONTEXTS -> dq_ready) &
  ((packet_open & source < CONTEXTS) -> source = packet_ctx)
==>
var
  accept: boolean;
  incoming: beat_t;
  reading: boolean;
  read_data: ctx_state_t;
  state: ctx_state_t;
  open: 0..CELL_BEATS;
  total: 0..2*BEAT_UNITS;
  c: ctx_t;
  found: boolean;
  pushing: boolean;
  superseded: boolean;
  push_entry: entry_t;
  next_rs: beat_t;
  next_running: running_t;
  next_mg1: final_t;
  chosen_ctx: ctx_t;
  any_chosen: boolean;
begin
  -- input handshake
  accept := source < CONTEXTS;
  clear_beat(incoming);
  if accept then
    incoming.valid := true;
    incoming.ctx := source;
    incoming.units := (kind = 1) ? 1 : BEAT_UNITS;
    incoming.eop := kind != 0;
    incoming.flush := false;
    incoming.first := !((in_reg.valid & !in_reg.flush & in_reg.ctx = source) |
                        (packet_open & packet_ctx = source));
    owed[source] := owed[source] + incoming.units;
    if kind = 0 then
      packet_open := true;
      packet_ctx := source;
    else
      packet_open := false;
      undefine packet_ctx;
    endif;
  endif;

  -- merge: resolve a burst start with bypass, then cell accounting
  next_running := running;
  clear_final(next_mg1);
  clear_beat(next_rs);

  -- a write-back leaving merge stage 2 releases its context in this cycle
  if mg2.valid then
    owners[mg2.ctx] := owners[mg2.ctx] - 1;
  endif;

  if rs_reg.valid then
    c := rs_reg.ctx;
    if rs_reg.first then
      assert !(running.valid & running.ctx = c) "burst start meets its own context in merge";
      if mg1.valid & mg1.ctx = c then
        state := mg1.state;
      elsif mg2.valid & mg2.ctx = c then
        state := mg2.state;
      else
        found := false;
        for i: 0..QUEUE_DEPTH-1 do
          if i < queue_count & queue[i].ctx = c then
            state := queue[i].state;
            found := true;
          endif;
        endfor;
        if !found then
          state := rs_reg.read;
        endif;
      endif;
      assert state = truth[c] "resolve took a stale context state";

      assert owners[c] = 0 "two bursts own one context state";
      owners[c] := owners[c] + 1;
      open := 0;
    else
      assert running.valid & running.ctx = c "beat of a burst without its running state";
      state := running.state;
      open := running.open;
    endif;

    if rs_reg.flush then
      assert !running.valid "flush meets an open burst";
      if state.rem > 0 then
        emit_cell(c, state.seq, state.rem, true);
        state.seq := (state.seq + 1) % SEQ_MOD;
        state.rem := 0;
      endif;
    else
      total := state.rem + rs_reg.units;
      state.rem := total % BEAT_UNITS;
      open := open + total / BEAT_UNITS;
      if open = CELL_BEATS then
        emit_cell(c, state.seq, CELL_BEATS * BEAT_UNITS, false);
        state.seq := (state.seq + 1) % SEQ_MOD;
        open := 0;
      endif;
      if rs_reg.last & open > 0 then
        emit_cell(c, state.seq, open * BEAT_UNITS, false);
        state.seq := (state.seq + 1) % SEQ_MOD;
        open := 0;
      endif;
    endif;

    if rs_reg.last then
      truth[c] := state;
      clear_running(next_running);
      next_mg1.valid := true;
      next_mg1.ctx := c;
      next_mg1.state := state;
    else
      next_running.valid := true;
      next_running.ctx := c;
      next_running.state := state;
      next_running.open := open;
    endif;
  endif;

  -- write-back from merge stage 2 into the queue
  pushing := mg2.valid;
  if pushing then
    push_entry.ctx := mg2.ctx;
    push_entry.state := mg2.state;
  endif;

  -- single port: a burst start reads, otherwise the queue head is written
  reading := false;
  if rd_reg.valid & rd_reg.first then
    c := rd_reg.ctx;
    if !rd_reg.flush | chosen[c] then
      reading := true;
      read_data := ctx_ram[c];
      if !(TICK_WINS & tick) then
        pending[c] := false;
        aged[c] := false;
        if CANCEL_ON_READ | rd_reg.flush then
          chosen[c] := false;
        endif;
      endif;
    endif;
  endif;
  if !reading & queue_count > 0 then
    ctx_ram[queue[0].ctx] := queue[0].state;
    for i: 0..QUEUE_DEPTH-2 do
      queue[i] := queue[i+1];
    endfor;
    undefine queue[QUEUE_DEPTH-1];
    queue_count := queue_count - 1;
  endif;

  -- flush timer
  if tick then
    for x: ctx_t do
      if pending[x] & aged[x] then
        chosen[x] := true;
      endif;
      aged[x] := pending[x];
      if age[x] < 2 then
        age[x] := age[x] + 1;
      endif;
    endfor;
  endif;
  if reading & !rd_reg.flush then
    age[rd_reg.ctx] := 0;
  endif;

  if pushing then
    assert queue_count < QUEUE_DEPTH "write-back queue overflow";
    queue[queue_count] := push_entry;
    queue_count := queue_count + 1;

    -- a burst of the same context that has already read owns the pending bit
    c := push_entry.ctx;
    superseded := (reading & rd_reg.ctx = c) |
                  (rs_reg.valid & rs_reg.first & rs_reg.ctx = c);
    if !(STALE_PENDING_GUARD & superseded) then
      pending[c] := push_entry.state.rem > 0;
    endif;
    age[c] := 0;
  endif;

  -- pipeline shift
  if rd_reg.valid & !(rd_reg.flush & !reading) then
    next_rs := rd_reg;
    if reading then
      next_rs.read := read_data;
    endif;
  endif;
  rs_reg := next_rs;
  rd_reg := in_reg;
  if in_reg.valid & !in_reg.flush then
    rd_reg.last := in_reg.eop & !(incoming.valid & incoming.ctx = in_reg.ctx);
    undefine rd_reg.eop;
  endif;
  in_reg := incoming;
  running := next_running;
  mg2 := mg1;
  mg1 := next_mg1;

  -- flush controller: a two-cycle bubble, the flush beat in one of its slots
  if flush_phase = 0 then
    any_chosen := false;
    for x: ctx_t do
      if chosen[x] & !any_chosen then
        any_chosen := true;
        chosen_ctx := x;
      endif;
    endfor;
    if any_chosen & !packet_open then
      flush_phase := 1;
      flush_ctx := chosen_ctx;
    endif;
  elsif flush_phase = 1 then
    if FLUSH_SLOT = 1 then
      in_reg.valid := true;
      in_reg.ctx := flush_ctx;
      in_reg.flush := true;
      in_reg.first := true;
      in_reg.last := true;
    endif;
    flush_phase := 2;
  else
    if FLUSH_SLOT = 2 then
      in_reg.valid := true;
      in_reg.ctx := flush_ctx;
      in_reg.flush := true;
      in_reg.first := true;
      in_reg.last := true;
    endif;
    flush_phase := 0;
    undefine flush_ctx;
  endif;

  dq_ready := flush_phase = 0 & queue_count + write_backs_ahead() < QUEUE_DEPTH + 2;
end;
endruleset;
endruleset;
endruleset;

-- a write-back is never lost: with nothing of a context in flight, the RAM holds its newest state
invariant "no lost write-back"
  forall c: ctx_t do
    (!in_queue(c) & !(mg1.valid & mg1.ctx = c) & !(mg2.valid & mg2.ctx = c)) -> ctx_ram[c] = truth[c]
  endforall;

-- byte conservation: with no beat of a context in flight, its unsent bytes are its remainder
invariant "bytes in equal bytes in cells plus remainder"
  forall c: ctx_t do
    (!(in_reg.valid & !in_reg.flush & in_reg.ctx = c) &
     !(rd_reg.valid & !rd_reg.flush & rd_reg.ctx = c) &
     !(rs_reg.valid & !rs_reg.flush & rs_reg.ctx = c) &
     !(running.valid & running.ctx = c))
    -> (owed[c] = truth[c].rem & next_seq[c] = truth[c].seq)
  endforall;

invariant "at most one owner"
  forall c: ctx_t do owners[c] <= 1 endforall;

liveness "pipeline drains"
  !in_reg.valid & !rd_reg.valid & !rs_reg.valid & !running.valid & !mg1.valid & !mg2.valid &
  queue_count = 0 & flush_phase = 0 & !packet_open;

liveness "every remainder can be flushed"
  forall c: ctx_t do owed[c] = 0 endforall;
