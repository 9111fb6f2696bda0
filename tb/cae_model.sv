`timescale 1ns/1ps
// Reference model of Fallow-CAE at its pins and registers, used by the top-level bench.

// TAG SRAM COUNT
// The tag SRAM model adds each of its instances here at time zero. The bench
// compares the sum with its own window depth, since it may not look inside
// the design.
package cae_bench_pkg;
  int tag_srams = 0;
endpackage

package cae_model_pkg;

  // SIZES
  localparam int QUEUES       = 128;
  localparam int SLICES       = 4;
  localparam int LOCAL_QUEUES = QUEUES / SLICES;
`ifdef CAE_WINDOW_DEPTH
  localparam int WINDOW_DEPTH = `CAE_WINDOW_DEPTH;
`else
  localparam int WINDOW_DEPTH = 32;
`endif
  localparam int TAG_BANKS    = WINDOW_DEPTH / 8;
  localparam int IRQ_DEPTH    = 4;
  localparam int SETTLE       = 64;     // cycles from a port transfer to the drop counter
  localparam int SCAN_CYCLES  = 64;     // deadline scan and force pipeline
  localparam int POST_SLACK   = 125 * WINDOW_DEPTH;   // backlog allowance, in cycles with both readies high
  localparam int COVER_SLACK  = 600;

  // Deadline force bound (specification, Deadline bound, and Deadline bound at 16), in cycles with both readies
  // high. With two tag banks a long write enters the output buffer a cycle later, or two after a slip, and
  // each long write can let three masked coalescing-off writes through, so the write terms grow.
  localparam bit TWO_BANKS          = TAG_BANKS == 2;
  localparam int DEADLINE_ARRIVAL   = 80;     // completion at the pins to the count's first update
  localparam int DEADLINE_TO_IRQ    = TWO_BANKS ? 706 : 672;    // tick that passes the deadline to the interrupt
  localparam int DEADLINE_PER_WRITE = TWO_BANKS ? 26 : 21;      // added for each write of the slice

  // Terms of the bound in cycles alone. A run of a full window from tail mod 4 = 1
  // takes RUN_WRITES writes, and a ring end inside a line adds one.
  localparam int RUN_WRITES       = WINDOW_DEPTH / 4 + 1;
  localparam int RUN_WRITES_MAX   = RUN_WRITES + 1;
  localparam int WRITE_URGENT     = TWO_BANKS ? 9 : 5;      // slice output cycles of a coalescing-off write
  localparam int WRITE_COALESCING = TWO_BANKS ? 26 : 21;    // and of a write of a coalescing queue
  localparam int MASKED_WRITES    = TWO_BANKS ? 3 : 0;      // coalescing-off writes that a long write lets pass
  localparam int MASKED_CYCLES    = MASKED_WRITES * WRITE_URGENT;
  localparam int IN_FLIGHT        = 2 * WRITE_COALESCING + MASKED_CYCLES;
  localparam int SCAN_ROUND       = LOCAL_QUEUES * 19;
  localparam int TAKE_OVER        = 2 + LOCAL_QUEUES * (TWO_BANKS ? 50 : 28);
  localparam int RAISE_CYCLES     = 1 + SCAN_ROUND + 4 + IN_FLIGHT;
  // one turn of the round robin for each write of the forced queue
  localparam int TURN             = TWO_BANKS ? (LOCAL_QUEUES - 1) * WRITE_COALESCING +
                                                (MASKED_WRITES * (LOCAL_QUEUES - 1) + 1) * WRITE_URGENT
                                              : LOCAL_QUEUES * WRITE_COALESCING;
  localparam int FORCED_RUN       = RUN_WRITES_MAX * TURN;
  localparam int RING_ENDS        = 2 * (3 + WRITE_COALESCING + MASKED_CYCLES);
  localparam int LEAVE_TO_IRQ     = 8;
  localparam int LONG_WRITE_LATE  = TWO_BANKS ? 2 : 0;      // a long write posts up to two cycles later
  localparam int LONG_WRITE_GAP   = 5;      // cycles between two long writes of a slice with two tag banks

  // the bound at the worst load, a force holding at the raise
  localparam int DEADLINE_CYCLES  = RAISE_CYCLES + FORCED_RUN + TAKE_OVER + IN_FLIGHT + FORCED_RUN +
                                    RING_ENDS + LEAVE_TO_IRQ;
  // The same for the directed load of the merge run, whose neighbours post coalescing-off writes. Every
  // write of its run but the last single entry is long.
  localparam int DEADLINE_LOAD    = RAISE_CYCLES + RUN_WRITES * (WRITE_COALESCING + (LOCAL_QUEUES - 1) * WRITE_URGENT) +
                                    (RUN_WRITES - 1) * MASKED_CYCLES + LEAVE_TO_IRQ;

  typedef enum int {
    OUT_ACCEPT,      // enters the window at once
    OUT_HOLD,        // stalls its lane, enters the window later
    OUT_MAYBE,       // may be posted or dropped
    OUT_EITHER,      // one of a pair with one identifier, the other a duplicate
    OUT_RANGE,
    OUT_DISABLED,
    OUT_BEHIND,
    OUT_DUPLICATE,
    OUT_RACE         // meets a disable of its queue: accepted, then posted or not, or dropped as disabled
  } outcome_e;

  typedef struct {
    logic [71:0] data;
    outcome_e    outcome;
    longint      not_before;
  } item_t;

  typedef struct {
    bit [31:0] result;
    bit [15:0] status;
    bit        has_alt;
    bit [31:0] alt_result;
    bit [15:0] alt_status;
    outcome_e  outcome;
    longint    accept_cycle;
    longint    accept_eff;
    int        accept_writes;
  } entry_t;

  typedef struct {
    int     q;
    int     id;
    int     write_no;
    longint latency;
  } latency_t;

  function automatic int saturate16(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  // DROP EVENTS
  // A drop counts a few cycles after its port transfer, so a read or a clear
  // near a drop leaves the outcome open between lo and hi.
  class drop_track;
    int     sure;
    int     maybe;
    longint pending[$];

    function new();
      sure = 0;
      maybe = 0;
    endfunction

    function void add(longint now);
      pending.push_back(now);
    endfunction

    // a drop that may or may not happen
    function void add_maybe();
      maybe++;
    endfunction

    function void settle(longint now);
      while (pending.size() != 0 && pending[0] + SETTLE <= now) begin
        void'(pending.pop_front());
        sure++;
      end
    endfunction

    function void clear(longint now);
      settle(now);
      sure = 0;
      maybe = pending.size();
      pending.delete();
    endfunction

    function int lo(longint now);
      settle(now);
      return saturate16(sure);
    endfunction

    function int hi(longint now);
      settle(now);
      return saturate16(sure + maybe + pending.size());
    endfunction
  endclass

  // ONE INCARNATION OF A COMPLETION QUEUE
  class cae_ring;
    int        q;
    bit [63:0] base;
    int        entries;
    bit        coalesce;
    bit [10:0] vector;
    int        time_max;
    bit [15:0] next_id;
    int        tail;
    bit        phase;
    bit        retired;
    entry_t    pending[int];
    longint    last_post_eff;
    longint    ready_eff;
    int        uncovered_id[$];
    longint    uncovered_due[$];
    longint    deadline_due[$];        // latest deadline tick of each uncovered entry
    int        deadline_writes[$];
    int        ready_writes;
    int        posted;
    int        writes;
    int        irqs;
    longint    last_irq_cycle;
    longint    last_post_cycle;
    bit        stuck_reported;

    function new(int q_in, bit [63:0] base_in, int entries_in, bit coalesce_in,
                 bit [10:0] vector_in, int time_in, bit [15:0] first_in, longint eff_now);
      q = q_in;
      base = base_in;
      entries = entries_in;
      coalesce = coalesce_in;
      vector = vector_in;
      time_max = time_in;
      next_id = first_in;
      tail = 0;
      phase = 1;
      retired = 0;
      last_post_eff = eff_now;
      ready_eff = eff_now;
      posted = 0;
      writes = 0;
      irqs = 0;
      last_irq_cycle = -1;
      last_post_cycle = -1;
      stuck_reported = 0;
    endfunction

    function bit contains(bit [63:0] addr);
      return addr >= base && addr < base + 64'(16 * entries);
    endfunction

    // identifiers accepted and contiguous from the next one to post
    function int run_length();
      int n = 0;
      while (n < 65536 && pending.exists(int'(16'(next_id + n)))) n++;
      return n;
    endfunction
  endclass

  // THE MODEL
  class cae_model;
    longint now;
    longint eff;
    int     errors;
    int     trace_q;
    int     print_limit;

    // global registers
    int        tick;
    int        tick_max;
    drop_track range_count;
    drop_track range_flag;
    int        ts_value;
    int        ts_prescale;
    bit        ts_running;

    // slice registers, [slice][disabled, behind, duplicate]
    drop_track slice_count[SLICES][3];
    drop_track slice_flag[SLICES][3];

    // writes of each slice, and interrupts of its coalescing queues for the empty markers
    int        slice_writes[SLICES];
    longint    long_cycle[SLICES];     // last write of three or four entries of a coalescing queue
    longint    last_stall;             // last cycle with post_ready or irq_ready low
    longint    last_eff;
    int        deadline_to_irq;
    int        deadline_per_write;
    int        deadline_limit;
    longint    longest_tick_to_irq;
    int        longest_queue;
    int        longest_writes;

    // queue registers
    bit [19:0] base_lo[QUEUES];
    bit [31:0] base_hi[QUEUES];
    bit [11:0] size_field[QUEUES];
    bit [10:0] vector[QUEUES];
    bit [15:0] coalesce_field[QUEUES];
    bit        base_lo_known[QUEUES];
    bit        base_hi_known[QUEUES];
    bit        size_known[QUEUES];
    bit        vector_known[QUEUES];
    bit        coalesce_known[QUEUES];
    bit        enabled[QUEUES];
    bit        ever_enabled[QUEUES];   // since the last reset
    bit [15:0] stop_head[QUEUES];      // head range at the last disable
    int        stop_run[QUEUES];
    cae_ring   ring[QUEUES];
    cae_ring   retired[$];
    cae_ring   vector_owner[int];

    // interrupts owed to coalescing-off writes, in post order
    bit [10:0] irq_expect[$];

    // results the bench reads back
    latency_t  latencies[$];
    bit        track_latency;
    int        posted_entries;
    int        posted_writes;
    int        posted_bytes;
    int        partial_writes;
    int        irq_count;

    function new();
      print_limit = 40;
      errors = 0;
      deadline_to_irq = DEADLINE_TO_IRQ;
      deadline_per_write = DEADLINE_PER_WRITE;
      deadline_limit = DEADLINE_CYCLES;
      longest_tick_to_irq = -(64'sd1 << 62);
      longest_queue = -1;
      longest_writes = 0;
      range_count = new();
      range_flag = new();
      for (int k = 0; k < SLICES; k++)
        for (int t = 0; t < 3; t++) begin
          slice_count[k][t] = new();
          slice_flag[k][t] = new();
        end
      for (int q = 0; q < QUEUES; q++) begin
        base_lo_known[q] = 0;
        base_hi_known[q] = 0;
        size_known[q] = 0;
        vector_known[q] = 0;
        coalesce_known[q] = 0;
      end
      reset();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= print_limit) $display("ERROR at %0d: %s", now, text);
    endfunction

    // Reset discards all state but the SRAM fields, which are kept but may
    // not be relied on until written again.
    function void reset();
      tick = 99;
      tick_max = 99;
      range_count = new();
      range_flag = new();
      ts_value = 0;
      ts_prescale = 0;
      ts_running = 0;
      for (int k = 0; k < SLICES; k++)
        for (int t = 0; t < 3; t++) begin
          slice_count[k][t] = new();
          slice_flag[k][t] = new();
        end
      for (int q = 0; q < QUEUES; q++) begin
        enabled[q] = 0;
        ever_enabled[q] = 0;
        stop_head[q] = 0;
        stop_run[q] = 0;
        ring[q] = null;
        base_lo_known[q] = 0;
        base_hi_known[q] = 0;
        size_known[q] = 0;
        vector_known[q] = 0;
        coalesce_known[q] = 0;
      end
      for (int k = 0; k < SLICES; k++) begin
        slice_writes[k] = 0;
        long_cycle[k] = -1;
      end
      last_stall = 0;
      last_eff = 0;
      retired.delete();
      vector_owner.delete();
      irq_expect.delete();
      latencies.delete();
    endfunction

    // TIMESTAMP
    function void start_timestamp();
      ts_running = 1;
      ts_value = 0;
      ts_prescale = 0;
    endfunction

    function void clock_cycle();
      if (eff == last_eff) last_stall = now;
      last_eff = eff;
      if (!ts_running) return;
      if (ts_prescale >= tick) begin
        ts_prescale = 0;
        ts_value = (ts_value + 1) & 16'hffff;
      end else begin
        ts_prescale++;
      end
    endfunction

    function longint deadline_cycles(cae_ring r);
      return longint'(r.time_max + 1) * longint'(tick_max + 1) + SCAN_CYCLES;
    endfunction

    // Latest cycle of the tick that passes the deadline of a count started by a completion ready at 0
    function longint deadline_tick(cae_ring r);
      return longint'(r.time_max + 1) * longint'(tick_max + 1) + DEADLINE_ARRIVAL;
    endfunction

    // Commands of q that may be issued and not yet posted: the window
    // depth, and one less than the ring, whose submission-queue head frees
    // a submission slot only when an entry posts.
    function int issue_limit(int q);
      int entries = ring[q].entries;
      return (entries - 1 < WINDOW_DEPTH) ? entries - 1 : WINDOW_DEPTH;
    endfunction

    // OUTCOME OF A COMPLETION SENT NOW
    function outcome_e predict(int q, bit [15:0] id);
      cae_ring r;
      bit [15:0] distance;
      if (q >= QUEUES) return OUT_RANGE;
      if (!enabled[q]) return OUT_DISABLED;
      r = ring[q];
      distance = id - r.next_id;
      if (distance >= 16'h8000) return OUT_BEHIND;
      if (r.pending.exists(int'(id))) return OUT_MAYBE;
      if (distance < WINDOW_DEPTH) return OUT_ACCEPT;
      return OUT_HOLD;
    endfunction

    // A COMPLETION TAKEN AT fl_ OR nw_
    function void accept(item_t item);
      int        q  = int'(item.data[71:64]);
      int        id = int'(item.data[63:48]);
      int        slice = q % SLICES;
      entry_t    e;
      cae_ring   r;
      case (item.outcome)
        OUT_RANGE: begin
          range_count.add(now);
          range_flag.add(now);
        end
        OUT_DISABLED, OUT_BEHIND, OUT_DUPLICATE: begin
          int kind = (item.outcome == OUT_DISABLED) ? 0 : (item.outcome == OUT_BEHIND) ? 1 : 2;
          slice_count[slice][kind].add(now);
          slice_flag[slice][kind].add(now);
        end
        OUT_RACE: begin
          // Either side of the disable: counted as a possible drop, and kept as an optional entry of the
          // incarnation, which a write may still carry.
          slice_count[slice][0].add_maybe();
          slice_flag[slice][0].add_maybe();
          if (q >= QUEUES || ring[q] == null) return;
          r = ring[q];
          e.result = item.data[47:16];
          e.status = item.data[15:0];
          e.has_alt = 0;
          e.alt_result = 0;
          e.alt_status = 0;
          e.outcome = OUT_MAYBE;
          e.accept_cycle = now;
          e.accept_eff = eff;
          e.accept_writes = slice_writes[slice];
          if (!r.pending.exists(id)) r.pending[id] = e;
          if (q == trace_q || trace_q == 999) $display("trace %0d: q%0d took id %0d (%s)", now, q, id, item.outcome.name());
        end
        default: begin
          if (q >= QUEUES || !enabled[q]) begin
            fail($sformatf("bench: completion q%0d id %0d sent to a disabled queue as accepted", q, id));
            return;
          end
          r = ring[q];
          if (item.outcome != OUT_HOLD && int'(16'(id - int'(r.next_id))) >= issue_limit(q))
            fail($sformatf("bench: q%0d id %0d arrived %0d past the next to post, beyond the %0d outstanding allowed",
                           q, id, 16'(id - int'(r.next_id)), issue_limit(q)));
          if (r.pending.exists(id)) begin
            if (item.outcome == OUT_EITHER && !r.pending[id].has_alt) begin
              r.pending[id].has_alt = 1;
              r.pending[id].alt_result = item.data[47:16];
              r.pending[id].alt_status = item.data[15:0];
              slice_count[slice][2].add(now);
              slice_flag[slice][2].add(now);
            end else begin
              fail($sformatf("bench: q%0d id %0d sent twice", q, id));
            end
            return;
          end
          e.result = item.data[47:16];
          e.status = item.data[15:0];
          e.has_alt = 0;
          e.alt_result = 0;
          e.alt_status = 0;
          e.outcome = item.outcome;
          e.accept_cycle = now;
          e.accept_eff = eff;
          e.accept_writes = slice_writes[slice];
          r.pending[id] = e;
          if (q == trace_q || trace_q == 999) $display("trace %0d: q%0d accepted id %0d (%s)", now, q, id, item.outcome.name());
        end
      endcase
    endfunction

    // EXPECTED ENTRY
    function bit [127:0] entry_value(cae_ring r, int slot, bit [15:0] id, bit [31:0] result,
                                     bit [15:0] status, bit phase);
      bit [127:0] v = 0;
      v[31:0] = result;
      v[79:64] = 16'((slot + 1) % r.entries);
      v[95:80] = 16'(r.q);
      v[111:96] = id;
      v[112] = phase;
      v[127:113] = status[15:1];
      return v;
    endfunction

    function string describe(bit [127:0] v);
      return $sformatf("{dw0 %08h dw1 %08h sqhd %0d sqid %0d cid %0d p %0d sts %04h}",
                       v[31:0], v[63:32], v[79:64], v[95:80], v[111:96], v[112], v[127:113]);
    endfunction

    // Compares a write with the next write that ring r can produce, and
    // returns the first difference or an empty string.
    function string match_write(cae_ring r, bit [63:0] addr, bit [511:0] data, bit [3:0] mask);
      int        first = r.tail % 4;
      int        count = $countones(mask);
      bit [3:0]  want  = 4'(((1 << count) - 1) << first);
      bit [63:0] line  = r.base + 64'(16 * (r.tail - first));
      if (mask != want)
        return $sformatf("mask %b, expected %b for tail slot %0d", mask, want, r.tail);
      if (r.tail + count > r.entries)
        return $sformatf("write of %0d entries at slot %0d crosses the ring end (%0d entries)",
                         count, r.tail, r.entries);
      if (addr != line)
        return $sformatf("address %h, expected %h for tail slot %0d", addr, line, r.tail);
      for (int j = 0; j < 4; j++) begin
        bit [127:0] got = data[128*j +: 128];
        if (!mask[j]) begin
          if (got != 0) return $sformatf("slot %0d outside the mask is %h", j, got);
        end else begin
          int         i  = j - first;
          bit [15:0]  id = r.next_id + 16'(i);
          bit         phase;
          bit [127:0] v, alt;
          entry_t     e;
          if (!r.pending.exists(int'(id)))
            return $sformatf("slot %0d holds cid %0d where id %0d is not accepted (got %s)",
                             j, got[111:96], id, describe(got));
          e = r.pending[int'(id)];
          phase = r.phase;
          v = entry_value(r, r.tail + i, id, e.result, e.status, phase);
          alt = entry_value(r, r.tail + i, id, e.alt_result, e.alt_status, phase);
          if (got != v && !(e.has_alt && got == alt))
            return $sformatf("slot %0d: got %s, expected %s", j, describe(got), describe(v));
        end
      end
      return "";
    endfunction

    function void apply_write(cae_ring r, bit [3:0] mask, longint first_cycle);
      int count = $countones(mask);
      if (r.q == trace_q || trace_q == 999)
        $display("trace %0d: q%0d write of %0d from id %0d at slot %0d%s", now, r.q, count, r.next_id,
                 r.tail, r.retired ? " (deleted incarnation)" : "");
      for (int i = 0; i < count; i++) begin
        int     id = int'(16'(r.next_id + 16'(i)));
        entry_t e  = r.pending[id];
        longint ready = (e.accept_eff > r.ready_eff) ? e.accept_eff : r.ready_eff;
        if (e.accept_eff > r.ready_eff) r.ready_writes = e.accept_writes;
        r.ready_eff = ready;
        if (r.coalesce && !r.retired) begin
          longint due = ready + deadline_cycles(r);
          if (due < eff) due = eff;
          r.uncovered_id.push_back(id);
          r.uncovered_due.push_back(due + COVER_SLACK);
          r.deadline_due.push_back(ready + deadline_tick(r));
          r.deadline_writes.push_back(r.ready_writes);
        end
        if (track_latency) begin
          latency_t l;
          l.q = r.q;
          l.id = id;
          l.write_no = posted_writes;
          l.latency = first_cycle - 1 - e.accept_cycle;
          latencies.push_back(l);
        end
        r.pending.delete(id);
      end
      r.next_id += 16'(count);
      r.tail += count;
      if (r.tail == r.entries) begin
        r.tail = 0;
        r.phase = !r.phase;
      end
      r.posted += count;
      r.writes++;
      slice_writes[r.q % SLICES]++;
      r.last_post_eff = eff;
      r.last_post_cycle = now;
      // With two tag banks a slice holds one long write at a time, so its long writes reach post_ at least
      // LONG_WRITE_GAP cycles apart (specification, Rates at 16). Writes that waited in the spine for a ready can
      // leave closer, so the check needs both readies high from 10 cycles before the first.
      if (TWO_BANKS && r.coalesce && count >= 3) begin
        int k = r.q % SLICES;
        if (long_cycle[k] >= 0 && now - long_cycle[k] < LONG_WRITE_GAP && last_stall < long_cycle[k] - 10)
          fail($sformatf("q%0d write of %0d entries %0d cycles after the last long write of slice %0d, at least %0d apart",
                         r.q, count, now - long_cycle[k], k, LONG_WRITE_GAP));
        long_cycle[k] = now;
      end
      r.stuck_reported = 0;
      posted_entries += count;
      posted_writes++;
      posted_bytes += 16 * count;
      if (mask != 4'hf) partial_writes++;
      if (!r.coalesce) irq_expect.push_back(r.vector);
    endfunction

    // A WRITE ACCEPTED ON post_
    function void post(bit [63:0] addr, bit [511:0] data, bit [3:0] mask, longint first_cycle);
      cae_ring candidates[$];
      string   first_problem;
      if (addr[5:0] != 0) fail($sformatf("post_addr %h not 64-byte aligned", addr));
      if (mask == 0) begin
        fail($sformatf("empty marker presented on post_ at %h", addr));
        return;
      end
      for (int q = 0; q < QUEUES; q++)
        if (enabled[q]) if (ring[q].contains(addr)) candidates.push_back(ring[q]);
      for (int i = retired.size() - 1; i >= 0; i--)
        if (retired[i].contains(addr)) candidates.push_back(retired[i]);
      if (candidates.size() == 0) begin
        fail($sformatf("write to %h mask %b outside every enabled ring (cid %0d sqid %0d)", addr, mask,
                       data[128*0+96 +: 16], data[128*0+80 +: 16]));
        return;
      end
      foreach (candidates[i]) begin
        string problem = match_write(candidates[i], addr, data, mask);
        if (problem == "") begin
          apply_write(candidates[i], mask, first_cycle);
          return;
        end
        if (i == 0) first_problem = problem;
      end
      fail($sformatf("q%0d write at %h: %s", candidates[0].q, addr, first_problem));
    endfunction

    // AN INTERRUPT ACCEPTED ON irq_
    function void interrupt(bit [10:0] vec);
      cae_ring r;
      irq_count++;
      if (trace_q == 999) $display("trace %0d: interrupt vector %0d", now, vec);
      if (irq_expect.size() != 0 && irq_expect[0] == vec) begin
        void'(irq_expect.pop_front());
        if (vector_owner.exists(vec)) begin
          vector_owner[vec].irqs++;
          vector_owner[vec].last_irq_cycle = now;
        end
        return;
      end
      if (!vector_owner.exists(vec)) begin
        fail($sformatf("interrupt with vector %0d of no queue", vec));
        return;
      end
      r = vector_owner[vec];
      if (r.q == trace_q || trace_q == 999) $display("trace %0d: q%0d interrupt", now, r.q);
      if (!r.coalesce) begin
        bit owed = 0;
        foreach (irq_expect[i]) if (irq_expect[i] == vec) owed = 1;
        if (owed)
          fail($sformatf("q%0d interrupt (vector %0d) out of order, expected vector %0d first",
                         r.q, vec, irq_expect[0]));
        else
          fail($sformatf("q%0d interrupt (vector %0d) with no write accepted before it", r.q, vec));
        return;
      end
      check_deadline(r, 1'b1);
      r.irqs++;
      r.last_irq_cycle = now;
      slice_writes[r.q % SLICES]++;
      r.uncovered_id.delete();
      r.uncovered_due.delete();
      r.deadline_due.delete();
      r.deadline_writes.delete();
    endfunction

    // DEADLINE BOUND
    // The oldest entry of a coalescing queue that no interrupt has covered yet, posted or still waiting at the
    // head of its run, must be covered within both bounds of its latest deadline tick: the fixed part plus a
    // term for each write of its slice, and the bound in cycles alone.
    function void check_deadline(cae_ring r, bit at_irq = 1'b0);
      int        id;
      longint    ready;
      int        writes;
      longint    tick_at;
      longint    waited;
      int        bound;
      bit        late = 0;
      if (!r.coalesce || r.retired) return;
      if (r.deadline_due.size() != 0) begin
        id = r.uncovered_id[0];
        tick_at = r.deadline_due[0];
        writes = slice_writes[r.q % SLICES] - r.deadline_writes[0];
      end else if (r.pending.exists(int'(r.next_id))) begin
        entry_t e = r.pending[int'(r.next_id)];
        if (e.outcome == OUT_MAYBE) return;
        id = int'(r.next_id);
        ready = (e.accept_eff > r.ready_eff) ? e.accept_eff : r.ready_eff;
        tick_at = ready + deadline_tick(r);
        writes = slice_writes[r.q % SLICES] - ((e.accept_eff > r.ready_eff) ? e.accept_writes : r.ready_writes);
      end else begin
        return;
      end
      waited = eff - tick_at;
      bound = deadline_to_irq + deadline_per_write * writes;
      if (at_irq && waited > longest_tick_to_irq) begin
        longest_tick_to_irq = waited;
        longest_queue = r.q;
        longest_writes = writes;
      end
      if (waited > bound) begin
        fail($sformatf("q%0d entry id %0d: no interrupt %0d cycles after its latest deadline tick, with %0d writes of slice %0d (bound %0d)",
                       r.q, id, waited, writes, r.q % SLICES, bound));
        late = 1;
      end
      if (waited > deadline_limit) begin
        fail($sformatf("q%0d entry id %0d: no interrupt %0d cycles after its latest deadline tick (bound in cycles %0d)",
                       r.q, id, waited, deadline_limit));
        late = 1;
      end
      if (!late) return;
      // one report for each run
      r.deadline_due.delete();
      r.deadline_writes.delete();
      r.ready_eff = eff;
      r.ready_writes = slice_writes[r.q % SLICES];
    endfunction

    // PERIODIC CHECKS
    function void scan();
      if (irq_expect.size() > IRQ_DEPTH)
        fail($sformatf("%0d interrupts owed to accepted writes, more than the %0d held",
                       irq_expect.size(), IRQ_DEPTH));
      for (int q = 0; q < QUEUES; q++) begin
        cae_ring r = ring[q];
        if (r == null || !enabled[q]) continue;
        if (r.uncovered_due.size() != 0 && r.uncovered_due[0] < eff)
          fail($sformatf("q%0d entry id %0d posted but no interrupt by its deadline", q,
                         r.uncovered_id[0]));
        check_deadline(r);
        if (r.uncovered_due.size() != 0 && r.uncovered_due[0] < eff) begin
          r.uncovered_id.delete();
          r.uncovered_due.delete();
          r.deadline_due.delete();
          r.deadline_writes.delete();
        end
        if (!r.stuck_reported && r.pending.exists(int'(r.next_id))) begin
          entry_t e = r.pending[int'(r.next_id)];
          longint ready = (e.accept_eff > r.last_post_eff) ? e.accept_eff : r.last_post_eff;
          longint limit = ready + POST_SLACK + (r.coalesce ? deadline_cycles(r) : 0);
          if ((e.outcome == OUT_ACCEPT || e.outcome == OUT_EITHER) && eff > limit) begin
            fail($sformatf("q%0d id %0d accepted at %0d and contiguous, still not posted", q,
                           r.next_id, e.accept_cycle));
            r.stuck_reported = 1;
          end
        end
      end
    endfunction

    // Entries that must still post or be covered; 0 when the engine may be idle.
    function int owed(bit include_coalescing);
      int n = irq_expect.size();
      for (int q = 0; q < QUEUES; q++) begin
        cae_ring r = ring[q];
        if (r == null || !enabled[q]) continue;
        if (!include_coalescing && r.coalesce) continue;
        foreach (r.pending[id])
          if (r.pending[id].outcome != OUT_MAYBE) n++;
        n += r.uncovered_id.size();
      end
      return n;
    endfunction

    function void final_check();
      if (irq_expect.size() != 0)
        fail($sformatf("%0d interrupts of coalescing-off writes never came (next vector %0d)",
                       irq_expect.size(), irq_expect[0]));
      for (int q = 0; q < QUEUES; q++) begin
        cae_ring r = ring[q];
        int      shown = 0;
        if (r == null || !enabled[q]) continue;
        foreach (r.pending[id])
          if (r.pending[id].outcome != OUT_MAYBE && shown < 4) begin
            fail($sformatf("q%0d id %0d accepted at %0d and never posted (next to post %0d)", q, id,
                           r.pending[id].accept_cycle, r.next_id));
            shown++;
          end
        if (r.uncovered_id.size() != 0)
          fail($sformatf("q%0d entry id %0d posted and never covered by an interrupt", q,
                         r.uncovered_id[0]));
      end
    endfunction

    // REGISTER MAP
    // kind 0 global, 1 slice, 2 queue, -1 unlisted
    function void decode(bit [15:0] addr, output int kind, output int unit, output int index);
      kind = -1;
      unit = 0;
      index = 0;
      if (addr[1:0] != 0) return;
      if (addr < 16'h0010) begin
        kind = 0;
        index = addr[3:2];
      end else if (addr >= 16'h0100 && addr < 16'h0140) begin
        kind = 1;
        unit = (addr - 16'h0100) >> 4;
        index = addr[3:2];
      end else if (addr >= 16'h1000 && addr < 16'h2000) begin
        unit = (addr - 16'h1000) >> 5;
        index = addr[4:2];
        if (index < 6) kind = 2;
      end
    endfunction

    function bit expect_error(bit write, bit [15:0] addr, bit [2:0] size, bit [31:0] wdata);
      int kind, unit, index;
      decode(addr, kind, unit, index);
      if (size != 3'b010 || kind < 0) return 1;
      if (!write) return 0;
      if (kind == 0 && index == 3) return 1;
      if (kind == 2) begin
        if (index <= 2 && enabled[unit]) return 1;
        if (index == 2 && wdata[11:0] == 0) return 1;
        if (index == 5 && wdata[0] && enabled[unit]) return 1;
      end
      return 0;
    endfunction

    function void check_count(string name, drop_track t, bit [31:0] rdata);
      int lo = t.lo(now);
      int hi = t.hi(now);
      if (rdata[31:16] != 0 || int'(rdata[15:0]) < lo || int'(rdata[15:0]) > hi)
        fail($sformatf("%s reads %0d, expected %0d%s", name, rdata,
                       lo, (hi != lo) ? $sformatf(" to %0d", hi) : ""));
    endfunction

    function void check_flags(string name, drop_track t[], bit [31:0] rdata);
      for (int b = 0; b < 32; b++) begin
        bit must = 0, may = 0;
        if (b < t.size()) begin
          must = t[b].lo(now) != 0;
          may = t[b].hi(now) != 0;
        end
        if (rdata[b] && !may) fail($sformatf("%s bit %0d set (reads %h)", name, b, rdata));
        if (!rdata[b] && must) fail($sformatf("%s bit %0d clear (reads %h)", name, b, rdata));
      end
    endfunction

    function void check_value(string name, bit known, bit [31:0] want, bit [31:0] rdata);
      if (known && rdata != want) fail($sformatf("%s reads %h, expected %h", name, rdata, want));
    endfunction

    function string queue_reg_name(int q, int index);
      string names[6] = '{"BASE_LO", "BASE_HI", "SIZE", "VECTOR", "COALESCE", "ENABLE"};
      return $sformatf("q%0d %s", q, names[index]);
    endfunction

    function void check_read(int kind, int unit, int index, bit [31:0] rdata);
      drop_track flags[];
      case (kind)
        0: case (index)
          0: check_value("TICK", 1, 32'(tick), rdata);
          1: begin
            flags = new[1];
            flags[0] = range_flag;
            check_flags("STATUS", flags, rdata);
          end
          2: check_count("DROP_RANGE", range_count, rdata);
          3: begin
            bit [15:0] diff = rdata[15:0] - 16'(ts_value);
            if (rdata[31:16] != 0 || (diff > 2 && diff < 16'hfffe))
              fail($sformatf("TIMESTAMP reads %0d, expected about %0d", rdata, ts_value));
          end
        endcase
        1: begin
          string names[4] = '{"STATUS", "DROP_DISABLED", "DROP_BEHIND", "DROP_DUPLICATE"};
          string name = $sformatf("slice %0d %s", unit, names[index]);
          if (index == 0) begin
            flags = new[3];
            for (int t = 0; t < 3; t++) flags[t] = slice_flag[unit][t];
            check_flags(name, flags, rdata);
          end else begin
            check_count(name, slice_count[unit][index - 1], rdata);
          end
        end
        2: begin
          int    q = unit;
          string name = queue_reg_name(q, index);
          case (index)
            0: check_value(name, base_lo_known[q], {base_lo[q], 12'b0}, rdata);
            1: check_value(name, base_hi_known[q], base_hi[q], rdata);
            2: check_value(name, size_known[q], 32'(size_field[q]), rdata);
            3: check_value(name, vector_known[q], 32'(vector[q]), rdata);
            4: check_value(name, coalesce_known[q], 32'(coalesce_field[q]), rdata);
            5: begin
              if (rdata[0] != enabled[q] || rdata[15:2] != 0)
                fail($sformatf("%s reads %h, expected enable %0d", name, rdata, enabled[q]));
              else if (!ever_enabled[q]) begin
                if (rdata != 0) fail($sformatf("%s reads %h, expected 0 after reset", name, rdata));
              end else if (!enabled[q]) begin
                // A granted write may still be on its way, so the head it
                // stopped at lies anywhere in the run that was contiguous.
                bit [15:0] ahead = rdata[31:16] - stop_head[q];
                if (rdata[1] != ring[q].coalesce)
                  fail($sformatf("%s reads %h while disabled, expected coalescing %0d", name, rdata,
                                 ring[q].coalesce));
                if (int'(ahead) > stop_run[q])
                  fail($sformatf("%s reads %h while disabled, expected head %0d to %0d", name, rdata,
                                 stop_head[q], 16'(stop_head[q] + 16'(stop_run[q]))));
              end else begin
                cae_ring   r = ring[q];
                bit [15:0] ahead = rdata[31:16] - r.next_id;
                if (rdata[1] != r.coalesce)
                  fail($sformatf("%s reads %h, expected coalescing %0d", name, rdata, r.coalesce));
                if (int'(ahead) > r.run_length())
                  fail($sformatf("%s head %0d, expected %0d to %0d", name, rdata[31:16], r.next_id,
                                 16'(r.next_id + 16'(r.run_length()))));
              end
            end
          endcase
        end
      endcase
    endfunction

    function void enable_queue(int q, bit coalesce, bit [15:0] first);
      bit [63:0] base = {base_hi[q], base_lo[q], 12'b0};
      cae_ring   r;
      if (!(base_lo_known[q] && base_hi_known[q] && size_known[q] && vector_known[q] && coalesce_known[q]))
        fail($sformatf("bench: q%0d enabled before its fields were written", q));
      r = new(q, base, int'(size_field[q]) + 1, coalesce, vector[q], int'(coalesce_field[q][15:8]),
              first, eff);
      if (q == trace_q || trace_q == 999)
        $display("trace %0d: q%0d enabled, %0d entries, coalescing %0d, COALESCE %h, first id %0d, TICK %0d",
                 now, q, r.entries, coalesce, coalesce_field[q], first, tick);
      if (ring[q] != null) if (!ring[q].retired) retire(ring[q]);
      r.ready_writes = slice_writes[q % SLICES];
      ring[q] = r;
      enabled[q] = 1;
      ever_enabled[q] = 1;
      if (vector_owner.exists(vector[q])) begin
        cae_ring other = vector_owner[vector[q]];
        if (!other.retired && other.q != q)
          fail($sformatf("bench: vector %0d shared by q%0d and q%0d", vector[q], q, other.q));
      end
      vector_owner[vector[q]] = r;
    endfunction

    // Granted writes still leave after a disable, so the incarnation stays
    // matchable, and what is left in its window becomes optional.
    function void retire(cae_ring r);
      r.retired = 1;
      foreach (r.pending[id]) r.pending[id].outcome = OUT_MAYBE;
      r.uncovered_id.delete();
      r.uncovered_due.delete();
      r.deadline_due.delete();
      r.deadline_writes.delete();
      retired.push_back(r);
    endfunction

    function void apply_write_register(int kind, int unit, int index, bit [31:0] wdata);
      case (kind)
        0: case (index)
          0: begin
            tick = int'(wdata[15:0]);
            if (tick > tick_max) tick_max = tick;
          end
          1: if (wdata[0]) range_flag.clear(now);
          2: range_count.clear(now);
        endcase
        1: begin
          if (index == 0) begin
            for (int t = 0; t < 3; t++) if (wdata[t]) slice_flag[unit][t].clear(now);
          end else begin
            slice_count[unit][index - 1].clear(now);
          end
        end
        2: begin
          int q = unit;
          case (index)
            0: begin
              base_lo[q] = wdata[31:12];
              base_lo_known[q] = 1;
            end
            1: begin
              base_hi[q] = wdata;
              base_hi_known[q] = 1;
            end
            2: begin
              size_field[q] = wdata[11:0];
              size_known[q] = 1;
            end
            3: begin
              vector[q] = wdata[10:0];
              vector_known[q] = 1;
              if (enabled[q]) begin
                ring[q].vector = wdata[10:0];
                vector_owner[wdata[10:0]] = ring[q];
              end
            end
            4: begin
              coalesce_field[q] = wdata[15:0];
              coalesce_known[q] = 1;
              if (enabled[q] && int'(wdata[15:8]) > ring[q].time_max) ring[q].time_max = int'(wdata[15:8]);
            end
            5: begin
              if (wdata[0]) enable_queue(q, wdata[1], wdata[31:16]);
              else if (enabled[q]) begin
                enabled[q] = 0;
                stop_head[q] = ring[q].next_id;
                stop_run[q] = ring[q].run_length();
                retire(ring[q]);
              end
            end
          endcase
        end
      endcase
    endfunction

    // AN AHB TRANSFER THAT HAS ENDED
    function void ahb_response(bit write, bit [15:0] addr, bit [2:0] size, bit [31:0] wdata,
                               bit [31:0] rdata, bit error);
      int kind, unit, index;
      bit want_error = expect_error(write, addr, size, wdata);
      if (error != want_error) begin
        fail($sformatf("AHB %s %h size %0d data %h: %s, expected %s", write ? "write" : "read", addr,
                       size, wdata, error ? "ERROR" : "OKAY", want_error ? "ERROR" : "OKAY"));
        return;
      end
      if (error) return;
      decode(addr, kind, unit, index);
      if (write) apply_write_register(kind, unit, index, wdata);
      else check_read(kind, unit, index, rdata);
    endfunction
  endclass

endpackage
