// COMMON CHECKS

task automatic expect_posted(int q, int want, string what);
  if (m.ring[q].posted != want)
    fail($sformatf("%s: q%0d posted %0d entries, expected %0d", what, q, m.ring[q].posted, want));
endtask

task automatic expect_irqs(int q, int want, string what);
  if (m.ring[q].irqs != want)
    fail($sformatf("%s: q%0d had %0d interrupts, expected %0d", what, q, m.ring[q].irqs, want));
endtask

// waits up to timeout cycles for q to reach the given posted and interrupt counts
task automatic wait_for(int q, int posted, int irqs, int timeout, string what);
  int waited = 0;
  while (!(m.ring[q].posted >= posted && m.ring[q].irqs >= irqs) && waited < timeout) begin
    @(negedge clk);
    waited++;
  end
  expect_posted(q, posted, what);
  expect_irqs(q, irqs, what);
endtask

task automatic read_all_status();
  bit [31:0] value;
  reg_read(TICK, value);
  reg_read(STATUS, value);
  reg_read(DROP_RANGE, value);
  reg_read(TIMESTAMP, value);
  for (int k = 0; k < 4; k++)
    for (int i = 0; i < 4; i++) reg_read(sreg(k, i), value);
endtask

task automatic set_tick(int value);
  reg_write(TICK, 32'(value));
endtask

// WORKLOAD
// 32 coalescing queues, eight per slice. Each producer sends every cycle,
// and the pattern of queues repeats every 32 cycles.
task automatic test_workload();
  localparam int WINDOW = 64 * 32;
  longint    start_cycle, end_cycle;
  real       start_ns, end_ns, idle_start_ns, idle_end_ns;
  int        in_start, bytes_start, partial_start, writes_idle, irqs_idle, accepted_idle;
  int        in_count, bytes;

  set_tick(15);
  for (int q = 0; q < 32; q++) queue_open(q, 64, 1'b1, 255, 255, 16'(rnd()));
  traffic_pattern = 1'b1;
  traffic_on = 1'b1;
  cycles(400);

  start_cycle = cyc;
  start_ns = $realtime;
  in_start = accepted_total;
  bytes_start = m.posted_bytes;
  partial_start = m.partial_writes;
  cycles(WINDOW);
  end_cycle = cyc;
  end_ns = $realtime;
  in_count = accepted_total - in_start;
  bytes = m.posted_bytes - bytes_start;
  if (m.partial_writes != partial_start)
    fail($sformatf("%0d partial writes in the steady window, where no force is due",
                   m.partial_writes - partial_start));
  $display("FIGURE cpl_in_per_kcycle %0d", (in_count * 1000 + WINDOW / 2) / WINDOW);
  $display("FIGURE post_bytes_per_kcycle %0d", (bytes * 1000 + WINDOW / 2) / WINDOW);
  $display("FIGURE full_start_ns %0d", longint'(start_ns));
  $display("FIGURE full_end_ns %0d", longint'(end_ns));
  $display("window %0d cycles: %0d completions in, %0d bytes posted", end_cycle - start_cycle,
           in_count, bytes);

  // drain, and flush the partial lines at their deadlines
  traffic_pattern = 1'b0;
  traffic_stop();
  settle(8000, 1'b1, "workload drain");
  cycles(100);

  idle_start_ns = $realtime;
  writes_idle = m.posted_writes;
  irqs_idle = m.irq_count;
  accepted_idle = accepted_total;
  cycles(2200);
  idle_end_ns = $realtime;
  if (m.posted_writes != writes_idle || m.irq_count != irqs_idle)
    fail("writes or interrupts in the idle window");
  $display("FIGURE idle_start_ns %0d", longint'(idle_start_ns));
  $display("FIGURE idle_end_ns %0d", longint'(idle_end_ns));
endtask

// RESET
task automatic test_reset();
  bit [31:0] value;
  int        queues[$] = '{0, 1, 2, 3, 4, 9, 14, 19};

  // traffic with writes and interrupts held when the reset comes
  for (int i = 0; i < queues.size(); i++)
    queue_open(queues[i], 24, i % 2, 3, 8, 16'(rnd()));
  set_tick(3);
  traffic_list = queues;
  traffic_spread = 4;
  traffic_rate = 80;
  traffic_on = 1'b1;
  post_pct = 40;
  irq_pct = 30;
  cycles(600);
  post_pct = 0;
  irq_pct = 0;
  cycles(40);
  for (int i = 0; i < 3; i++) void'(ahb_push(1'b0, qreg(queues[i], SIZE), 0));
  cycles(2);
  reset_begin();
  cycles(14);
  post_pct = 100;
  irq_pct = 100;

  // Each round leaves reset with a completion on both producers and an
  // AHB transfer to slice r in the first cycle, then one to each other slice.
  for (int r = 0; r < 4; r++) begin
    int tag_first, tags[4];
    send(FL, 32 + r, 16'(rnd()), OUT_DISABLED);
    send(NW, 32 + (r + 1) % 4, 16'(rnd()), OUT_DISABLED);
    send(FL, 36 + (r + 2) % 4, 16'(rnd()), OUT_DISABLED);
    send(NW, 36 + (r + 3) % 4, 16'(rnd()), OUT_DISABLED);
    for (int k = 0; k < 4; k++)
      tags[k] = ahb_push(1'b1, qreg(40 + (r + k) % 4, VECTOR), 32'(100 * r + k));
    void'(ahb_push(1'b0, sreg(r, 0), 0));
    tag_first = tags[0];
    log_accepts = 1'b1;
    accept_log.delete();
    reset_end();
    wait_judge();
    ahb_wait(tags[3]);
    cycles(60);
    log_accepts = 1'b0;
    if (accept_log.size() != 4) begin
      fail($sformatf("reset round %0d: %0d of 4 completions accepted", r, accept_log.size()));
    end else begin
      if (accept_log[0].cycle != first_cycle || accept_log[1].cycle != first_cycle)
        fail($sformatf("reset round %0d: first completions accepted at %0d and %0d, first cycle %0d",
                       r, accept_log[0].cycle, accept_log[1].cycle, first_cycle));
    end
    if (!ahb_taken_cycle.exists(tag_first) || ahb_taken_cycle[tag_first] != first_cycle)
      fail($sformatf("reset round %0d: first AHB transfer not taken in the first cycle", r));

    // registers at their reset values, apart from the drops just made
    read_all_status();
    for (int k = 0; k < 4; k++) begin
      int q = 40 + (r + k) % 4;
      reg_expect(qreg(q, VECTOR), 32'(100 * r + k));
    end
    if (r < 3) begin
      @(negedge clk);
      reset_begin();
      cycles(12);
    end
  end

  // no queue survives the reset
  for (int q = 0; q < QUEUES; q++) reg_read(qreg(q, ENABLE), value);
  for (int q = 0; q < QUEUES; q++)
    if (m.enabled[q]) fail($sformatf("q%0d enabled after reset", q));

  // new incarnations, so that anything from before the reset fails the write checks
  for (int i = 0; i < queues.size(); i++)
    queue_open(queues[i], 24, i % 2, 3, 8, 16'(rnd()));
  set_tick(3);
  traffic_list = queues;
  traffic_on = 1'b1;
  post_pct = 70;
  irq_pct = 70;
  cycles(1500);
  post_pct = 100;
  irq_pct = 100;
  traffic_stop();
  settle(3000, 1'b1, "after reset");
  read_all_status();
  foreach (queues[i]) queue_close(queues[i]);

  reset_pulse_trial(1);
  reset_pulse_trial(2);
endtask

// Reset pulse (interface, Reset): rst_n low across exactly `edges` rising edges of clk, falling and rising 0.3
// of a period after an edge, while every slice's clock is stopped. Before it, TICK, a queue in each slice with
// posted entries, and a DROP_DISABLED count in each slice; after it, all at their reset values, and the queues set
// up again as a driver does. The block is idle from well before the fall until it acts on the reset at the fifth
// edge after the fall, so the model takes the reset at the fall and the bench judges from the first cycle out of
// reset, as for a long reset.
task automatic reset_pulse_trial(int edges);
  int        queues[4] = '{20, 21, 22, 23};     // slices 0 to 3
  int        dropped[4] = '{24, 25, 26, 27};    // never enabled since reset
  string     what = $sformatf("reset pulse across %0d rising edge", edges);
  bit [31:0] value;

  if (edges != 1) what = {what, "s"};

  set_tick(7);
  foreach (queues[i]) queue_open(queues[i], 32, 1'b0, 0, 0, 16'(rnd()));
  foreach (queues[i])
    for (int j = 0; j < 3; j++) send_next(j % 2, queues[i]);
  foreach (dropped[i]) send(i % 2, dropped[i], 16'(rnd()), OUT_DISABLED);
  settle(300, 1'b0, {what, ", traffic before it"});
  foreach (queues[i]) expect_posted(queues[i], 3, {what, ", traffic before it"});
  cycles(SETTLE);
  for (int k = 0; k < 4; k++) begin
    reg_read(sreg(k, 1), value);
    if (value == 0) fail($sformatf("bench: %s: slice %0d DROP_DISABLED counted nothing before it", what, k));
  end
  // The clock enable of a slice falls three edges after its last transfer, and the slices hold nothing.
  cycles(40);

  @(posedge clk);
  reset_begin();
  repeat (edges) @(posedge clk);
  #(period_ns * 0.3);
  rst_n = 1'b1;
  wait_judge();

  reg_expect(TICK, 32'd99);
  reg_expect(STATUS, 32'h0);
  reg_expect(DROP_RANGE, 32'h0);
  for (int k = 0; k < 4; k++)
    for (int i = 0; i < 4; i++) reg_expect(sreg(k, i), 32'h0);
  foreach (queues[i]) reg_expect(qreg(queues[i], ENABLE), 32'h0);

  // set up again, each with a new first identifier, and a short run of traffic
  foreach (queues[i]) begin
    queue_open(queues[i], 32, 1'b0, 0, 0, 16'(rnd()));
    if (!ahb_err_log.exists(ahb_next_tag) || ahb_err_log[ahb_next_tag])
      fail($sformatf("%s: q%0d ENABLE write of the new set-up answered ERROR", what, queues[i]));
  end
  foreach (queues[i])
    if (m.enabled[queues[i]])
      for (int j = 0; j < 6; j++) send_next(j % 2, queues[i]);
  settle(300, 1'b0, {what, ", traffic after it"});
  foreach (queues[i])
    if (m.enabled[queues[i]]) expect_posted(queues[i], 6, {what, ", traffic after it"});
  foreach (queues[i]) queue_close(queues[i]);
endtask

// LATENCY
task automatic check_latencies(int bound, string what, ref int worst);
  string line = "";
  foreach (m.latencies[i]) line = {line, $sformatf(" %0d", m.latencies[i].latency)};
  $display("%s: latency%s", what, line);
  foreach (m.latencies[i]) begin
    if (m.latencies[i].latency > worst) worst = int'(m.latencies[i].latency);
    if (m.latencies[i].latency > bound)
      fail($sformatf("%s: q%0d id %0d posted %0d cycles after it was accepted, bound %0d", what,
                     m.latencies[i].q, m.latencies[i].id, m.latencies[i].latency, bound));
  end
  m.latencies.delete();
endtask

task automatic test_latency();
  int worst = 0;
  int slice_queues[4][4];

  for (int k = 0; k < 4; k++)
    for (int j = 0; j < 4; j++) begin
      slice_queues[k][j] = 4 * (2 * j + 1) + k;
      queue_open(slice_queues[k][j], 2 * WINDOW_DEPTH, 1'b0, 0, 0, 16'(rnd()));
    end
  m.track_latency = 1'b1;

  // isolated completions into a stopped slice
  for (int k = 0; k < 4; k++)
    for (int p = 0; p < 2; p++) begin
      cycles(40);
      m.latencies.delete();
      send_next(p, slice_queues[k][p]);
      cycles(30);
      if (m.latencies.size() != 1) fail($sformatf("isolated completion to slice %0d not posted", k));
      check_latencies(13, $sformatf("isolated, slice %0d producer %0d", k, p), worst);
    end

  // bursts of four completions to different queues over two cycles
  for (int b = 0; b < 16; b++) begin
    int     qs[4];
    longint start;
    case (b % 4)
      0: for (int i = 0; i < 4; i++) qs[i] = slice_queues[i][b / 4];
      1: for (int i = 0; i < 4; i++) qs[i] = slice_queues[b / 4][i];
      2: for (int i = 0; i < 4; i++) qs[i] = slice_queues[(b / 4 + i / 2) % 4][i % 2 + 2 * (b / 8)];
      default: for (int i = 0; i < 4; i++) qs[i] = slice_queues[urange(0, 3)][i];
    endcase
    cycles(40);
    m.latencies.delete();
    log_accepts = 1'b1;
    accept_log.delete();
    start = cyc + 3;
    send_next(FL, qs[0], start);
    send_next(NW, qs[1], start);
    send_next(FL, qs[2], start + 1);
    send_next(NW, qs[3], start + 1);
    cycles(40);
    log_accepts = 1'b0;
    if (accept_log.size() != 4 || accept_log[3].cycle - accept_log[0].cycle != 1)
      fail($sformatf("burst %0d not accepted over two consecutive cycles", b));
    if (m.latencies.size() != 4) fail($sformatf("burst %0d: %0d of 4 posted", b, m.latencies.size()));
    check_latencies(13, $sformatf("burst %0d", b), worst);
  end

  // bursts of three into one slice, the third meeting the first one's tag read
  for (int b = 0; b < 16; b++) begin
    int     k = b % 4;
    int     order = b / 4;
    longint start;
    cycles(40);
    m.latencies.delete();
    start = cyc + 3;
    send_next(order % 2, slice_queues[k][0], start);
    send_next(1 - order % 2, slice_queues[k][1], start);
    send_next(order / 2, slice_queues[k][2], start + 1);
    cycles(40);
    if (m.latencies.size() != 3) fail($sformatf("burst of three %0d: %0d of 3 posted", b, m.latencies.size()));
    check_latencies(13, $sformatf("burst of three %0d", b), worst);
  end
  m.track_latency = 1'b0;
  settle(200, 1'b0, "latency");
  $display("FIGURE latency_max_cycles %0d", worst);

  check_wait_states(slice_queues);
endtask

// AHB WAIT STATES
task automatic expect_wait_states(bit write, bit [15:0] addr, bit [31:0] data, int want, string what);
  int    tag = ahb_push(write, addr, data);
  string kind = write ? "write" : "read";
  int    waited;
  ahb_wait(tag);
  waited = int'(ahb_done_cycle[tag] - ahb_taken_cycle[tag]) - 1;
  if (waited != want)
    fail($sformatf("%s: AHB %s %h took %0d wait states, expected %0d", what, kind, addr, waited, want));
endtask

// Wait states of each access kind, into a slice whose clock has stopped and
// into one kept running by a coalescing count, with its SRAMs free.
task automatic check_wait_states(int slice_queues[4][4]);
  expect_wait_states(1'b0, TICK, 0, 1, "global");
  for (int k = 0; k < 4; k++) begin
    int q = slice_queues[k][0];
    int coalescing = slice_queues[k][3] + 64;
    for (int running = 0; running < 2; running++) begin
      int    extra = running ? 0 : 1;
      string what = $sformatf("slice %0d, clock %s", k, running ? "running" : "stopped");
      cycles(40);
      expect_wait_states(1'b0, sreg(k, 1), 0, 5 + extra, what);
      cycles(40);
      expect_wait_states(1'b0, qreg(q, ENABLE), 0, 5 + extra, what);
      cycles(40);
      expect_wait_states(1'b0, qreg(q, VECTOR), 0, 7 + extra, what);
      cycles(40);
      expect_wait_states(1'b1, qreg(q, VECTOR), 32'(m.vector[q]), 8 + extra, what);
      if (!running) begin
        // one completion short of a line keeps the timer scan and the clock going
        queue_open(coalescing, 64, 1'b1, 255, 255, 16'(rnd()));
        send_next(FL, coalescing);
      end
    end
    queue_close(coalescing);
    held_lane_wait_states(k, slice_queues[k][1]);
    force_wait_states(k, coalescing);
  end
endtask

// A threshold force leaves a count of 0, which the timer no longer visits, so
// the slice's clock must stop again once the force has posted.
task automatic force_wait_states(int k, int q);
  string what = $sformatf("slice %0d, clock stopped after a threshold force", k);

  queue_open(q, 64, 1'b1, 1, 255, 16'(rnd()));
  send_next(FL, q);
  send_next(NW, q);
  wait_for(q, 2, 1, 150, what);
  cycles(40);
  expect_wait_states(1'b0, sreg(k, 1), 0, 6, what);
  queue_close(q);
endtask

// A completion held one past the window leaves the routing buffers empty but
// keeps its lane busy, so the slice's clock must keep running.
task automatic held_lane_wait_states(int k, int q);
  bit [15:0] head = m.ring[q].next_id;
  string     what = $sformatf("slice %0d, lane holding a completion", k);

  send(FL, q, head + 16'(WINDOW_DEPTH), OUT_HOLD);
  cycles(40);
  expect_wait_states(1'b0, sreg(k, 1), 0, 5, what);

  send(NW, q, head, OUT_ACCEPT);
  for (int i = 1; i < WINDOW_DEPTH; i++) send(NW, q, head + 16'(i), OUT_ACCEPT);
  issue_next[q] = head + 16'(WINDOW_DEPTH + 1);
  settle(400, 1'b0, what);
  if (m.ring[q].next_id != head + 16'(WINDOW_DEPTH + 1))
    fail($sformatf("%s: head %0d, expected %0d", what, m.ring[q].next_id, head + 16'(WINDOW_DEPTH + 1)));
endtask

// REORDER
task automatic stall_pass(int held_producer, int q, int others[$], string what);
  int        passer = 1 - held_producer;
  bit [15:0] head = m.ring[q].next_id;
  int        posted_before[$];

  // the completion one past the window holds only its own lane into its slice
  send(held_producer, q, head + 16'(WINDOW_DEPTH), OUT_HOLD);
  cycles(20);
  foreach (others[i]) begin
    posted_before.push_back(m.ring[others[i]].posted);
    send_next(held_producer, others[i]);
  end
  cycles(40);
  foreach (others[i]) expect_posted(others[i], posted_before[i] + 1, {what, ", other slice behind the stall"});

  // the other producer's head completion passes it and moves the head
  send(passer, q, head, OUT_ACCEPT);
  cycles(30);
  if (m.ring[q].next_id != head + 16'd1)
    fail($sformatf("%s: head completion %0d did not pass the held one", what, head));

  // the held one now fits the window and posts once the gap is filled
  for (int i = 1; i < WINDOW_DEPTH; i++) pool[q].push_back(head + 16'(i));
  issue_next[q] = head + 16'(WINDOW_DEPTH + 1);
  while (pool[q].size() != 0) begin
    int index = urange(0, pool[q].size() - 1);
    send(urange(0, 1), q, pool[q][index], OUT_ACCEPT);
    pool[q].delete(index);
  end
  settle(400, 1'b0, what);
  if (m.ring[q].next_id != head + 16'(WINDOW_DEPTH + 1))
    fail($sformatf("%s: head %0d after the stall, expected %0d", what, m.ring[q].next_id,
                   head + 16'(WINDOW_DEPTH + 1)));
endtask

// The last slot of the window takes a completion while the head is missing,
// and the first slot past it holds its lane until the head moves. A
// completion of witness, a coalescing-off queue of the same slice, follows
// each of them on the same producer and shows whether the lane is held.
task automatic window_edge(int held_producer, int q, int witness, string what);
  int        passer = 1 - held_producer;
  bit [15:0] head = m.ring[q].next_id;
  int        posted = m.ring[witness].posted;

  send(held_producer, q, head + 16'(WINDOW_DEPTH - 1), OUT_ACCEPT);
  send_next(held_producer, witness);
  cycles(40);
  expect_posted(witness, posted + 1, {what, ", last slot of the window"});

  send(held_producer, q, head + 16'(WINDOW_DEPTH), OUT_HOLD);
  send_next(held_producer, witness);
  cycles(40);
  expect_posted(witness, posted + 1, {what, ", lane held one past the window"});

  send(passer, q, head, OUT_ACCEPT);
  cycles(40);
  expect_posted(witness, posted + 2, {what, ", lane after the head moved"});
  if (m.ring[q].next_id != head + 16'd1)
    fail($sformatf("%s: head %0d, expected %0d", what, m.ring[q].next_id, head + 16'd1));

  for (int i = 1; i < WINDOW_DEPTH - 1; i++) pool[q].push_back(head + 16'(i));
  issue_next[q] = head + 16'(WINDOW_DEPTH + 1);
  while (pool[q].size() != 0) begin
    int index = urange(0, pool[q].size() - 1);
    send(urange(0, 1), q, pool[q][index], OUT_ACCEPT);
    pool[q].delete(index);
  end
  settle(400, 1'b0, what);
  if (m.ring[q].next_id != head + 16'(WINDOW_DEPTH + 1))
    fail($sformatf("%s: head %0d, expected %0d", what, m.ring[q].next_id, head + 16'(WINDOW_DEPTH + 1)));
endtask

// Design review D3: queue 0 with head 0 takes identifier 40 on fl_ and then 0
// to 39 behind it on the same producer, 41 outstanding. A window of 64 takes
// them all, where a 32-deep slice would hold fl_ for ever.
task automatic deep_outstanding();
  int    q = 0;
  int    gap = 40;
  string what = "D3, 41 outstanding on one producer";

  queue_open(q, 2 * WINDOW_DEPTH, 1'b0, 0, 0, 16'd0);
  send(FL, q, 16'(gap), OUT_ACCEPT);
  for (int i = 0; i < gap; i++) send(FL, q, 16'(i), OUT_ACCEPT);
  issue_next[q] = 16'(gap + 1);
  settle(600, 1'b0, what);
  if (m.ring[q].next_id != 16'(gap + 1))
    fail($sformatf("%s: head %0d, expected %0d", what, m.ring[q].next_id, gap + 1));
  queue_close(q);
endtask

task automatic forward_pair(int q, int spacing, int count, string what);
  longint start = cyc + 3;
  int     posted = m.ring[q].posted;
  int     irqs = m.ring[q].irqs;
  for (int i = 0; i < count; i++) begin
    if (spacing == 0) send_next(i % 2, q, start + i / 2);
    else send_next(FL, q, start + i * spacing);
  end
  wait_for(q, posted + count, irqs + 1, 150, what);
endtask

task automatic test_reorder();
  bit [31:0] value;

  // R1 with head 100 and a full window
  queue_open(5, 2 * WINDOW_DEPTH, 1'b0, 0, 0, 16'd100);
  queue_open(4, 64, 1'b0, 0, 0, 16'(rnd()));
  queue_open(6, 64, 1'b0, 0, 0, 16'(rnd()));
  queue_open(7, 64, 1'b0, 0, 0, 16'(rnd()));
  stall_pass(FL, 5, '{4, 6, 7}, "R1 fl held");
  stall_pass(NW, 5, '{4, 6, 7}, "R1 nw held");
  for (int i = 0; i < 4; i++) reg_read(sreg(1, i), value);

  // R2 operations of one coalescing queue one and two cycles apart
  queue_open(8, 64, 1'b1, 1, 255, 16'(rnd()));
  for (int round = 0; round < 3; round++)
    for (int spacing = 0; spacing < 4; spacing++)
      forward_pair(8, spacing, 2, $sformatf("R2 arrivals %0d apart", spacing));
  reg_write(qreg(8, COALESCE), {16'h0, 8'd255, 8'd2});
  for (int spacing = 1; spacing < 3; spacing++)
    forward_pair(8, spacing, 3, $sformatf("R2 three arrivals %0d apart", spacing));

  // R2 back-to-back posts of one queue, and of two queues of one slice
  queue_open(9, 6, 1'b0, 0, 0, 16'(rnd()));
  queue_open(13, 64, 1'b0, 0, 0, 16'(rnd()));
  queue_open(17, 64, 1'b1, 255, 2, 16'(rnd()));
  // A ring of 6 allows five outstanding, so q9 takes its 15 in rounds of five.
  for (int round = 0; round < 3; round++) begin
    longint start = cyc + 3;
    for (int i = 0; i < 5; i++) send_next(FL, 9, start + i);
    if (round == 0) for (int i = 0; i < 14; i++) send_next(NW, 13, start + i);
    settle(200, 1'b0, "R2 back-to-back posts");
  end
  begin
    longint start = cyc + 3;
    for (int i = 0; i < 12; i++) send_next(i % 2, i % 4 == 0 ? 9 : 13, start + i / 2);
    for (int i = 0; i < 12; i++) send_next(FL, 17, start + 10 + i);
  end
  settle(200, 1'b0, "R2 mixed posts");
  wait_for(17, 12, 1, 800, "R2 arrivals beside posts, then the deadline");

  // R6 coalescing-off bursts in any order over both producers
  begin
    int burst_queues[$] = '{20, 21, 22, 23, 24, 25, 26, 27};
    foreach (burst_queues[i]) queue_open(burst_queues[i], 32, 1'b0, 0, 0, 16'(rnd()));
    post_pct = 70;
    for (int b = 0; b < 12; b++) begin
      int q = burst_queues[urange(0, 7)];
      int length = urange(8, WINDOW_DEPTH);
      for (int i = 0; i < length; i++) begin
        bit [15:0] id;
        if (pick_id(q, 8, id)) send(urange(0, 1), q, id, OUT_ACCEPT);
        if (chance(40)) begin
          int other = burst_queues[urange(0, 7)];
          if (pick_id(other, 8, id)) send(urange(0, 1), other, id, OUT_ACCEPT);
        end
      end
      cycles(urange(0, 30));
    end
    foreach (burst_queues[i]) begin
      int q = burst_queues[i];
      while (pool[q].size() != 0) begin
        send(urange(0, 1), q, pool[q][0], OUT_ACCEPT);
        void'(pool[q].pop_front());
      end
    end
    post_pct = 100;
    settle(3000, 1'b0, "R6 bursts");
  end
  for (int k = 0; k < 4; k++) reg_read(sreg(k, 0), value);

  // Other windows only, so that the runs at 32 keep their cycles and figures. D3 needs more than 16 outstanding.
  if (WINDOW_DEPTH != 32) begin
    window_edge(FL, 5, 13, "window edge, fl held");
    window_edge(NW, 5, 13, "window edge, nw held");
  end
  if (WINDOW_DEPTH > 32) deep_outstanding();
endtask

// RING
task automatic test_ring();
  int queues[$] = '{0, 1, 2, 3, 5, 6};
  int sizes[$] = '{6, 6, 24, 24, 2, 24};

  set_tick(7);
  queue_open(0, 6, 1'b0, 0, 0, 16'd65530);
  queue_open(1, 6, 1'b1, 255, 3, 16'd65533);
  queue_open(2, 24, 1'b0, 0, 0, 16'd65500);
  queue_open(3, 24, 1'b1, 7, 10, 16'd65520);
  queue_open(5, 2, 1'b0, 0, 0, 16'd65535);
  queue_open(6, 24, 1'b1, 2, 6, 16'd65534, 64'h7fff_ffff_ffff_f000);
  // the largest ring, across a 4 GB boundary of the address
  queue_open(4, 4096, 1'b1, 255, 255, 16'd63000, 64'h8000_0000_ffff_8000);

  traffic_list = queues;
  traffic_spread = 4;
  traffic_rate = 70;
  traffic_producers = 2'b01;
  post_pct = 85;
  traffic_on = 1'b1;
  // nw_ feeds q4 alone, so that it passes its ring end. With 16 outstanding q4 takes about 0.57 completions a
  // cycle, so a window of 16 needs longer for it.
  for (int i = 0; i < (TWO_BANKS ? 10000 : 7000) && m.ring[4].posted < 4160; i++) begin
    if (nw_q.size() < 2) begin
      bit [15:0] id;
      if (pick_id(4, 6, id)) send(NW, 4, id, OUT_ACCEPT);
    end
    @(negedge clk);
  end
  traffic_stop();
  traffic_producers = 2'b11;
  while (pool[4].size() != 0) begin
    send(NW, 4, pool[4][0], OUT_ACCEPT);
    void'(pool[4].pop_front());
  end
  post_pct = 100;
  settle(8000, 1'b1, "ring");
  foreach (queues[i])
    if (m.ring[queues[i]].posted < 3 * sizes[i])
      fail($sformatf("q%0d posted only %0d entries of a ring of %0d", queues[i],
                     m.ring[queues[i]].posted, sizes[i]));
  if (m.ring[4].posted <= 4096) fail($sformatf("q4 posted %0d, did not wrap", m.ring[4].posted));
endtask

// LIFECYCLE
task automatic test_lifecycle();
  bit [31:0] value;
  bit [15:0] unlisted[$] = '{16'h0010, 16'h0014, 16'h0020, 16'h00fc, 16'h0140, 16'h0144,
                             16'h01fc, 16'h0200, 16'h0ffc, 16'h1018, 16'h101c, 16'h1ff8,
                             16'h1ffc, 16'h2000, 16'h4000, 16'h8000, 16'hfffc};
  int        q;

  // reset values
  reg_expect(TICK, 32'd99);
  reg_expect(STATUS, 32'h0);
  reg_expect(DROP_RANGE, 32'h0);
  for (int k = 0; k < 4; k++)
    for (int i = 0; i < 4; i++) reg_expect(sreg(k, i), 32'h0);
  reg_read(TIMESTAMP, value);
  for (int qq = 0; qq < QUEUES; qq++) reg_read(qreg(qq, ENABLE), value);

  // every field of every queue, written with unlisted bits set and read back
  junk_bits = 1'b1;
  for (int qq = 0; qq < QUEUES; qq++) begin
    void'(ahb_push(1'b1, qreg(qq, BASE_LO), rnd()));
    void'(ahb_push(1'b1, qreg(qq, BASE_HI), rnd()));
    void'(ahb_push(1'b1, qreg(qq, SIZE), rnd() | 32'h1));
    void'(ahb_push(1'b1, qreg(qq, VECTOR), rnd()));
    void'(ahb_push(1'b1, qreg(qq, COALESCE), rnd()));
  end
  for (int qq = 0; qq < QUEUES; qq++)
    for (int i = 0; i < 5; i++) void'(ahb_push(1'b0, qreg(qq, i), 0));
  ahb_wait(ahb_next_tag);
  reg_write(TICK, 32'hdead_0007);
  reg_expect(TICK, 32'h0000_0007);
  set_tick(99);

  // ERROR cases of the map
  foreach (unlisted[i]) begin
    reg_refused(1'b0, unlisted[i], 0);
    reg_refused(1'b1, unlisted[i], 32'hffff_ffff);
  end
  reg_refused(1'b0, 16'h0001, 0);
  reg_refused(1'b1, 16'h0002, 32'h5);
  reg_refused(1'b1, qreg(3, VECTOR) + 16'd1, 32'h5);
  reg_refused(1'b0, sreg(2, 1) + 16'd3, 0);
  reg_refused(1'b1, TICK, 32'h5, 3'b000);
  reg_refused(1'b1, TICK, 32'h5, 3'b001);
  reg_refused(1'b0, TICK, 0, 3'b011);
  reg_refused(1'b0, qreg(9, SIZE), 0, 3'b001);
  reg_refused(1'b1, TIMESTAMP, 32'h1234);
  reg_refused(1'b1, qreg(9, SIZE), 32'h0);
  reg_refused(1'b1, qreg(9, SIZE), 32'hf000);
  reg_expect(TICK, 32'd99);
  read_all_status();

  // pipelined transfers, SEQ, and cycles with no transfer
  void'(ahb_push(1'b1, qreg(10, VECTOR), 32'h123));
  void'(ahb_push(1'b0, qreg(10, VECTOR), 0, 3'b010, 2'b11));
  void'(ahb_push(1'b1, qreg(10, VECTOR), 32'h321, 3'b010, 2'b01));
  void'(ahb_push(1'b1, qreg(10, VECTOR), 32'h321, 3'b010, 2'b00));
  void'(ahb_push(1'b1, qreg(10, VECTOR), 32'h321, 3'b010, 2'b10, 1'b0));
  void'(ahb_push(1'b0, qreg(10, VECTOR), 0));
  ahb_wait(ahb_next_tag);
  reg_expect(qreg(10, VECTOR), 32'h123);
  junk_bits = 1'b0;

  // enable and the writes it forbids
  q = 10;
  queue_open(q, 24, 1'b0, 0, 0, 16'd5000);
  reg_expect(qreg(q, ENABLE), {16'd5000, 16'h0001});
  reg_refused(1'b1, qreg(q, ENABLE), {16'd7000, 16'h0001});
  reg_refused(1'b1, qreg(q, ENABLE), {16'd7000, 16'h0003});
  reg_refused(1'b1, qreg(q, BASE_LO), 32'h0001_0000);
  reg_refused(1'b1, qreg(q, BASE_HI), 32'h0000_0001);
  reg_refused(1'b1, qreg(q, SIZE), 32'h0000_0007);
  for (int i = 0; i < 6; i++) reg_read(qreg(q, i), value);
  for (int i = 0; i < 10; i++) send_next(urange(0, 1), q);
  settle(200, 1'b0, "lifecycle first incarnation");
  reg_expect(qreg(q, ENABLE), {16'd5010, 16'h0001});

  // VECTOR and COALESCE may change while enabled
  reg_write(qreg(q, VECTOR), 32'(vector_next));
  vector_next++;
  reg_write(qreg(q, COALESCE), 32'h0000_0505);
  for (int i = 0; i < 3; i++) send_next(urange(0, 1), q);
  settle(200, 1'b0, "lifecycle new vector");

  // R4 delete with completions in the window, re-create with a new first identifier
  send(FL, q, 16'd5015, OUT_ACCEPT);
  send(NW, q, 16'd5017, OUT_ACCEPT);
  cycles(40);
  queue_close(q);
  reg_read(qreg(q, ENABLE), value);
  for (int k = 0; k < 4; k++) reg_read(sreg(k, 0), value);
  queue_open(q, 24, 1'b1, 3, 4, 16'd40000, m.ring[q].base);
  reg_expect(qreg(q, ENABLE), {16'd40000, 16'h0003});
  for (int i = 0; i < 8; i++) send_next(urange(0, 1), q);
  settle(200, 1'b0, "R4 re-created");
  wait_for(q, 8, 1, 300, "R4 re-created queue");
  for (int k = 0; k < 4; k++)
    for (int i = 0; i < 4; i++) reg_read(sreg(k, i), value);

  // delete and re-create while writes are waiting at post_
  q = 11;
  queue_open(q, 64, 1'b0, 0, 0, 16'(rnd()));
  post_pct = 0;
  for (int i = 0; i < 12; i++) send_next(urange(0, 1), q);
  cycles(30);
  queue_close(q);
  queue_open(q, 64, 1'b0, 0, 0, 16'(rnd()));
  for (int i = 0; i < 6; i++) send_next(urange(0, 1), q);
  cycles(30);
  post_pct = 100;
  settle(300, 1'b0, "delete with writes waiting");
  for (int i = 0; i < 6; i++) send_next(urange(0, 1), q);
  settle(300, 1'b0, "after delete with writes waiting");
  queue_close(q);
  queue_close(q);

  // Fields written while the slice's loop reads its configuration for
  // traffic. A write merges its field into a word that was read first, so
  // every other field of the queue must read back unchanged.
  traffic_list = '{15, 19, 23, 27};
  foreach (traffic_list[i]) queue_open(traffic_list[i], 64, 1'b0, 0, 0, 16'(rnd()));
  traffic_spread = 4;
  traffic_rate = 100;
  traffic_on = 1'b1;
  cycles(50);
  for (int round = 0; round < 8; round++) begin
    bit [63:0] base = ring_base(31);
    void'(ahb_push(1'b1, qreg(31, BASE_LO), base[31:0]));
    void'(ahb_push(1'b1, qreg(31, BASE_HI), base[63:32]));
    void'(ahb_push(1'b1, qreg(31, SIZE), 32'(urange(1, 4095))));
    void'(ahb_push(1'b1, qreg(31, VECTOR), 32'(vector_next + round)));
    void'(ahb_push(1'b1, qreg(31, COALESCE), rnd() & 32'hffff));
    for (int i = 0; i < 5; i++) void'(ahb_push(1'b0, qreg(31, i), 0));
    reg_write(qreg(15 + 4 * (round % 4), COALESCE), rnd() & 32'hffff);
    for (int i = 0; i < 6; i++) reg_read(qreg(15 + 4 * (round % 4), i), value);
  end
  vector_next += 8;
  q = 31;
  queue_open(q, 64, 1'b0, 0, 0, 16'(rnd()));
  traffic_list.push_back(q);
  cycles(300);
  traffic_stop();
  settle(400, 1'b0, "fields written under traffic");
  foreach (traffic_list[i]) queue_close(traffic_list[i]);
  read_all_status();

  // disable against grant, in slice 1, which is otherwise idle
  disable_sweep(0, FL, 13, "disable against a coalescing-off write, fl_");
  disable_sweep(0, NW, 13, "disable against a coalescing-off write, nw_");
  disable_sweep(1, FL, 17, "disable against a forced write of THRESHOLD 0, fl_");
  disable_sweep(1, NW, 17, "disable against a forced write of THRESHOLD 0, nw_");
  disable_sweep(2, FL, 21, "disable against a line write, fl_");
  disable_sweep(2, NW, 21, "disable against a line write, nw_");
  read_all_status();
endtask

// Disable against grant (interface, Queue registers). A write of ENABLE = 0 whose address phase is taken at
// edge t + d, d from -3 to 8, where t is the edge at which the completion that makes the queue's write is
// accepted: kind 0, identifier F of a coalescing-off queue; kind 1, F of a coalescing queue of THRESHOLD 0, whose
// force writes it; kind 2, F + 3 closing the line F to F + 3 of a coalescing queue (at a window of 16 a long
// write, read over two cycles, with the grant at its last read). After each trial the head that ENABLE reads must
// lie past every entry that posted and not past one that did not, every write of kind 0 and the forced write of
// kind 1 is followed by one interrupt, and no interrupt comes without its write. The first identifiers run
// across the wrap of 2^16.
task automatic disable_sweep(int kind, int producer, int q, string what);
  int    count = (kind == 2) ? 4 : 1;
  int    posted_trials = 0;
  int    dropped_trials = 0;
  string line = "";

  for (int d = -3; d <= 8; d++) begin
    string     trial = (d < 0) ? $sformatf("%s, address phase at t%0d", what, d)
                                   : $sformatf("%s, address phase at t+%0d", what, d);
    bit [15:0] first = 16'(65532 + d);
    bit [15:0] head;
    bit [31:0] value;
    cae_ring   old;
    longint    t;
    int        tag;

    queue_open(q, 32, kind != 0, (kind == 1) ? 0 : 255, 255, first);
    old = m.ring[q];
    for (int i = 0; i < count - 1; i++) send(i % 2, q, first + 16'(i), OUT_ACCEPT);
    cycles(20);
    log_accepts = 1'b1;
    accept_log.delete();
    t = cyc + 8;
    send(producer, q, first + 16'(count - 1), OUT_RACE, t);
    while (cyc < t + d - 2) @(negedge clk);
    tag = ahb_push(1'b1, qreg(q, ENABLE), 32'h0);
    ahb_wait(tag);
    cycles(60);
    log_accepts = 1'b0;
    if (accept_log.size() != 1 || accept_log[0].cycle != t)
      fail($sformatf("bench: %s: completion not accepted at edge %0d", trial, t));
    if (!ahb_taken_cycle.exists(tag) || ahb_taken_cycle[tag] != t + d)
      fail($sformatf("bench: %s: address phase not taken at edge %0d", trial, t + d));

    reg_read(qreg(q, ENABLE), value);
    head = value[31:16];
    // identifier first + count was never sent, so it never posts
    for (int i = 0; i <= count; i++) begin
      bit [15:0] id = first + 16'(i);
      bit [15:0] past = head - id;
      bit        behind = past != 0 && past < 16'h8000;
      if (i < old.posted && !behind)
        fail($sformatf("%s: ENABLE reads head %0d with id %0d posted", trial, head, id));
      if (i >= old.posted && behind)
        fail($sformatf("%s: ENABLE reads head %0d past id %0d, which did not post", trial, head, id));
    end
    if (kind == 2 && old.posted != 0 && old.posted != count)
      fail($sformatf("%s: %0d of the line's %0d entries posted", trial, old.posted, count));
    if (kind != 2 && old.irqs != old.writes)
      fail($sformatf("%s: %0d writes and %0d interrupts", trial, old.writes, old.irqs));
    if (kind == 2 && old.irqs != 0)
      fail($sformatf("%s: %0d interrupts with no force", trial, old.irqs));
    if (old.irqs != 0 && old.last_irq_cycle <= old.last_post_cycle)
      fail($sformatf("%s: interrupt at %0d, not after its write at %0d", trial, old.last_irq_cycle,
                     old.last_post_cycle));
    if (old.posted != 0) posted_trials++;
    else dropped_trials++;
    line = {line, $sformatf(" %0d:%0d", d, old.posted)};
  end
  $display("%s: offset:entries posted%s", what, line);
  if (posted_trials == 0 || dropped_trials == 0)
    fail($sformatf("bench: %s: the sweep does not cross the grant (%0d trials posted, %0d did not)", what,
                   posted_trials, dropped_trials));
endtask

// ERRORS
task automatic test_errors();
  bit [31:0] value;
  bit [15:0] head;
  longint    first, last;

  queue_open(0, 64, 1'b0, 0, 0, 16'(rnd()));
  queue_open(1, 64, 1'b0, 0, 0, 16'd1000);
  queue_open(2, 64, 1'b0, 0, 0, 16'(rnd()));
  queue_open(3, 64, 1'b1, 255, 255, 16'(rnd()));
  for (int i = 0; i < 4; i++) send_next(urange(0, 1), i);
  settle(200, 1'b0, "errors setup");

  // range drops at full rate, with no stall
  log_accepts = 1'b1;
  accept_log.delete();
  first = cyc + 3;
  for (int i = 0; i < 20; i++) begin
    for (int p = 0; p < 2; p++) begin
      int        q = urange(128, 255);
      bit [15:0] id = 16'(rnd());
      send(p, q, id, OUT_RANGE, first);
    end
  end
  cycles(60);
  log_accepts = 1'b0;
  if (accept_log.size() != 40 || accept_log[39].cycle - accept_log[0].cycle > 20)
    fail("range drops stalled a producer");
  reg_expect(STATUS, 32'h1);
  reg_expect(DROP_RANGE, 32'd40);
  reg_write(STATUS, 32'h0);
  reg_expect(STATUS, 32'h1);
  reg_write(STATUS, 32'hffff_fffe);
  reg_expect(STATUS, 32'h1);
  reg_write(STATUS, 32'h1);
  reg_expect(STATUS, 32'h0);
  reg_write(DROP_RANGE, 32'h0000_1234);
  reg_expect(DROP_RANGE, 32'h0);

  // disabled queues
  for (int i = 0; i < 3; i++) send(FL, 8, 16'(rnd()), OUT_DISABLED);
  for (int i = 0; i < 2; i++) send(NW, 13, 16'(rnd()), OUT_DISABLED);
  cycles(80);
  reg_expect(sreg(0, 0), 32'h1);
  reg_expect(sreg(0, 1), 32'd3);
  reg_expect(sreg(1, 0), 32'h1);
  reg_expect(sreg(1, 1), 32'd2);

  // R12 distances 2^15 (behind) and 2^15 - 1 (held)
  head = m.ring[1].next_id;
  send(FL, 1, head - 16'd1, OUT_BEHIND);
  send(NW, 1, head + 16'h8000, OUT_BEHIND);
  send(FL, 1, head + 16'h8001, OUT_BEHIND);
  send(NW, 1, head - 16'd2, OUT_BEHIND);
  cycles(80);
  reg_expect(sreg(1, 0), 32'h3);
  reg_expect(sreg(1, 2), 32'd4);
  for (int i = 0; i < 3; i++) send_next(urange(0, 1), 1);
  settle(200, 1'b0, "after behind drops");

  head = m.ring[2].next_id;
  send(FL, 2, head + 16'h7fff, OUT_HOLD);
  cycles(20);
  send_next(FL, 0);
  send_next(FL, 1);
  send_next(NW, 2);
  cycles(60);
  reg_expect(sreg(2, 0), 32'h0);
  // disabling the queue turns the held completion into a disabled drop
  queue_close(2);
  m.slice_count[2][0].add(cyc);
  m.slice_flag[2][0].add(cyc);
  cycles(80);
  reg_expect(sreg(2, 0), 32'h1);
  reg_expect(sreg(2, 1), 32'd1);
  send(FL, 6, 16'(rnd()), OUT_DISABLED);
  send_next(FL, 0);
  settle(200, 1'b0, "fl released by the disable");
  cycles(40);
  reg_expect(sreg(2, 1), 32'd2);

  // duplicates after a gap and from both producers at once
  head = m.ring[0].next_id;
  issue_next[0] = head + 16'd4;
  send(FL, 0, head + 16'd1, OUT_ACCEPT);
  cycles(40);
  send(NW, 0, head + 16'd1, OUT_DUPLICATE);
  send(FL, 0, head + 16'd2, OUT_EITHER, cyc + 40);
  send(NW, 0, head + 16'd2, OUT_EITHER, cyc + 40);
  cycles(100);
  reg_expect(sreg(0, 0), 32'h5);
  reg_expect(sreg(0, 3), 32'd2);
  send(FL, 0, head + 16'd3, OUT_ACCEPT);
  send(NW, 0, head, OUT_ACCEPT);
  settle(200, 1'b0, "after duplicates");

  // sticky flags clear bit by bit, counters on any write
  reg_write(sreg(0, 0), 32'h0000_0004);
  reg_expect(sreg(0, 0), 32'h1);
  send(FL, 12, 16'(rnd()), OUT_DISABLED);
  cycles(40);
  reg_write(sreg(0, 0), 32'hffff_fffe);
  reg_expect(sreg(0, 0), 32'h1);
  reg_write(sreg(0, 0), 32'h0000_0001);
  reg_expect(sreg(0, 0), 32'h0);
  reg_write(sreg(0, 1), 32'hffff_ffff);
  reg_expect(sreg(0, 1), 32'h0);
  reg_write(sreg(0, 3), 32'h0);
  reg_expect(sreg(0, 3), 32'h0);
  reg_write(sreg(1, 2), 32'h1);
  reg_expect(sreg(1, 2), 32'h0);
  reg_write(sreg(1, 0), 32'h7);
  reg_write(sreg(2, 0), 32'h7);
  reg_write(sreg(2, 1), 32'h7);

  // every counter past 65535
  queue_open(2, 64, 1'b0, 0, 0, 16'(rnd()));
  head = m.ring[2].next_id;
  issue_next[2] = head + 16'd8;
  send(FL, 2, head + 16'd5, OUT_ACCEPT);
  cycles(40);
  begin
    bit [15:0] behind = m.ring[1].next_id - 16'd1;
    for (int i = 0; i < 65540; i++) begin
      while (fl_q.size() >= 4) @(negedge clk);
      send(FL, 8, 16'(i), OUT_DISABLED);
      send(NW, 1, behind, OUT_BEHIND);
    end
    for (int i = 0; i < 65540; i++) begin
      while (fl_q.size() >= 4) @(negedge clk);
      send(FL, 2, head + 16'd5, OUT_DUPLICATE);
      send(NW, 128 + (i % 128), 16'(i), OUT_RANGE);
    end
  end
  while (!producers_empty()) @(negedge clk);
  cycles(80);
  reg_expect(sreg(0, 1), 32'd65535);
  reg_expect(sreg(1, 2), 32'd65535);
  reg_expect(sreg(2, 3), 32'd65535);
  reg_expect(DROP_RANGE, 32'd65535);
  reg_expect(sreg(0, 0), 32'h1);
  reg_expect(sreg(1, 0), 32'h2);
  reg_expect(sreg(2, 0), 32'h4);
  reg_write(sreg(0, 1), 32'h0);
  reg_write(sreg(1, 2), 32'h0);
  reg_write(sreg(2, 3), 32'h0);
  reg_write(DROP_RANGE, 32'h0);
  read_all_status();

  // fill the gap so that the window empties
  for (int i = 0; i < 8; i++) if (i != 5) send(urange(0, 1), 2, head + 16'(i), OUT_ACCEPT);
  settle(300, 1'b0, "errors end");
endtask

// COALESCE
task automatic test_coalesce();
  longint    accepted, fired;
  int        ticks = 4;
  int        deadline_queue[2] = '{1, 5};
  int        deadline_ticks[2] = '{20, 100};
  bit [15:0] head;

  set_tick(ticks - 1);

  // force at THRESHOLD + 1 completions
  queue_open(0, 64, 1'b1, 5, 255, 16'(rnd()));
  for (int i = 0; i < 5; i++) send_next(urange(0, 1), 0);
  cycles(200);
  expect_posted(0, 4, "threshold, below");
  expect_irqs(0, 0, "threshold, below");
  send_next(FL, 0);
  wait_for(0, 6, 1, 80, "threshold reached");

  // COALESCE written while enabled applies from the next arrival
  reg_write(qreg(0, COALESCE), {16'h0, 8'd255, 8'd1});
  for (int i = 0; i < 2; i++) send_next(urange(0, 1), 0);
  wait_for(0, 8, 2, 80, "threshold changed while enabled");

  // deadline counted from the first completion after a zero count, with
  // TIME both below and above 64
  foreach (deadline_queue[k]) begin
    int q = deadline_queue[k];
    int time_ticks = deadline_ticks[k];
    queue_open(q, 64, 1'b1, 255, time_ticks, 16'(rnd()));
    for (int round = 0; round < 3; round++) begin
      int irqs = m.ring[q].irqs;
      int posted = m.ring[q].posted;
      log_accepts = 1'b1;
      accept_log.delete();
      send_next(FL, q);
      cycles(10 + 20 * round);
      send_next(NW, q);
      while (accept_log.size() < 2) @(negedge clk);
      accepted = accept_log[0].cycle;
      log_accepts = 1'b0;
      wait_for(q, posted + 2, irqs + 1, (time_ticks + 2) * ticks + 300, "deadline");
      fired = m.ring[q].last_irq_cycle;
      if (fired - accepted < (time_ticks - 1) * ticks)
        fail($sformatf("deadline force %0d cycles after the first completion, before TIME %0d",
                       fired - accepted, time_ticks));
      if (fired - accepted > (time_ticks + 1) * ticks + SCAN_CYCLES + 20)
        fail($sformatf("deadline force %0d cycles after the first completion, TIME %0d",
                       fired - accepted, time_ticks));
      cycles(urange(0, 7));
    end
  end

  // forced run of five held back by post_ready
  queue_open(2, 64, 1'b1, 16, 10, 16'(rnd()));
  queue_open(6, 64, 1'b0, 0, 0, 16'(rnd()));
  post_pct = 0;
  for (int i = 0; i < 6; i++) begin
    send_next(FL, 6);
    cycles(4);
  end
  cycles(30);
  for (int i = 0; i < 5; i++) send_next(i % 2, 2);
  cycles(300);
  expect_irqs(2, 0, "five held, before post_ready");
  post_pct = 100;
  wait_for(2, 5, 1, 200, "five held, after post_ready");
  if (m.ring[2].last_irq_cycle <= m.ring[2].last_post_cycle)
    fail("five held: interrupt not after the write of the fifth entry");
  cycles(200);
  expect_irqs(2, 1, "five held, one interrupt");

  // an interrupt with no entries, ordered behind a write of the slice
  queue_open(3, 64, 1'b1, 3, 255, 16'(rnd()));
  queue_open(7, 64, 1'b0, 0, 0, 16'(rnd()));
  head = m.ring[3].next_id;
  issue_next[3] = head + 16'd5;
  post_pct = 0;
  send_next(FL, 7);
  cycles(30);
  for (int i = 1; i <= 4; i++) send(i % 2, 3, head + 16'(i), OUT_ACCEPT);
  cycles(80);
  expect_irqs(3, 0, "empty marker behind a held write");
  post_pct = 100;
  wait_for(3, 0, 1, 80, "empty marker");
  wait_for(7, 1, 1, 10, "write ahead of the empty marker");
  if (m.ring[3].last_irq_cycle <= m.ring[7].last_irq_cycle)
    fail("empty marker's interrupt not behind the earlier write's");
  send(FL, 3, head, OUT_ACCEPT);
  wait_for(3, 4, 1, 80, "line after the empty marker");
  wait_for(3, 5, 2, 256 * ticks + 200, "deadline after the empty marker");

  // R9 post_ready low while the deadline passes
  queue_open(4, 64, 1'b1, 255, 10, 16'(rnd()));
  post_pct = 0;
  send_next(FL, 4);
  send_next(NW, 4);
  cycles(250);
  expect_irqs(4, 0, "R9 while post_ready low");
  irq_pct = 0;
  post_pct = 100;
  cycles(20);
  expect_posted(4, 2, "R9 write accepted");
  irq_pct = 100;
  wait_for(4, 2, 1, 40, "R9 interrupt after the write");
  if (m.ring[4].last_irq_cycle <= m.ring[4].last_post_cycle) fail("R9: interrupt before its write");

  // R15 status bit 0 ignored, bit 112 the phase
  queue_open(9, 6, 1'b0, 0, 0, 16'(rnd()));
  for (int i = 0; i < 18; i++) begin
    bit [15:0] id;
    bit [15:0] status = (i % 3 == 0) ? 16'hffff : (i % 3 == 1) ? 16'h0001 : 16'h8001;
    item_t     it;
    bit        ok;
    issue_wait(9, ok, id);
    if (!ok) break;
    it = make_item(9, id, OUT_ACCEPT, 0, status, 1'b1);
    send_item(urange(0, 1), it);
    cycles(urange(0, 3));
  end
  settle(200, 1'b0, "R15");

  // random coalescing parameters under backpressure
  for (int q = 16; q < 24; q++) begin
    int        entries = urange(2, 40);
    int        threshold = urange(0, 9);
    int        time_ticks = urange(0, 12);
    bit [15:0] first = 16'(rnd());
    queue_open(q, entries, 1'b1, threshold, time_ticks, first);
  end
  traffic_list = '{16, 17, 18, 19, 20, 21, 22, 23};
  traffic_spread = 6;
  traffic_rate = 60;
  post_pct = 75;
  irq_pct = 60;
  traffic_on = 1'b1;
  cycles(2500);
  traffic_stop();
  post_pct = 100;
  irq_pct = 100;
  settle(3000, 1'b1, "coalesce random");

  // every queue of every slice, with a threshold force of three entries in
  // one write and a deadline force split at a line end
  for (int q = 0; q < QUEUES; q++) if (m.enabled[q]) queue_close(q);
  for (int q = 0; q < QUEUES; q++) queue_open(q, 8, 1'b1, 2, 4, 16'(rnd()));
  for (int round = 0; round < 2; round++) begin
    int want_posted = (round == 0) ? 3 : 5;
    int waited = 0;
    bit done = 1'b0;
    for (int q = 0; q < QUEUES; q++)
      for (int i = 0; i < 3 - round; i++) send_next((q + i) % 2, q);
    while (!done && waited < 3000) begin
      @(negedge clk);
      waited++;
      done = 1'b1;
      for (int q = 0; q < QUEUES; q++)
        if (m.ring[q].posted < want_posted || m.ring[q].irqs < round + 1) done = 1'b0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      expect_posted(q, want_posted, $sformatf("all queues, force %0d", round + 1));
      expect_irqs(q, round + 1, $sformatf("all queues, force %0d", round + 1));
    end
  end
  for (int q = 0; q < QUEUES; q++) queue_close(q);

  // Slice 0 takes over a pending force of its slot 26 and then one of slot
  // 25, which the pick can reach only by wrapping past slot 31. Slot 14 then
  // takes over a run longer than a line.
  pending_force(104, 96, 2, "pending force, slot 26");
  pending_force(100, 96, 2, "pending force, slot 25 after slot 26");
  pending_force(56, 96, 8, "pending force, slot 14, run past its line");

  full_operation_buffer();
  deadline_under_full_buffer();
  reenable_under_full_buffer();
endtask

// Raises a second force on q while post_ready holds back the writes of the
// coalescing-off queue blocker, so that the first force cannot be granted yet
// and the second waits as the pending force. That one takes over after the
// first interrupt and must end with an interrupt of its own, even when the
// first force's write has already taken every entry. With more than two
// later arrivals the run at the take-over reaches past the next line, and
// the force must hold until its last entry has posted.
task automatic pending_force(int q, int blocker, int later, string what);
  queue_open(q, 64, 1'b1, 1, 255, 16'(rnd()));
  queue_open(blocker, 64, 1'b0, 0, 0, 16'(rnd()));
  post_pct = 0;
  for (int i = 0; i < 6; i++) begin
    send_next(FL, blocker);
    cycles(4);
  end
  cycles(30);

  send_next(FL, q);
  send_next(NW, q);
  cycles(60);
  for (int i = 0; i < later; i++) send_next(i % 2, q);
  cycles(60);
  expect_irqs(q, 0, what);

  post_pct = 100;
  wait_for(q, 2 + later, 2, 400, what);
  wait_for(blocker, 6, 6, 100, what);
  queue_close(q);
  queue_close(blocker);
endtask

// Keeps slice 1's loop busy with posts of one entry each while both producers
// send arrivals of its coalescing queue 29, so that the operation buffer
// fills. Queue 29 must still count every arrival: with THRESHOLD 15 the
// sixteenth raises the force that covers them all and leaves a count of 0,
// so no deadline force may follow. Queue 41, enabled meanwhile, must start
// at slot 0 and keep its tail.
task automatic full_operation_buffer();
  int        backlog[$];
  int        counted = 29;
  int        late = 41;
  bit [15:0] first = 16'(rnd());
  longint    start;
  int        tag;
  int        irqs;
  int        waited = 0;

  queue_open(late, 64, 1'b0, 0, 0, 16'(rnd()));
  queue_close(late);
  queue_open(counted, 64, 1'b1, 15, 255, 16'(rnd()));
  // Single entries in tag bank 0, so that the lanes pass the posts' tag reads.
  for (int q = 45; q < QUEUES; q += 4) begin
    queue_open(q, 64, 1'b0, 0, 0, 16'(rnd()) & ~16'(TAG_BANKS - 1));
    backlog.push_back(q);
  end

  post_pct = 0;
  foreach (backlog[i]) send_next(i % 2, backlog[i]);
  while (!producers_empty()) @(negedge clk);
  cycles(20);

  start = cyc + 3;
  post_pct = 100;
  for (int i = 0; i < 16; i++) send_next(i % 2, counted, start + 2);
  while (cyc < start + 12) @(negedge clk);
  tag = ahb_push(1'b1, qreg(late, ENABLE), {first, 16'h0001});
  ahb_wait(tag);
  issue_next[late] = first;
  pool[late].delete();
  send_next(FL, late);

  while (!(m.ring[counted].posted == 16 && m.ring[counted].uncovered_id.size() == 0) && waited < 400) begin
    @(negedge clk);
    waited++;
  end
  expect_posted(counted, 16, "threshold under a full operation buffer");
  if (m.ring[counted].uncovered_id.size() != 0)
    fail($sformatf("threshold under a full operation buffer: q%0d id %0d not covered %0d cycles on",
                   counted, m.ring[counted].uncovered_id[0], waited));

  send_next(NW, late);
  send_next(FL, late);
  settle(400, 1'b0, "queue enabled under a full operation buffer");
  expect_posted(late, 3, "queue enabled under a full operation buffer");
  // A pending force may still end with an interrupt of its own. After that,
  // nothing may come at the deadline of a count that was left over.
  while (cyc < start + 400) @(negedge clk);
  irqs = m.ring[counted].irqs;
  cycles(256 * 4 + SCAN_CYCLES + 200);
  expect_irqs(counted, irqs, "no count left after 16 arrivals");
  foreach (backlog[i]) queue_close(backlog[i]);
  queue_close(counted);
  queue_close(late);
endtask

// Keeps slice 2's operation buffer full with arrivals of queues that force
// on every completion, while queue 90 waits for the deadline of its single
// completion. The flood queues never hold a count, so the scan stops only at
// queue 90, and its timer operation must take the slot ahead of the buffer
// once it has waited 16 cycles.
task automatic deadline_under_full_buffer();
  int     timed = 90;
  int     time_ticks = 20;
  int     ticks = m.tick + 1;
  int     flood[$] = '{94, 98, 102, 106};
  int     next = 0;
  string  what = "deadline under a full operation buffer";
  longint accepted, fired;

  queue_open(timed, 64, 1'b1, 255, time_ticks, 16'(rnd()));
  foreach (flood[i]) queue_open(flood[i], 64, 1'b1, 0, 255, 16'(rnd()));
  log_accepts = 1'b1;
  accept_log.delete();
  send_next(FL, timed);
  while (accept_log.size() < 1) @(negedge clk);
  accepted = accept_log[0].cycle;
  log_accepts = 1'b0;

  for (int c = 0; c < 600; c++) begin
    for (int p = 0; p < 2; p++) begin
      bit [15:0] id;
      int        q = flood[next];
      if ((p == FL ? fl_q.size() : nw_q.size()) >= 2) continue;
      next = (next + 1) % flood.size();
      if (pick_id(q, 1, id)) send(p, q, id, OUT_ACCEPT);
    end
    @(negedge clk);
  end

  wait_for(timed, 1, 1, 400, what);
  fired = m.ring[timed].last_irq_cycle;
  if (fired - accepted > (time_ticks + 1) * ticks + SCAN_CYCLES + 20)
    fail($sformatf("%s: deadline force %0d cycles after the first completion, TIME %0d", what,
                   fired - accepted, time_ticks));
  settle(400, 1'b1, what);
  queue_close(timed);
  foreach (flood[i]) queue_close(flood[i]);
endtask

// Queue 110 of slice 2 takes three completions, the last of which would
// reach its THRESHOLD of 2, behind a flood of arrivals that keeps the
// operation buffer full. It is disabled and enabled again while they may
// still wait there, at a different point in each round. An arrival that waits
// across the disable belongs to the deleted incarnation and must not raise a
// force on the new one, so any interrupt of the queue in the round must
// follow a forced write of the old incarnation.
task automatic reenable_under_full_buffer();
  bit [31:0] value;
  int        q = 110;
  int        k = q % SLICES;
  int        flood[$] = '{94, 98, 102, 106};
  int        next = 0;

  foreach (flood[i]) queue_open(flood[i], 64, 1'b1, 0, 255, 16'(rnd()));
  queue_open(q, 64, 1'b1, 2, 255, 16'(rnd()));
  for (int offset = 0; offset < 16; offset++) begin
    cae_ring   deleted = m.ring[q];
    cae_ring   renewed;
    bit [15:0] first;
    int        tag;

    for (int c = 0; c < 60 + offset; c++) begin
      if (fl_q.size() < 2 && c < 50 + offset) begin
        bit [15:0] id;
        int        f = flood[next];
        next = (next + 1) % flood.size();
        if (pick_id(f, 1, id)) send(FL, f, id, OUT_ACCEPT);
      end
      if (c == 30) for (int i = 0; i < 3; i++) send_next(NW, q);
      if (c == 30 + offset) begin
        first = issue_next[q];
        void'(ahb_push(1'b1, qreg(q, ENABLE), 32'h0));
        tag = ahb_push(1'b1, qreg(q, ENABLE), {first, 16'h0003});
      end
      @(negedge clk);
    end
    ahb_wait(tag);
    issue_next[q] = first;
    pool[q].delete();
    renewed = m.ring[q];

    // The three may arrive after the disable or behind the new head, as
    // disabled or behind drops.
    for (int t = 0; t < 2; t++) begin
      m.slice_count[k][t].maybe += 3;
      m.slice_flag[k][t].maybe += 3;
    end
    settle(400, 1'b1, "re-enable under a full operation buffer");
    cycles(100);
    if (deleted.irqs + renewed.irqs != ((deleted.posted != 0) ? 1 : 0))
      fail($sformatf("re-enable %0d cycles on: q%0d had %0d interrupts, %0d entries of the deleted incarnation posted",
                     offset, q, deleted.irqs + renewed.irqs, deleted.posted));
    if (renewed.posted != 0)
      fail($sformatf("re-enable %0d cycles on: q%0d posted before its first completion", offset, q));
  end
  for (int i = 0; i < 3; i++) reg_read(sreg(k, i), value);
  queue_close(q);
  foreach (flood[i]) queue_close(flood[i]);
endtask

// MERGE
task automatic test_merge();
  int off_queues[2][4];
  int worst = 0;
  int writes_seen = 0;

  for (int k = 0; k < 2; k++)
    for (int j = 0; j < 4; j++) begin
      off_queues[k][j] = 4 * j + k;
      queue_open(off_queues[k][j], 64, 1'b0, 0, 0, 16'(rnd()));
    end
  queue_open(2, 64, 1'b1, 255, 255, 16'(rnd()));
  queue_open(3, 64, 1'b1, 255, 255, 16'(rnd()));

  // Slices 0 and 1 offer about one coalescing-off write a cycle. Every
  // 40 cycles a line of a coalescing queue completes in slice 2 or 3.
  m.track_latency = 1'b1;
  m.latencies.delete();
  for (int c = 0; c < 2400; c++) begin
    if (c % 40 == 0) begin
      int q = 2 + (c / 40) % 2;
      for (int i = 0; i < 4; i++) send_next(i % 2, q);
    end else begin
      if (fl_q.size() < 2 && chance(55)) send_next(FL, off_queues[0][urange(0, 3)]);
      if (nw_q.size() < 2 && chance(55)) send_next(NW, off_queues[1][urange(0, 3)]);
    end
    @(negedge clk);
    // latency of each coalescing write, from its last completion
    begin
      int best[int];
      int owner[int];
      foreach (m.latencies[i]) begin
        latency_t l = m.latencies[i];
        if (l.q == 2 || l.q == 3) begin
          if (!best.exists(l.write_no) || l.latency < best[l.write_no]) best[l.write_no] = int'(l.latency);
          owner[l.write_no] = l.q;
        end
      end
      foreach (best[key]) begin
        writes_seen++;
        if (best[key] > worst) worst = best[key];
        if (best[key] > 13 + LONG_WRITE_LATE + 16 + 12)
          fail($sformatf("coalescing write of q%0d waited %0d cycles behind coalescing-off load",
                         owner[key], best[key]));
      end
      m.latencies.delete();
    end
  end
  m.track_latency = 1'b0;
  settle(3000, 1'b0, "merge fairness");
  $display("FIGURE merge_wait_max_cycles %0d", worst);
  if (writes_seen < 50) fail($sformatf("only %0d coalescing writes seen", writes_seen));

  // four interrupts are held, then writes that carry one wait
  begin
    int writes_before = m.posted_writes;
    irq_pct = 0;
    for (int i = 0; i < 8; i++) send_next(i % 2, off_queues[i % 2][i / 2]);
    cycles(100);
    if (m.irq_expect.size() != IRQ_DEPTH)
      fail($sformatf("irq_ready low: %0d writes accepted with interrupts pending, expected %0d",
                     m.irq_expect.size(), IRQ_DEPTH));
    irq_pct = 100;
    settle(200, 1'b0, "interrupt buffer");
    if (m.posted_writes - writes_before != 8) fail("interrupt buffer: writes lost");
  end

  // random backpressure on both outputs
  traffic_list = '{0, 1, 2, 3, 4, 5, 8, 9, 12, 13};
  traffic_spread = 8;
  traffic_rate = 90;
  post_pct = 60;
  irq_pct = 50;
  traffic_on = 1'b1;
  cycles(3000);
  traffic_stop();
  post_pct = 100;
  irq_pct = 100;
  settle(4000, 1'b0, "merge backpressure");
  reg_write(qreg(2, COALESCE), {16'h0, 8'd2, 8'd255});
  reg_write(qreg(3, COALESCE), {16'h0, 8'd2, 8'd255});
  set_tick(0);
  settle(4000, 1'b1, "merge flush");

  // coalescing-off writes first among writes that meet at the merge
  for (int q = 64; q < 80; q++) queue_open(q, 64, 1'b0, 0, 0, 16'(rnd()));
  for (int q = 80; q < 84; q++) queue_open(q, 64, 1'b1, 255, 255, 16'(rnd()));
  set_tick(99);
  urgent_first(3);
  urgent_first(1);
  urgent_first(0);
  set_tick(0);
  settle(4000, 1'b1, "urgent first");

  for (int q = 0; q < QUEUES; q++) if (m.enabled[q]) queue_close(q);
  deadline_worst_load();
  if (TWO_BANKS) begin
    window16_cases();
    set_tick(0);
    settle(4000, 1'b1, "window16");
  end
endtask

// DIRECTED WORST LOAD
// Queue 50 of slice 2 takes a full window of completions from tail slot 1,
// RUN_WRITES writes (9 at a depth of 32, 17 at 64), while the other 31 queues
// of the slice keep urgent requests up with coalescing-off writes and the
// other slices keep the merge busy. Its full lines therefore wait until its
// deadline forces the whole run, and each of its writes then waits its turn
// behind the other queues and at the merge. Both producers fill the backlog
// of the other 31 first, then fl_ keeps it up and nw_ feeds the other slices.
// The tick to the interrupt must stay within the bound of this load as well as
// the model's two bounds.
localparam int LOAD_TICK = 3;
localparam int LOAD_TIME = 30 * WINDOW_DEPTH / 32;   // ticks, so that the whole window is in before the deadline
localparam int LOAD_BOTH = 32;

// the next identifier of the first of `queues` from `next` on that may take one
task automatic feed(int producer, int queues[$], ref int next);
  bit [15:0] id;
  for (int tries = 0; tries < queues.size(); tries++) begin
    int q = queues[next];
    next = (next + 1) % queues.size();
    if (pick_id(q, 1, id)) begin
      send(producer, q, id, OUT_ACCEPT);
      return;
    end
  end
endtask

// Posts `tail` entries of the coalescing queue q, full lines as they fill and the rest at the deadline, then
// lets a deadline pass so that no count is left.
task automatic move_tail(int q, int tail, string what);
  int waited = 0;
  for (int i = 0; i < tail; i++) begin
    bit        ok;
    bit [15:0] id;
    issue_wait(q, ok, id);
    if (ok) send(i % 2, q, id, OUT_ACCEPT);
  end
  while (!(m.ring[q].posted >= tail && m.ring[q].uncovered_id.size() == 0) && waited < 2000) begin
    @(negedge clk);
    waited++;
  end
  expect_posted(q, tail, what);
  cycles((LOAD_TIME + 2) * (LOAD_TICK + 1) + 300);
endtask

task automatic deadline_worst_load();
  int no_sizes[$];
  // With two tag banks the neighbours' writes drain their backlog about as fast as fl_ fills it, and the target's
  // lines left in the gaps, so the backlog builds with post_ready high on 30% of the cycles.
  forced_run_load(50, 2 * WINDOW_DEPTH, 1, RUN_WRITES, no_sizes, deadline_load_max, "directed worst load",
                  "deadline_load_cycles", TWO_BANKS ? 30 : 100);
endtask

// The directed load on `target` with a ring of `entries`, its tail at slot `tail` when the run comes in. The run
// must take `writes` writes, of `sizes` entries where given, and its interrupt must come within `bound` cycles of
// the latest tick. A non-empty `figure` names the FIGURE line of that time. With `backlog_post_pct` below 100,
// post_ready is high on that share of the cycles while the backlog builds, so that it outlasts the deadline.
// With `both_on_slice`, nw_ also goes back to the neighbours after the run, so that both lane heads hold a
// coalescing-off completion of the slice in nearly every cycle.
task automatic forced_run_load(int target, int entries, int tail, int writes, int sizes[$], int bound, string what,
                               string figure, int backlog_post_pct = 100, bit both_on_slice = 1'b0);
  int     slice = target % SLICES;
  int     neighbours[$];
  int     others[$];
  int     next_neighbour = 0;
  int     next_other = 0;
  int     sent = 0;
  bit     loading;
  int     taken = 0;
  int     posted_before, writes_before, irqs_before;
  int     slice_at[longint];
  int     target_at[longint];
  longint start, first_accept, last_accept, earliest_tick, latest_tick, fired;
  int     late_cycles, early_cycles, late_writes, early_writes, target_writes;
  int     sizes_seen[$];
  int     posted_last;

  set_tick(LOAD_TICK);
  queue_open(target, entries, 1'b1, 255, LOAD_TIME, 16'(rnd()));
  for (int j = 0; j < 32; j++) begin
    int q = 4 * j + slice;
    if (q == target) continue;
    queue_open(q, 64, 1'b0, 0, 0, 16'(rnd()));
    neighbours.push_back(q);
  end
  for (int k = 0; k < SLICES; k++)
    for (int j = 0; j < 4 && k != slice; j++) begin
      queue_open(4 * j + k, 64, 1'b0, 0, 0, 16'(rnd()));
      others.push_back(4 * j + k);
    end

  // one entry forced by its deadline leaves the tail at slot 1
  if (tail == 1) begin
    send_next(FL, target);
    wait_for(target, 1, 1, (LOAD_TIME + 2) * (LOAD_TICK + 1) + 300, what);
  end else if (tail != 0) begin
    move_tail(target, tail, what);
  end
  if (m.ring[target].tail != tail)
    fail($sformatf("%s: q%0d tail at slot %0d, expected %0d", what, target, m.ring[target].tail, tail));
  posted_before = m.ring[target].posted;
  writes_before = m.ring[target].writes;
  irqs_before = m.ring[target].irqs;

  // Backlog of the neighbours for 300 cycles, then a window of completions of the target. The slice takes one
  // completion a cycle, so fl_ carries only the first LOAD_BOTH of them and then goes back to the neighbours,
  // whose backlog would otherwise run dry and let the target's full lines leave before its deadline.
  start = cyc;
  target_at[cyc] = writes_before;
  posted_last = posted_before;
  log_accepts = 1'b1;
  accept_log.delete();
  load_queue = target;
  while (m.ring[target].irqs == irqs_before && cyc < start + 300 + 6000) begin
    loading = cyc >= start + 300 && sent < WINDOW_DEPTH;
    if (backlog_post_pct < 100) post_pct = (cyc < start + 300) ? backlog_post_pct : 100;
    if (fl_q.size() < 2) begin
      if (loading && sent < LOAD_BOTH) begin
        send_next(FL, target);
        sent++;
      end else begin
        feed(FL, neighbours, next_neighbour);
      end
    end
    if (nw_q.size() < 2) begin
      if (loading && sent < WINDOW_DEPTH) begin
        send_next(NW, target);
        sent++;
      end else if (cyc < start + 300 || both_on_slice) begin
        feed(NW, neighbours, next_neighbour);
      end else begin
        feed(NW, others, next_other);
      end
    end
    @(negedge clk);
    slice_at[cyc] = m.slice_writes[slice];
    if (sizes.size() != 0 && m.ring[target].writes != target_at[cyc - 1]) sizes_seen.push_back(m.ring[target].posted - posted_last);
    posted_last = m.ring[target].posted;
    target_at[cyc] = m.ring[target].writes;
  end
  log_accepts = 1'b0;
  load_queue = -1;
  fired = m.ring[target].last_irq_cycle;

  foreach (accept_log[i])
    if (int'(accept_log[i].item.data[71:64]) == target) begin
      if (taken == 0) first_accept = accept_log[i].cycle;
      last_accept = accept_log[i].cycle;
      taken++;
    end
  if (taken != WINDOW_DEPTH || m.ring[target].irqs == irqs_before) begin
    fail($sformatf("%s: q%0d took %0d of %0d completions, %0d interrupts", what, target, taken, WINDOW_DEPTH,
                   m.ring[target].irqs - irqs_before));
  end else begin
    // The count starts at the first completion. Its deadline tick comes at the
    // earliest one cycle and TIME - 1 ticks after it, at the latest where the
    // model places it.
    earliest_tick = first_accept + 1 + (LOAD_TIME - 1) * (LOAD_TICK + 1);
    latest_tick = first_accept + (LOAD_TIME + 1) * (LOAD_TICK + 1) + DEADLINE_ARRIVAL;
    late_cycles = int'(fired - latest_tick);
    early_cycles = int'(fired - earliest_tick);
    late_writes = slice_at.exists(latest_tick) ? slice_at[fired] - slice_at[latest_tick] : 0;
    early_writes = slice_at[fired] - slice_at[earliest_tick];
    target_writes = m.ring[target].writes - writes_before;
    if (last_accept >= earliest_tick)
      fail($sformatf("%s: window not full at the earliest deadline tick (last completion at %0d, tick at %0d)",
                     what, last_accept, earliest_tick));
    if (target_at[earliest_tick] != writes_before)
      fail($sformatf("%s: q%0d wrote before its deadline, so the force did not take the whole window", what, target));
    if (target_writes != writes || m.ring[target].posted - posted_before != WINDOW_DEPTH)
      fail($sformatf("%s: forced run of q%0d took %0d writes and %0d entries, expected %0d and %0d", what, target,
                     target_writes, m.ring[target].posted - posted_before, writes, WINDOW_DEPTH));
    if (sizes.size() != 0 && sizes_seen != sizes)
      fail($sformatf("%s: forced run of q%0d took writes of %p entries, expected %p", what, target, sizes_seen, sizes));
    $display("%s: q%0d forced run of %0d entries in %0d writes, %0d writes of slice %0d from the latest tick (%0d from the earliest)",
             what, target, m.ring[target].posted - posted_before, target_writes, late_writes, slice, early_writes);
    $display("%s: %0d cycles from the earliest tick to the interrupt, %0d from the latest (bounds %0d, %0d + %0d W = %0d, %0d)",
             what, early_cycles, late_cycles, bound, m.deadline_to_irq, m.deadline_per_write,
             m.deadline_to_irq + m.deadline_per_write * late_writes, m.deadline_limit);
    if (figure != "") $display("FIGURE %s %0d", figure, late_cycles);
    if (late_cycles > bound)
      fail($sformatf("%s: q%0d interrupt %0d cycles after its latest deadline tick (bound %0d)", what, target,
                     late_cycles, bound));
  end

  while (!producers_empty()) @(negedge clk);
  settle(6000, 1'b1, what);
  for (int q = 0; q < QUEUES; q++) if (m.enabled[q]) queue_close(q);
endtask

// Holds post_ready low until three writes of slice `urgent` fill the spine,
// then lets line-complete coalescing writes of the other slices and a
// coalescing-off write of slice `urgent` meet at the merge, and releases
// post_ready before any of them has waited the 16 cycles of ageing.
task automatic urgent_first(int urgent);
  int     others[$];
  int     off = 76 + urgent;
  int     posted[$];
  longint start;

  for (int k = 0; k < 4; k++) if (k != urgent) others.push_back(80 + k);
  foreach (others[i]) for (int n = 0; n < 3; n++) send_next(n % 2, others[i]);
  settle(200, 1'b0, "urgent first, lines filled to three");
  foreach (others[i]) posted.push_back(m.ring[others[i]].posted);
  post_pct = 0;
  for (int i = 0; i < 3; i++) send_next(i % 2, 64 + 4 * i + urgent);
  cycles(40);

  start = cyc + 3;
  send_next(FL, others[0], start);
  send_next(NW, others[1], start);
  send_next(FL, others[2], start + 1);
  send_next(NW, off, start + 2);
  while (cyc < start + 16) @(negedge clk);
  post_pct = 100;
  settle(200, 1'b0, "urgent first");
  foreach (others[i]) wait_for(others[i], posted[i] + 4, m.ring[others[i]].irqs, 100, "urgent first, line");
  foreach (others[i])
    if (m.ring[others[i]].last_post_cycle <= m.ring[off].last_post_cycle)
      fail($sformatf("coalescing write of q%0d left before the coalescing-off write of q%0d",
                     others[i], off));
endtask

// RANDOM
task automatic test_random();
  int sizes[$] = '{2, 3, 4, 5, 6, 7, 8, 12, 24, 33, 64, 100, 256, 1000, 4096};
  int active[$];

  set_tick(urange(0, 7));
  junk_bits = 1'b1;
  for (int q = 0; q < 96; q++) begin
    if (chance(50)) begin
      bit        coalesce = chance(50);
      int        entries = sizes[urange(0, sizes.size() - 1)];
      int        threshold = chance(20) ? 255 : urange(0, 12);
      int        time_ticks = urange(0, 30);
      bit [15:0] first = 16'(rnd());
      queue_open(q, entries, coalesce, threshold, time_ticks, first);
      active.push_back(q);
    end
  end
  for (int q = 96; q < 128; q++) disabled_list.push_back(q);
  traffic_list = active;
  traffic_error_pct = 3;
  for (int phase = 0; phase < 10; phase++) begin
    traffic_spread = urange(1, 16);
    traffic_rate = urange(30, 100);
    post_pct = chance(30) ? 100 : urange(30, 95);
    irq_pct = chance(30) ? 100 : urange(20, 95);
    traffic_on = 1'b1;
    for (int c = 0; c < 1500; c += 50) begin
      cycles(50);
      // register reads under traffic
      if (chance(30)) begin
        bit [31:0] value;
        int        q = active[urange(0, active.size() - 1)];
        reg_read(qreg(q, urange(0, 5)), value);
      end
      if (chance(10)) begin
        bit [31:0] value;
        int        k = urange(0, 3);
        int        index = urange(0, 3);
        reg_read(sreg(k, index), value);
      end
    end
    // one queue is deleted and re-created
    if (chance(60)) begin
      int index = urange(0, active.size() - 1);
      int q = active[index];
      int rest[$];
      foreach (traffic_list[i]) if (traffic_list[i] != q) rest.push_back(traffic_list[i]);
      traffic_list = rest;
      cycles(60);
      queue_close(q);
      cycles(urange(0, 20));
      begin
        bit        coalesce = chance(50);
        int        entries = sizes[urange(0, sizes.size() - 1)];
        int        threshold = urange(0, 12);
        int        time_ticks = urange(0, 30);
        bit [15:0] first = 16'(rnd());
        queue_open(q, entries, coalesce, threshold, time_ticks, first);
      end
      traffic_list.push_back(q);
    end
  end
  traffic_stop();
  post_pct = 100;
  irq_pct = 100;
  settle(6000, 1'b0, "random drain");
  set_tick(0);
  settle(2000, 1'b1, "random flush");
  cycles(100);
  read_all_status();
endtask

// WINDOW 16
// Directed cases of the two-bank writer, one phase for each finding of the design review's window-16 plan that a
// run at the pins can reach (S1 to S5, S7 and S8). Every phase runs in slice 2 and checks latency, order and data
// through the model, and the latency figures of the specification (Latency at 16) where it gives them. At 16 the
// merge run ends with them.

// bound of the directed load for a forced run of `writes` writes, `long_writes` of them long, and `ring_ends`
function automatic int load_bound(int writes, int long_writes, int ring_ends);
  return RAISE_CYCLES + writes * (WRITE_COALESCING + (LOCAL_QUEUES - 1) * WRITE_URGENT) + long_writes * MASKED_CYCLES +
         ring_ends * (3 + WRITE_COALESCING + MASKED_CYCLES) + LEAVE_TO_IRQ;
endfunction

function automatic int latency_of(int q, int id, output int write_no);
  foreach (m.latencies[i])
    if (m.latencies[i].q == q && m.latencies[i].id == id) begin
      write_no = m.latencies[i].write_no;
      return int'(m.latencies[i].latency);
    end
  write_no = -1;
  return -1;
endfunction

// keeps the latencies of queue q only
function automatic void keep_latencies(int q);
  latency_t kept[$];
  foreach (m.latencies[i]) if (m.latencies[i].q == q) kept.push_back(m.latencies[i]);
  m.latencies = kept;
endfunction

// waits until q has posted `entries` and every interrupt owed to coalescing-off writes has come
task automatic wait_posted(int q, int entries, int timeout, string what);
  int waited = 0;
  while (!(m.ring[q].posted >= entries && m.irq_expect.size() == 0) && waited < timeout) begin
    @(negedge clk);
    waited++;
  end
  expect_posted(q, entries, what);
  if (m.irq_expect.size() != 0) fail($sformatf("%s: %0d interrupts still owed", what, m.irq_expect.size()));
endtask

// S1. Queues 2 and 6 take the credit with one completion each, and identifiers 0 to 2 (or 3) of coalescing-off
// queue 10 follow one a cycle. The first round is the review's case: the grant waits for the credit and takes all
// three, the third from the bypass, and the write leaves 11 cycles after identifier 0. In the other rounds one to
// three completions of slices 0, 1 and 3 hold the merge, so the grant waits longer and the fourth completion,
// which closes the run, goes in the same write. The banks of 2 and 6 differ from those that 10 writes meanwhile.
task automatic behind_waiting_grant();
  int    a = 2, b = 6, x = 10;
  int    merge_queues[3] = '{0, 1, 3};
  int    fourth_in = 0;
  int    worst = 0;
  string what;

  for (int round = 0; round < 10; round++) begin
    int     extra = (round == 0) ? 0 : 1;
    int     colliders = (round == 0) ? 0 : 1 + (round - 1) / 3;
    int     offset = (round == 0) ? 0 : (round - 1) % 3 - 2;
    int     first_write, closing_write, latency;
    longint start;
    what = $sformatf("S1 round %0d, %0d behind the grant, %0d at the merge", round, 3 + extra, colliders);
    queue_open(a, 32, 1'b0, 0, 0, 16'd1);
    queue_open(b, 32, 1'b0, 0, 0, 16'd0);
    queue_open(x, 32, 1'b0, 0, 0, 16'd0);
    foreach (merge_queues[i]) queue_open(merge_queues[i], 32, 1'b0, 0, 0, 16'd0);
    cycles(40);
    m.track_latency = 1'b1;
    m.latencies.delete();
    start = cyc + 3;
    send_next(FL, a, start);
    send_next(FL, b, start + 1);
    for (int i = 0; i < 3 + extra; i++) send_next(FL, x, start + 2 + i);
    for (int i = 0; i < colliders; i++) send_next(NW, merge_queues[i], start + offset + i);
    wait_posted(x, 3 + extra, 60, what);
    void'(latency_of(x, 0, first_write));
    latency = latency_of(x, 2 + extra, closing_write);
    if (round == 0) begin
      if (closing_write != first_write || latency > 9)
        fail($sformatf("%s: identifier 2 posted %0d cycles after it was accepted, %s the write of identifier 0, expected 9 in it",
                       what, latency, closing_write == first_write ? "in" : "not in"));
    end else if (closing_write == first_write) begin
      fourth_in++;
    end
    check_latencies(13, what, worst);
    m.track_latency = 1'b0;
    queue_close(a);
    queue_close(b);
    queue_close(x);
    foreach (merge_queues[i]) queue_close(merge_queues[i]);
  end
  if (fourth_in == 0) fail("S1: the closing fourth completion never went in the write of the first");
  $display("S1: closing fourth completion in the first write in %0d of 9 rounds, worst latency %0d", fourth_in, worst);
endtask

// S2. Queue 14 completes a line (identifiers 0 to 2 in the window, 3 at the start), so its long write is granted
// four cycles later. Coalescing-off queue 18 sends one completion one cycle after it, which is granted in the long
// write's grant cycle and makes the second read slip, or two cycles after it, whose lane head wants a bank of the
// second read. Each in bank 0 and bank 1.
task automatic second_read_slip();
  int p = 14, x = 18;
  int worst = 0;

  for (int round = 0; round < 4; round++) begin
    int     offset = 1 + round / 2;
    int     xid = round % 2;
    int     write_no;
    int     x_latency, p_latency;
    string  what = $sformatf("S2 %s, bank %0d", offset == 1 ? "grant in the long write's grant cycle" :
                             "tag write at its second read", xid);
    longint start;
    queue_open(p, 32, 1'b1, 255, 255, 16'd0);
    queue_open(x, 32, 1'b0, 0, 0, 16'(xid));
    for (int i = 0; i < 3; i++) send_next(FL, p);
    cycles(40);
    m.track_latency = 1'b1;
    m.latencies.delete();
    start = cyc + 3;
    send_next(FL, p, start);
    send_next(NW, x, start + offset);
    wait_for(x, 1, 1, 60, what);
    wait_for(p, 4, 0, 60, what);
    x_latency = latency_of(x, xid, write_no);
    p_latency = latency_of(p, 3, write_no);
    if (offset == 1 && x_latency > 9)
      fail($sformatf("%s: q%0d posted %0d cycles after it was accepted, expected 9", what, x, x_latency));
    if (p_latency > 13 + LONG_WRITE_LATE)
      fail($sformatf("%s: line of q%0d posted %0d cycles after its last completion, bound %0d", what, p, p_latency,
                     13 + LONG_WRITE_LATE));
    keep_latencies(x);
    check_latencies(13, what, worst);
    m.track_latency = 1'b0;
    queue_close(p);
    queue_close(x);
  end
endtask

// S3. Queues 22 and 26 complete a line each on consecutive cycles, and coalescing-off queue 30 sends one
// completion one to three cycles after the first. The second long write waits for the first to leave, and 30 takes
// the other credit. Two cycles after the first line is the review's case, which posts at 10.
task automatic long_writes_kept_credit();
  int p1 = 22, p2 = 26, x = 30;
  int worst = 0;

  for (int round = 0; round < 6; round++) begin
    int     offset = 1 + round / 2;
    int     xid = round % 2;
    int     write_no, latency;
    string  what = $sformatf("S3 coalescing-off completion %0d after the first line, bank %0d", offset, xid);
    longint start;
    queue_open(p1, 32, 1'b1, 255, 255, 16'd0);
    queue_open(p2, 32, 1'b1, 255, 255, 16'd0);
    queue_open(x, 32, 1'b0, 0, 0, 16'(xid));
    for (int i = 0; i < 3; i++) begin
      send_next(FL, p1);
      send_next(NW, p2);
    end
    cycles(40);
    m.track_latency = 1'b1;
    m.latencies.delete();
    start = cyc + 3;
    send_next(FL, p1, start);
    send_next(FL, p2, start + 1);
    send_next(NW, x, start + offset);
    wait_for(x, 1, 1, 60, what);
    wait_for(p1, 4, 0, 60, what);
    wait_for(p2, 4, 0, 60, what);
    latency = latency_of(x, xid, write_no);
    if (offset == 2 && latency > 10)
      fail($sformatf("%s: q%0d posted %0d cycles after it was accepted, expected 10", what, x, latency));
    keep_latencies(x);
    check_latencies(13, what, worst);
    m.track_latency = 1'b0;
    queue_close(p1);
    queue_close(p2);
    queue_close(x);
  end
endtask

// S7. Coalescing queue 34 with head 65532 completes its line, and a completion 16 to 19 past the head arrives on
// the other producer so that its lane head is checked in the grant cycle or in either read cycle of the long write.
// It must wait until the head has moved past the line, since the slots of 18 and 19 are those of the second read.
// The rest of the window then fills, and every entry must post with its own tag.
task automatic far_edge_during_long_write();
  int        q = 34;
  bit [15:0] head = 16'd65532;

  for (int round = 0; round < 12; round++) begin
    int     far = 16 + round / 3;
    int     offset = 2 + round % 3;
    string  what = $sformatf("S7 arrival %0d past the head, %0d cycles after the line", far, offset);
    longint start;
    queue_open(q, 32, 1'b1, 255, 255, head);
    for (int i = 0; i < 3; i++) send_next(FL, q);
    cycles(40);
    start = cyc + 3;
    send_next(FL, q, start);
    send(NW, q, head + 16'(far), OUT_HOLD, start + offset);
    cycles(30);
    for (int i = 4; i < 20; i++) if (i != far) send(FL, q, head + 16'(i), OUT_ACCEPT);
    issue_next[q] = head + 16'd20;
    wait_for(q, 20, 0, 200, what);
    queue_close(q);
  end
endtask

// S8. Coalescing queue 38 completes its line, and ENABLE is written to 0 from three cycles before the completion
// to one after, so that the disable lands before the grant, between the long write's grant and its second read,
// or after it. A granted write must still post all four entries with their tags, and the queue must work again
// after it is enabled with a new first identifier.
task automatic disable_between_reads();
  int q = 38;

  for (int round = 0; round < 5; round++) begin
    int     offset = round - 3;
    int     tag;
    string  what = $sformatf("S8 disable %0d cycles from the line's last completion", offset);
    cae_ring old;
    longint start;
    queue_open(q, 32, 1'b1, 255, 255, 16'd0);
    for (int i = 0; i < 3; i++) send_next(FL, q);
    cycles(40);
    old = m.ring[q];
    start = cyc + 3;
    send_next(FL, q, start);
    while (cyc < start + offset) @(negedge clk);
    tag = ahb_push(1'b1, qreg(q, ENABLE), 32'h0);
    ahb_wait(tag);
    cycles(40);
    if (old.posted != 0 && old.posted != 4)
      fail($sformatf("%s: q%0d posted %0d entries of its line", what, q, old.posted));
    queue_open(q, 32, 1'b1, 255, 255, 16'd100 + 16'(round));
    for (int i = 0; i < 4; i++) send_next(i % 2, q);
    wait_for(q, 4, 0, 60, {what, ", line after the enable"});
    queue_close(q);
  end
endtask

// sizes of the writes of q in the latencies recorded, in post order
function automatic void write_sizes(int q, ref int sizes[$]);
  int last = -1;
  sizes.delete();
  foreach (m.latencies[i])
    if (m.latencies[i].q == q) begin
      if (m.latencies[i].write_no != last) sizes.push_back(0);
      sizes[sizes.size() - 1]++;
      last = m.latencies[i].write_no;
    end
endfunction

// CASES OF THE PIPELINE MODEL
// The model's counterexamples at 16 (tests/cases/w16_*.txt of the model), with each lane's cycle at the slice
// taken as the producer's cycle at the pins. Queues 2 and 6 are locals 0 and 1 of slice 2.

// w16_no_bypass_run_behind_grant: identifier 0 leaves alone, and 1 to 3 follow in one write, 3 from the bypass.
task automatic model_run_behind_grant();
  int     q = 2;
  int     sizes[$];
  int     want[$] = '{1, 3};
  string  what = "model case, run behind a grant";
  longint start;
  queue_open(q, 16, 1'b0, 0, 0, 16'd0);
  cycles(20);
  m.track_latency = 1'b1;
  m.latencies.delete();
  start = cyc + 3;
  send(NW, q, 16'd2, OUT_ACCEPT, start);
  send(FL, q, 16'd0, OUT_ACCEPT, start + 1);
  send(NW, q, 16'd1, OUT_ACCEPT, start + 2);
  send(FL, q, 16'd3, OUT_ACCEPT, start + 3);
  issue_next[q] = 16'd4;
  wait_posted(q, 4, 60, what);
  write_sizes(q, sizes);
  if (sizes != want) fail($sformatf("%s: q%0d wrote %p entries, expected %p", what, q, sizes, want));
  m.track_latency = 1'b0;
  queue_close(q);
endtask

// w16_bypass_limit: identifier 2 of queue 2 arrived more than six coalescing-off tag writes before the write
// that needs it, so the write stops after identifier 1 and a second write takes 2 and 3. The spine holds three
// writes more than the slice, so queue 6 fills both with five single writes while post_ready is low.
task automatic model_bypass_limit();
  int     a = 2, b = 6;
  int     sizes[$];
  int     want[$] = '{2, 2};
  string  what = "model case, bypass limit";
  queue_open(a, 16, 1'b0, 0, 0, 16'd0);
  queue_open(b, 16, 1'b0, 0, 0, 16'd0);
  cycles(20);
  send(FL, a, 16'd2, OUT_ACCEPT);
  for (int i = 0; i < 6; i++) send_next(NW, b);
  wait_posted(b, 6, 80, what);
  post_pct = 0;
  for (int i = 0; i < 5; i++) begin
    send_next(NW, b);
    cycles(8);
  end
  m.track_latency = 1'b1;
  m.latencies.delete();
  send(FL, a, 16'd0, OUT_ACCEPT);
  send(FL, a, 16'd1, OUT_ACCEPT);
  send(FL, a, 16'd3, OUT_ACCEPT);
  issue_next[a] = 16'd4;
  cycles(20);
  post_pct = 100;
  wait_posted(a, 4, 100, what);
  write_sizes(a, sizes);
  if (sizes != want) fail($sformatf("%s: q%0d wrote %p entries, expected %p", what, a, sizes, want));
  m.track_latency = 1'b0;
  wait_posted(b, 11, 100, what);
  queue_close(a);
  queue_close(b);
endtask

// w16_long_write_queue_masked: a forced line under post_ready low is written once.
task automatic model_queue_masked();
  int    q = 6;
  string what = "model case, long write's queue out of the pick";
  queue_open(q, 16, 1'b1, 3, 255, 16'd0);
  cycles(20);
  post_pct = 0;
  for (int i = 0; i < 4; i++) send_next(FL, q, cyc + 3 + i);
  cycles(40);
  post_pct = 100;
  wait_for(q, 4, 1, 80, what);
  cycles(60);
  if (m.ring[q].writes != 1 || m.ring[q].irqs != 1)
    fail($sformatf("%s: q%0d took %0d writes and %0d interrupts, expected one of each", what, q, m.ring[q].writes,
                   m.ring[q].irqs));
  queue_close(q);
endtask

// w16_slip_lane_merge: both lane heads want bank 0 as a forced line of queue 6 reads, and identifier 4 of queue 2
// leaves later than with four banks, outside the interface's latency cases. Rings of 8, since 4 would break the
// integration rule.
task automatic model_slip_lane_merge();
  int     a = 2, p = 6;
  int     write_no;
  string  what = "model case, slip in the lane merge";
  longint start;
  queue_open(a, 8, 1'b0, 0, 0, 16'd0);
  queue_open(p, 8, 1'b1, 3, 255, 16'd0);
  cycles(20);
  m.track_latency = 1'b1;
  m.latencies.delete();
  start = cyc + 3;
  send(NW, a, 16'd0, OUT_ACCEPT, start);
  send(FL, p, 16'd0, OUT_ACCEPT, start + 1);
  send(NW, a, 16'd1, OUT_ACCEPT, start + 2);
  send(FL, p, 16'd1, OUT_ACCEPT, start + 3);
  send(NW, p, 16'd2, OUT_ACCEPT, start + 4);
  send(FL, p, 16'd3, OUT_ACCEPT, start + 5);
  send(NW, a, 16'd4, OUT_ACCEPT, start + 7);
  send(FL, a, 16'd2, OUT_ACCEPT, start + 8);
  send(FL, a, 16'd3, OUT_ACCEPT, start + 10);
  issue_next[a] = 16'd5;
  issue_next[p] = 16'd4;
  wait_posted(a, 5, 80, what);
  wait_for(p, 4, 1, 80, what);
  if (m.ring[p].writes != 1) fail($sformatf("%s: q%0d took %0d writes, expected 1", what, p, m.ring[p].writes));
  $display("%s: q%0d identifier 4 posted %0d cycles after it was accepted", what, a, latency_of(a, 4, write_no));
  m.track_latency = 1'b0;
  queue_close(a);
  queue_close(p);
endtask

// w16_far_edge_during_long_write: the model's form of S7, with a forced line and identifier 18 on fl_ three
// cycles after the line's last completion, then identifier 4 on nw_.
task automatic model_far_edge();
  int     q = 6;
  string  what = "model case, far edge during a forced line";
  longint start;
  queue_open(q, 32, 1'b1, 3, 255, 16'd0);
  cycles(20);
  start = cyc + 3;
  for (int i = 0; i < 4; i++) send(i % 2, q, 16'(i), OUT_ACCEPT, start + i);
  send(FL, q, 16'd18, OUT_HOLD, start + 6);
  send(NW, q, 16'd4, OUT_ACCEPT, start + 7);
  cycles(30);
  for (int i = 5; i < 20; i++) if (i != 18) send(FL, q, 16'(i), OUT_ACCEPT);
  issue_next[q] = 16'd20;
  wait_posted(q, 20, 300, what);
  queue_close(q);
endtask

// Every queue of every slice forced with a run of five from tail slot 0, which posts in a long write of 4 and a
// write of 1, so that the force's remaining length must count down by the first write for the second to carry the
// interrupt. post_ready stays low until every force is raised, with coalescing-off writes of two blocker queues a
// slice holding the writer, so no line leaves as a full line first. Three rounds, so that the blockers of one are
// forced in another.
task automatic forced_runs_every_queue();
  for (int round = 0; round < 3; round++) begin
    int    targets[$];
    int    blockers[$];
    int    waited = 0;
    bit    done = 1'b0;
    string what = $sformatf("forced run over two writes, round %0d", round);
    for (int q = 0; q < QUEUES; q++) begin
      int local_queue = q / SLICES;
      bit target = (round == 0) ? local_queue < 15 : (round == 1) ? local_queue >= 15 && local_queue < 30 :
                   local_queue >= 30;
      bit blocker = (round == 2) ? local_queue < 2 : local_queue >= 30;
      if (target) begin
        queue_open(q, 16, 1'b1, 4, 255, 16'(rnd()));
        targets.push_back(q);
      end else if (blocker) begin
        queue_open(q, 16, 1'b0, 0, 0, 16'(rnd()));
        blockers.push_back(q);
      end
    end
    post_pct = 0;
    foreach (blockers[i]) for (int n = 0; n < 2; n++) send_next(n, blockers[i]);
    while (!producers_empty()) @(negedge clk);
    cycles(20);
    foreach (targets[i]) for (int n = 0; n < 5; n++) send_next((i + n) % 2, targets[i]);
    while (!producers_empty()) @(negedge clk);
    cycles(100);
    post_pct = 100;
    while (!done && waited < 4000) begin
      @(negedge clk);
      waited++;
      done = 1'b1;
      foreach (targets[i]) if (m.ring[targets[i]].posted < 5 || m.ring[targets[i]].irqs < 1) done = 1'b0;
    end
    foreach (targets[i]) begin
      expect_posted(targets[i], 5, what);
      expect_irqs(targets[i], 1, what);
      if (m.ring[targets[i]].writes != 2)
        fail($sformatf("%s: q%0d took %0d writes, expected 2", what, targets[i], m.ring[targets[i]].writes));
    end
    settle(400, 1'b0, what);
    foreach (targets[i]) queue_close(targets[i]);
    foreach (blockers[i]) queue_close(blockers[i]);
  end
endtask

task automatic window16_cases();
  int fill_sizes[$] = '{4, 4, 4, 4};
  int ring_end_sizes[$] = '{1, 1, 4, 4, 4, 2};

  set_tick(99);
  behind_waiting_grant();
  second_read_slip();
  long_writes_kept_credit();
  far_edge_during_long_write();
  disable_between_reads();
  model_run_behind_grant();
  model_bypass_limit();
  model_queue_masked();
  model_slip_lane_merge();
  model_far_edge();
  forced_runs_every_queue();
  // S4 and S5, each under the directed load of the merge run
  forced_run_load(54, 2 * WINDOW_DEPTH, 0, 4, fill_sizes, load_bound(4, 4, 0),
                  "S4 forced run of 16 under coalescing-off load", "", 30, 1'b1);
  forced_run_load(58, 21, 19, RUN_WRITES_MAX, ring_end_sizes, load_bound(RUN_WRITES_MAX, 3, 1),
                  "S5 forced run of 16 across the ring end", "", 30);
endtask

// The phases on their own, to repeat them. The sign-off bench allows twelve runs, so at 16 the merge run ends
// with them.
task automatic test_window16();
  if (!TWO_BANKS) begin
    fail($sformatf("window16 needs a window of 16, the bench has %0d", WINDOW_DEPTH));
    return;
  end
  window16_cases();
  set_tick(0);
  settle(4000, 1'b1, "window16");
endtask

task automatic run_test(string name);
  case (name)
    "workload":  begin cycle_limit = 40000;  test_workload();  end
    "reset":     begin cycle_limit = 40000;  test_reset();     end
    "latency":   begin cycle_limit = 20000;  test_latency();   end
    "reorder":   begin cycle_limit = 40000;  test_reorder();   end
    "ring":      begin cycle_limit = 40000;  test_ring();      end
    "lifecycle": begin cycle_limit = 40000;  test_lifecycle(); end
    "errors":    begin cycle_limit = 200000; test_errors();    end
    "coalesce":  begin cycle_limit = 40000;  test_coalesce();  end
    "merge":     begin cycle_limit = TWO_BANKS ? 60000 : 40000;  test_merge();  end
    "random":    begin cycle_limit = 60000;  test_random();    end
    "window16":  begin cycle_limit = 60000;  test_window16();  end
    default: fail($sformatf("unknown test %s", name));
  endcase
endtask
