`timescale 1ns/1ps
// Timer-wait probe around the top-level bench, reading the slices' moderation timers.
module timer_wait_monitor #(
    parameter string NAME = "slice",
    parameter int    LIMIT = 18
) (
    input logic clk,
    input logic rst_n,
    input logic timer_valid,
    input logic timer_ready
);
  int waited = 0;
  int longest = 0;
  int errors = 0;
  int limit;

  initial if (!$value$plusargs("timer_wait_max=%d", limit)) limit = LIMIT;

  // A loaded operation waits while timer_ready is low and issues in the cycle it is high.
  always @(posedge clk) begin
    if (!rst_n || !timer_valid) begin
      waited = 0;
    end else if (timer_ready) begin
      waited = 0;
    end else begin
      waited++;
      if (waited > longest) longest = waited;
      if (waited == limit + 1) begin
        errors++;
        if (errors <= 10)
          $display("PROBE ERROR at %0d: %s timer operation waited %0d cycles, more than %0d", timer_probe.bench.cyc, NAME,
                   waited, limit);
      end
    end
  end
endmodule

// A long write of the two-bank writer waits for its second read at most one cycle, the single slip.
module second_read_monitor #(
    parameter string NAME = "slice",
    parameter int    LIMIT = 2
) (
    input logic clk,
    input logic rst_n,
    input logic second_pending
);
  int held = 0;
  int longest = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || second_pending !== 1'b1) begin
      held = 0;
    end else begin
      held++;
      if (held > longest) longest = held;
      if (held == LIMIT + 1) begin
        errors++;
        if (errors <= 10)
          $display("PROBE ERROR at %0d: %s second read pending %0d cycles, more than %0d", timer_probe.bench.cyc, NAME,
                   held, LIMIT);
      end
    end
  end
endmodule

module timer_probe;
  localparam int TIMER_WAIT_MAX = 18;

  cae_tb bench ();

  // WAITS OF EACH SLICE
  timer_wait_monitor #(.LIMIT(TIMER_WAIT_MAX), .NAME("slice 0 (sw)")) u_wait_sw (
    .clk         (bench.dut.u_slice_sw.u_moderation_timer.clk),
    .rst_n       (bench.dut.u_slice_sw.u_moderation_timer.rst_n),
    .timer_valid (bench.dut.u_slice_sw.u_moderation_timer.timer_valid),
    .timer_ready (bench.dut.u_slice_sw.u_moderation_timer.timer_ready)
  );

  timer_wait_monitor #(.LIMIT(TIMER_WAIT_MAX), .NAME("slice 1 (nw)")) u_wait_nw (
    .clk         (bench.dut.u_slice_nw.u_moderation_timer.clk),
    .rst_n       (bench.dut.u_slice_nw.u_moderation_timer.rst_n),
    .timer_valid (bench.dut.u_slice_nw.u_moderation_timer.timer_valid),
    .timer_ready (bench.dut.u_slice_nw.u_moderation_timer.timer_ready)
  );

  timer_wait_monitor #(.LIMIT(TIMER_WAIT_MAX), .NAME("slice 2 (se)")) u_wait_se (
    .clk         (bench.dut.u_slice_se.u_moderation_timer.clk),
    .rst_n       (bench.dut.u_slice_se.u_moderation_timer.rst_n),
    .timer_valid (bench.dut.u_slice_se.u_moderation_timer.timer_valid),
    .timer_ready (bench.dut.u_slice_se.u_moderation_timer.timer_ready)
  );

  timer_wait_monitor #(.LIMIT(TIMER_WAIT_MAX), .NAME("slice 3 (ne)")) u_wait_ne (
    .clk         (bench.dut.u_slice_ne.u_moderation_timer.clk),
    .rst_n       (bench.dut.u_slice_ne.u_moderation_timer.rst_n),
    .timer_valid (bench.dut.u_slice_ne.u_moderation_timer.timer_valid),
    .timer_ready (bench.dut.u_slice_ne.u_moderation_timer.timer_ready)
  );

  // SECOND READS OF EACH SLICE
  // second_pending stays low where the slice has more than two tag banks.
  second_read_monitor #(.NAME("slice 0 (sw)")) u_second_sw (
    .clk            (bench.dut.u_slice_sw.u_ring_writer.clk),
    .rst_n          (bench.dut.u_slice_sw.u_ring_writer.rst_n),
    .second_pending (bench.dut.u_slice_sw.u_ring_writer.second_pending)
  );

  second_read_monitor #(.NAME("slice 1 (nw)")) u_second_nw (
    .clk            (bench.dut.u_slice_nw.u_ring_writer.clk),
    .rst_n          (bench.dut.u_slice_nw.u_ring_writer.rst_n),
    .second_pending (bench.dut.u_slice_nw.u_ring_writer.second_pending)
  );

  second_read_monitor #(.NAME("slice 2 (se)")) u_second_se (
    .clk            (bench.dut.u_slice_se.u_ring_writer.clk),
    .rst_n          (bench.dut.u_slice_se.u_ring_writer.rst_n),
    .second_pending (bench.dut.u_slice_se.u_ring_writer.second_pending)
  );

  second_read_monitor #(.NAME("slice 3 (ne)")) u_second_ne (
    .clk            (bench.dut.u_slice_ne.u_ring_writer.clk),
    .rst_n          (bench.dut.u_slice_ne.u_ring_writer.rst_n),
    .second_pending (bench.dut.u_slice_ne.u_ring_writer.second_pending)
  );

  // DIRECTED LOAD FROM THE TIMESTAMP
  // The directed load of the merge run uses queue 50, local queue 12 of slice 2.
  // Its deadline is taken from the arrival that starts the count, and the tick
  // is the edge at which the spine's timestamp takes that value.
  localparam int LOAD_QUEUE = 50;
  localparam int LOAD_LOCAL = LOAD_QUEUE / 4;

  logic [15:0] load_deadline;
  bit          load_armed = 1'b0;
  int          load_run = -1;
  longint      edges = 0;
  longint      load_tick = -1;
  bit          load_reported = 1'b0;

  always @(posedge bench.dut.u_slice_se.clk) begin
    if (bench.load_queue == LOAD_QUEUE && !load_armed && bench.dut.u_slice_se.u_queue_state.update_valid &&
        bench.dut.u_slice_se.u_queue_state.is_arrival && bench.dut.u_slice_se.u_queue_state.first &&
        bench.dut.u_slice_se.u_queue_state.update_queue == LOAD_LOCAL) begin
      load_deadline <= bench.dut.u_slice_se.u_queue_state.arrival_deadline;
      load_armed <= 1'b1;
    end
    if (load_armed && bench.dut.u_slice_se.u_window_bitmap.force_valid &&
        bench.dut.u_slice_se.u_window_bitmap.force_queue == LOAD_LOCAL &&
        !bench.dut.u_slice_se.u_window_bitmap.force_set[LOAD_LOCAL])
      load_run <= int'(bench.dut.u_slice_se.u_window_bitmap.raised_force_left);
  end

  // Values are sampled before the edge, so a timestamp first seen at an edge was taken one edge earlier.
  always @(posedge bench.clk) begin
    edges++;
    if (load_armed && load_tick < 0 && bench.dut.u_timestamp.time_q == load_deadline) load_tick = edges - 1;
    if (load_tick >= 0 && !load_reported && bench.irq_valid && bench.irq_ready &&
        bench.irq_vector == bench.m.ring[LOAD_QUEUE].vector) begin
      $display("probe: directed load, q%0d forced with a run of %0d entries, interrupt %0d cycles after the tick of the timestamp register",
               LOAD_QUEUE, load_run, edges - load_tick);
      load_reported = 1'b1;
    end
  end

  // VERDICT
  final begin
    automatic int errors = u_wait_sw.errors + u_wait_nw.errors + u_wait_se.errors + u_wait_ne.errors +
                           u_second_sw.errors + u_second_nw.errors + u_second_se.errors + u_second_ne.errors;
    $display("probe: longest timer wait %0d %0d %0d %0d cycles in slices 0 to 3 (limit %0d)", u_wait_sw.longest,
             u_wait_nw.longest, u_wait_se.longest, u_wait_ne.longest, u_wait_sw.limit);
    if (cae_model_pkg::TWO_BANKS)
      $display("probe: longest wait for a second read %0d %0d %0d %0d cycles in slices 0 to 3 (limit %0d)",
               u_second_sw.longest, u_second_nw.longest, u_second_se.longest, u_second_ne.longest, u_second_sw.LIMIT);
    if (bench.passed && errors == 0) $display("timer_probe: PASS");
    else $display("timer_probe: FAIL (bench %s, %0d probe errors)", bench.passed ? "passed" : "failed", errors);
  end
endmodule
