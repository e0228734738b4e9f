-- SIZES
-- One rule is one clk_core cycle. The ring is cut down to 4 lines in 2
-- banks, the window to 2 lines and a line to 2 words of one beat each. The
-- interval is 4 cycles, with the compare in phase 0 and the reads in
-- phases 1 and 2, as in every interval of the full design.
const
  RING: 4;
  BANKS: 2;
  SLOTS: 2;
  WORDS: 2;
  LIMIT: 4;                                -- outstanding limit, one ring
  LAST_LINE: 7;
  II: 4;
  BUFFER: 2;
  REQUESTS: 2;                             -- line request buffer entries
  GUARD: 0;                                -- eviction guard, base revision
  HOLD_BOUND: 9;                           -- ready cycles a hold may take

type
  line_t: 0..LAST_LINE;
  next_t: 0..LAST_LINE + 1;
  count_t: 0..LIMIT;
  word_t: 0..WORDS - 1;
  bank_t: 0..BANKS - 1;
  slot_t: 0..SLOTS - 1;
  phase_t: 0..II - 1;
  queue_index_t: 0..LIMIT - 1;
  buffer_index_t: 0..BUFFER - 1;
  request_index_t: 0..REQUESTS - 1;

  -- stale marks a line of an earlier placement and old a line of an
  -- earlier grid. Both are bookkeeping for the checks only.
  flight_t: record
    line: line_t;
    stale: boolean;
    old: boolean;
  end;

  beat_t: record
    line: line_t;
    word: word_t;
    last: boolean;
    stale: boolean;
    old: boolean;
  end;

  tag_t: record
    line: line_t;
    old: boolean;
  end;

  -- A_DOUT with the word address of the last read
  dout_t: record
    line: line_t;
    old: boolean;
    word: word_t;
  end;

  control_t: enum { NONE, START, FINISH };
  reads_t: array [bank_t] of boolean;

  -- 0 is no cell. Otherwise a line and a column pattern: one word, or a
  -- window that straddles two words.
  entry_t: 0..(LAST_LINE + 1) * (2 * WORDS - 1);

var
  -- SLOT AND CELL IN S4
  phase: phase_t;
  cell_valid: boolean;
  lo: line_t;
  hi: line_t;
  w0: word_t;
  w1: word_t;
  fifo_full_q: boolean;

  -- RING STATE
  base: line_t;
  fill_next: next_t;
  req_next: next_t;
  anchored: boolean;
  outstanding: count_t;
  discard: count_t;
  beat: word_t;
  running: boolean;

  -- LINE REQUEST BUFFER
  -- Entry 0 is on the port.
  lreq: array [request_index_t] of flight_t;
  requests: 0..REQUESTS;

  -- FILL BUFFER
  fill_tready: boolean;
  buffer: array [buffer_index_t] of beat_t;
  buffered: 0..BUFFER;

  -- MEMORY CONTROLLER
  queue: array [queue_index_t] of flight_t;
  queued: 0..LIMIT;
  sent: word_t;                            -- beats of the head line already sent
  fill_tvalid: boolean;

  -- BANKS
  ring: array [bank_t] of array [slot_t] of array [word_t] of tag_t;
  dout: array [bank_t] of dout_t;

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

function held(): boolean;
begin
  return cell_valid & phase = 0 & !hit();
end;

function stale_lines(): 0..LIMIT + BUFFER + REQUESTS;
var count: 0..LIMIT + BUFFER + REQUESTS;
begin
  count := 0;
  for i: buffer_index_t do
    if i < buffered then
      if buffer[i].last & buffer[i].stale then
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
  for i: request_index_t do
    if i < requests then
      if lreq[i].stale then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function lines_in_flight(): 0..LIMIT + BUFFER + REQUESTS;
var count: 0..LIMIT + BUFFER + REQUESTS;
begin
  count := queued + requests;
  for i: buffer_index_t do
    if i < buffered then
      if buffer[i].last then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Lines of the current placement, from the fill buffer to the request
-- buffer, must be fill_next, fill_next + 1 and so on up to req_next - 1,
-- after every line of an earlier placement.
function in_request_order(): boolean;
var expected: 0..LAST_LINE + REQUESTS + 1;
var current: boolean;
begin
  expected := fill_next;
  current := false;
  for i: buffer_index_t do
    if i < buffered then
      if buffer[i].stale then
        if current then return false; end;
      else
        current := true;
        if buffer[i].line != expected then return false; end;
        if buffer[i].last then expected := expected + 1; end;
      end;
    end;
  end;
  for i: queue_index_t do
    if i < queued then
      if queue[i].stale then
        if current then return false; end;
      else
        current := true;
        if queue[i].line != expected then return false; end;
        expected := expected + 1;
      end;
    end;
  end;
  for i: request_index_t do
    if i < requests then
      if lreq[i].stale then
        if current then return false; end;
      else
        current := true;
        if lreq[i].line != expected then return false; end;
        expected := expected + 1;
      end;
    end;
  end;
  return expected = req_next;
end;

procedure mark_in_flight(stale: boolean; old: boolean);
begin
  for i: buffer_index_t do
    if i < buffered then
      buffer[i].stale := buffer[i].stale | stale;
      buffer[i].old := buffer[i].old | old;
    end;
  end;
  for i: queue_index_t do
    if i < queued then
      queue[i].stale := queue[i].stale | stale;
      queue[i].old := queue[i].old | old;
    end;
  end;
  for i: request_index_t do
    if i < requests then
      lreq[i].stale := lreq[i].stale | stale;
      lreq[i].old := lreq[i].old | old;
    end;
  end;
end;

-- IDLE FIELDS
-- Ring words are kept only for resident lines and for the words already
-- stored of the line being filled. A_DOUT is kept from its read until its
-- capture.
procedure tidy();
var keep: boolean;
begin
  for n: 0..RING - 1 do
    for w: word_t do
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

  for i: buffer_index_t do
    if i >= buffered then
      undefine buffer[i];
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
  if !cell_valid then
    undefine lo;
    undefine hi;
    undefine w0;
    undefine w1;
  end;
  if !held() then
    undefine hold_age;
  end;
end;

-- CAPTURE FLOPS
procedure capture(line: line_t; word: word_t);
begin
  assert !isundefined(dout[bank_of(line)].line) "capture without a read";
  assert dout[bank_of(line)].line = line & !dout[bank_of(line)].old "captured word of another line";
  assert dout[bank_of(line)].word = word "captured word of another column";
end;

-- FILL SIDE
procedure store_head(read: reads_t);
var head: beat_t;
begin
  head := buffer[0];
  assert outstanding > 0 "fill beat with no line outstanding";
  assert head.word = beat "fill beat counted out of step";
  assert head.last = (beat = WORDS - 1) "last beat disagrees with the beat count";

  if discard > 0 then
    assert head.stale "beat of the current placement dropped";
  else
    assert !head.stale "beat of an earlier placement stored";
    assert head.line = fill_next "line stored out of request order";
    assert !(anchored & head.old) "line of the previous grid stored";
    assert forall m: line_t do !(resident(m) & m % RING = fill_next % RING) end "resident line overwritten";
    assert !read[bank_of(fill_next)] "fill beat written to a bank being read";
    cover "beat stored in a window bank during a hold"
      held() & (bank_of(fill_next) = bank_of(lo) | bank_of(fill_next) = bank_of(hi));
    ring[bank_of(fill_next)][slot_of(fill_next)][beat].line := head.line;
    ring[bank_of(fill_next)][slot_of(fill_next)][beat].old := head.old;
  end;

  if head.last then
    beat := 0;
    outstanding := outstanding - 1;
    if discard > 0 then
      discard := discard - 1;
    else
      fill_next := fill_next + 1;
    end;
  else
    beat := beat + 1;
  end;

  for i: buffer_index_t do
    if i + 1 < buffered then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffered := buffered - 1;
end;

-- ONE CYCLE
-- The ruleset parameters are the inputs of the cycle: output FIFO state for
-- the next cycle, lreq_ready, whether the memory controller puts a beat on
-- the port, a register write, and the cell that enters S4 at a slot
-- boundary. Every decision reads register values from the start of the
-- cycle.
ruleset full: boolean; ready: boolean; present: boolean; control: control_t; entry: entry_t do
  rule "cycle"
    (control != START | !running) &
    (control != FINISH | (running & !cell_valid)) &
    (entry = 0 | (running & control = NONE & phase = II - 1 & !fifo_full_q))
  ==>
  var
    pattern: 0..2 * WORDS - 2;
    hold: boolean;
    stall: boolean;
    compare: boolean;
    restart: boolean;
    read: reads_t;
    beat_in: boolean;
    start_outstanding: count_t;
    start_fill_next: next_t;
    start_req_next: next_t;
    start_discard: count_t;
    start_requests: 0..REQUESTS;
    was_held: boolean;
  begin
    -- COMPARE
    compare := cell_valid & phase = 0;
    hold := held();
    was_held := hold;
    stall := hold | fifo_full_q;
    restart := compare & (!anchored | lo < base | lo > req_next);
    start_outstanding := outstanding;
    start_fill_next := fill_next;
    start_req_next := req_next;
    start_discard := discard;
    start_requests := requests;
    cover "output stall at the compare" compare & !hold & fifo_full_q;
    cover "output stall between the reads of a straddling window" cell_valid & phase = 2 & fifo_full_q & w0 != w1;

    -- BANK READS
    for b: bank_t do
      read[b] := false;
    end;
    if cell_valid & !stall & (phase = 1 | phase = 2) then
      read[bank_of(lo)] := true;
      read[bank_of(hi)] := true;
    end;
    assert !(hold & exists b: bank_t do read[b] end) "bank read during a hold";

    -- CAPTURE FLOPS
    -- The capture of the word read in the previous slot phase and the read
    -- of the next word share an edge.
    if cell_valid & !stall & (phase = 2 | phase = 3) then
      if phase = 2 then
        capture(lo, w0);
        capture(hi, w0);
      else
        capture(lo, w1);
        capture(hi, w1);
      end;
      undefine dout[bank_of(lo)];
      undefine dout[bank_of(hi)];
    end;
    for b: bank_t do
      if read[b] then
        assert isundefined(dout[b].line) "word read replaced before its capture";
        if b = bank_of(lo) then
          dout[b].line := ring[b][slot_of(lo)][phase = 1 ? w0 : w1].line;
          dout[b].old := ring[b][slot_of(lo)][phase = 1 ? w0 : w1].old;
        else
          dout[b].line := ring[b][slot_of(hi)][phase = 1 ? w0 : w1].line;
          dout[b].old := ring[b][slot_of(hi)][phase = 1 ? w0 : w1].old;
        end;
        dout[b].word := phase = 1 ? w0 : w1;
      end;
    end;

    -- FILL BUFFER HEAD
    -- A start, like a restart, rewrites discard and fill_next, so no beat
    -- is taken in its cycle.
    if buffered > 0 & !restart & control != START & (discard > 0 | !read[bank_of(fill_next)]) then
      store_head(read);
    end;
    cover "fill beat waits for a bank read"
      buffered > 0 & discard = 0 & read[bank_of(fill_next)];

    -- FILL PORT
    beat_in := fill_tvalid & fill_tready;
    if beat_in then
      assert buffered < BUFFER "fill buffer overflow";
      buffer[buffered].line := queue[0].line;
      buffer[buffered].word := sent;
      buffer[buffered].last := sent = WORDS - 1;
      buffer[buffered].stale := queue[0].stale;
      buffer[buffered].old := queue[0].old;
      buffered := buffered + 1;
      if sent = WORDS - 1 then
        sent := 0;
        for i: queue_index_t do
          if i + 1 < queued then
            queue[i] := queue[i + 1];
          end;
        end;
        queued := queued - 1;
      else
        sent := sent + 1;
      end;
    end;
    fill_tready := buffered <= 1;

    -- LINE REQUEST PORT
    -- The load needs a free entry at the start of the cycle, so ready takes
    -- no part in it.
    if requests > 0 & ready then
      assert queued < LIMIT "memory controller holds more lines than the limit";
      queue[queued] := lreq[0];
      queued := queued + 1;
      for i: request_index_t do
        if i + 1 < requests then
          lreq[i] := lreq[i + 1];
        end;
      end;
      requests := requests - 1;
    end;
    if start_requests < REQUESTS & running & anchored & !restart & req_next < base + RING & req_next <= LAST_LINE & start_outstanding < LIMIT then
      lreq[requests].line := req_next;
      lreq[requests].stale := false;
      lreq[requests].old := false;
      requests := requests + 1;
      req_next := req_next + 1;
      outstanding := outstanding + 1;
    end;

    -- A source keeps valid until the transfer.
    if !fill_tvalid | beat_in then
      fill_tvalid := present & queued > 0;
    end;

    -- RING STATE AT THE COMPARE
    if restart then
      cover "restart above the oldest line with lines in flight" anchored & lo < base & start_req_next > start_fill_next;
      cover "restart past every line requested with the ring full" anchored & lo > start_req_next & start_fill_next = base + RING;
      cover "restart with beats in the fill buffer" buffered > 0;
      cover "restart with both request entries waiting" start_requests = REQUESTS;
      discard := start_discard + (start_req_next - start_fill_next);
      base := lo;
      fill_next := lo;
      req_next := lo;
      anchored := true;
      mark_in_flight(true, false);
    elsif compare then
      cover "jump of a ring length onto a full ring during a hold" hold & lo >= base + RING & fill_next = base + RING;
      if lo > base + GUARD then
        base := lo - GUARD;
      end;
    end;

    -- GRID START AND END
    if control = START then
      cover "grid start with lines in flight" start_req_next > start_fill_next;
      cover "grid start with beats in the fill buffer" buffered > 0;
      cover "grid start with both request entries waiting" start_requests = REQUESTS;
      running := true;
      anchored := false;
      discard := start_discard + (start_req_next - start_fill_next);
      fill_next := start_req_next;
      mark_in_flight(true, true);
      for b: bank_t do
        for s: slot_t do
          for w: word_t do
            if !isundefined(ring[b][s][w].line) then
              ring[b][s][w].old := true;
            end;
          end;
        end;
      end;
    elsif control = FINISH then
      running := false;
    end;

    -- SLOT
    if !stall then
      if phase = II - 1 then
        phase := 0;
        cell_valid := entry != 0;
        if entry != 0 then
          lo := (entry - 1) / (2 * WORDS - 1);
          if lo < LAST_LINE then
            hi := lo + 1;
          else
            hi := lo;
          end;
          pattern := (entry - 1) % (2 * WORDS - 1);
          if pattern < WORDS then
            w0 := pattern;
            w1 := pattern;
          else
            w0 := pattern - WORDS;
            w1 := pattern - WORDS + 1;
          end;
        end;
      else
        phase := phase + 1;
      end;
    end;
    fifo_full_q := full;

    -- HOLD PROGRESS
    -- Only cycles in which the memory controller is ready on both ports
    -- count, so a hold that outlasts the bound is a hold that a fair
    -- memory controller cannot end.
    if held() then
      if was_held then
        if ready & present then
          assert hold_age < HOLD_BOUND "hold outlasts its cycle bound";
          hold_age := hold_age + 1;
        end;
      else
        hold_age := 0;
      end;
    end;

    tidy();
  end;
end;

startstate
begin
  phase := 0;
  cell_valid := false;
  fifo_full_q := false;
  base := 0;
  fill_next := 0;
  req_next := 0;
  anchored := false;
  outstanding := 0;
  discard := 0;
  beat := 0;
  running := false;
  requests := 0;
  fill_tready := true;
  buffered := 0;
  queued := 0;
  sent := 0;
  fill_tvalid := false;
  undefine ring;
  undefine dout;
  tidy();
end;

-- PROPERTIES
invariant "resident lines hold their own data"
  forall n: line_t do
    resident(n) ->
      forall w: word_t do
        !isundefined(ring[bank_of(n)][slot_of(n)][w].line) &
        ring[bank_of(n)][slot_of(n)][w].line = n &
        !ring[bank_of(n)][slot_of(n)][w].old
      end
  end;

invariant "resident lines own distinct slots"
  anchored & base <= fill_next -> fill_next <= base + RING;

invariant "fill never passes the requests"
  fill_next <= req_next;

invariant "every outstanding line is on a port, in the buffer or at the memory controller"
  outstanding = lines_in_flight();

invariant "discard counts exactly the lines of earlier placements"
  discard = stale_lines();

invariant "lines of the current placement are in flight in request order"
  in_request_order();

liveness "held window becomes resident"
  !held();
