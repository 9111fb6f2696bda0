Fallow-CAE verification
=======================

We verify the top level with one self-checking testbench, ``cae_tb``
(``tb/cae_tb.sv``, with its tests in ``tb/cae_tests.svh``). It drives
``cae_top`` only through the pins listed in the interface document and judges
every output against a reference model, ``cae_model_pkg``
(``tb/cae_model.sv``). The model is written from the interface document. It
holds the register map, the drop counters and flags, and for each queue the
tail, phase, next identifier and the completions accepted but not yet posted.

How the bench works
-------------------

All port activity happens in one process on the rising edge of ``clk``.
Outputs are read before the edge and inputs are driven after it. Tests run as
sequences that queue work for that process:

- two producers, one per completion port, each with a queue of completions
  and the outcome expected for each one (accepted, held, dropped for range,
  disabled, behind or duplicate),
- an AHB-Lite master that pipelines transfers, including SEQ, BUSY, IDLE
  and unselected cycles, with ``ahb_hready`` tied to ``ahb_hreadyout``,
- ``post_ready`` and ``irq_ready``, each high on a set percentage of cycles.

Host traffic follows the integration rule. Identifiers are issued in order
per queue, at most ``WINDOW_DEPTH`` (32) of a queue are outstanding until
they are posted, and the bench returns any of the oldest few, so completions
arrive out of order but are never held. Tests that need a held lane break
the rule on purpose.

Each run is selected by ``+test=NAME`` and, for the random runs, ``+seed=N``.
The bench uses its own random generator, so a run repeats exactly for a
given seed whatever the simulator does. ``+trace_q=Q`` prints the accepted
completions, writes and interrupts of queue ``Q`` (999 prints all queues).

Checks
------

These checks are always on, from the first cycle after reset onwards:

- every accepted completion is posted exactly once, in identifier order per
  queue, from the identifier written at enable,
- each write lies in its queue's ring at ``BASE + 16 (t - t mod 4)``, starts
  at the tail slot ``t``, has a contiguous mask and crosses neither its line
  nor the ring end, and ``post_addr[5:0]`` is zero,
- each entry carries the result, a zero dword 1, the submission-queue head
  ``(slot + 1) mod N``, the queue number, the identifier, the phase in bit
  112 and status bits 15:1 in bits 127:113, and slots outside the mask are
  zero,
- an empty marker is never presented on ``post_``,
- every write of a coalescing-off queue is followed by one interrupt with
  the queue's vector, in write order, and only after the write was accepted,
- no more than four interrupts are owed to accepted writes,
- every entry of a coalescing queue is covered by an interrupt of its queue
  within the bound in the table below,
- a completion that is contiguous from the head is posted within the
  backlog bound,
- ``post_`` and ``irq_`` hold valid and data stable until the transfer,
- the AHB slave answers every transfer, drives ``ahb_hreadyout`` low only in
  a data phase, and gives ERROR as two cycles, on exactly the accesses that
  the register map refuses,
- every read matches the model. Drop counters and flags are read as a range
  while a drop may still be on its way to the counter, and ``TIMESTAMP``
  within two ticks of the model's prescaler,
- no control output is unknown (``fl_ready``, ``nw_ready``,
  ``ahb_hreadyout``, ``ahb_hresp``, ``post_valid``, ``irq_valid``), nor the
  data that goes with a valid,
- while reset is applied, ``fl_ready``, ``nw_ready``, ``post_valid`` and
  ``irq_valid`` are low and ``ahb_hreadyout`` is high with OKAY, and in the
  first cycle with ``fl_ready`` high both producers and the AHB slave take a
  transfer.

The bench ends a run after 40 errors, or when the cycle limit of its test is
reached (the watchdog), with ``BENCH FAIL``.

The bounds used by the checks are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Bound
     - Value
     - Source
   * - Completion to ``post_valid``, isolated or burst of four
     - 13 cycles
     - interface document, Latency
   * - Coalescing write behind coalescing-off load
     - 41 cycles
     - 13 plus the 16-cycle ageing of the merge, plus 12 for the queue ahead
   * - Deadline force after the first completion
     - 19 to 21 ticks plus 84 cycles
     - ``TIME`` ticks, the scan and the posting pipeline
   * - Entry to its covering interrupt
     - deadline plus 664 cycles
     - ``(TIME + 1) (TICK + 1)`` plus 64 cycles of scan and 600 of posting
   * - Contiguous completion to its write
     - 4000 cycles
     - backlog of 32 entries per queue over all queues
   * - Drop to its counter
     - 64 cycles
     - lane and merge delay, generous

The coverage and backlog bounds count only cycles in which both
``post_ready`` and ``irq_ready`` are high.

Test plan
---------

Every run lasts well under a second in Verilator. The errors run is the
longest (132,000 cycles, about 1.3 s) because it takes every drop counter
past 65535. The status is for the RTL as it stands.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Run
     - Covers
     - Review findings
     - Status
   * - ``test=workload``
     - 32 coalescing queues over all slices, both producers valid every
       cycle, pattern repeating every 32 cycles. Figures over a window of 64
       repetitions, no partial write in it, then drain, deadline flush and an
       idle window of 2.2 us
     -
     - pass (2000 completions and 32000 bytes per kcycle)
   * - ``test=reset``
     - reset in mid-traffic with writes and interrupts held, four resets each
       followed by a completion on both producers and an AHB transfer to a
       rotating slice in the first cycle, register reset values, every queue
       disabled, new incarnations with nothing from before the reset
     -
     - pass
   * - ``test=latency``
     - isolated completions into each stopped slice from each producer, and
       16 bursts of four completions to different queues over two cycles
     -
     - pass (worst 13 cycles)
   * - ``test=reorder``
     - a completion one past the window held on either producer, other
       slices passing it, the other producer's head completion passing it,
       same-queue arrivals 0 to 3 cycles apart against the threshold,
       back-to-back posts of one queue and of two queues of one slice, and
       coalescing-off bursts in any order under backpressure
     - R1, R2, R6
     - pass
   * - ``test=ring``
     - rings of 2, 6, 24 and 4096 entries across the ring end and the
       identifier wrap, phase flips, submission-queue head, a ring across a
       4 GB address boundary
     - R3
     - pass
   * - ``test=lifecycle``
     - register reset values, every field of every queue written with
       unlisted bits set and read back, every ERROR case of the map,
       pipelined and SEQ transfers and cycles without a transfer, enabling an
       enabled queue, base and size writes while enabled, VECTOR and COALESCE
       changes while enabled, delete and re-create with completions in the
       window and with writes waiting at ``post_``
     - R4
     - pass
   * - ``test=errors``
     - range, disabled, behind and duplicate drops, distances 2^15 - 1
       (held, then dropped as disabled when its queue is disabled) and 2^15
       (behind), both producers with one identifier, sticky flags cleared
       bit by bit, counters cleared by any write and saturated at 65535
     - R12
     - pass
   * - ``test=coalesce``
     - threshold, THRESHOLD changed while enabled, deadline from the first
       completion of a count, a forced run of five held back by
       ``post_ready`` until the deadline, an interrupt with no entries
       ordered behind an earlier write, ``post_ready`` low while a deadline
       passes, status bit 0 against the phase bit, random parameters under
       backpressure
     - R9, R15
     - pass
   * - ``test=merge``
     - two slices offering about one coalescing-off write a cycle against
       coalescing writes of the other two, the four-interrupt buffer, random
       backpressure on both outputs
     -
     - pass
   * - ``test=random``, seeds 1 to 3
     - mixed random traffic over about 48 queues of random size and mode,
       random backpressure, drops, register reads under traffic, queues
       deleted and re-created
     -
     - seeds 1 and 2 pass, seed 3 fails the coverage check (Open points)

Checking the bench
------------------

We made sure that the checks fail on a bad design by injecting one fault at
a time into a scratch copy of the RTL and running all twelve runs. Every
fault below was caught, by at least the run named.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Fault
     - Caught by
     - First message
   * - phase bit of the entry inverted
     - every run
     - entry mismatch
   * - submission-queue head 1 instead of 0 at the ring end
     - workload, ring
     - entry mismatch
   * - DROP_BEHIND without saturation
     - errors
     - DROP_BEHIND reads 4, expected 65535
   * - force at THRESHOLD + 2 completions
     - coalesce, reorder
     - threshold reached, no interrupt
   * - no ageing in the merge
     - merge
     - coalescing write waited 47 cycles
   * - distance 2^15 taken as held on ``fl_``
     - errors
     - DROP_BEHIND reads 3, expected 4
   * - ERROR response of one cycle
     - lifecycle
     - ERROR response of one cycle
   * - spine reset taken from the pin, not the synchronizer
     - reset and all others
     - ``fl_ready`` high in reset
   * - five interrupts held instead of four
     - merge, reset
     - 5 interrupts pending
   * - write allowed across the ring end
     - ring, reorder, coalesce
     - write crosses the ring end
   * - coalescing write before its line is full
     - workload, coalesce, merge
     - 2048 partial writes in the steady window
   * - interrupt buffer shifting the wrong vector
     - merge, reset
     - interrupt with no write before it
   * - ``post_valid`` dropped for a cycle after an interrupt leaves
     - coalesce, ring, reset, random
     - write changed or withdrawn before it was accepted

The unknown-value checks do nothing in a two-state simulator. The bench
also runs in a four-state simulator, with the same verdicts and messages,
apart from unknown read data from SRAM words that were never written.

Open points
-----------

Seed 3 of the random run fails the coverage check, as do seeds 6, 10, 11
and 12 of the twelve we tried, and the RTL behaves as the interface document
says. When a coalescing queue's writes back up behind other traffic, every
force that is raised before the previous one has finished extends it to the
new run, and the two give one interrupt. Each new force moves the force end
about a window ahead of the head, so under steady arrivals the interrupt
does not come until the traffic eases. With seed 3, queue 80 (2 entries,
THRESHOLD 3, TIME 3, TICK 5) has no interrupt for 4941 cycles, while 88
completions of it arrive and 50 writes of it are accepted, each having
waited 366 to 2275 cycles. A host cannot then rely on the deadline. One way
out would be to let a force that is extended still give its interrupt when
its first run has posted.

To repeat a failing case, run the bench with its plusargs and
``+trace_q=Q`` for the queue in the first error message.
