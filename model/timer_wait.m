-- Cycle model of the operation slot, the timer scan register and the writer credit.

const
  AGED_AFTER   : 16;              -- waiting cycles before a timer operation goes first
  WAIT_BOUND   : AGED_AFTER + 2;
  CREDIT_LIMIT : 2;               -- writes held from the grant to the output buffer
  BUFFER_DEPTH : 4;
  READY_ALWAYS : false;

type
  Waited : 0..AGED_AFTER + 3;

var
  -- WRITER
  grant_valid : boolean;
  read_valid  : boolean;
  data_valid  : boolean;
  main_valid  : boolean;
  skid_valid  : boolean;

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
  buffer_count := 0;
  timer_valid := false;
  waited := 0;
endstartstate;

-- Every input is free in every cycle: a queue requests a write, post_ready,
-- config_hold, an arrival into the operation buffer and the armed bit that the
-- scan register loads.
ruleset request : boolean; ready : boolean; hold : boolean; arrival : boolean; armed : boolean do
  rule "clock edge"
    READY_ALWAYS -> ready
  ==>
  var
    held         : 0..5;
    room         : boolean;
    grant_load   : boolean;
    main_free    : boolean;
    timer_first  : boolean;
    buffer_issue : boolean;
    timer_issue  : boolean;
    accepted     : boolean;
  begin
    -- CREDIT
    held := 0;
    if grant_valid then held := held + 1; endif;
    if read_valid then held := held + 1; endif;
    if data_valid then held := held + 1; endif;
    if main_valid then held := held + 1; endif;
    if skid_valid then held := held + 1; endif;
    room := held < CREDIT_LIMIT | (main_valid & ready);
    grant_load := request & !hold & room;

    -- SLOT ARBITER
    timer_first := timer_valid & waited >= AGED_AFTER;
    buffer_issue := !grant_valid & !timer_first & !hold & buffer_count > 0;
    timer_issue := !grant_valid & timer_valid & !buffer_issue;

    -- OUTPUT BUFFER
    main_free := !main_valid | ready;
    if main_free then
      main_valid := skid_valid | data_valid;
      skid_valid := skid_valid & data_valid;
    else
      skid_valid := skid_valid | data_valid;
    endif;

    -- WRITER STAGES
    data_valid := read_valid;
    read_valid := grant_valid;
    grant_valid := grant_load;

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
