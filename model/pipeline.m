-- Cycle model of the slice from the lane buffers to the slice output buffer.

const
  -- SIZES
  WINDOW_DEPTH : 2;
  RING_SIZE    : 6;
  THRESHOLD    : 1;
  OP_DEPTH     : 4;
  AGED_AFTER   : 2;               -- the RTL's 16, scaled down
  WAIT_BOUND   : AGED_AFTER + 2;
  COALESCE_0   : false;
  COALESCE_1   : false;
  ACTIVE_0     : true;

  -- VARIANTS
  FORWARD_DISTANCE_2 : true;
  FORCE_HOLDS        : true;
  RELOAD_CLEARS_TAIL : true;
  SCENARIO_E         : false;
  SCAN_REGISTER      : true;

  -- The case-3 stimulus is five completions of coalescing queue 1, with a
  -- deadline that does not pass during the run, and two completions of queue 0
  -- whose writes can hold up the writer.
  SCENARIO_COUNT : 5;
  SCENARIO_OTHER : 2;

  -- Identifiers a producer may pick from, counted from the last posted entry.
  INPUT_SPAN : WINDOW_DEPTH;

  ID_RANGE   : 8 * WINDOW_DEPTH;
  HALF_RANGE : 4 * WINDOW_DEPTH;

type
  Queue    : 0..1;
  Lane     : enum { FL, NW };
  Owner    : enum { FREE, SENT };
  Id       : 0..ID_RANGE - 1;
  Offset   : 0..WINDOW_DEPTH - 1;
  Run      : 0..WINDOW_DEPTH;
  Slot     : 0..RING_SIZE - 1;
  Left     : 0..RING_SIZE;
  Entries  : 0..4;
  LineSlot : 0..3;
  OpKind   : enum { POST, ARRIVAL, TIMER };
  Input    : 0..2 * INPUT_SPAN;
  Waited   : 0..AGED_AFTER + 3;

  Completion : record
    q  : Queue;
    id : Id;
  end;

  LaneBuffer : record
    count : 0..2;
    item  : array [0..1] of Completion;
  end;

  QueueRecord : record
    tail  : Slot;
    phase : boolean;
    count : 0..THRESHOLD;
  end;

  Op : record
    kind   : OpKind;
    q      : Queue;
    n      : Entries;
    passed : boolean;
    serial : QueueRecord;  -- state a serial machine holds before this op
  end;

  Stage : record
    valid : boolean;
    op    : Op;
    read  : QueueRecord;
  end;

  WriteBack : record
    valid : boolean;
    q     : Queue;
    state : QueueRecord;
  end;

  LoopEvent : record
    valid  : boolean;
    q      : Queue;
    force  : boolean;
    reload : boolean;
    flag   : boolean;
  end;

  Window : record
    head      : Id;
    bit       : array [Offset] of boolean;
    tail4     : 0..3;
    left      : Left;
    force     : boolean;
    force_end : Id;
    pending   : boolean;  -- force raised while another held
  end;

  Grant : record
    valid  : boolean;
    q      : Queue;
    head   : Id;
    n      : Entries;
    irq    : boolean;
    urgent : boolean;
    id     : array [LineSlot] of Id;
  end;

  Write : record
    q     : Queue;
    n     : Entries;  -- 0 is an empty marker
    slot  : Slot;
    phase : boolean;
    id    : array [LineSlot] of Id;
    irq   : boolean;
    upto  : Id;
  end;

  HostQueue : record
    received : Id;
    covered  : Id;
    irqs     : 0..2;
    tail     : Slot;
    phase    : boolean;
    owner    : array [Id] of Owner;
  end;

var
  lane      : array [Lane] of LaneBuffer;
  lane_prio : Lane;

  win   : array [Queue] of Window;
  tag   : array [Queue] of array [Offset] of Id;
  flag  : array [Queue] of boolean;
  ops   : record count : 0..OP_DEPTH; item : array [0..OP_DEPTH - 1] of Queue; end;
  timer_next : Queue;
  timer      : record
    valid  : boolean;
    q      : Queue;
    waited : Waited;
  end;

  rf     : array [Queue] of QueueRecord;
  serial : array [Queue] of QueueRecord;
  issue  : Stage;
  data   : Stage;
  wb1    : WriteBack;
  wb2    : WriteBack;
  event  : LoopEvent;

  grant_reg  : Grant;
  read_reg   : Grant;
  data_reg   : Grant;
  urgent_next : Queue;
  normal_next : Queue;
  outbuf     : record count : 0..2; item : array [0..1] of Write; end;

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

function coalesce(q : Queue) : boolean;
begin
  if q = 0 then return COALESCE_0; else return COALESCE_1; endif;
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
  if !FORCE_HOLDS then return true; endif;
  return dist(w.force_end, w.head) <= write_count(w);
end;

function requests(q : Queue) : boolean;
begin
  return win[q].left > 0 & !(grant_reg.valid & grant_reg.q = q);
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

-- QUEUE-STATE OPERATIONS

function update(op : Op; s : QueueRecord) : QueueRecord;
var r : QueueRecord;
begin
  r := s;
  switch op.kind
  case POST:
    if s.tail + op.n = RING_SIZE then
      r.tail := 0;
      r.phase := !s.phase;
    else
      r.tail := s.tail + op.n;
    endif;
  case ARRIVAL:
    if s.count = THRESHOLD then r.count := 0; else r.count := s.count + 1; endif;
  case TIMER:
    if s.count > 0 & op.passed then r.count := 0; endif;
  endswitch;
  return r;
end;

function raises_force(op : Op; s : QueueRecord) : boolean;
begin
  return (op.kind = ARRIVAL & s.count = THRESHOLD)
         | (op.kind = TIMER & s.count > 0 & op.passed);
end;

procedure issue_op(kind : OpKind; q : Queue; n : Entries; passed : boolean);
begin
  undefine issue;
  issue.valid := true;
  issue.op.kind := kind;
  issue.op.q := q;
  issue.op.n := n;
  issue.op.passed := passed;
  issue.op.serial := serial[q];
  serial[q] := update(issue.op, serial[q]);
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
      assert dist(h.received, w.upto) < HALF_RANGE "interrupt ahead of its entries";
      h.covered := w.upto;
      if SCENARIO_E & w.q = 1 then
        assert h.irqs = 0 "second interrupt in the case-3 run";
        h.irqs := 1;
      endif;
    endif;
  endalias;
end;

-- IDENTIFIER OFFSET

-- Shift the identifiers of queue q down by the host's covered identifier, so
-- that states which differ only by that offset merge.
procedure shift_grant(var g : Grant; q : Queue; c : Id);
begin
  if g.valid & g.q = q then
    g.head := dist(g.head, c);
    for j : LineSlot do
      if !isundefined(g.id[j]) then g.id[j] := dist(g.id[j], c); endif;
    endfor;
  endif;
end;

procedure normalize(q : Queue);
var c : Id;
    t : array [Offset] of Id;
    o : array [Id] of Owner;
begin
  c := host[q].covered;
  if c != 0 & !SCENARIO_E then
    host[q].received := dist(host[q].received, c);
    host[q].covered := 0;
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
      for i : 0..1 do
        if i < lane[l].count & lane[l].item[i].q = q then
          lane[l].item[i].id := dist(lane[l].item[i].id, c);
        endif;
      endfor;
    endfor;

    shift_grant(grant_reg, q, c);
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
  endif;
end;

procedure flip_phase(var r : QueueRecord);
begin
  r.phase := !r.phase;
end;

-- The phase is symmetric too: once the host has seen queue q wrap, flip the
-- phase of q everywhere.
procedure normalize_phase(q : Queue);
begin
  if !host[q].phase & !SCENARIO_E then
    host[q].phase := true;
    flip_phase(rf[q]);
    flip_phase(serial[q]);
    if issue.valid & issue.op.q = q then
      flip_phase(issue.read);
      flip_phase(issue.op.serial);
    endif;
    if data.valid & data.op.q = q then
      flip_phase(data.read);
      flip_phase(data.op.serial);
    endif;
    if wb1.valid & wb1.q = q then flip_phase(wb1.state); endif;
    if wb2.valid & wb2.q = q then flip_phase(wb2.state); endif;
    for i : 0..1 do
      if i < outbuf.count & outbuf.item[i].q = q then
        outbuf.item[i].phase := !outbuf.item[i].phase;
      endif;
    endfor;
  endif;
end;

-- RESET

startstate "queues enabled and initialized"
  undefine lane;
  for l : Lane do lane[l].count := 0; endfor;
  lane_prio := FL;

  undefine win;
  undefine tag;
  for q : Queue do
    win[q].head := 0;
    for i : Offset do win[q].bit[i] := false; endfor;
    win[q].tail4 := 0;
    win[q].left := RING_SIZE;
    win[q].force := false;
    win[q].pending := false;
    flag[q] := false;

    rf[q].tail := 0;
    rf[q].phase := true;
    rf[q].count := 0;
    serial[q] := rf[q];

    undefine host[q];
    host[q].received := 0;
    host[q].covered := 0;
    host[q].irqs := 0;
    host[q].tail := 0;
    host[q].phase := true;
    for i : Id do host[q].owner[i] := FREE; endfor;
  endfor;

  undefine ops;
  ops.count := 0;
  timer_next := 0;
  undefine timer;
  timer.valid := false;
  timer.waited := 0;

  undefine issue;
  issue.valid := false;
  undefine data;
  data.valid := false;
  undefine wb1;
  wb1.valid := false;
  undefine wb2;
  wb2.valid := false;
  undefine event;
  event.valid := false;

  undefine grant_reg;
  grant_reg.valid := false;
  undefine read_reg;
  read_reg.valid := false;
  undefine data_reg;
  data_reg.valid := false;
  urgent_next := 0;
  normal_next := 0;
  undefine outbuf;
  outbuf.count := 0;
endstartstate;

-- PRODUCERS

-- Input choice 0 is an idle lane, and choice 1 + q * INPUT_SPAN + k returns
-- identifier received + k of queue q. A producer may return any completion that
-- the host has given out, at most WINDOW_DEPTH per queue beyond the last posted
-- entry.
function input_queue(x : Input) : Queue;
begin
  return (x - 1) / INPUT_SPAN;
end;

function input_id(x : Input) : Id;
begin
  return plus(host[input_queue(x)].received, (x - 1) % INPUT_SPAN);
end;

function input_allowed(l : Lane; x : Input) : boolean;
begin
  if x = 0 then return true; endif;
  if lane[l].count = 2 | host[input_queue(x)].owner[input_id(x)] != FREE then
    return false;
  endif;
  if !ACTIVE_0 & input_queue(x) = 0 then return false; endif;
  if SCENARIO_E then
    if input_queue(x) = 1 then
      return input_id(x) < SCENARIO_COUNT & host[1].received < SCENARIO_COUNT;
    else
      return input_id(x) < SCENARIO_OTHER & host[0].received < SCENARIO_OTHER;
    endif;
  endif;
  return true;
end;

function timer_first() : boolean;
begin
  return timer.valid & timer.waited >= AGED_AFTER;
end;

function timer_issues() : boolean;
begin
  return !grant_reg.valid
         & ((SCAN_REGISTER & timer.valid) | (!SCAN_REGISTER & (flag[0] | flag[1])))
         & (ops.count = 0 | timer_first());
end;

-- CLOCK EDGE

-- Decisions use the values held before the edge, from the copies made first
-- or from registers read before this edge writes them.
ruleset fl_in : Input; nw_in : Input; ready : boolean; passed : boolean do
  rule "clock edge"
    (fl_in = 0 | nw_in = 0)
    & input_allowed(FL, fl_in) & input_allowed(NW, nw_in)
    & (passed -> (timer_issues() & !SCENARIO_E))
    & (ready -> outbuf.count > 0)
  ==>
  var
    old_win    : array [Queue] of Window;
    old_rf     : array [Queue] of QueueRecord;
    old_flag   : array [Queue] of boolean;
    old_grant  : Grant;
    old_event  : LoopEvent;
    bank_read  : array [0..3] of boolean;
    can_go     : array [Lane] of boolean;
    taken      : Lane;
    any_taken  : boolean;
    c          : Completion;
    d          : Id;
    pick       : Queue;
    fwd        : QueueRecord;
    result     : QueueRecord;
    next_event : LoopEvent;
    w          : Write;
    g          : Grant;
    busy       : 0..5;
    timer_issued : boolean;
    x          : Input;
    arriving   : array [Lane] of Completion;
  begin
    undefine arriving;
    timer_issued := false;
    for l : Lane do
      if l = FL then x := fl_in; else x := nw_in; endif;
      if x != 0 then
        arriving[l].q := input_queue(x);
        arriving[l].id := input_id(x);
      endif;
    endfor;

    old_win := win;
    old_rf := rf;
    old_flag := flag;
    old_grant := grant_reg;
    old_event := event;

    busy := outbuf.count;
    if grant_reg.valid then busy := busy + 1; endif;
    if read_reg.valid then busy := busy + 1; endif;
    if data_reg.valid then busy := busy + 1; endif;

    -- TAG BANKS READ AT THIS EDGE
    for b : 0..3 do bank_read[b] := false; endfor;
    if grant_reg.valid then
      for j : LineSlot do
        if j < grant_reg.n then
          bank_read[plus(grant_reg.head, j) % 4] := true;
        endif;
      endfor;
    endif;

    -- WINDOW CHECK ON EACH LANE HEAD
    for l : Lane do
      can_go[l] := false;
      if lane[l].count > 0 then
        c := lane[l].item[0];
        d := dist(c.id, old_win[c.q].head);
        if d >= HALF_RANGE then
          error "unexpected completion behind the head";
        endif;
        if d < WINDOW_DEPTH then
          if old_win[c.q].bit[d] then
            error "unexpected duplicate completion";
          endif;
          can_go[l] := !bank_read[c.id % 4]
                       & (!coalesce(c.q) | ops.count < OP_DEPTH);
        endif;
      endif;
    endfor;

    any_taken := can_go[FL] | can_go[NW];
    if can_go[FL] & can_go[NW] then
      taken := lane_prio;
      if lane_prio = FL then lane_prio := NW; else lane_prio := FL; endif;
    elsif can_go[FL] then
      taken := FL;
    else
      taken := NW;
    endif;

    -- WRITER GRANT
    undefine g;
    g.valid := false;
    -- A write leaving the output buffer at this edge frees its place.
    if busy <= 1 | ready then
      if urgent(0) | urgent(1) then
        if urgent(0) & urgent(1) then pick := urgent_next;
        elsif urgent(0) then pick := 0;
        else pick := 1;
        endif;
        g.valid := true;
        g.urgent := true;
        urgent_next := other(pick);
      elsif normal(0) | normal(1) then
        if normal(0) & normal(1) then pick := normal_next;
        elsif normal(0) then pick := 0;
        else pick := 1;
        endif;
        g.valid := true;
        g.urgent := false;
        normal_next := other(pick);
      endif;
      if g.valid then
        g.q := pick;
        g.head := old_win[pick].head;
        g.n := write_count(old_win[pick]);
        g.irq := carries_irq(pick, old_win[pick]);
      endif;
    endif;

    -- QUEUE-STATE UPDATE STAGE
    undefine next_event;
    next_event.valid := false;
    undefine w;
    if data.valid then
      alias op : data.op do
        if wb1.valid & wb1.q = op.q then
          fwd := wb1.state;
        elsif FORWARD_DISTANCE_2 & wb2.valid & wb2.q = op.q then
          fwd := wb2.state;
        else
          fwd := data.read;
        endif;
        assert fwd = op.serial "forwarded state differs from the serial state";
        result := update(op, fwd);

        next_event.valid := true;
        next_event.q := op.q;
        next_event.force := raises_force(op, fwd);
        next_event.reload := op.kind = POST & fwd.tail + op.n = RING_SIZE;
        next_event.flag := result.count > 0;

        -- Entries take the tail and phase of the post in this stage.
        if data_reg.valid then
          assert op.kind = POST & op.q = data_reg.q & op.n = data_reg.n
                 "post operation out of step with the writer";
          w.q := data_reg.q;
          w.n := data_reg.n;
          w.slot := fwd.tail;
          w.phase := fwd.phase;
          w.irq := data_reg.irq;
          w.upto := plus(data_reg.head, data_reg.n);
          for j : LineSlot do
            if j < data_reg.n then w.id[j] := data_reg.id[j]; endif;
          endfor;
        endif;
      endalias;
    else
      assert !data_reg.valid "write built without its post operation";
    endif;

    -- OUTPUT BUFFER AND HOST
    if ready & outbuf.count > 0 then
      receive(outbuf.item[0]);
      outbuf.item[0] := outbuf.item[1];
      undefine outbuf.item[1];
      outbuf.count := outbuf.count - 1;
    endif;
    if data_reg.valid then
      assert outbuf.count < 2 "output buffer overflow";
      outbuf.item[outbuf.count] := w;
      outbuf.count := outbuf.count + 1;
    endif;

    -- REGISTER FILE WRITE AND FORWARDING REGISTERS
    wb2 := wb1;
    if data.valid then
      rf[data.op.q] := result;
      wb1.valid := true;
      wb1.q := data.op.q;
      wb1.state := result;
    else
      undefine wb1;
      wb1.valid := false;
    endif;

    -- LOOP DATA STAGE
    data := issue;

    -- LOOP ISSUE
    -- Without the scan register, an armed queue is offered to this edge alone.
    if !SCAN_REGISTER & (old_flag[timer_next] | old_flag[other(timer_next)]) then
      timer.valid := true;
      if old_flag[timer_next] then timer.q := timer_next; else timer.q := other(timer_next); endif;
    endif;
    if grant_reg.valid then
      issue_op(POST, grant_reg.q, grant_reg.n, false);
    elsif ops.count > 0 & !timer_first() then
      issue_op(ARRIVAL, ops.item[0], 0, false);
      for i : 0..OP_DEPTH - 1 do
        if i + 1 < ops.count then
          ops.item[i] := ops.item[i + 1];
        else
          undefine ops.item[i];
        endif;
      endfor;
      ops.count := ops.count - 1;
    elsif timer.valid then
      issue_op(TIMER, timer.q, 0, passed);
      timer_issued := true;
    else
      undefine issue;
      issue.valid := false;
    endif;
    -- The read sees the register file before this edge writes it.
    if issue.valid then
      issue.read := old_rf[issue.op.q];
    endif;

    -- TIMER SCAN REGISTER
    -- The scan is reduced to a round-robin pick among the armed queues, so an
    -- armed queue is loaded in the first free cycle.
    if !SCAN_REGISTER then
      if timer_issued then timer_next := other(timer.q); endif;
      undefine timer;
      timer.valid := false;
      timer.waited := 0;
    elsif !timer.valid | timer_issued then
      undefine timer;
      timer.valid := false;
      timer.waited := 0;
      if old_flag[timer_next] | old_flag[other(timer_next)] then
        if old_flag[timer_next] then pick := timer_next; else pick := other(timer_next); endif;
        timer.valid := true;
        timer.q := pick;
        timer_next := other(pick);
      endif;
    elsif timer.waited < AGED_AFTER + 3 then
      timer.waited := timer.waited + 1;
    endif;

    -- WRITER STAGES AND TAG READS
    data_reg := read_reg;
    read_reg := grant_reg;
    if grant_reg.valid then
      for j : LineSlot do
        if j < grant_reg.n then
          d := plus(grant_reg.head, j);
          assert !isundefined(tag[grant_reg.q][d % WINDOW_DEPTH])
                 & tag[grant_reg.q][d % WINDOW_DEPTH] = d
                 "tag slot does not hold the granted completion";
          read_reg.id[j] := d;
          undefine tag[grant_reg.q][d % WINDOW_DEPTH];
        endif;
      endfor;
    endif;
    grant_reg := g;

    -- WINDOW UPDATE FOR THE GRANT
    if old_grant.valid then
      alias s : win[old_grant.q] do
        for i : Offset do
          if i + old_grant.n < WINDOW_DEPTH then
            s.bit[i] := old_win[old_grant.q].bit[i + old_grant.n];
          else
            s.bit[i] := false;
          endif;
        endfor;
        s.head := plus(s.head, old_grant.n);
        s.tail4 := (s.tail4 + old_grant.n) % 4;
        assert s.left >= old_grant.n "grant past the ring end";
        s.left := s.left - old_grant.n;
        if s.force & !old_grant.irq then
          assert dist(s.force_end, old_win[old_grant.q].head) >= old_grant.n
                 "grant past the force end without its interrupt";
        endif;
        if old_grant.irq & s.force then
          s.force := false;
          undefine s.force_end;
        endif;
      endalias;
    endif;

    -- ACCEPTED COMPLETION, PLACED AGAINST THE OLD HEAD
    if any_taken then
      c := lane[taken].item[0];
      d := dist(c.id, old_win[c.q].head);
      if old_grant.valid & old_grant.q = c.q then
        assert d >= old_grant.n "completion placed inside the granted entries";
        win[c.q].bit[d - old_grant.n] := true;
      else
        win[c.q].bit[d] := true;
      endif;
      assert !bank_read[c.id % 4] "tag bank read and written in one cycle";
      assert isundefined(tag[c.q][c.id % WINDOW_DEPTH]) "window slot already holds a completion";
      tag[c.q][c.id % WINDOW_DEPTH] := c.id;
      if coalesce(c.q) then
        assert ops.count < OP_DEPTH "operation buffer overflow";
        ops.item[ops.count] := c.q;
        ops.count := ops.count + 1;
      endif;

      lane[taken].item[0] := lane[taken].item[1];
      undefine lane[taken].item[1];
      lane[taken].count := lane[taken].count - 1;
    endif;

    -- FORCES TAKE THE RUN CONTIGUOUS BEFORE THE EDGE
    -- A pending force takes over on the first edge after the holding force has
    -- cleared. The RTL goes through its re-raise register and takes over one
    -- edge later or more, which adds states without adding a new kind of run.
    for q : Queue do
      alias s : win[q] do
        if (old_event.valid & old_event.q = q & old_event.force)
           | (old_win[q].pending & !old_win[q].force) then
          if old_win[q].force then
            s.pending := true;
          else
            s.force := true;
            s.force_end := plus(old_win[q].head, run_length(old_win[q]));
            s.pending := false;
          endif;
        endif;
      endalias;
    endfor;

    -- LOOP EVENTS REACH THE WINDOW AND THE TIMER
    if old_event.valid then
      alias s : win[old_event.q] do
        -- The reload also restarts tail mod 4, or a ring whose length is not a
        -- multiple of 4 goes on counting line slots from before the wrap.
        if old_event.reload then
          s.left := RING_SIZE;
          if RELOAD_CLEARS_TAIL then s.tail4 := 0; endif;
        endif;
      endalias;
      flag[old_event.q] := old_event.flag;
    endif;
    event := next_event;

    -- LANE BUFFERS TAKE THE NEW COMPLETIONS
    for l : Lane do
      if !isundefined(arriving[l].q) then
        host[arriving[l].q].owner[arriving[l].id] := SENT;
        lane[l].item[lane[l].count] := arriving[l];
        lane[l].count := lane[l].count + 1;
      endif;
    endfor;

    for q : Queue do
      normalize(q);
      normalize_phase(q);
    endfor;
  endrule;
endruleset;

-- PROPERTIES

invariant "window bit and tag agree"
  forall q : Queue do
    forall i : Offset do
      win[q].bit[i]
        -> (!isundefined(tag[q][plus(win[q].head, i) % WINDOW_DEPTH])
            & tag[q][plus(win[q].head, i) % WINDOW_DEPTH] = plus(win[q].head, i))
    endforall
  endforall;

invariant "register file equals the serial state when the loop is empty"
  (!issue.valid & !data.valid) -> forall q : Queue do rf[q] = serial[q] endforall;

invariant "uncovered entries stay within the identifier range"
  SCENARIO_E
  | forall q : Queue do
    dist(plus(host[q].received, WINDOW_DEPTH), host[q].covered) < HALF_RANGE
  endforall;

invariant "timer operation waits at most the bound"
  timer.valid -> timer.waited <= WAIT_BOUND;

liveness "every completion posted and interrupted"
  forall q : Queue do
    (forall i : Id do host[q].owner[i] = FREE endforall)
    & host[q].covered = host[q].received
  endforall;
