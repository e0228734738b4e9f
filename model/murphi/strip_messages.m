-- SIZES
-- The ring is cut down from 32 lines in 8 banks to 4 lines in 2 banks, the
-- window from 4 lines to 2 and a line from 64 beats to 3. Line numbers stop
-- at LAST_LINE, which leaves room for a jump of more than a ring beyond a
-- full ring.
const
  RING: 4;
  BANKS: 2;
  SLOTS: 2;
  BEATS: 3;
  LIMIT: 4;                                -- outstanding limit, one ring
  REQUESTS: 2;                             -- line request buffer entries
  LAST_LINE: 9;
  GUARD: 0;                                -- eviction guard, base revision
  HOLD_BOUND: 28;                          -- messages a hold may take

type
  line_t: 0..LAST_LINE;
  next_t: 0..LAST_LINE + 1;
  count_t: 0..LIMIT;
  beat_t: 0..BEATS - 1;
  bank_t: 0..BANKS - 1;
  slot_t: 0..SLOTS - 1;
  queue_index_t: 0..LIMIT - 1;
  request_index_t: 0..REQUESTS - 1;

  -- A line in flight. stale marks a line of an earlier placement and old a
  -- line of an earlier grid. Both are bookkeeping for the checks only.
  flight_t: record
    line: line_t;
    stale: boolean;
    old: boolean;
  end;

  tag_t: record
    line: line_t;
    old: boolean;
  end;

  cell_state_t: enum { EMPTY, HELD, READING };

var
  -- RING STATE
  base: line_t;
  fill_next: next_t;
  req_next: next_t;
  anchored: boolean;
  outstanding: count_t;
  discard: count_t;
  beat: beat_t;
  running: boolean;

  -- LINE REQUEST BUFFER
  -- Entry 0 is on the port.
  lreq: array [request_index_t] of flight_t;
  requests: 0..REQUESTS;

  -- MEMORY CONTROLLER
  queue: array [queue_index_t] of flight_t;
  queued: 0..LIMIT;
  sent: beat_t;                            -- beats of the head line already sent

  -- RING CONTENTS
  ring: array [bank_t] of array [slot_t] of array [beat_t] of tag_t;

  -- CELL AT THE COMPARE
  cell: cell_state_t;
  lo: line_t;
  hi: line_t;
  hold_age: 0..HOLD_BOUND;

-- FUNCTIONS
function bank_of(n: next_t): bank_t;
begin
  return n % BANKS;
end;

function slot_of(n: next_t): slot_t;
begin
  return (n / BANKS) % SLOTS;
end;

function resident(n: line_t): boolean;
begin
  return anchored & base <= n & n < fill_next;
end;

function hit(): boolean;
begin
  return anchored & lo >= base & hi < fill_next;
end;

function bank_busy(bank: bank_t): boolean;
begin
  return cell = READING & (bank_of(lo) = bank | bank_of(hi) = bank);
end;

function stale_lines(): 0..LIMIT + REQUESTS;
var count: 0..LIMIT + REQUESTS;
begin
  count := 0;
  for i: request_index_t do
    if i < requests then
      if lreq[i].stale then
        count := count + 1;
      end;
    end;
  end;
  for i: queue_index_t do
    if i < queued then
      if queue[i].stale then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Every line in flight is marked, so that a later store of it is caught.
procedure mark_in_flight(stale: boolean; old: boolean);
begin
  for i: request_index_t do
    if i < requests then
      lreq[i].stale := lreq[i].stale | stale;
      lreq[i].old := lreq[i].old | old;
    end;
  end;
  for i: queue_index_t do
    if i < queued then
      queue[i].stale := queue[i].stale | stale;
      queue[i].old := queue[i].old | old;
    end;
  end;
end;

-- IDLE FIELDS
-- Ring words are kept only for resident lines and for the beats already
-- stored of the line being filled. Nothing reads the others.
procedure tidy();
var keep: boolean;
begin
  for n: 0..RING - 1 do
    for w: beat_t do
      keep := false;
      for m: line_t do
        if m % RING = n & resident(m) then
          keep := true;
        end;
      end;
      if anchored & discard = 0 & fill_next <= LAST_LINE & fill_next % RING = n & w < beat then
        keep := true;
      end;
      if !keep then
        undefine ring[n % BANKS][n / BANKS][w];
      end;
    end;
  end;

  for i: queue_index_t do
    if i >= queued then
      undefine queue[i];
    end;
  end;
  for i: request_index_t do
    if i >= requests then
      undefine lreq[i];
    end;
  end;
  if cell = EMPTY then
    undefine lo;
    undefine hi;
  end;
  if cell != HELD then
    undefine hold_age;
  end;
end;

-- A hold may take only HOLD_BOUND messages, so with a memory controller that
-- answers in the end and no stuck state the window always becomes resident.
procedure age();
begin
  if cell = HELD then
    assert hold_age < HOLD_BOUND "hold outlasts its message bound";
    hold_age := hold_age + 1;
  end;
end;

-- WINDOW COMPARE
procedure compare();
begin
  if !anchored | lo < base | lo > req_next then
    cover "restart above the oldest line with lines in flight" anchored & lo < base & req_next > fill_next;
    cover "restart past every line requested with the ring full" anchored & lo > req_next & fill_next = base + RING;
    cover "restart with both request entries waiting" anchored & requests = REQUESTS;
    discard := discard + (req_next - fill_next);
    base := lo;
    fill_next := lo;
    req_next := lo;
    anchored := true;
    mark_in_flight(true, false);
  else
    cover "jump of a ring length onto a full ring" lo >= base + RING & fill_next = base + RING;
    if lo > base + GUARD then
      base := lo - GUARD;
    end;
  end;

  if hit() then
    cell := READING;
  else
    if cell != HELD then
      hold_age := 0;
    end;
    cell := HELD;
  end;
end;

ruleset l: line_t do
  rule "window compare"
    running & cell = EMPTY
  ==>
  begin
    lo := l;
    if l < LAST_LINE then
      hi := l + 1;
    else
      hi := l;
    end;
    compare();
    tidy();
  end;
end;

-- The compare repeats in every cycle of a hold. A repeat that changes
-- nothing is a stutter, which the deadlock check counts as no progress.
rule "window compare repeats"
  cell = HELD
==>
begin
  compare();
  tidy();
end;

rule "window read"
  cell = READING
==>
begin
  for w: beat_t do
    assert !isundefined(ring[bank_of(lo)][slot_of(lo)][w].line) "window line lo not in the ring";
    assert ring[bank_of(lo)][slot_of(lo)][w].line = lo & !ring[bank_of(lo)][slot_of(lo)][w].old "window line lo holds another line";
    assert !isundefined(ring[bank_of(hi)][slot_of(hi)][w].line) "window line hi not in the ring";
    assert ring[bank_of(hi)][slot_of(hi)][w].line = hi & !ring[bank_of(hi)][slot_of(hi)][w].old "window line hi holds another line";
  end;
  cell := EMPTY;
  tidy();
end;

-- LINE REQUESTS
rule "request loaded"
  requests < REQUESTS & running & anchored & req_next < base + RING & req_next <= LAST_LINE & outstanding < LIMIT
==>
begin
  cover "line requested while a discarded line of its slot is in flight"
    exists i: queue_index_t do i < queued & queue[i].line % RING = req_next % RING end;
  lreq[requests].line := req_next;
  lreq[requests].stale := false;
  lreq[requests].old := false;
  requests := requests + 1;
  req_next := req_next + 1;
  outstanding := outstanding + 1;
  age();
  tidy();
end;

rule "request"
  requests > 0
==>
begin
  assert queued < LIMIT "memory controller holds more lines than the limit";
  queue[queued] := lreq[0];
  queued := queued + 1;
  for i: request_index_t do
    if i + 1 < requests then
      lreq[i] := lreq[i + 1];
    end;
  end;
  requests := requests - 1;
  age();
  tidy();
end;

-- FILL
-- A beat waits at the port while its bank is read. A dropped beat needs no
-- bank.
procedure take_beat(last: boolean);
begin
  assert outstanding > 0 "fill beat with no line outstanding";
  assert beat = sent "fill beat counted out of step";
  assert (beat = BEATS - 1) = last "last beat disagrees with the beat count";

  if discard > 0 then
    assert queue[0].stale "beat of the current placement dropped";
  else
    assert !queue[0].stale "beat of an earlier placement stored";
    assert queue[0].line = fill_next "line stored out of request order";
    assert !(anchored & queue[0].old) "line of the previous grid stored";
    assert forall m: line_t do !(resident(m) & m % RING = fill_next % RING) end "resident line overwritten";
    cover "beat stored in a window bank during a hold"
      cell = HELD & (bank_of(fill_next) = bank_of(lo) | bank_of(fill_next) = bank_of(hi));
    ring[bank_of(fill_next)][slot_of(fill_next)][beat].line := queue[0].line;
    ring[bank_of(fill_next)][slot_of(fill_next)][beat].old := queue[0].old;
  end;

  if last then
    beat := 0;
    sent := 0;
    outstanding := outstanding - 1;
    if discard > 0 then
      discard := discard - 1;
    else
      fill_next := fill_next + 1;
    end;
    for i: queue_index_t do
      if i + 1 < queued then
        queue[i] := queue[i + 1];
      end;
    end;
    queued := queued - 1;
  else
    beat := beat + 1;
    sent := sent + 1;
  end;
end;

rule "fill beat"
  queued > 0 & sent < BEATS - 1 & (discard > 0 | !bank_busy(bank_of(fill_next)))
==>
begin
  take_beat(false);
  age();
  tidy();
end;

rule "last beat"
  queued > 0 & sent = BEATS - 1 & (discard > 0 | !bank_busy(bank_of(fill_next)))
==>
begin
  take_beat(true);
  age();
  tidy();
end;

-- GRID START AND END
rule "grid end"
  running & cell = EMPTY
==>
begin
  running := false;
  tidy();
end;

rule "grid start"
  !running
==>
begin
  cover "grid start with lines in flight" outstanding > 0;
  cover "grid start with both request entries waiting" requests = REQUESTS;
  running := true;
  anchored := false;
  discard := discard + (req_next - fill_next);
  fill_next := req_next;
  mark_in_flight(true, true);
  for b: bank_t do
    for s: slot_t do
      for w: beat_t do
        if !isundefined(ring[b][s][w].line) then
          ring[b][s][w].old := true;
        end;
      end;
    end;
  end;
  tidy();
end;

startstate
begin
  base := 0;
  fill_next := 0;
  req_next := 0;
  anchored := false;
  outstanding := 0;
  discard := 0;
  beat := 0;
  running := false;
  requests := 0;
  queued := 0;
  sent := 0;
  cell := EMPTY;
  undefine ring;
  tidy();
end;

-- PROPERTIES
invariant "resident lines hold their own data"
  forall n: line_t do
    resident(n) ->
      forall w: beat_t do
        !isundefined(ring[bank_of(n)][slot_of(n)][w].line) &
        ring[bank_of(n)][slot_of(n)][w].line = n &
        !ring[bank_of(n)][slot_of(n)][w].old
      end
  end;

invariant "resident lines own distinct slots"
  anchored & base <= fill_next -> fill_next <= base + RING;

invariant "fill never passes the requests"
  fill_next <= req_next;

invariant "every outstanding line is in the request buffer or at the memory controller"
  outstanding = queued + requests;

invariant "discard counts exactly the lines of earlier placements"
  discard = stale_lines();

invariant "lines of the current placement are in flight in request order"
  forall i: queue_index_t do
    (i < queued & !queue[i].stale) -> queue[i].line = fill_next + (i - discard)
  end &
  forall i: request_index_t do
    (i < requests & !lreq[i].stale) -> lreq[i].line + (requests - i) = req_next
  end &
  forall k: request_index_t do
    (k < requests & lreq[k].stale) ->
      (forall i: queue_index_t do i < queued -> queue[i].stale end) &
      (forall i: request_index_t do i < k -> lreq[i].stale end)
  end;

-- With the outstanding limit at one ring, a line and the line a ring
-- later are never both in flight for the current placement.
invariant "one line in flight per slot"
  forall i: queue_index_t do
    forall j: queue_index_t do
      (i < j & j < queued & !queue[i].stale & !queue[j].stale) -> queue[i].line % RING != queue[j].line % RING
    end &
    forall k: request_index_t do
      (i < queued & !queue[i].stale & k < requests & !lreq[k].stale) -> queue[i].line % RING != lreq[k].line % RING
    end
  end &
  ((requests = REQUESTS & !lreq[0].stale & !lreq[1].stale) -> lreq[0].line % RING != lreq[1].line % RING);

liveness "held window becomes resident"
  cell != HELD;
