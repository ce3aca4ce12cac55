-- Message level of the packer, spray queue and link credit, at two contexts and two links.
-- Every message is taken by a rule that checks the receiver's state; one it does not expect is an error.

const
  CONTEXTS: 2;
  LINKS: 2;
  SEQ_MOD: 2;
  QUEUE_DEPTH: 2;
  LINK_CREDIT: 1;
  CHANNEL_DEPTH: 3;

  -- design choices that the variants in the documentation change
  CANCEL_ON_READ: true;
  LOAD_ONLY_WHEN_DRAINED: true;

type
  ctx_t: 0..CONTEXTS-1;
  link_t: 0..LINKS-1;
  seq_t: 0..SEQ_MOD-1;
  credit_t: 0..LINK_CREDIT;
  who_t: enum { NOBODY, BURST, FLUSH };
  kind_t: enum { READ, WRITE_BACK };

  ctx_state_t: record
    rem: boolean;
    seq: seq_t;
  end;

  -- packer to context state, one ordered path (the pipeline with its bypass)
  request_t: record
    kind: kind_t;
    ctx: ctx_t;
    who: who_t;
    state: ctx_state_t;
  end;

  -- context state to packer
  reply_t: enum { NONE, GRANT, CANCELLED };

  cell_t: record
    ctx: ctx_t;
    seq: seq_t;
  end;

  requester_t: enum { IDLE, WAIT, OWNS, CLOSING };

var
  -- packer side
  burst: array [ctx_t] of requester_t;
  burst_state: array [ctx_t] of ctx_state_t;
  flusher: requester_t;
  flush_ctx: ctx_t;
  flush_state: ctx_state_t;
  reserved: 0..QUEUE_DEPTH;

  channel: array [0..CHANNEL_DEPTH-1] of request_t;
  channel_count: 0..CHANNEL_DEPTH;
  burst_reply: array [ctx_t] of reply_t;
  burst_grant: array [ctx_t] of ctx_state_t;
  flush_reply: reply_t;
  flush_grant: ctx_state_t;

  -- context state
  owner: array [ctx_t] of who_t;
  ctx_ram: array [ctx_t] of ctx_state_t;
  pending: array [ctx_t] of boolean;
  aged: array [ctx_t] of boolean;
  chosen: array [ctx_t] of boolean;

  -- spray queue, links and receivers
  queue: array [0..QUEUE_DEPTH-1] of cell_t;
  queue_count: 0..QUEUE_DEPTH;
  enabled: array [link_t] of boolean;
  credit: array [link_t] of credit_t;
  received: array [link_t] of cell_t;
  received_full: array [link_t] of boolean;
  credit_return: array [link_t] of boolean;

  -- checker state
  truth: array [ctx_t] of ctx_state_t;
  next_close: array [ctx_t] of seq_t;
  outstanding: array [ctx_t] of 0..QUEUE_DEPTH+LINKS*2;
  fresh: array [ctx_t] of boolean;

procedure send(kind: kind_t; c: ctx_t; who: who_t; st: ctx_state_t);
begin
  assert channel_count < CHANNEL_DEPTH "request path overflow";
  channel[channel_count].kind := kind;
  channel[channel_count].ctx := c;
  channel[channel_count].who := who;
  if kind = WRITE_BACK then
    channel[channel_count].state := st;
  endif;
  channel_count := channel_count + 1;
end;

procedure close_cell(c: ctx_t; seq: seq_t);
begin
  assert queue_count < QUEUE_DEPTH "close into a full spray queue";
  assert seq = next_close[c] "cell closed out of sequence";
  queue[queue_count].ctx := c;
  queue[queue_count].seq := seq;
  queue_count := queue_count + 1;
  next_close[c] := (next_close[c] + 1) % SEQ_MOD;
  outstanding[c] := outstanding[c] + 1;
  reserved := reserved - 1;
end;

procedure remove_entry(i: 0..QUEUE_DEPTH-1);
begin
  for j: 0..QUEUE_DEPTH-2 do
    if j >= i then
      queue[j] := queue[j+1];
    endif;
  endfor;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

function link_drained(l: link_t): boolean;
begin
  return !received_full[l] & !credit_return[l];
end;

startstate
var zero: ctx_state_t;
begin
  zero.rem := false;
  zero.seq := 0;
  for c: ctx_t do
    burst[c] := IDLE;
    undefine burst_state[c];
    burst_reply[c] := NONE;
    undefine burst_grant[c];
    owner[c] := NOBODY;
    ctx_ram[c] := zero;
    pending[c] := false;
    aged[c] := false;
    chosen[c] := false;
    truth[c] := zero;
    next_close[c] := 0;
    outstanding[c] := 0;
    fresh[c] := false;
  endfor;
  flusher := IDLE;
  undefine flush_ctx;
  undefine flush_state;
  flush_reply := NONE;
  undefine flush_grant;
  reserved := 0;
  undefine channel;
  channel_count := 0;
  undefine queue;
  queue_count := 0;
  for l: link_t do
    enabled[l] := false;
    credit[l] := 0;
    undefine received[l];
    received_full[l] := false;
    credit_return[l] := false;
  endfor;
end;

-- packer: a burst starts when a queue entry can be reserved for its cell
ruleset c: ctx_t do
  rule "burst reads its context"
    burst[c] = IDLE & !(flusher != IDLE & flush_ctx = c) &
    queue_count + reserved < QUEUE_DEPTH & channel_count < CHANNEL_DEPTH
  ==>
  var none: ctx_state_t;
  begin
    undefine none;
    reserved := reserved + 1;
    send(READ, c, BURST, none);
    burst[c] := WAIT;
  end;

  rule "burst takes its reply"
    burst_reply[c] != NONE
  ==>
  begin
    assert burst[c] = WAIT "reply to a burst that did not ask";
    assert burst_reply[c] = GRANT "a burst read was cancelled";
    burst_state[c] := burst_grant[c];
    burst_reply[c] := NONE;
    undefine burst_grant[c];
    burst[c] := OWNS;
  end;

  -- the burst's bytes: it closes a cell or not, and leaves a remainder or not
  ruleset closes: boolean do
  ruleset left: boolean do
    rule "burst ends"
      burst[c] = OWNS & channel_count < CHANNEL_DEPTH
    ==>
    var st: ctx_state_t;
    begin
      st := burst_state[c];
      if closes then
        close_cell(c, st.seq);
        st.seq := (st.seq + 1) % SEQ_MOD;
      else
        reserved := reserved - 1;
      endif;
      st.rem := left;
      truth[c] := st;
      fresh[c] := left;
      send(WRITE_BACK, c, BURST, st);
      undefine burst_state[c];
      burst[c] := IDLE;
    end;
  endruleset;
  endruleset;
endruleset;

-- flush: one at a time, behind the bubble, so every burst that has read has also sent its write-back
rule "flush reads its context"
  flusher = IDLE & exists c: ctx_t do chosen[c] endexists &
  forall c: ctx_t do burst[c] != OWNS endforall &
  queue_count + reserved < QUEUE_DEPTH & channel_count < CHANNEL_DEPTH
==>
var none: ctx_state_t;
begin
  undefine none;
  for c: ctx_t do
    if chosen[c] & flusher = IDLE then
      flush_ctx := c;
      flusher := WAIT;
    endif;
  endfor;
  reserved := reserved + 1;
  send(READ, flush_ctx, FLUSH, none);
end;

rule "flush takes its reply"
  flush_reply != NONE
==>
begin
  assert flusher = WAIT "reply to a flush that did not ask";
  if flush_reply = GRANT then
    flush_state := flush_grant;
    flusher := OWNS;
  else
    reserved := reserved - 1;
    flusher := IDLE;
    undefine flush_ctx;
  endif;
  flush_reply := NONE;
  undefine flush_grant;
end;

rule "flush ends"
  flusher = OWNS & channel_count < CHANNEL_DEPTH
==>
var st: ctx_state_t;
begin
  st := flush_state;
  if st.rem then
    assert !fresh[flush_ctx] "flush of a remainder left after its timer choice";
    close_cell(flush_ctx, st.seq);
    st.seq := (st.seq + 1) % SEQ_MOD;
    st.rem := false;
  else
    reserved := reserved - 1;
  endif;
  truth[flush_ctx] := st;
  send(WRITE_BACK, flush_ctx, FLUSH, st);
  undefine flush_state;
  flusher := IDLE;
  undefine flush_ctx;
end;

-- context state takes the oldest request
rule "context state takes a request"
  channel_count > 0
==>
var m: request_t;
begin
  m := channel[0];
  for i: 0..CHANNEL_DEPTH-2 do
    channel[i] := channel[i+1];
  endfor;
  undefine channel[CHANNEL_DEPTH-1];
  channel_count := channel_count - 1;

  if m.kind = READ then
    if m.who = FLUSH & !chosen[m.ctx] then
      assert flush_reply = NONE "flush reply overrun";
      flush_reply := CANCELLED;
    else
      assert owner[m.ctx] = NOBODY "read of a context that is owned";
      assert ctx_ram[m.ctx] = truth[m.ctx] "read returns a stale state";
      owner[m.ctx] := m.who;
      pending[m.ctx] := false;
      aged[m.ctx] := false;
      if CANCEL_ON_READ | m.who = FLUSH then
        chosen[m.ctx] := false;
      endif;
      if m.who = BURST then
        assert burst_reply[m.ctx] = NONE "burst reply overrun";
        burst_reply[m.ctx] := GRANT;
        burst_grant[m.ctx] := ctx_ram[m.ctx];
      else
        assert flush_reply = NONE "flush reply overrun";
        flush_reply := GRANT;
        flush_grant := ctx_ram[m.ctx];
      endif;
    endif;
  else
    assert owner[m.ctx] = m.who "write-back from a requester that does not own the context";
    ctx_ram[m.ctx] := m.state;
    owner[m.ctx] := NOBODY;
    pending[m.ctx] := m.state.rem;
  endif;
end;

-- flush timer, at any cycle
rule "timer tick"
  true
==>
begin
  for c: ctx_t do
    if pending[c] & aged[c] then
      chosen[c] := true;
    endif;
    aged[c] := pending[c];
    if pending[c] then
      fresh[c] := false;
    endif;
  endfor;
end;

-- pick: either of the two oldest entries may take an eligible link, whose gearbox sends the cell
ruleset i: 0..QUEUE_DEPTH-1 do
ruleset l: link_t do
  rule "pick"
    i < queue_count & enabled[l] & credit[l] > 0
  ==>
  begin
    assert !received_full[l] "cell sent to a receiver without room";
    received[l] := queue[i];
    received_full[l] := true;
    credit[l] := credit[l] - 1;
    remove_entry(i);
  end;
endruleset;
endruleset;

-- an entry with no enabled link is dropped and its cell freed
rule "drop"
  queue_count > 0 & forall l: link_t do !enabled[l] endforall
==>
begin
  outstanding[queue[0].ctx] := outstanding[queue[0].ctx] - 1;
  remove_entry(0);
end;

ruleset l: link_t do
  rule "receiver frees its buffer"
    received_full[l] & !credit_return[l]
  ==>
  begin
    assert outstanding[received[l].ctx] > 0 "cell delivered twice";
    outstanding[received[l].ctx] := outstanding[received[l].ctx] - 1;
    undefine received[l];
    received_full[l] := false;
    credit_return[l] := true;
  end;

  rule "credit returns"
    credit_return[l]
  ==>
  begin
    assert credit[l] < LINK_CREDIT "credit return at the maximum";
    credit[l] := credit[l] + 1;
    credit_return[l] := false;
  end;

  rule "credit load"
    LOAD_ONLY_WHEN_DRAINED -> (!enabled[l] & link_drained(l))
  ==>
  begin
    credit[l] := LINK_CREDIT;
  end;

  rule "link enable"
    !enabled[l]
  ==>
  begin
    enabled[l] := true;
  end;

  rule "link disable"
    enabled[l]
  ==>
  begin
    enabled[l] := false;
  end;
endruleset;

invariant "one owner of each context"
  forall c: ctx_t do
    (owner[c] = BURST -> (burst[c] != IDLE | exists i: 0..CHANNEL_DEPTH-1 do
       i < channel_count & channel[i].kind = WRITE_BACK & channel[i].ctx = c endexists)) &
    (owner[c] = FLUSH -> (flusher != IDLE & flush_ctx = c | exists i: 0..CHANNEL_DEPTH-1 do
       i < channel_count & channel[i].kind = WRITE_BACK & channel[i].ctx = c endexists))
  endforall;

invariant "queue entries and reservations fit"
  queue_count + reserved <= QUEUE_DEPTH;

liveness "cells drain and contexts are released"
  queue_count = 0 & reserved = 0 & channel_count = 0 &
  forall c: ctx_t do owner[c] = NOBODY & outstanding[c] = 0 endforall &
  forall l: link_t do !received_full[l] endforall;
