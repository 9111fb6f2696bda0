-- Message-level model of one slice with two producers and two of its queues.

const
  -- SIZES
  WINDOW_DEPTH : 2;
  RING_SIZE    : 5;
  THRESHOLD    : 1;
  LANE_DEPTH   : 1;
  MERGE_DEPTH  : 1;
  OUTPUT_DEPTH : 1;
  IRQ_DEPTH    : 1;

  -- VARIANTS
  CHECK_AFTER_MERGE : false;
  ORDERED_RETURN    : false;
  DEPTH_RULE        : true;

  -- Identifiers are held relative to the oldest one still owed an interrupt,
  -- so ID_RANGE only has to cover that span. Without the depth rule the host
  -- may run one command past the window, which is the least that can stall a
  -- lane.
  ID_RANGE    : 32;
  HALF_RANGE  : 16;
  ISSUE_LIMIT : WINDOW_DEPTH + 1;

type
  Queue    : 0..1;
  Producer : enum { FL, NW };
  Owner    : enum { FREE, AT_FL, AT_NW, SENT };
  Id       : 0..ID_RANGE - 1;
  Offset   : 0..WINDOW_DEPTH - 1;
  Run      : 0..WINDOW_DEPTH;
  Slot     : 0..RING_SIZE - 1;
  Entries  : 0..4;
  LineSlot : 0..3;

  Completion : record
    q  : Queue;
    id : Id;
  end;

  Lane : record
    count : 0..LANE_DEPTH;
    item  : array [0..LANE_DEPTH - 1] of Completion;
  end;

  Merged : record
    count : 0..MERGE_DEPTH;
    item  : array [0..MERGE_DEPTH - 1] of Completion;
  end;

  Write : record
    q     : Queue;
    n     : Entries;  -- 0 is an empty marker
    slot  : Slot;
    phase : boolean;
    id    : array [LineSlot] of Id;
    irq   : boolean;
    upto  : Id;       -- head after the write
  end;

  Interrupt : record
    q    : Queue;
    upto : Id;
  end;

  WindowQueue : record
    coalesce  : boolean;
    head      : Id;
    bit       : array [Offset] of boolean;
    tag       : array [Offset] of Id;
    tail      : Slot;
    phase     : boolean;
    count     : 0..THRESHOLD;
    force     : boolean;
    force_end : Id;
    pending   : boolean;
  end;

  HostQueue : record
    issued   : Id;
    received : Id;
    covered  : Id;
    owed     : 0..IRQ_DEPTH;
    tail     : Slot;
    phase    : boolean;
    owner    : array [Id] of Owner;
  end;

var
  slice  : array [Queue] of WindowQueue;
  host   : array [Queue] of HostQueue;
  lane   : array [Producer] of Lane;
  merged : Merged;
  output : record
    count : 0..OUTPUT_DEPTH;
    item  : array [0..OUTPUT_DEPTH - 1] of Write;
  end;
  irqbuf : record
    count : 0..IRQ_DEPTH;
    item  : array [0..IRQ_DEPTH - 1] of Interrupt;
  end;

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

function issue_limit() : 0..ID_RANGE;
begin
  if DEPTH_RULE then return WINDOW_DEPTH; else return ISSUE_LIMIT; endif;
end;

function owner_of(p : Producer) : Owner;
begin
  if p = FL then return AT_FL; else return AT_NW; endif;
end;

-- WINDOW AND WRITE SELECTION

function held(c : Completion) : boolean;
var d : Id;
begin
  d := dist(c.id, slice[c.q].head);
  return d >= WINDOW_DEPTH & d < HALF_RANGE;
end;

function run_length(q : Queue) : Run;
var n : Run;
    open : boolean;
begin
  n := 0;
  open := true;
  for i : Offset do
    if open & slice[q].bit[i] then n := n + 1; else open := false; endif;
  endfor;
  return n;
end;

function write_count(q : Queue) : Entries;
var n : 0..ID_RANGE;
begin
  n := min2(run_length(q), 4);
  n := min2(n, 4 - slice[q].tail % 4);
  n := min2(n, RING_SIZE - slice[q].tail);
  return n;
end;

function line_complete(q : Queue) : boolean;
var n : Entries;
begin
  n := write_count(q);
  return n > 0 & (n = 4 - slice[q].tail % 4 | n = RING_SIZE - slice[q].tail);
end;

function carries_irq(q : Queue) : boolean;
begin
  return !slice[q].coalesce
         | (slice[q].force & dist(slice[q].force_end, slice[q].head) <= write_count(q));
end;

function urgent(q : Queue) : boolean;
begin
  return (!slice[q].coalesce & write_count(q) > 0)
         | (slice[q].force & (write_count(q) > 0 | slice[q].force_end = slice[q].head));
end;

function normal(q : Queue) : boolean;
begin
  return slice[q].coalesce & !slice[q].force & line_complete(q);
end;

-- A force that meets a held force waits until that one has given its
-- interrupt, so each force ends with its own run.
procedure take_force(q : Queue);
begin
  slice[q].force := true;
  slice[q].force_end := plus(slice[q].head, run_length(q));
  slice[q].pending := false;
end;

procedure raise_force(q : Queue);
begin
  slice[q].count := 0;
  if slice[q].force then
    slice[q].pending := true;
  else
    take_force(q);
  endif;
end;

-- SLICE ACTIONS

procedure accept(c : Completion);
var d : Id;
begin
  alias s : slice[c.q] do
    d := dist(c.id, s.head);
    if d >= HALF_RANGE then
      error "unexpected completion behind the head";
    endif;
    assert d < WINDOW_DEPTH "held completion taken into the window";
    if s.bit[d] then
      error "unexpected duplicate completion";
    endif;
    assert isundefined(s.tag[c.id % WINDOW_DEPTH]) "window slot already holds a completion";
    s.bit[d] := true;
    s.tag[c.id % WINDOW_DEPTH] := c.id;

    if s.coalesce then
      if s.count = THRESHOLD then
        raise_force(c.q);
      else
        s.count := s.count + 1;
      endif;
    endif;
  endalias;
end;

procedure pop_lane(p : Producer);
begin
  for i := 0 to LANE_DEPTH - 1 do
    if i < LANE_DEPTH - 1 then
      lane[p].item[i] := lane[p].item[i + 1];
    else
      undefine lane[p].item[i];
    endif;
  endfor;
  lane[p].count := lane[p].count - 1;
end;

procedure pop_merged();
begin
  for i := 0 to MERGE_DEPTH - 1 do
    if i < MERGE_DEPTH - 1 then
      merged.item[i] := merged.item[i + 1];
    else
      undefine merged.item[i];
    endif;
  endfor;
  merged.count := merged.count - 1;
end;

procedure grant(q : Queue);
var w : Write;
    n : Entries;
begin
  n := write_count(q);
  undefine w;
  w.q := q;
  w.n := n;
  w.slot := slice[q].tail;
  w.phase := slice[q].phase;
  w.irq := carries_irq(q);
  for j : LineSlot do
    if j < n then
      w.id[j] := slice[q].tag[plus(slice[q].head, j) % WINDOW_DEPTH];
    endif;
  endfor;

  alias s : slice[q] do
    for j : LineSlot do
      if j < n then
        undefine s.tag[plus(s.head, j) % WINDOW_DEPTH];
      endif;
    endfor;
    for i : Offset do
      if i + n < WINDOW_DEPTH then
        s.bit[i] := s.bit[i + n];
      else
        s.bit[i] := false;
      endif;
    endfor;
    s.head := plus(s.head, n);
    if s.tail + n = RING_SIZE then
      s.tail := 0;
      s.phase := !s.phase;
    else
      s.tail := s.tail + n;
    endif;
    if s.force & w.irq then
      s.force := false;
      undefine s.force_end;
      if s.pending then take_force(q); endif;
    endif;
    w.upto := s.head;
  endalias;

  output.item[output.count] := w;
  output.count := output.count + 1;
end;

procedure pop_output();
begin
  for i := 0 to OUTPUT_DEPTH - 1 do
    if i < OUTPUT_DEPTH - 1 then
      output.item[i] := output.item[i + 1];
    else
      undefine output.item[i];
    endif;
  endfor;
  output.count := output.count - 1;
end;

procedure push_irq(w : Write);
begin
  irqbuf.item[irqbuf.count].q := w.q;
  irqbuf.item[irqbuf.count].upto := w.upto;
  irqbuf.count := irqbuf.count + 1;
end;

procedure pop_irq();
begin
  for i := 0 to IRQ_DEPTH - 1 do
    if i < IRQ_DEPTH - 1 then
      irqbuf.item[i] := irqbuf.item[i + 1];
    else
      undefine irqbuf.item[i];
    endif;
  endfor;
  irqbuf.count := irqbuf.count - 1;
end;

-- HOST

procedure receive_write(w : Write);
begin
  alias h : host[w.q] do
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

    if !slice[w.q].coalesce then
      if !w.irq then
        error "write of a coalescing-off queue without an interrupt";
      endif;
      h.owed := h.owed + 1;
    endif;
  endalias;
end;

procedure receive_interrupt(i : Interrupt);
begin
  alias h : host[i.q] do
    if dist(h.received, i.upto) >= HALF_RANGE then
      error "unexpected interrupt ahead of its write";
    endif;
    assert dist(i.upto, h.covered) < HALF_RANGE "interrupts out of order";
    if !slice[i.q].coalesce then
      if h.owed = 0 then
        error "unexpected interrupt";
      endif;
      h.owed := h.owed - 1;
    endif;
    h.covered := i.upto;
  endalias;
end;

-- IDENTIFIER OFFSET

-- Shift every identifier of queue q down by the host's covered identifier.
-- States that differ only by such an offset behave alike, so this merges them.
procedure normalize(q : Queue);
var c : Id;
    tag : array [Offset] of Id;
    owner : array [Id] of Owner;
begin
  c := host[q].covered;
  if c != 0 then
    alias h : host[q] do
      if ORDERED_RETURN then h.issued := dist(h.issued, c); endif;
      h.received := dist(h.received, c);
      h.covered := 0;
      for i : Id do owner[i] := h.owner[plus(i, c)]; endfor;
      h.owner := owner;
    endalias;

    alias s : slice[q] do
      s.head := dist(s.head, c);
      if s.force then s.force_end := dist(s.force_end, c); endif;
      for i : Offset do
        if isundefined(s.tag[(i + c) % WINDOW_DEPTH]) then
          undefine tag[i];
        else
          tag[i] := dist(s.tag[(i + c) % WINDOW_DEPTH], c);
        endif;
      endfor;
      s.tag := tag;
    endalias;

    for p : Producer do
      for i : 0..LANE_DEPTH - 1 do
        if i < lane[p].count & lane[p].item[i].q = q then
          lane[p].item[i].id := dist(lane[p].item[i].id, c);
        endif;
      endfor;
    endfor;
    for i : 0..MERGE_DEPTH - 1 do
      if i < merged.count & merged.item[i].q = q then
        merged.item[i].id := dist(merged.item[i].id, c);
      endif;
    endfor;
    for i : 0..OUTPUT_DEPTH - 1 do
      if i < output.count & output.item[i].q = q then
        alias w : output.item[i] do
          for j : LineSlot do
            if j < w.n then w.id[j] := dist(w.id[j], c); endif;
          endfor;
          w.upto := dist(w.upto, c);
        endalias;
      endif;
    endfor;
    for i : 0..IRQ_DEPTH - 1 do
      if i < irqbuf.count & irqbuf.item[i].q = q then
        irqbuf.item[i].upto := dist(irqbuf.item[i].upto, c);
      endif;
    endfor;
  endif;
end;

-- The phase is symmetric as well: flip it everywhere for queue q once the host
-- has seen the ring wrap.
procedure normalize_phase(q : Queue);
begin
  if !host[q].phase then
    host[q].phase := true;
    slice[q].phase := !slice[q].phase;
    for i : 0..OUTPUT_DEPTH - 1 do
      if i < output.count & output.item[i].q = q then
        output.item[i].phase := !output.item[i].phase;
      endif;
    endfor;
  endif;
end;

-- RESET

ruleset c0 : boolean; c1 : boolean do
  startstate "enable both queues"
    for q : Queue do
      undefine slice[q];
      slice[q].head := 0;
      for i : Offset do slice[q].bit[i] := false; endfor;
      slice[q].tail := 0;
      slice[q].phase := true;
      slice[q].count := 0;
      slice[q].force := false;
      slice[q].pending := false;

      host[q].issued := 0;
      host[q].received := 0;
      host[q].covered := 0;
      host[q].owed := 0;
      host[q].tail := 0;
      host[q].phase := true;
      for id : Id do host[q].owner[id] := FREE; endfor;
    endfor;
    slice[0].coalesce := c0;
    slice[1].coalesce := c1;

    for p : Producer do
      undefine lane[p];
      lane[p].count := 0;
    endfor;
    undefine merged;
    merged.count := 0;
    undefine output;
    output.count := 0;
    undefine irqbuf;
    irqbuf.count := 0;
  endstartstate;
endruleset;

-- HOST AND PRODUCERS

-- With ORDERED_RETURN the host gives each command to a producer, which returns
-- the completions of one queue in identifier order and may interleave queues
-- freely. Otherwise a command is given and returned in one step, in any order.
ruleset q : Queue; p : Producer do
  rule "issue command"
    ORDERED_RETURN & dist(host[q].issued, host[q].received) < issue_limit()
  ==>
  begin
    host[q].owner[host[q].issued] := owner_of(p);
    host[q].issued := plus(host[q].issued, 1);
  endrule;
endruleset;

ruleset q : Queue; p : Producer; k : 0..ISSUE_LIMIT - 1 do
  rule "return completion"
    lane[p].count < LANE_DEPTH
    & (ORDERED_RETURN
       -> (host[q].owner[plus(host[q].received, k)] = owner_of(p)
           & forall j : 0..ISSUE_LIMIT - 1 do
               j >= k | host[q].owner[plus(host[q].received, j)] != owner_of(p)
             endforall))
    & (!ORDERED_RETURN
       -> (k < issue_limit() & host[q].owner[plus(host[q].received, k)] = FREE))
  ==>
  var id : Id;
  begin
    id := plus(host[q].received, k);
    host[q].owner[id] := SENT;
    lane[p].item[lane[p].count].q := q;
    lane[p].item[lane[p].count].id := id;
    lane[p].count := lane[p].count + 1;
  endrule;
endruleset;

-- SLICE INGRESS

ruleset p : Producer do
  rule "window check on lane"
    !CHECK_AFTER_MERGE & lane[p].count > 0 & !held(lane[p].item[0])
  ==>
  begin
    accept(lane[p].item[0]);
    pop_lane(p);
  endrule;

  rule "merge lane"
    CHECK_AFTER_MERGE & lane[p].count > 0 & merged.count < MERGE_DEPTH
  ==>
  begin
    merged.item[merged.count] := lane[p].item[0];
    merged.count := merged.count + 1;
    pop_lane(p);
  endrule;
endruleset;

rule "window check after merge"
  CHECK_AFTER_MERGE & merged.count > 0 & !held(merged.item[0])
==>
begin
  accept(merged.item[0]);
  pop_merged();
endrule;

-- WRITER AND TIMER

ruleset q : Queue do
  rule "grant write"
    (urgent(q) | normal(q)) & output.count < OUTPUT_DEPTH
  ==>
  begin
    grant(q);
  endrule;

  rule "deadline passes"
    slice[q].coalesce & slice[q].count > 0
  ==>
  begin
    raise_force(q);
  endrule;
endruleset;

-- POSTING AND INTERRUPTS

rule "post accepted"
  output.count > 0 & output.item[0].n > 0
  & (!output.item[0].irq | irqbuf.count < IRQ_DEPTH)
==>
var q : Queue;
begin
  q := output.item[0].q;
  receive_write(output.item[0]);
  if output.item[0].irq then
    push_irq(output.item[0]);
  endif;
  pop_output();
  normalize_phase(q);
endrule;

rule "empty marker leaves"
  output.count > 0 & output.item[0].n = 0 & irqbuf.count < IRQ_DEPTH
==>
begin
  push_irq(output.item[0]);
  pop_output();
endrule;

rule "interrupt accepted"
  irqbuf.count > 0
==>
var q : Queue;
begin
  q := irqbuf.item[0].q;
  receive_interrupt(irqbuf.item[0]);
  pop_irq();
  normalize(q);
endrule;

-- PROPERTIES

invariant "window bit and tag agree"
  forall q : Queue do
    forall i : Offset do
      slice[q].bit[i]
        -> (!isundefined(slice[q].tag[plus(slice[q].head, i) % WINDOW_DEPTH])
            & slice[q].tag[plus(slice[q].head, i) % WINDOW_DEPTH] = plus(slice[q].head, i))
    endforall
  endforall;

invariant "uncovered entries stay within the identifier range"
  forall q : Queue do
    dist(plus(host[q].received, ISSUE_LIMIT), host[q].covered) < HALF_RANGE
  endforall;

liveness "every command posted and interrupted"
  forall q : Queue do
    (forall id : Id do host[q].owner[id] = FREE endforall)
    & host[q].covered = host[q].received
    & host[q].owed = 0
  endforall;
