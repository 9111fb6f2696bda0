-- Cycle model of the operation slot, the timer scan register and the writer credit.

const
  AGED_AFTER   : 16;              -- waiting cycles before a timer operation goes first
  WAIT_BOUND   : AGED_AFTER + 2;
  CREDIT_LIMIT : 2;               -- writes held from the grant to the output buffer
  BUFFER_DEPTH : 4;
  READY_ALWAYS : false;
  LONG_WRITES  : false;           -- the window-16 writer: long writes, the slip and the kept credit
  SLIP_ONCE    : true;

type
  Waited : 0..AGED_AFTER + 3;

var
  -- WRITER
  grant_valid : boolean;
  read_valid  : boolean;
  data_valid  : boolean;
  main_valid  : boolean;
  skid_valid  : boolean;

  -- LONG WRITES
  grant_long     : boolean;
  grant_off      : boolean;       -- the grant is of a coalescing-off queue
  second_pending : boolean;
  slipped        : boolean;
  read_long      : boolean;
  data_long      : boolean;
  main_long      : boolean;
  skid_long      : boolean;

  -- QUEUE STATE
  buffer_count : 0..BUFFER_DEPTH;
  timer_valid  : boolean;
  waited       : Waited;          -- counts on past AGED_AFTER, where the RTL stops

startstate "reset"
  grant_valid := false;
  read_valid := false;
  data_valid := false;
  main_valid := false;
  skid_valid := false;
  grant_long := false;
  grant_off := false;
  second_pending := false;
  slipped := false;
  read_long := false;
  data_long := false;
  main_long := false;
  skid_long := false;
  buffer_count := 0;
  timer_valid := false;
  waited := 0;
endstartstate;

-- Every input is free in every cycle: a queue requests a write, post_ready,
-- config_hold, an arrival into the operation buffer and the armed bit that the
-- scan register loads. With long writes the request also has a kind (0 short of
-- a coalescing-off queue, 1 short of a coalescing queue, 2 long), and a
-- coalescing-off lane head may want the banks of a second read.
ruleset request : boolean; ready : boolean; hold : boolean; arrival : boolean; armed : boolean;
        kind : 0..2; want : boolean do
  rule "clock edge"
    (READY_ALWAYS -> ready)
    & (!LONG_WRITES -> (kind = 0 & !want))
  ==>
  var
    held         : 0..5;
    room         : boolean;
    grant_load   : boolean;
    main_free    : boolean;
    long_held    : boolean;
    slip         : boolean;
    post         : boolean;
    timer_first  : boolean;
    buffer_issue : boolean;
    timer_issue  : boolean;
    accepted     : boolean;
  begin
    -- CREDIT
    held := 0;
    if grant_valid then held := held + 1; endif;
    if second_pending then held := held + 1; endif;
    if read_valid then held := held + 1; endif;
    if data_valid then held := held + 1; endif;
    if main_valid then held := held + 1; endif;
    if skid_valid then held := held + 1; endif;
    room := held < CREDIT_LIMIT | (main_valid & ready);

    -- SECOND READ
    -- A long write's second read slips once for a coalescing-off read or lane
    -- head, and the pick of the slipping cycle is blocked. A long write still
    -- counts toward the kept credit in the cycle it leaves the output buffer.
    slip := second_pending & (!slipped | !SLIP_ONCE) & ((grant_valid & grant_off) | want);
    long_held := (grant_valid & grant_long) | second_pending | (read_valid & read_long)
                 | (data_valid & data_long) | (main_valid & main_long)
                 | (skid_valid & skid_long);
    grant_load := request & !hold & room & !slip & !(long_held & kind != 0);

    -- The post goes to the loop's slot in the cycle of a write's last read.
    post := (grant_valid & !grant_long) | (second_pending & !slip);

    -- SLOT ARBITER
    timer_first := timer_valid & waited >= AGED_AFTER;
    buffer_issue := !post & !timer_first & !hold & buffer_count > 0;
    timer_issue := !post & timer_valid & !buffer_issue;

    -- OUTPUT BUFFER
    main_free := !main_valid | ready;
    if main_free then
      main_valid := skid_valid | data_valid;
      main_long := (skid_valid & skid_long) | (!skid_valid & data_valid & data_long);
      skid_valid := skid_valid & data_valid;
      skid_long := skid_valid & data_long;
    else
      skid_long := (skid_valid & skid_long) | (!skid_valid & data_valid & data_long);
      skid_valid := skid_valid | data_valid;
    endif;

    -- WRITER STAGES
    data_valid := read_valid;
    data_long := read_long;
    read_valid := post;
    read_long := second_pending & !slip;
    if second_pending then
      second_pending := slip;
      slipped := slip;
    endif;
    if grant_valid & grant_long then
      second_pending := true;
      slipped := false;
    endif;
    grant_valid := grant_load;
    grant_long := grant_load & kind = 2;
    grant_off := grant_load & kind = 0;

    -- OPERATION BUFFER
    accepted := arrival & buffer_count < BUFFER_DEPTH;
    if buffer_issue then buffer_count := buffer_count - 1; endif;
    if accepted then buffer_count := buffer_count + 1; endif;

    -- SCAN REGISTER
    if !timer_valid | timer_issue then
      timer_valid := armed;
      waited := 0;
    elsif waited < AGED_AFTER + 3 then
      waited := waited + 1;
    endif;
  endrule;
endruleset;

invariant "timer operation waits at most the bound"
  timer_valid -> waited <= WAIT_BOUND;
