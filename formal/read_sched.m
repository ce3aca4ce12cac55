-- Read scheduler of the egress, cycle by cycle: both banks, the gearboxes' beats and words, the header rule.
-- One firing of "cycle" is one clock cycle. The "pick" rules between two cycles are the sprayer's picks.

const
  GEARBOXES: 8;
  MEASURED: GEARBOXES - 1;

  -- start-read rule: 12 ranks a start read as a current read with 8 words in hand, 13 by its own due cycle
  RELEASE: 13;
  FIRST_DUE: 5;
  SECOND_DUE: 7;
  CURRENT_FIRST_AT_TIE: true;

  -- traffic: cells per link, how many of the lengths 8, 1, 3 and 2 beats a pick can take, whether other
  -- links may hold ready low, and how many cycles before the measured pick the first other pick may come
  -- (0 for no limit)
  CELLS: 1;
  MEASURED_CELLS: 1;
  LENGTHS: 1;
  READY_LOW: false;
  STOP_AFTER_MEASURE: true;
  WINDOW: 3;

  -- cycles by which the measured header may miss the header time with no wait
  LATENCY_EXTRA: 5;
  STALL_CHOICES: READY_LOW ? 1 << GEARBOXES : 1;

type
  gearbox_t: 0..GEARBOXES-1;
  bank_t: 0..1;
  beats_t: 0..8;
  length_t: 0..LENGTHS-1;

  -- request kinds
  kind_t: enum { NO_READ, CURRENT, START_FIRST, START_SECOND, OTHER };

  gearbox_state_t: record
    picked: beats_t;
    slot: beats_t;
    slot_reads: 0..4;
    slot_start: boolean;
    starting: boolean;
    start_count: 0..7;
    header_wait: 0..4;
    cur: beats_t;
    cur_reads: 0..8;
    sent: 0..32;
    flight: array [1..3] of boolean;
    cells_left: 0..8;
  end;

var
  gb: array [gearbox_t] of gearbox_state_t;
  pointer: array [bank_t] of gearbox_t;
  picks: 0..2;
  measure_pick: boolean;
  measuring: boolean;
  measured: boolean;
  latency: 0..15;
  elapsed: 0..31;

function cell_length(l: length_t): beats_t;
begin
  switch l
  case 0: return 8;
  case 1: return 1;
  case 2: return 3;
  else return 2;
  endswitch;
end;

function total_words(b: beats_t): 0..32;
begin
  if b = 1 then return 8; endif;
  return 4 * b;
end;

function held(g: gearbox_t): 0..8;
var n: 0..8;
begin
  n := 0;
  if gb[g].cur > 0 then
    if gb[g].sent / 4 < gb[g].cur then
      n := gb[g].cur_reads - gb[g].sent / 4;
    endif;
  endif;
  if gb[g].slot > 0 then
    n := n + gb[g].slot_reads;
  endif;
  return n;
end;

function flying(g: gearbox_t): 0..3;
var n: 0..3;
begin
  n := 0;
  for i: 1..3 do
    if gb[g].flight[i] then n := n + 1; endif;
  endfor;
  return n;
end;

function words_in_hand(g: gearbox_t): 0..32;
var w: 0..3;
begin
  w := 0;
  if gb[g].cur > 0 then
    if gb[g].sent < 4 * gb[g].cur then
      w := gb[g].sent % 4;
    endif;
  endif;
  return 4 * held(g) - w;
end;

function request_kind(g: gearbox_t): kind_t;
begin
  if held(g) >= 4 then return NO_READ; endif;
  if gb[g].cur > 0 & gb[g].cur_reads < gb[g].cur then return CURRENT; endif;
  if gb[g].slot > 0 & gb[g].slot_reads < gb[g].slot then
    if gb[g].cur = 0 | gb[g].cur_reads = gb[g].cur then
      if gb[g].slot_reads = 0 & held(g) = 0 then return START_FIRST; endif;
      if gb[g].slot_reads = 1 & gb[g].slot_start then return START_SECOND; endif;
      return OTHER;
    endif;
  endif;
  return NO_READ;
end;

function request_bank(g: gearbox_t): bank_t;
begin
  if gb[g].cur > 0 & gb[g].cur_reads < gb[g].cur then
    return gb[g].cur_reads % 2;
  endif;
  if gb[g].slot > 0 then
    return gb[g].slot_reads % 2;
  endif;
  return 0;
end;

-- rank of a current or start read, lower first: twice the due cycle's distance, plus one for a start read
-- that a current read due in the same cycle goes before
function rank(g: gearbox_t; k: kind_t): 0..63;
var
  due: -4..15;
  count: 0..7;
begin
  if k = CURRENT then
    return 2 * words_in_hand(g);
  endif;
  if RELEASE = 12 then
    return 2 * 8;
  endif;
  count := gb[g].starting ? gb[g].start_count : 0;
  due := (k = START_FIRST ? FIRST_DUE : SECOND_DUE) - count;
  if due < 0 then due := 0; endif;
  return 2 * (due + 4) + (CURRENT_FIRST_AT_TIE ? 1 : 0);
end;

function header_ready(g: gearbox_t): boolean;
begin
  return gb[g].cur = 0 & gb[g].slot > 0 & gb[g].header_wait = 0 &
         gb[g].slot_reads >= (gb[g].slot = 1 ? 1 : 2);
end;

function offers_word(g: gearbox_t): boolean;
begin
  return gb[g].cur > 0 | header_ready(g);
end;

function picked_any(): boolean;
begin
  return exists g: gearbox_t do gb[g].cur > 0 | gb[g].slot > 0 endexists;
end;

procedure clear_slot(g: gearbox_t);
begin
  gb[g].slot := 0;
  undefine gb[g].slot_reads;
  undefine gb[g].slot_start;
  undefine gb[g].header_wait;
end;

procedure clear_cur(g: gearbox_t);
begin
  gb[g].cur := 0;
  undefine gb[g].cur_reads;
  undefine gb[g].sent;
end;

ruleset p0: gearbox_t do
ruleset p1: gearbox_t do
startstate
begin
  for g: gearbox_t do
    gb[g].picked := 0;
    clear_slot(g);
    clear_cur(g);
    gb[g].starting := false;
    undefine gb[g].start_count;
    for i: 1..3 do gb[g].flight[i] := false; endfor;
    gb[g].cells_left := (g = MEASURED ? MEASURED_CELLS : CELLS);
  endfor;
  pointer[0] := p0;
  pointer[1] := p1;
  picks := 0;
  measure_pick := false;
  measuring := false;
  measured := false;
  undefine latency;
  elapsed := 0;
end;
endruleset;
endruleset;

-- the sprayer's pick of a cell for link g, at most two in a cycle, into an empty slot
ruleset g: gearbox_t do
ruleset l: length_t do
ruleset measure: boolean do
rule "pick"
  !(STOP_AFTER_MEASURE & measured) &
  picks < 2 & gb[g].picked = 0 & gb[g].slot = 0 & gb[g].cells_left > 0 &
  (measure -> (g = MEASURED & gb[g].cur = 0 & !measuring & !measure_pick & !measured))
==>
begin
  gb[g].picked := cell_length(l);
  gb[g].cells_left := gb[g].cells_left - 1;
  picks := picks + 1;
  if measure then
    measure_pick := true;
  endif;
end;
endruleset;
endruleset;
endruleset;

ruleset stall: 0..STALL_CHOICES - 1 do
rule "cycle"
  !(STOP_AFTER_MEASURE & measured) &
  (WINDOW = 0 | elapsed < WINDOW | measuring | measure_pick | measured) &
  forall g: gearbox_t do
    ((stall >> g) & 1) = 1 ->
      (offers_word(g) & !(g = MEASURED & (measuring | measure_pick)))
  endforall
==>
var
  kind: array [gearbox_t] of kind_t;
  bank: array [gearbox_t] of bank_t;
  order: array [gearbox_t] of 0..63;
  granted: array [gearbox_t] of boolean;
  best: 0..64;
  winner: -1..GEARBOXES-1;
  h: gearbox_t;
  send: array [gearbox_t] of boolean;
  header: array [gearbox_t] of boolean;
  link_ready: boolean;
  available: boolean;
  stop_count: boolean;
begin
  -- requests, from the state at the start of the cycle
  for g: gearbox_t do
    kind[g] := request_kind(g);
    bank[g] := request_bank(g);
    if kind[g] != NO_READ & kind[g] != OTHER then
      order[g] := rank(g, kind[g]);
    else
      order[g] := 63;
    endif;
    granted[g] := false;
  endfor;

  -- one grant a bank: earliest due first, then round robin; other reads only when no current or start read waits
  for b: bank_t do
    best := 64;
    for g: gearbox_t do
      if kind[g] != NO_READ & kind[g] != OTHER & bank[g] = b & order[g] < best then
        best := order[g];
      endif;
    endfor;
    winner := -1;
    for i: 0..GEARBOXES-1 do
      h := (pointer[b] + i) % GEARBOXES;
      if winner = -1 & kind[h] != NO_READ & bank[h] = b then
        if (best < 64 & kind[h] != OTHER & order[h] = best) | (best = 64 & kind[h] = OTHER) then
          winner := h;
        endif;
      endif;
    endfor;
    if winner != -1 then
      granted[winner] := true;
      pointer[b] := (winner + 1) % GEARBOXES;
      if kind[winner] = CURRENT then
        assert words_in_hand(winner) >= 4 "current read granted with fewer than 4 words in hand";
      endif;
    endif;
  endfor;

  -- link side, from the state at the start of the cycle
  for g: gearbox_t do
    link_ready := ((stall >> g) & 1) = 0;
    send[g] := false;
    header[g] := false;
    if gb[g].cur > 0 then
      available := gb[g].sent >= 4 * gb[g].cur | held(g) > flying(g);
      if link_ready then
        assert available "pause inside a cell with the link ready";
        send[g] := true;
      endif;
    elsif link_ready & header_ready(g) then
      header[g] := true;
    endif;
  endfor;

  -- grants, header arming and the start counter
  for g: gearbox_t do
    if gb[g].slot > 0 & gb[g].header_wait > 0 then
      gb[g].header_wait := gb[g].header_wait - 1;
    endif;
    stop_count := false;
    if granted[g] then
      if kind[g] = CURRENT then
        gb[g].cur_reads := gb[g].cur_reads + 1;
      else
        gb[g].slot_reads := gb[g].slot_reads + 1;
        if gb[g].slot_reads = 1 then
          gb[g].slot_start := kind[g] = START_FIRST;
          gb[g].header_wait := 4;
        elsif gb[g].slot_reads = 2 & gb[g].header_wait < 2 then
          gb[g].header_wait := 2;
        endif;
        stop_count := kind[g] = START_SECOND | (kind[g] = START_FIRST & gb[g].slot = 1);
      endif;
    endif;
    if kind[g] = START_FIRST | kind[g] = START_SECOND then
      if stop_count then
        gb[g].starting := false;
        undefine gb[g].start_count;
      elsif gb[g].starting then
        if gb[g].start_count < 7 then
          gb[g].start_count := gb[g].start_count + 1;
        endif;
      else
        gb[g].starting := true;
        gb[g].start_count := 1;
      endif;
    endif;
  endfor;

  -- words and headers taken
  for g: gearbox_t do
    if send[g] then
      gb[g].sent := gb[g].sent + 1;
      if gb[g].sent = total_words(gb[g].cur) then
        clear_cur(g);
      endif;
    endif;
    if header[g] then
      gb[g].cur := gb[g].slot;
      gb[g].cur_reads := gb[g].slot_reads;
      gb[g].sent := 0;
      clear_slot(g);
    endif;
  endfor;

  -- beats in flight reach the FIFO 4 cycles after their grant
  for g: gearbox_t do
    gb[g].flight[3] := gb[g].flight[2];
    gb[g].flight[2] := gb[g].flight[1];
    gb[g].flight[1] := granted[g];
  endfor;

  -- first-word latency of the measured cell, counted from its first request
  if measuring then
    if header[MEASURED] then
      measuring := false;
      measured := true;
      undefine latency;
    else
      assert latency < 5 + LATENCY_EXTRA "measured header later than the bound";
      latency := latency + 1;
    endif;
  endif;

  -- registered picks load the slots
  for g: gearbox_t do
    if gb[g].picked > 0 then
      gb[g].slot := gb[g].picked;
      gb[g].slot_reads := 0;
      gb[g].slot_start := false;
      gb[g].header_wait := 0;
      gb[g].picked := 0;
    endif;
  endfor;
  if measure_pick then
    measure_pick := false;
    measuring := true;
    latency := 0;
  endif;
  picks := 0;
  if WINDOW = 0 | measuring | measured then
    elapsed := WINDOW;
  elsif elapsed < WINDOW & (elapsed > 0 | picked_any()) then
    elapsed := elapsed + 1;
  endif;
end;
endruleset;
