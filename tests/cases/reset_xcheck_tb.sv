`timescale 1ns/1ps
// Four-state check that reset from an unknown start leaves no control output of cae_top unknown.
module reset_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int DRAIN_CYCLES = 300;
  localparam int CYCLE_LIMIT = 4000;
  localparam int QUEUES = 8;            // two on each slice, the upper four coalescing

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic         rst_n = 1'bx;
  logic         fl_valid = 1'b0;
  logic  [71:0] fl_data = '0;
  wire          fl_ready;
  logic         nw_valid = 1'b0;
  logic  [71:0] nw_data = '0;
  wire          nw_ready;
  logic         ahb_hsel = 1'b0;
  logic  [15:0] ahb_haddr = '0;
  logic   [1:0] ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic   [2:0] ahb_hsize = 3'b010;
  logic  [31:0] ahb_hwdata = '0;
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
  wire    [7:0] scan_out;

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
    .ahb_hready    (ahb_hreadyout),     // the only slave on the bus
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
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // CHECK
  // Outputs are sampled in the middle of the cycle, from the edge on which rst_n rises to the end.
  int  cycle = 0;
  int  errors = 0;
  int  known_from = -1;
  bit  checking = 1'b0;

  int accepted = 0;
  int posted = 0;
  int interrupts = 0;
  int refused = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      accepted += (fl_valid && fl_ready === 1'b1) + (nw_valid && nw_ready === 1'b1);
      posted += post_valid === 1'b1 && post_ready;
      interrupts += irq_valid === 1'b1 && irq_ready;
      refused += ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1;
    end
  end

  always @(negedge clk) begin
    automatic logic [5:0] control = {fl_ready, nw_ready, ahb_hreadyout, ahb_hresp, post_valid, irq_valid};
    if (known_from < 0 && !$isunknown(control)) known_from = cycle;
    if (checking) begin
      if ($isunknown(control)) begin
        errors++;
        if (errors <= 20)
          $display({"reset_xcheck_tb: cycle %0d: unknown control output, fl_ready %b nw_ready %b ",
                    "hreadyout %b hresp %b post_valid %b irq_valid %b"},
                   cycle, fl_ready, nw_ready, ahb_hreadyout, ahb_hresp, post_valid, irq_valid);
      end else if ((post_valid && $isunknown({post_addr, post_mask, post_data}))
                   || (irq_valid && $isunknown(irq_vector))) begin
        errors++;
        if (errors <= 20)
          $display("reset_xcheck_tb: cycle %0d: unknown data with a valid, post_addr %h post_mask %b irq_vector %h",
                   cycle, post_addr, post_mask, irq_vector);
      end
    end
    if (cycle >= CYCLE_LIMIT) begin
      $display("reset_xcheck_tb: cycle limit %0d reached before the sequence ended", CYCLE_LIMIT);
      errors++;
      finish();
    end
  end

  task automatic finish();
    $display("reset_xcheck_tb: control outputs known from cycle %0d, rst_n high from cycle %0d, checked to cycle %0d",
             known_from, RESET_CYCLES + 2, cycle);
    $display("reset_xcheck_tb: %0d completions accepted, %0d writes and %0d interrupts posted, %0d AHB errors",
             accepted, posted, interrupts, refused);
    if (errors != 0) $fatal(1, "reset_xcheck_tb: FAIL, %0d cycles with unknown outputs", errors);
    // A run whose traffic never arrived would pass without showing anything.
    if (posted == 0 || interrupts == 0 || refused == 0)
      $fatal(1, "reset_xcheck_tb: FAIL, the traffic did not reach every output");
    $display("reset_xcheck_tb: PASS");
    $finish;
  endtask

  // AHB
  // One transfer at a time: the address phase waits for HREADYOUT, then the data phase for its end.
  task automatic ahb(input bit write, input logic [15:0] address, input logic [31:0] data = '0);
    @(negedge clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    do @(posedge clk); while (ahb_hreadyout !== 1'b1);
    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge clk); while (ahb_hreadyout !== 1'b1);
  endtask

  function automatic logic [15:0] queue_register(int queue, int offset);
    return 16'h1000 + 16'(queue * 32 + offset);
  endfunction

  // COMPLETIONS
  // Producer 0 sends the even identifiers of each queue and producer 1 the odd ones, at most 32 of a queue
  // in flight, so that no lane is held.
  task automatic produce(input int producer, input int first, input int count);
    for (int n = first + producer; n < first + count; n += 2) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        automatic logic [71:0] completion = {8'(queue), 16'(n), 32'(n * 1000 + queue), 16'h0000};
        @(negedge clk);
        if (producer == 0) begin
          fl_valid = 1'b1;
          fl_data = completion;
          do @(posedge clk); while (fl_ready !== 1'b1);
          @(negedge clk);
          fl_valid = 1'b0;
        end else begin
          nw_valid = 1'b1;
          nw_data = completion;
          do @(posedge clk); while (nw_ready !== 1'b1);
          @(negedge clk);
          nw_valid = 1'b0;
        end
        repeat ($urandom_range(2)) @(negedge clk);
      end
    end
  endtask

  // BACKPRESSURE
  always @(negedge clk) begin
    post_ready = $urandom_range(99) < 70;
    irq_ready = $urandom_range(99) < 60;
  end

  // SEQUENCE
  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);

    // Global registers, one refused address and one refused size.
    ahb(1'b1, 16'h0000, 32'd3);
    ahb(1'b0, 16'h0000);
    ahb(1'b0, 16'h0004);
    ahb(1'b0, 16'h0002);
    ahb_hsize = 3'b001;
    ahb(1'b0, 16'h0008);
    ahb_hsize = 3'b010;

    for (int queue = 0; queue < QUEUES; queue++) begin
      ahb(1'b1, queue_register(queue, 'h00), 32'h0010_0000 + 32'(queue) * 32'h1000);
      ahb(1'b1, queue_register(queue, 'h04), 32'h0000_0001);
      ahb(1'b1, queue_register(queue, 'h08), 32'd63);
      ahb(1'b1, queue_register(queue, 'h0C), 32'(queue));
      ahb(1'b1, queue_register(queue, 'h10), 32'h0000_0203);
      ahb(1'b1, queue_register(queue, 'h14), {16'h0000, 14'b0, queue >= 4, 1'b1});
    end
    ahb(1'b0, queue_register(5, 'h14));
    ahb(1'b0, queue_register(2, 'h08));

    fork
      produce(0, 0, 32);
      produce(1, 0, 32);
      begin
        repeat (40) @(negedge clk);
        ahb(1'b0, 16'h0100);
        ahb(1'b0, 16'h0114);
        ahb(1'b0, queue_register(6, 'h10));
        ahb(1'b1, queue_register(7, 'h0C), 32'd77);
      end
    join
    repeat (DRAIN_CYCLES) @(negedge clk);

    fork
      produce(0, 32, 32);
      produce(1, 32, 32);
      ahb(1'b0, 16'h000C);
    join
    repeat (DRAIN_CYCLES) @(negedge clk);
    finish();
  end

endmodule
