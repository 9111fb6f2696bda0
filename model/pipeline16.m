-- Cycle model of the two-bank writer of the window-16 slice, from the lane registers to the output buffer.

const
  -- SIZES
  WINDOW_DEPTH  : 4;
  RING_SIZE     : 4;
  THRESHOLD     : 3;
  BYPASS_DEPTH  : 5;             -- the window and one, so no entry of the window falls out
  AGED_AFTER    : 2;              -- the RTL's 16, scaled down
  WAIT_BOUND    : AGED_AFTER + 2;
  OP_DEPTH      : 4;
  LATENCY_BOUND : 12;             -- lane register to output buffer

  -- VARIANTS
  TWO_BANKS        : true;        -- false gives release 1.0's writer with four banks
  BYPASS           : true;        -- false caps a coalescing-off write at two entries
  SLIP_ONCE        : true;
  KEPT_CREDIT      : true;
  QUEUE_MASK       : true;        -- a long write's queue is not picked until its last read
  HEAD_AT_LAST_READ : true;
  IN_ORDER_1       : true;        -- queue 1 returns its identifiers in order
  READY_ALWAYS     : false;
  -- Choices of the optional inputs, 0 to leave them out
  TIMER            : 0;          -- 1: the timer slot with free arrivals and armed queues
  LATENCY          : 0;          -- 1: a watched coalescing-off completion
  FREE_DEADLINE    : 0;          -- 1: a deadline may pass at any edge with a non-zero count
  PROGRESS         : true;       -- the liveness property, slow to prove on the larger runs
  NORMALIZE        : true;       -- false keeps identifiers as sent, for reading a trace

  LANES      : 2;
  -- Identifiers a producer may pick from, counted from the last posted entry.
  SPAN_0     : 3;
  SPAN_1     : WINDOW_DEPTH;

  ID_RANGE   : 8 * WINDOW_DEPTH;
  HALF_RANGE : 4 * WINDOW_DEPTH;

type
  Queue    : 0..1;                -- queue 0 coalescing off, queue 1 coalescing
  Lane     : 0..LANES - 1;         -- flash and network lanes
  Owner    : enum { FREE, SENT };
  Id       : 0..ID_RANGE - 1;
  Offset   : 0..WINDOW_DEPTH - 1;
  Run      : 0..WINDOW_DEPTH;
  Slot     : 0..RING_SIZE - 1;
  Left     : 0..RING_SIZE;
  Entries  : 0..4;
  LineSlot : 0..3;
  Bank     : 0..3;
  Input    : 0..SPAN_0 + SPAN_1;
  Waited   : 0..AGED_AFTER + 3;
  Age      : 0..LATENCY_BOUND + 1;

  Completion : record
    q  : Queue;
    id : Id;
  end;

  LaneReg : record
    valid : boolean;
    c     : Completion;
  end;

  Window : record
    head      : Id;
    bit       : array [Offset] of boolean;
    tail4     : 0..3;
    left      : Left;
    reload    : boolean;          -- ring end reached, slots left reloaded at the next edge
    force     : boolean;
    force_end : Id;
    pending   : boolean;
    count     : 0..THRESHOLD;
    raise     : boolean;          -- force raised by the loop, reaches the window at the next edge
  end;

  Grant : record
    valid : boolean;
    q     : Queue;
    head  : Id;
    n     : Entries;
    irq   : boolean;
    long  : boolean;
    slot  : Slot;                 -- tail and phase of the post, from the last read
    phase : boolean;
    id    : array [LineSlot] of Id;
    watched : boolean;            -- picked after the watched completion was accepted
  end;

  Write : record
    q     : Queue;
    n     : Entries;              -- 0 is an empty marker
    long  : boolean;
    slot  : Slot;
    phase : boolean;
    id    : array [LineSlot] of Id;
    irq   : boolean;
    upto  : Id;
  end;

  QueueRecord : record
    tail  : Slot;
    phase : boolean;
  end;

  HostQueue : record
    received : Id;
    covered  : Id;
    tail     : Slot;
    phase    : boolean;
    owner    : array [Id] of Owner;
  end;

var
  lane      : array [Lane] of LaneReg;
  lane_prio : Lane;

  win : array [Queue] of Window;
  tag : array [Queue] of array [Offset] of Id;
  rf  : array [Queue] of QueueRecord;

  -- WRITER
  grant_reg   : Grant;
  second      : Grant;            -- a long write between its first and second read
  slipped     : 0..3;
  read_reg    : Grant;
  data_reg    : Grant;
  urgent_next : Queue;
  outbuf      : record count : 0..2; item : array [0..1] of Write; end;
  bypass      : array [0..BYPASS_DEPTH - 1] of Id;   -- tag writes of queue 0, newest first

  -- TIMER SLOT
  timer_valid : boolean;
  waited      : Waited;
  ops         : 0..OP_DEPTH;

  -- WATCHED COMPLETION
  watch_valid : boolean;
  watch_id    : Id;
  watch_age   : Age;
  watch_in    : boolean;          -- accepted into the window

  host : array [Queue] of HostQueue;

-- ARITHMETIC

function dist(a : Id; b : Id) : Id;
begin
  return (a + ID_RANGE - b) % ID_RANGE;
end;

function plus(a : Id; n : 0..ID_RANGE) : Id;
begin
  return (a + n) % ID_RANGE;
end;

function min2(a : 0..ID_RANGE; b : 0..ID_RANGE) : 0..ID_RANGE;
begin
  if a < b then return a; else return b; endif;
end;

function bank(id : Id) : Bank;
begin
  if TWO_BANKS then return id % 2; else return id % 4; endif;
end;

function coalesce(q : Queue) : boolean;
begin
  return q = 1;
end;

function other(q : Queue) : Queue;
begin
  return 1 - q;
end;

-- WINDOW AND WRITE SELECTION

function run_length(w : Window) : Run;
var n : Run;
    open : boolean;
begin
  n := 0;
  open := true;
  for i : Offset do
    if open & w.bit[i] then n := n + 1; else open := false; endif;
  endfor;
  return n;
end;

function write_count(w : Window) : Entries;
var n : 0..ID_RANGE;
begin
  n := min2(run_length(w), 4);
  n := min2(n, 4 - w.tail4);
  n := min2(n, w.left);
  return n;
end;

function line_complete(w : Window) : boolean;
var n : Entries;
begin
  n := write_count(w);
  return n > 0 & (n = 4 - w.tail4 | n = w.left);
end;

function carries_irq(q : Queue; w : Window) : boolean;
begin
  if !coalesce(q) then return true; endif;
  if !w.force then return false; endif;
  return dist(w.force_end, w.head) <= write_count(w);
end;

function requests(q : Queue) : boolean;
begin
  return win[q].left > 0 & !win[q].reload
         & !(grant_reg.valid & grant_reg.q = q)
         & !(QUEUE_MASK & second.valid & second.q = q);
end;

function urgent(q : Queue) : boolean;
begin
  return requests(q)
         & ((!coalesce(q) & write_count(win[q]) > 0)
            | (win[q].force & (write_count(win[q]) > 0 | win[q].force_end = win[q].head)));
end;

function normal(q : Queue) : boolean;
begin
  return requests(q) & coalesce(q) & !win[q].force & line_complete(win[q]);
end;

-- A long write reads its first two entries in its grant cycle and the rest
-- in a second read. Release 1.0's writer reads every entry in the grant cycle.
function is_long(q : Queue; n : Entries) : boolean;
begin
  return TWO_BANKS & coalesce(q) & n >= 3;
end;

-- HOST

procedure receive(w : Write);
begin
  alias h : host[w.q] do
    if w.n > 0 then
      if w.slot != h.tail | w.phase != h.phase then
        error "unexpected write slot or phase";
      endif;
      assert w.slot % 4 + w.n <= 4 "write crosses a line";
      assert w.slot + w.n <= RING_SIZE "write crosses the ring end";
      for j : LineSlot do
        if j < w.n then
          if w.id[j] != h.received | h.owner[h.received] != SENT then
            error "unexpected entry";
          endif;
          h.owner[h.received] := FREE;
          h.received := plus(h.received, 1);
        endif;
      endfor;
      if h.tail + w.n = RING_SIZE then
        h.tail := 0;
        h.phase := !h.phase;
      else
        h.tail := h.tail + w.n;
      endif;
    else
      assert w.irq "empty marker without an interrupt";
    endif;

    if !coalesce(w.q) & !w.irq then
      error "write of a coalescing-off queue without an interrupt";
    endif;
    if w.irq then
      assert dist(h.received, w.upto) < HALF_RANGE "interrupt ahead of its queue's entries";
      h.covered := w.upto;
    endif;
  endalias;
end;

-- IDENTIFIER OFFSET

procedure shift_grant(var g : Grant; q : Queue; c : Id);
begin
  if g.valid & g.q = q then
    g.head := dist(g.head, c);
    for j : LineSlot do
      if !isundefined(g.id[j]) then g.id[j] := dist(g.id[j], c); endif;
    endfor;
  endif;
end;

-- Shift the identifiers of queue q down by the next identifier the host
-- expects, so that states which differ only by that offset merge.
procedure normalize(q : Queue);
var c : Id;
    t : array [Offset] of Id;
    o : array [Id] of Owner;
begin
  c := host[q].received;
  if c != 0 then
    host[q].received := 0;
    host[q].covered := dist(host[q].covered, c);
    for i : Id do o[i] := host[q].owner[plus(i, c)]; endfor;
    host[q].owner := o;

    win[q].head := dist(win[q].head, c);
    if win[q].force then win[q].force_end := dist(win[q].force_end, c); endif;
    for i : Offset do
      if isundefined(tag[q][(i + c) % WINDOW_DEPTH]) then
        undefine t[i];
      else
        t[i] := dist(tag[q][(i + c) % WINDOW_DEPTH], c);
      endif;
    endfor;
    tag[q] := t;

    for l : Lane do
      if lane[l].valid & lane[l].c.q = q then
        lane[l].c.id := dist(lane[l].c.id, c);
      endif;
    endfor;

    shift_grant(grant_reg, q, c);
    shift_grant(second, q, c);
    shift_grant(read_reg, q, c);
    shift_grant(data_reg, q, c);
    for i : 0..1 do
      if i < outbuf.count & outbuf.item[i].q = q then
        for j : LineSlot do
          if j < outbuf.item[i].n then
            outbuf.item[i].id[j] := dist(outbuf.item[i].id[j], c);
          endif;
        endfor;
        outbuf.item[i].upto := dist(outbuf.item[i].upto, c);
      endif;
    endfor;

    if q = 0 then
      -- A word of a posted identifier never matches, since the newer write of
      -- its slot stands nearer the front, so it is dropped from the state.
      for i : 0..BYPASS_DEPTH - 1 do
        if !isundefined(bypass[i]) then
          if dist(bypass[i], c) >= HALF_RANGE then
            undefine bypass[i];
          else
            bypass[i] := dist(bypass[i], c);
          endif;
        endif;
      endfor;
      if watch_valid then watch_id := dist(watch_id, c); endif;
    endif;
  endif;
end;

procedure flip(var b : boolean);
begin
  b := !b;
end;

-- Once the host has seen queue q wrap, flip the phase of q everywhere.
procedure normalize_phase(q : Queue);
begin
  if !host[q].phase then
    host[q].phase := true;
    flip(rf[q].phase);
    if grant_reg.valid & grant_reg.q = q & !isundefined(grant_reg.phase) then flip(grant_reg.phase); endif;
    if second.valid & second.q = q & !isundefined(second.phase) then flip(second.phase); endif;
    if read_reg.valid & read_reg.q = q then flip(read_reg.phase); endif;
    if data_reg.valid & data_reg.q = q then flip(data_reg.phase); endif;
    for i : 0..1 do
      if i < outbuf.count & outbuf.item[i].q = q then flip(outbuf.item[i].phase); endif;
    endfor;
  endif;
end;

-- RESET

startstate "queues enabled and initialized"
  undefine lane;
  for l : Lane do lane[l].valid := false; endfor;
  lane_prio := 0;

  undefine win;
  undefine tag;
  for q : Queue do
    win[q].head := 0;
    for i : Offset do win[q].bit[i] := false; endfor;
    win[q].tail4 := 0;
    win[q].left := RING_SIZE;
    win[q].reload := false;
    win[q].force := false;
    win[q].pending := false;
    win[q].count := 0;
    win[q].raise := false;

    rf[q].tail := 0;
    rf[q].phase := true;

    undefine host[q];
    host[q].received := 0;
    host[q].covered := 0;
    host[q].tail := 0;
    host[q].phase := true;
    for i : Id do host[q].owner[i] := FREE; endfor;
  endfor;

  undefine grant_reg;
  grant_reg.valid := false;
  undefine second;
  second.valid := false;
  slipped := 0;
  undefine read_reg;
  read_reg.valid := false;
  undefine data_reg;
  data_reg.valid := false;
  urgent_next := 0;
  undefine outbuf;
  outbuf.count := 0;
  undefine bypass;

  timer_valid := false;
  waited := 0;
  ops := 0;

  watch_valid := false;
  undefine watch_id;
  watch_age := 0;
  watch_in := false;
endstartstate;

-- PRODUCERS

-- Input choice 0 is an idle lane, choice 1 + k returns identifier
-- received + k of queue 0 and choice 1 + SPAN_0 + k that of queue 1.
function input_queue(x : Input) : Queue;
begin
  if x <= SPAN_0 then return 0; else return 1; endif;
end;

function input_offset(x : Input) : 0..WINDOW_DEPTH;
begin
  if x <= SPAN_0 then return x - 1; else return x - 1 - SPAN_0; endif;
end;

function input_id(x : Input) : Id;
begin
  return plus(host[input_queue(x)].received, input_offset(x));
end;

function input_allowed(l : Lane; x : Input) : boolean;
var q : Queue;
begin
  if x = 0 then return true; endif;
  q := input_queue(x);
  if lane[l].valid | host[q].owner[input_id(x)] != FREE then
    return false;
  endif;
  -- In-order return: every identifier before it has been given out.
  if IN_ORDER_1 & q = 1 then
    for k : 0..WINDOW_DEPTH - 1 do
      if k < input_offset(x) & host[1].owner[plus(host[1].received, k)] = FREE then
        return false;
      endif;
    endfor;
  endif;
  return true;
end;

function brings_queue_0(x : Input) : boolean;
begin
  return x != 0 & input_queue(x) = 0;
end;

function long_writes() : 0..6;
var n : 0..6;
begin
  n := 0;
  if grant_reg.valid & grant_reg.long then n := n + 1; endif;
  if second.valid then n := n + 1; endif;
  if read_reg.valid & read_reg.long then n := n + 1; endif;
  if data_reg.valid & data_reg.long then n := n + 1; endif;
  for i : 0..1 do
    if i < outbuf.count & outbuf.item[i].long then n := n + 1; endif;
  endfor;
  return n;
end;

-- CLOCK EDGE

-- At most one new completion a cycle enters one of the lanes.
ruleset x : Input; into : Lane; ready : boolean; deadline : 0..FREE_DEADLINE;
        arrival : 0..TIMER; armed : 0..TIMER; watch : 0..LATENCY do
  rule "clock edge"
    (x = 0 -> into = 0)
    & input_allowed(into, x)
    & (ready -> outbuf.count > 0)
    & (READY_ALWAYS -> (ready | outbuf.count = 0))
    & (deadline = 1 -> win[1].count > 0)
    & (watch = 1 -> (!watch_valid & brings_queue_0(x)))
  ==>
  var
    old_win    : array [Queue] of Window;
    held       : 0..6;
    leaving    : boolean;
    long_held  : boolean;
    want       : boolean;
    slip       : boolean;
    second_reads : boolean;
    bank_read  : array [Bank] of boolean;
    can_go     : array [Lane] of boolean;
    taken      : Lane;
    any_taken  : boolean;
    c          : Completion;
    d          : Id;
    e          : Id;
    out        : Grant;
    adv        : Grant;
    new_raise  : boolean;
    g          : Grant;
    pick       : Queue;
    masked     : boolean;
    w          : Write;
    hit        : boolean;
    post       : boolean;
    timer_first  : boolean;
    buffer_issue : boolean;
    timer_issue  : boolean;
    arriving   : array [Lane] of Completion;
    first      : 0..4;
  begin
    undefine arriving;
    new_raise := false;
    if x != 0 then
      arriving[into].q := input_queue(x);
      arriving[into].id := input_id(x);
    endif;
    old_win := win;

    -- CREDIT
    held := outbuf.count;
    if grant_reg.valid then held := held + 1; endif;
    if second.valid then held := held + 1; endif;
    if read_reg.valid then held := held + 1; endif;
    if data_reg.valid then held := held + 1; endif;
    assert held <= 2 "more than two writes held";
    leaving := ready & outbuf.count > 0;
    -- A long write still counts in the cycle it leaves, because post_ready
    -- reaches only the grant's load and not the pick.
    long_held := (grant_reg.valid & grant_reg.long) | second.valid
                 | (read_reg.valid & read_reg.long) | (data_reg.valid & data_reg.long)
                 | (outbuf.count > 0 & outbuf.item[0].long)
                 | (outbuf.count = 2 & outbuf.item[1].long);

    -- SECOND READ OR SLIP
    slip := false;
    second_reads := false;
    if second.valid then
      want := false;
      for l : Lane do
        if lane[l].valid & !coalesce(lane[l].c.q) then
          if bank(lane[l].c.id) = bank(plus(second.head, 2))
             | (second.n = 4 & bank(lane[l].c.id) = bank(plus(second.head, 3))) then
            want := true;
          endif;
        endif;
      endfor;
      slip := (slipped = 0 | !SLIP_ONCE) & (grant_reg.valid | want);
      if KEPT_CREDIT & grant_reg.valid then
        assert !coalesce(grant_reg.q) "write of a coalescing queue granted beside a long write";
      endif;
      second_reads := !slip;
      assert !(second_reads & grant_reg.valid) "second read and a grant read in one cycle";
    endif;

    -- TAG BANKS READ AT THIS EDGE
    for b : Bank do bank_read[b] := false; endfor;
    if grant_reg.valid then
      if TWO_BANKS then first := min2(grant_reg.n, 2); else first := grant_reg.n; endif;
      for j : LineSlot do
        if j < first then bank_read[bank(plus(grant_reg.head, j))] := true; endif;
      endfor;
    endif;
    if second_reads then
      for j : LineSlot do
        if j >= 2 & j < second.n then bank_read[bank(plus(second.head, j))] := true; endif;
      endfor;
    endif;

    -- WINDOW CHECK ON EACH LANE HEAD
    for l : Lane do
      can_go[l] := false;
      if lane[l].valid then
        c := lane[l].c;
        d := dist(c.id, old_win[c.q].head);
        if d >= HALF_RANGE then
          error "unexpected completion behind the head";
        endif;
        if d < WINDOW_DEPTH then
          if old_win[c.q].bit[d] then
            error "unexpected duplicate completion";
          endif;
          can_go[l] := !bank_read[bank(c.id)];
        endif;
      endif;
    endfor;

    -- The merge alternates between the lanes when both can go.
    any_taken := false;
    for l : Lane do
      if can_go[l] & (!any_taken | l = lane_prio) then
        taken := l;
        any_taken := true;
      endif;
    endfor;
    if any_taken & LANES = 2 & can_go[0] & can_go[LANES - 1] then
      lane_prio := (lane_prio + 1) % LANES;
    endif;

    -- LAST READ OF A WRITE: THE GRANT OUTPUT
    undefine out;
    out.valid := false;
    if grant_reg.valid & !grant_reg.long then
      out := grant_reg;
      -- Entries head + 2 and head + 3 of a coalescing-off write come from the
      -- bypass, and the write stops at the first one that is in neither.
      if TWO_BANKS & !coalesce(out.q) & out.n >= 3 then
        if !BYPASS then
          out.n := 2;
        else
          for j : LineSlot do
            if j >= 2 & j < grant_reg.n & out.n = grant_reg.n then
              e := plus(grant_reg.head, j);
              hit := false;
              for i : 0..BYPASS_DEPTH - 1 do
                if !hit & !isundefined(bypass[i]) & bypass[i] % WINDOW_DEPTH = e % WINDOW_DEPTH then
                  hit := true;
                  assert bypass[i] = e "bypass word is not the granted entry";
                endif;
              endfor;
              if !hit then out.n := j; endif;
            endif;
          endfor;
        endif;
      endif;
    elsif second_reads then
      out := second;
    endif;
    post := out.valid;

    -- A closing completion that the window's count covers is in the write.
    if out.valid & out.q = 0 & grant_reg.valid & grant_reg.watched & watch_valid then
      if dist(watch_id, grant_reg.head) < grant_reg.n then
        assert dist(watch_id, grant_reg.head) < out.n "closing completion left out of its write";
      endif;
    endif;

    -- The head advances with the grant output, or in the variant at a long
    -- write's first read.
    adv := out;
    if !HEAD_AT_LAST_READ then
      if grant_reg.valid & grant_reg.long then adv := grant_reg; endif;
      if second_reads then adv.valid := false; endif;
    endif;

    if out.valid then
      out.slot := rf[out.q].tail;
      out.phase := rf[out.q].phase;
      if rf[out.q].tail + out.n = RING_SIZE then
        rf[out.q].tail := 0;
        rf[out.q].phase := !rf[out.q].phase;
      else
        rf[out.q].tail := rf[out.q].tail + out.n;
      endif;
    endif;

    -- WRITER PICK
    undefine g;
    g.valid := false;
    masked := KEPT_CREDIT & long_held;
    if !slip & (held < 2 | leaving) then
      if urgent(0) | (urgent(1) & !masked) then
        if urgent(0) & urgent(1) & !masked then pick := urgent_next;
        elsif urgent(0) then pick := 0;
        else pick := 1;
        endif;
        -- A masked pick leaves the round-robin pointer where it is.
        if !masked then urgent_next := other(pick); endif;
        g.valid := true;
      elsif normal(1) & !masked then
        pick := 1;
        g.valid := true;
      endif;
      if g.valid then
        g.q := pick;
        g.head := old_win[pick].head;
        g.n := write_count(old_win[pick]);
        g.irq := carries_irq(pick, old_win[pick]);
        g.long := is_long(pick, g.n);
        g.watched := watch_valid & watch_in & pick = 0;
      endif;
    endif;

    -- TAG READS
    -- A read empties the slot in the model. Bypass entries empty theirs too,
    -- since their bank word is never read.
    if grant_reg.valid then
      if TWO_BANKS & grant_reg.long then first := 2; else first := grant_reg.n; endif;
      if out.valid & !out.long then first := out.n; endif;
      for j : LineSlot do
        if j < first then
          d := plus(grant_reg.head, j);
          assert !isundefined(tag[grant_reg.q][d % WINDOW_DEPTH])
                 & tag[grant_reg.q][d % WINDOW_DEPTH] = d
                 "tag slot does not hold the granted completion";
          grant_reg.id[j] := d;
          undefine tag[grant_reg.q][d % WINDOW_DEPTH];
        endif;
      endfor;
      if out.valid & !out.long then
        for j : LineSlot do
          if j < out.n then out.id[j] := grant_reg.id[j]; endif;
        endfor;
      endif;
    endif;
    if second_reads then
      for j : LineSlot do
        if j >= 2 & j < second.n then
          d := plus(second.head, j);
          assert !isundefined(tag[second.q][d % WINDOW_DEPTH])
                 & tag[second.q][d % WINDOW_DEPTH] = d
                 "tag slot does not hold the granted completion";
          out.id[j] := d;
          undefine tag[second.q][d % WINDOW_DEPTH];
        endif;
      endfor;
    endif;

    -- OUTPUT BUFFER AND HOST
    if leaving then
      receive(outbuf.item[0]);
      outbuf.item[0] := outbuf.item[1];
      undefine outbuf.item[1];
      outbuf.count := outbuf.count - 1;
    endif;
    if data_reg.valid then
      undefine w;
      w.q := data_reg.q;
      w.n := data_reg.n;
      w.long := data_reg.long;
      w.slot := data_reg.slot;
      w.phase := data_reg.phase;
      w.irq := data_reg.irq;
      w.upto := plus(data_reg.head, data_reg.n);
      for j : LineSlot do
        if j < data_reg.n then
          w.id[j] := data_reg.id[j];
          if watch_valid & data_reg.q = 0 & data_reg.id[j] = watch_id then
            assert watch_age <= LATENCY_BOUND "coalescing-off completion later than the latency bound";
            watch_valid := false;
            undefine watch_id;
            watch_age := 0;
            watch_in := false;
          endif;
        endif;
      endfor;
      assert outbuf.count < 2 "output buffer overflow";
      outbuf.item[outbuf.count] := w;
      outbuf.count := outbuf.count + 1;
    endif;

    -- WRITER STAGES
    data_reg := read_reg;
    undefine read_reg;
    read_reg.valid := false;
    if out.valid then read_reg := out; endif;
    if second.valid then
      if second_reads then
        undefine second;
        second.valid := false;
        slipped := 0;
      elsif slipped < 3 then
        slipped := slipped + 1;
      endif;
    endif;
    if grant_reg.valid & grant_reg.long then
      second := grant_reg;
      slipped := 0;
    endif;
    grant_reg := g;

    -- WINDOW UPDATE AT THE LAST READ
    if adv.valid then
      alias s : win[adv.q] do
        for i : Offset do
          if i + adv.n < WINDOW_DEPTH then
            s.bit[i] := old_win[adv.q].bit[i + adv.n];
          else
            s.bit[i] := false;
          endif;
        endfor;
        s.head := plus(s.head, adv.n);
        s.tail4 := (s.tail4 + adv.n) % 4;
        assert s.left >= adv.n "grant past the ring end";
        s.left := s.left - adv.n;
        if s.left = 0 then s.reload := true; endif;
        if s.force & !adv.irq then
          assert dist(s.force_end, old_win[adv.q].head) >= adv.n
                 "grant past the force end without its interrupt";
        endif;
        if adv.irq & s.force then
          s.force := false;
          undefine s.force_end;
        endif;
      endalias;
    endif;

    -- ACCEPTED COMPLETION, PLACED AGAINST THE OLD HEAD
    if any_taken then
      c := lane[taken].c;
      d := dist(c.id, old_win[c.q].head);
      if adv.valid & adv.q = c.q then
        assert d >= adv.n "completion placed inside the granted entries";
        win[c.q].bit[d - adv.n] := true;
      else
        win[c.q].bit[d] := true;
      endif;
      assert !bank_read[bank(c.id)] "tag bank read and written in one cycle";
      assert isundefined(tag[c.q][c.id % WINDOW_DEPTH]) "window slot already holds a completion";
      tag[c.q][c.id % WINDOW_DEPTH] := c.id;
      if !coalesce(c.q) then
        for i : 0..BYPASS_DEPTH - 1 do
          if BYPASS_DEPTH - 1 - i > 0 then
            if isundefined(bypass[BYPASS_DEPTH - 2 - i]) then
              undefine bypass[BYPASS_DEPTH - 1 - i];
            else
              bypass[BYPASS_DEPTH - 1 - i] := bypass[BYPASS_DEPTH - 2 - i];
            endif;
          endif;
        endfor;
        bypass[0] := c.id;
      else
        if win[1].count = THRESHOLD then
          win[1].count := 0;
          new_raise := true;
        else
          win[1].count := win[1].count + 1;
        endif;
      endif;

      -- The watch covers only a completion that closes a run.
      if watch_valid & c.q = 0 & c.id = watch_id then
        watch_in := true;
        e := dist(c.id, win[0].head);
        for i : Offset do
          if i < e & !win[0].bit[i] then
            watch_valid := false;
            undefine watch_id;
            watch_age := 0;
            watch_in := false;
          endif;
        endfor;
      endif;

      undefine lane[taken];
      lane[taken].valid := false;
    endif;

    -- A deadline passes with a non-zero count.
    if deadline = 1 then
      win[1].count := 0;
      new_raise := true;
    endif;

    -- FORCES TAKE THE RUN CONTIGUOUS BEFORE THE EDGE
    alias s : win[1] do
      if old_win[1].raise | (old_win[1].pending & !old_win[1].force) then
        if old_win[1].force then
          s.pending := true;
        else
          s.force := true;
          s.force_end := plus(old_win[1].head, run_length(old_win[1]));
          s.pending := false;
        endif;
      endif;
      s.raise := new_raise;
    endalias;
    for q : Queue do
      if old_win[q].reload then
        win[q].reload := false;
        win[q].left := RING_SIZE;
        win[q].tail4 := 0;
      endif;
    endfor;

    -- TIMER SLOT
    if TIMER = 1 then
      timer_first := timer_valid & waited >= AGED_AFTER;
      buffer_issue := !post & !timer_first & ops > 0;
      timer_issue := !post & timer_valid & !buffer_issue;
      if buffer_issue then ops := ops - 1; endif;
      if arrival = 1 & ops < OP_DEPTH then ops := ops + 1; endif;
      if !timer_valid | timer_issue then
        timer_valid := armed = 1;
        waited := 0;
      elsif waited < AGED_AFTER + 3 then
        waited := waited + 1;
      endif;
    endif;

    -- WATCH AGE
    if watch_valid & watch_age < LATENCY_BOUND + 1 then
      watch_age := watch_age + 1;
    endif;

    -- LANE REGISTERS TAKE THE NEW COMPLETIONS
    for l : Lane do
      if !isundefined(arriving[l].q) then
        host[arriving[l].q].owner[arriving[l].id] := SENT;
        lane[l].valid := true;
        lane[l].c := arriving[l];
        if watch = 1 & arriving[l].q = 0 then
          watch_valid := true;
          watch_id := arriving[l].id;
          watch_age := 0;
          watch_in := false;
        endif;
      endif;
    endfor;

    if NORMALIZE then
      for q : Queue do
        normalize(q);
        normalize_phase(q);
      endfor;
    endif;
  endrule;
endruleset;

-- PROPERTIES

-- The first two entries of a long write wait in the hold register.
invariant "window bit and tag agree"
  forall q : Queue do
    forall i : Offset do
      (win[q].bit[i] & !(second.valid & second.q = q & i < 2 & HEAD_AT_LAST_READ))
        -> (!isundefined(tag[q][plus(win[q].head, i) % WINDOW_DEPTH])
            & tag[q][plus(win[q].head, i) % WINDOW_DEPTH] = plus(win[q].head, i))
    endforall
  endforall;

invariant "uncovered entries stay within the identifier range"
  forall q : Queue do
    dist(plus(host[q].received, WINDOW_DEPTH), host[q].covered) < HALF_RANGE
  endforall;

invariant "two long writes never in flight together"
  long_writes() <= 1;

invariant "second read slips at most once"
  slipped <= 1;

invariant "timer operation waits at most the bound"
  timer_valid -> waited <= WAIT_BOUND;

liveness "every completion posted and interrupted"
  !PROGRESS
  | forall q : Queue do
    (forall i : Id do host[q].owner[i] = FREE endforall)
    & host[q].covered = host[q].received
  endforall;
