`timescale 1ns/1ps
// Self-checking top-level testbench of Fallow-CAE.
module cae_tb;
  import cae_model_pkg::*;

  localparam int FL = 0;
  localparam int NW = 1;
  localparam int ERROR_LIMIT = 40;
  localparam int READY_EDGE = 5;        // fl_ready rises after this edge of rst_n high

  // CLOCK
  real  period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         fl_valid = 1'b0;
  logic  [71:0] fl_data = '0;
  wire          fl_ready;
  logic         nw_valid = 1'b0;
  logic  [71:0] nw_data = '0;
  wire          nw_ready;
  logic         ahb_hsel = 1'b0;
  logic  [15:0] ahb_haddr = '0;
  logic   [1:0] ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic   [2:0] ahb_hsize = 3'b010;
  logic  [31:0] ahb_hwdata = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire   [31:0] ahb_hrdata;
  wire          post_valid;
  wire   [63:0] post_addr;
  wire  [511:0] post_data;
  wire    [3:0] post_mask;
  logic         post_ready = 1'b1;
  wire          irq_valid;
  wire   [10:0] irq_vector;
  logic         irq_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic   [7:0] scan_in = '0;
  wire    [7:0] scan_out;

  // single slave on the bus, so the multiplexer's ready is our own
  assign ahb_hready = ahb_hreadyout;

  cae_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fl_valid      (fl_valid),
    .fl_data       (fl_data),
    .fl_ready      (fl_ready),
    .nw_valid      (nw_valid),
    .nw_data       (nw_data),
    .nw_ready      (nw_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .post_valid    (post_valid),
    .post_addr     (post_addr),
    .post_data     (post_data),
    .post_mask     (post_mask),
    .post_ready    (post_ready),
    .irq_valid     (irq_valid),
    .irq_vector    (irq_vector),
    .irq_ready     (irq_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RANDOM NUMBERS
  // Own generator, so that traffic does not depend on the simulator's seed.
  // The test sequence, the traffic process and the ready lines draw from
  // streams of their own, so that a run repeats under any scheduler.
  localparam int STREAM_TEST = 0;
  localparam int STREAM_TRAFFIC = 1;
  localparam int STREAM_READY = 2;

  bit [63:0] rng_state[3] = '{64'h9e37_79b9_7f4a_7c15, 64'h6a09_e667_f3bc_c908, 64'hbb67_ae85_84ca_a73b};
  int        rng_stream = STREAM_TEST;

  function automatic bit [31:0] rnd();
    bit [63:0] x = rng_state[rng_stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    rng_state[rng_stream] = x;
    return x[63:32];
  endfunction

  function automatic int urange(int lo, int hi);
    return lo + int'(rnd() % 32'(hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // BENCH STATE
  cae_model m = new();
  string    test_name = "workload";
  longint   cyc = 0;
  longint   eff = 0;
  longint   cycle_limit = 400000;
  int       rst_edges = 0;
  int       low_edges = 0;
  bit       judge = 1'b0;
  bit       drive_ok = 1'b0;
  bit       reset_acted = 1'b0;
  longint   judge_start = 0;
  longint   first_cycle = 0;
  int       bench_errors = 0;
  bit       passed = 1'b0;
  int       deadline_load_max = DEADLINE_LOAD;
  int       load_queue = -1;                  // queue of the directed worst load, while it runs

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= ERROR_LIMIT) $display("ERROR at %0d: %s", cyc, text);
  endfunction

  function automatic int total_errors();
    return bench_errors + m.errors;
  endfunction

  // DEPTH CHECK
  // The top passes no depth to its slices, so a build without the define simulates 32-deep slices. The tag
  // SRAM models count themselves at time zero, and the check waits one delta for them, before the first edge.
  localparam int TAG_SRAMS = SLICES * TAG_BANKS;

  initial begin
    #0;
    if (cae_bench_pkg::tag_srams != TAG_SRAMS) begin
      fail($sformatf("the design has %0d tag SRAMs, a window of %0d needs %0d, so its slices are not %0d deep",
                     cae_bench_pkg::tag_srams, WINDOW_DEPTH, TAG_SRAMS, WINDOW_DEPTH));
      $display("BENCH FAIL");
      $fatal(1, "window depth of the design differs from the bench's");
    end
  end

  // PRODUCERS
  item_t  fl_q[$];
  item_t  nw_q[$];
  item_t  fl_cur;
  item_t  nw_cur;
  int     accepted_total = 0;
  longint last_accept[2] = '{0, 0};
  bit     log_accepts = 1'b0;

  typedef struct {
    int     producer;
    item_t  item;
    longint cycle;
  } accept_log_t;

  accept_log_t accept_log[$];

  // BACKPRESSURE (percent of cycles with ready high)
  int post_pct = 100;
  int irq_pct = 100;

  // AHB MASTER
  typedef struct {
    bit        sel;
    bit  [1:0] trans;
    bit        write;
    bit [15:0] addr;
    bit  [2:0] size;
    bit [31:0] wdata;
    int        tag;
  } ahb_req_t;

  ahb_req_t  ahb_q[$];
  ahb_req_t  ahb_addr_req;
  ahb_req_t  ahb_data_req;
  bit        ahb_addr_on = 1'b0;
  bit        ahb_data_on = 1'b0;
  bit        ahb_err_first = 1'b0;
  int        ahb_next_tag = 0;
  int        ahb_done_tag = 0;
  bit [31:0] ahb_rdata_log[int];
  bit        ahb_err_log[int];
  longint    ahb_done_cycle[int];
  longint    ahb_taken_cycle[int];

  // OUTPUT TRACKING
  bit         post_seen = 1'b0;
  longint     post_first = 0;
  bit         post_wait = 1'b0;
  bit  [63:0] post_addr_held;
  bit [511:0] post_data_held;
  bit   [3:0] post_mask_held;
  bit         irq_wait = 1'b0;
  bit  [10:0] irq_vector_held;
  longint     last_post_cycle = 0;
  longint     last_irq_cycle = 0;

  // MONITOR AND DRIVERS
  // Everything that touches the design's ports runs here, at the rising
  // edge. Outputs are read before the edge updates them, and inputs are
  // driven with non-blocking assignments.
  always @(posedge clk) begin
    cyc++;
    if (cyc > cycle_limit) begin
      $display("ERROR at %0d: watchdog, test %s did not finish", cyc, test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // RESET
    if (!rst_n) begin
      low_edges++;
      rst_edges = 0;
      judge = 1'b0;
      drive_ok = 1'b0;
      if (low_edges >= 6) reset_acted = 1'b1;
    end else begin
      low_edges = 0;
      if (rst_edges < READY_EDGE + 4) rst_edges++;
      drive_ok = rst_edges >= READY_EDGE;
      if (rst_edges == READY_EDGE + 1 && !judge) begin
        judge = 1'b1;
        judge_start = cyc;
        m.start_timestamp();
      end
    end

    if (reset_acted && (!rst_n || rst_edges <= READY_EDGE)) begin
      if (fl_ready !== 1'b0 || nw_ready !== 1'b0)
        fail($sformatf("fl_ready %b nw_ready %b in reset", fl_ready, nw_ready));
      if (post_valid !== 1'b0 || irq_valid !== 1'b0)
        fail($sformatf("post_valid %b irq_valid %b in reset", post_valid, irq_valid));
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("HREADYOUT %b HRESP %b in reset", ahb_hreadyout, ahb_hresp));
    end
    // first cycle out of reset, with every port ready
    if (judge && reset_acted) begin
      if (!(fl_ready === 1'b1 && nw_ready === 1'b1 && ahb_hreadyout === 1'b1))
        fail($sformatf("after rising edge %0d of rst_n high: fl_ready %b nw_ready %b HREADYOUT %b",
                       READY_EDGE, fl_ready, nw_ready, ahb_hreadyout));
      first_cycle = cyc;
      reset_acted = 1'b0;
    end

    if (!judge) begin
      post_seen = 1'b0;
      post_wait = 1'b0;
      irq_wait = 1'b0;
      ahb_err_first = 1'b0;
    end

    // CHECKS OF THE CYCLE THAT ENDS
    if (judge) begin
      if (post_ready && irq_ready) eff++;
      m.now = cyc;
      m.eff = eff;
      m.clock_cycle();

      if ($isunknown({fl_ready, nw_ready, ahb_hreadyout, ahb_hresp, post_valid, irq_valid}))
        fail($sformatf("control output unknown: fl_ready %b nw_ready %b HREADYOUT %b HRESP %b post_valid %b irq_valid %b",
                       fl_ready, nw_ready, ahb_hreadyout, ahb_hresp, post_valid, irq_valid));
      if (post_valid === 1'b1 && $isunknown({post_addr, post_mask, post_data}))
        fail("post_ data unknown while post_valid");
      if (irq_valid === 1'b1 && $isunknown(irq_vector)) fail("irq_vector unknown while irq_valid");

      // producers
      if (fl_valid && fl_ready) begin
        m.accept(fl_cur);
        accepted_total++;
        last_accept[FL] = cyc;
        if (log_accepts) accept_log.push_back('{FL, fl_cur, cyc});
      end
      if (nw_valid && nw_ready) begin
        m.accept(nw_cur);
        accepted_total++;
        last_accept[NW] = cyc;
        if (log_accepts) accept_log.push_back('{NW, nw_cur, cyc});
      end

      // valid held with stable data until the transfer
      if (post_wait && !(post_valid && post_addr == post_addr_held && post_data == post_data_held &&
                         post_mask == post_mask_held))
        fail("post_ write changed or withdrawn before it was accepted");
      if (irq_wait && !(irq_valid && irq_vector == irq_vector_held))
        fail("irq_ changed or withdrawn before it was accepted");
      post_wait = post_valid && !post_ready;
      post_addr_held = post_addr;
      post_data_held = post_data;
      post_mask_held = post_mask;
      irq_wait = irq_valid && !irq_ready;
      irq_vector_held = irq_vector;

      // interrupts before writes, so that one leaving makes room for the next
      if (irq_valid && irq_ready) begin
        m.interrupt(irq_vector);
        last_irq_cycle = cyc;
      end
      if (post_valid && !post_seen) begin
        post_seen = 1'b1;
        post_first = cyc;
      end
      if (post_valid && post_ready) begin
        m.post(post_addr, post_data, post_mask, post_first);
        post_seen = 1'b0;
        last_post_cycle = cyc;
      end
      if (m.irq_expect.size() > IRQ_DEPTH)
        fail($sformatf("%0d interrupts pending behind accepted writes, more than %0d",
                       m.irq_expect.size(), IRQ_DEPTH));
      if (cyc % 16 == 0) m.scan();
    end

    // AHB PROTOCOL
    if (judge) begin
      if (!ahb_hreadyout && !ahb_data_on) fail("HREADYOUT low with no transfer in its data phase");
      if (ahb_err_first) begin
        if (!(ahb_hreadyout && ahb_hresp)) fail("ERROR response not completed in its second cycle");
      end else if (ahb_hresp && ahb_hreadyout) begin
        fail("ERROR response of one cycle");
      end else if (ahb_hresp && !ahb_data_on) begin
        fail("HRESP high with no transfer in its data phase");
      end
      ahb_err_first = ahb_hresp && !ahb_hreadyout;

      if (ahb_data_on && ahb_hreadyout) begin
        if (!ahb_data_req.write && !ahb_hresp && $isunknown(ahb_hrdata)) fail("HRDATA unknown");
        m.ahb_response(ahb_data_req.write, ahb_data_req.addr, ahb_data_req.size, ahb_data_req.wdata,
                       ahb_hrdata, ahb_hresp);
        ahb_rdata_log[ahb_data_req.tag] = ahb_hrdata;
        ahb_err_log[ahb_data_req.tag] = ahb_hresp;
        ahb_done_cycle[ahb_data_req.tag] = cyc;
        ahb_done_tag = ahb_data_req.tag;
        ahb_data_on = 1'b0;
      end
      if (ahb_addr_on && ahb_hreadyout) begin
        ahb_taken_cycle[ahb_addr_req.tag] = cyc;
        if (ahb_addr_req.sel && ahb_addr_req.trans[1]) begin
          ahb_data_req = ahb_addr_req;
          ahb_data_on = 1'b1;
          ahb_hwdata <= ahb_addr_req.wdata;
        end else begin
          ahb_rdata_log[ahb_addr_req.tag] = 0;
          ahb_err_log[ahb_addr_req.tag] = 0;
          ahb_done_cycle[ahb_addr_req.tag] = cyc;
          ahb_done_tag = ahb_addr_req.tag;
        end
        ahb_addr_on = 1'b0;
      end
    end

    // DRIVERS
    if (!drive_ok) begin
      fl_valid <= 1'b0;
      nw_valid <= 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_addr_on = 1'b0;
      ahb_data_on = 1'b0;
      ahb_done_tag = ahb_next_tag;
    end else begin
      if (!fl_valid || fl_ready) begin
        if (fl_q.size() != 0 && fl_q[0].not_before <= cyc + 1) begin
          fl_cur = fl_q.pop_front();
          fl_valid <= 1'b1;
          fl_data <= fl_cur.data;
        end else begin
          fl_valid <= 1'b0;
        end
      end
      if (!nw_valid || nw_ready) begin
        if (nw_q.size() != 0 && nw_q[0].not_before <= cyc + 1) begin
          nw_cur = nw_q.pop_front();
          nw_valid <= 1'b1;
          nw_data <= nw_cur.data;
        end else begin
          nw_valid <= 1'b0;
        end
      end
      if (!ahb_addr_on) begin
        if (ahb_q.size() != 0) begin
          ahb_addr_req = ahb_q.pop_front();
          ahb_addr_on = 1'b1;
          ahb_hsel <= ahb_addr_req.sel;
          ahb_htrans <= ahb_addr_req.trans;
          ahb_haddr <= ahb_addr_req.addr;
          ahb_hwrite <= ahb_addr_req.write;
          ahb_hsize <= ahb_addr_req.size;
        end else begin
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
        end
      end
    end
    rng_stream = STREAM_READY;
    post_ready <= (post_pct >= 100) ? 1'b1 : (post_pct <= 0) ? 1'b0 : chance(post_pct);
    irq_ready <= (irq_pct >= 100) ? 1'b1 : (irq_pct <= 0) ? 1'b0 : chance(irq_pct);
    rng_stream = STREAM_TEST;

    if (total_errors() >= ERROR_LIMIT) begin
      $display("ERROR at %0d: too many errors, test %s stopped", cyc, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // SCENARIO HELPERS
  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic bit [15:0] qreg(int q, int index);
    return 16'h1000 + 16'(q * 32 + index * 4);
  endfunction

  function automatic bit [15:0] sreg(int k, int index);
    return 16'h0100 + 16'(k * 16 + index * 4);
  endfunction

  localparam bit [15:0] TICK = 16'h0000;
  localparam bit [15:0] STATUS = 16'h0004;
  localparam bit [15:0] DROP_RANGE = 16'h0008;
  localparam bit [15:0] TIMESTAMP = 16'h000c;
  localparam int BASE_LO = 0;
  localparam int BASE_HI = 1;
  localparam int SIZE = 2;
  localparam int VECTOR = 3;
  localparam int COALESCE = 4;
  localparam int ENABLE = 5;

  function automatic int ahb_push(bit write, bit [15:0] addr, bit [31:0] wdata,
                                  bit [2:0] size = 3'b010, bit [1:0] trans = 2'b10, bit sel = 1'b1);
    ahb_req_t r;
    r.sel = sel;
    r.trans = trans;
    r.write = write;
    r.addr = addr;
    r.size = size;
    r.wdata = wdata;
    r.tag = ++ahb_next_tag;
    ahb_q.push_back(r);
    return r.tag;
  endfunction

  task automatic ahb_wait(int tag);
    int waited = 0;
    int last = ahb_done_tag;
    while (ahb_done_tag < tag) begin
      @(negedge clk);
      if (ahb_done_tag != last) begin
        last = ahb_done_tag;
        waited = 0;
      end
      if (++waited == 200) fail($sformatf("AHB transfer %0d not answered in 200 cycles", last + 1));
    end
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data);
    int tag = ahb_push(1'b1, addr, data);
    ahb_wait(tag);
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
    int tag = ahb_push(1'b0, addr, 0);
    ahb_wait(tag);
    data = ahb_rdata_log.exists(tag) ? ahb_rdata_log[tag] : 32'h0;
  endtask

  // an access the register map answers with ERROR
  task automatic reg_refused(bit write, bit [15:0] addr, bit [31:0] data, bit [2:0] size = 3'b010);
    int tag = ahb_push(write, addr, data, size);
    ahb_wait(tag);
    if (!(ahb_err_log.exists(tag) && ahb_err_log[tag]))
      fail($sformatf("AHB %s %h size %0d data %h answered OKAY, expected ERROR",
                     write ? "write" : "read", addr, size, data));
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] want);
    bit [31:0] got;
    reg_read(addr, got);
    if (got != want) fail($sformatf("register %h reads %h, expected %h", addr, got, want));
  endtask

  // QUEUES AND HOST COMMANDS
  bit        junk_bits = 1'b0;
  int        vector_next = 1;
  int        incarnation[QUEUES];
  bit [15:0] issue_next[QUEUES];
  bit [15:0] pool[QUEUES][$];

  function automatic bit [63:0] ring_base(int q);
    bit [63:0] b;
    b[63:32] = rnd();
    b[31:24] = 8'(q);
    b[23:20] = 4'(incarnation[q]);
    b[19:12] = 8'(rnd() % 240);
    b[11:0] = 12'h0;
    incarnation[q]++;
    return b;
  endfunction

  function automatic bit [31:0] junk(bit [31:0] listed);
    return junk_bits ? (rnd() & ~listed) : 32'h0;
  endfunction

  task automatic queue_open(int q, int entries, bit coalesce, int threshold, int time_ticks,
                            bit [15:0] first, bit [63:0] base = 64'h0);
    int tag;
    if (base == 0) base = ring_base(q);
    void'(ahb_push(1'b1, qreg(q, BASE_LO), base[31:0] | junk(32'hffff_f000)));
    void'(ahb_push(1'b1, qreg(q, BASE_HI), base[63:32]));
    void'(ahb_push(1'b1, qreg(q, SIZE), 32'(entries - 1) | junk(32'h0000_0fff)));
    void'(ahb_push(1'b1, qreg(q, VECTOR), 32'(vector_next) | junk(32'h0000_07ff)));
    void'(ahb_push(1'b1, qreg(q, COALESCE), {16'h0, 8'(time_ticks), 8'(threshold)} | junk(32'h0000_ffff)));
    tag = ahb_push(1'b1, qreg(q, ENABLE), {first, 14'h0, coalesce, 1'b1} | junk(32'hffff_0003));
    vector_next = (vector_next == 2047) ? 1 : vector_next + 1;
    ahb_wait(tag);
    issue_next[q] = first;
    pool[q].delete();
  endtask

  task automatic queue_close(int q);
    reg_write(qreg(q, ENABLE), 32'h0 | junk(32'hffff_0003) & ~32'h1);
    pool[q].delete();
  endtask

  function automatic int outstanding(int q);
    return int'(16'(issue_next[q] - m.ring[q].next_id));
  endfunction

  // The host issues identifiers in order, keeps no more of a queue
  // outstanding than the integration rule allows, and returns one of the
  // oldest `spread` of them.
  function automatic bit pick_id(int q, int spread, output bit [15:0] id);
    int index;
    while (pool[q].size() < spread && outstanding(q) < m.issue_limit(q)) begin
      pool[q].push_back(issue_next[q]);
      issue_next[q]++;
    end
    if (pool[q].size() == 0) return 1'b0;
    index = (spread <= 1) ? 0 : int'(rnd() % 32'(pool[q].size()));
    id = pool[q][index];
    pool[q].delete(index);
    return 1'b1;
  endfunction

  function automatic item_t make_item(int q, bit [15:0] id, outcome_e outcome, longint not_before = 0,
                                      bit [15:0] status = 16'h0, bit fixed_status = 1'b0);
    item_t     it;
    bit [31:0] result = rnd();
    bit [15:0] drawn = 16'(rnd());
    it.data = {8'(q), id, result, fixed_status ? status : drawn};
    it.outcome = outcome;
    it.not_before = not_before;
    return it;
  endfunction

  task automatic send_item(int producer, item_t it);
    if (producer == FL) fl_q.push_back(it);
    else nw_q.push_back(it);
  endtask

  task automatic send(int producer, int q, bit [15:0] id, outcome_e outcome, longint not_before = 0);
    send_item(producer, make_item(q, id, outcome, not_before));
  endtask

  // the next identifier of q, in order
  task automatic send_next(int producer, int q, longint not_before = 0);
    bit [15:0] id;
    if (!pick_id(q, 1, id)) fail($sformatf("bench: q%0d has no identifier left to issue", q));
    else send(producer, q, id, OUT_ACCEPT, not_before);
  endtask

  // The next identifier of q, waiting for an earlier command of q to post
  // while q has all it may have outstanding.
  task automatic issue_wait(int q, output bit ok, output bit [15:0] id);
    int waited = 0;
    ok = pick_id(q, 1, id);
    while (!ok && waited < 2000) begin
      @(negedge clk);
      waited++;
      ok = pick_id(q, 1, id);
    end
    if (!ok) fail($sformatf("bench: q%0d issued nothing new in %0d cycles", q, waited));
  endtask

  function automatic bit producers_empty();
    return fl_q.size() == 0 && nw_q.size() == 0 && !fl_valid && !nw_valid;
  endfunction

  // Waits until every accepted completion has posted and every interrupt
  // owed has come, for coalescing queues only when asked.
  task automatic settle(int timeout, bit coalescing, string what);
    int waited = 0;
    while (!(producers_empty() && m.owed(coalescing) == 0)) begin
      @(negedge clk);
      if (++waited >= timeout) begin
        fail($sformatf("%s: engine not drained after %0d cycles (%0d owed)", what, timeout,
                       m.owed(coalescing)));
        m.final_check();
        return;
      end
    end
  endtask

  // TRAFFIC PROCESS
  bit        traffic_on = 1'b0;
  int        traffic_rate = 100;
  int        traffic_spread = 1;
  int        traffic_error_pct = 0;
  int        traffic_list[$];
  int        disabled_list[$];
  bit        traffic_pattern = 1'b0;
  bit  [1:0] traffic_producers = 2'b11;
  int        pattern_count[2] = '{0, 0};

  task automatic traffic_producer(int producer);
    int        q;
    bit [15:0] id;
    if ((producer == FL ? fl_q.size() : nw_q.size()) >= 2) return;
    if (traffic_pattern) begin
      q = (producer == FL) ? pattern_count[FL] % 32 : (pattern_count[NW] + 18) % 32;
      if (pick_id(q, 1, id)) begin
        send(producer, q, id, OUT_ACCEPT);
        pattern_count[producer]++;
      end
      return;
    end
    if (!chance(traffic_rate) || traffic_list.size() == 0) return;
    if (traffic_error_pct > 0 && chance(traffic_error_pct)) begin
      int        kind = urange(0, 2);
      bit [15:0] any_id = 16'(rnd());
      case (kind)
        0: send(producer, urange(128, 255), any_id, OUT_RANGE);
        1: if (disabled_list.size() != 0)
             send(producer, disabled_list[urange(0, disabled_list.size() - 1)], any_id, OUT_DISABLED);
        default: begin
          q = traffic_list[urange(0, traffic_list.size() - 1)];
          id = m.ring[q].next_id - 16'(urange(1, 2000));
          if (m.predict(q, id) == OUT_BEHIND) send(producer, q, id, OUT_BEHIND);
        end
      endcase
      return;
    end
    q = traffic_list[urange(0, traffic_list.size() - 1)];
    if (pick_id(q, traffic_spread, id)) send(producer, q, id, OUT_ACCEPT);
  endtask

  // Runs a quarter cycle after the rising edge, apart from the test
  // sequence, which works at the falling edge.
  task automatic traffic_process();
    forever begin
      @(posedge clk);
      #(period_ns * 0.25);
      if (traffic_on && drive_ok) begin
        rng_stream = STREAM_TRAFFIC;
        if (traffic_producers[FL]) traffic_producer(FL);
        if (traffic_producers[NW]) traffic_producer(NW);
        rng_stream = STREAM_TEST;
      end
    end
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    while (!producers_empty()) @(negedge clk);
    foreach (traffic_list[i]) begin
      int q = traffic_list[i];
      // identifiers issued and never returned would hold the queue back
      while (pool[q].size() != 0) begin
        send(urange(0, 1), q, pool[q][0], OUT_ACCEPT);
        void'(pool[q].pop_front());
      end
    end
    while (!producers_empty()) @(negedge clk);
  endtask

  // RESET
  task automatic reset_begin();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    m.reset();
    fl_q.delete();
    nw_q.delete();
    ahb_q.delete();
    traffic_on = 1'b0;
    for (int q = 0; q < QUEUES; q++) pool[q].delete();
  endtask

  task automatic reset_end();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_judge();
    while (!judge) @(negedge clk);
  endtask

  task automatic reset_pulse(int low_cycles);
    @(negedge clk);
    reset_begin();
    cycles(low_cycles);
    reset_end();
    wait_judge();
  endtask

  // TESTS
  `include "cae_tests.svh"

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_q=%d", m.trace_q)) m.trace_q = -1;
    // lower deadline bounds, to see their checks fail
    void'($value$plusargs("deadline_to_irq=%d", m.deadline_to_irq));
    void'($value$plusargs("deadline_per_write=%d", m.deadline_per_write));
    void'($value$plusargs("deadline_cycles=%d", m.deadline_limit));
    void'($value$plusargs("deadline_load_max=%d", deadline_load_max));
    for (int k = 0; k < 3; k++) begin
      rng_state[k] ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
      rng_stream = k;
      void'(rnd());
    end
    rng_stream = STREAM_TEST;
    for (int q = 0; q < QUEUES; q++) begin
      incarnation[q] = 0;
      issue_next[q] = 0;
    end
    $display("test %s seed %0d", test_name, seed);
    fork
      traffic_process();
    join_none
    cycles(12);
    reset_end();
    wait_judge();
    run_test(test_name);
    traffic_on = 1'b0;
    m.final_check();
    $display("FIGURE cycles %0d", cyc);
    if (m.longest_queue >= 0)
      $display("deadline: longest wait %0d cycles from the latest tick to the interrupt (q%0d, %0d writes of its slice)",
               m.longest_tick_to_irq, m.longest_queue, m.longest_writes);
    if (total_errors() != 0) begin
      $display("test %s: %0d errors", test_name, total_errors());
      $display("BENCH FAIL");
    end else begin
      $display("test %s: %0d completions, %0d writes, %0d interrupts", test_name, accepted_total,
               m.posted_writes, m.irq_count);
      passed = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
