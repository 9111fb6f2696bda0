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
per queue, and a queue of ``N`` entries has at most ``min(W, N - 1)``
commands outstanding until they are posted, ``W`` being the window depth
(section Window depth). The bench returns any of the
oldest few, so completions arrive out of order but are never held. A
directed sequence that would issue past the limit waits for a post, as a
driver waits for a free submission slot. Only the R1 and held-lane cases
break the rule, on purpose.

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
- every entry of a coalescing queue is also covered within both deadline
  bounds of the specification (section Deadline bound), counted from the
  latest tick that can pass its deadline: 15,091 cycles (25,843 at a
  window of 64, 22,317 at 16), the bound in cycles alone, and 672 cycles
  plus 21 for each write of its slice (706 plus 26 at 16) since
  the completion that started the count. The latest tick is taken as
  ``(TIME + 1) (TICK + 1) + 80`` cycles after that completion. Interrupts
  of the slice's coalescing queues count as writes. Each interrupt must
  therefore come within the smaller of the two bounds, and each run prints
  its longest wait from the latest tick,
- a completion that is contiguous from the head is posted within the
  backlog bound,
- ``post_`` and ``irq_`` hold valid and data stable until the transfer,
- the AHB slave answers every transfer, drives ``ahb_hreadyout`` low only in
  a data phase, and gives ERROR as two cycles, on exactly the accesses that
  the register map refuses,
- no completion that the bench sends as accepted arrives ``min(W, N - 1)``
  or more identifiers past the next one to post (a bench fault, reported
  with the prefix ``bench:``),
- every read matches the model. Drop counters and flags are read as a range
  while a drop may still be on its way to the counter, and ``TIMESTAMP``
  within two ticks of the model's prescaler,
- ``ENABLE`` reads 0 for a queue that has not been enabled since reset. A
  disabled queue's ``ENABLE`` keeps bit 1, and its head lies between the next
  identifier to post and the end of the run that was contiguous when it was
  disabled, because a granted write may still be on its way,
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
     - 41 cycles (43 at 16)
     - 13 plus the 16-cycle ageing of the merge, plus 12 for the queue ahead.
       At 16 a long write enters the output buffer one cycle later, two
       after a slip (specification, Write spacing at 16)
   * - Deadline force after the first completion
     - ``TIME - 1`` to ``TIME + 1`` ticks plus 84 cycles
     - ``TIME`` ticks, the scan and the posting pipeline
   * - Entry to its covering interrupt
     - deadline plus 664 cycles
     - ``(TIME + 1) (TICK + 1)`` plus 64 cycles of scan and 600 of posting
   * - Deadline tick to the interrupt of its force, in cycles alone
     - 15,091 cycles (25,843 at 64, 22,317 at 16)
     - specification, Deadline bound
   * - Deadline tick to the interrupt of its force, in writes
     - 672 cycles plus 21 for each write of the slice (706 plus 26 at 16)
     - specification, Deadline bound
   * - Deadline tick to the interrupt, directed worst load of the merge run
     - 2,247 cycles (3,655 at 64, 2,333 at 16)
     - specification, Deadline bound
   * - Wait of a loaded timer operation (probe build only)
     - 18 cycles
     - specification, Deadline bound
   * - Contiguous completion to its write
     - 4000 cycles (8000 at 64, 2000 at 16)
     - backlog of a full window per queue over all queues, 125 cycles an entry
   * - Drop to its counter
     - 64 cycles
     - lane and merge delay, generous

The coverage, deadline and backlog bounds count only cycles in which both
``post_ready`` and ``irq_ready`` are high. Each bound can be lowered by a
plusarg to see its check fail: ``+deadline_cycles=N``,
``+deadline_to_irq=N``, ``+deadline_per_write=N``, ``+deadline_load_max=N``
and, in the probe build, ``+timer_wait_max=N``.

Test plan
---------

Every run lasts well under a second in Verilator, far inside the sign-off
bench budget of 40 s a run. The errors run is the longest (132,000 cycles,
about 1.5 s) because it takes every drop counter past 65535. The merge run
takes 13,234 cycles (0.28 s) with its directed load, where it took 8,109
(0.15 s) before. The sign-off's bench check of the top, with its build,
took 57 s in all, where it took 46 s before. The status is for the RTL as
it stands.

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
       disabled, new incarnations with nothing from before the reset. Then
       two reset pulses of one and two edges with every slice's clock
       stopped (see Reset pulse)
     -
     - pass
   * - ``test=latency``
     - isolated completions into each stopped slice from each producer, 16
       bursts of four completions to different queues over two cycles, 16
       bursts of three into one slice, and the AHB wait states of every access
       kind into each slice, with its clock stopped and running. The clock
       must keep running while a lane holds a completion one past the window,
       and must stop again once a threshold force has posted
     -
     - pass (worst 13 cycles, wait states as in the interface document)
   * - ``test=reorder``
     - a completion one past the window held on either producer, other
       slices passing it, the other producer's head completion passing it,
       same-queue arrivals 0 to 3 cycles apart against the threshold,
       back-to-back posts of one queue and of two queues of one slice, and
       coalescing-off bursts in any order under backpressure. At windows
       deeper than 32, the window edge on either producer and 41
       outstanding commands of one queue on ``fl_``
     - R1, R2, R6, D3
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
       window and with writes waiting at ``post_``, every field of a slice 3
       queue written and read back while traffic keeps that slice's loop
       reading its configuration. Then six sweeps of a disable against the
       grant of a write (see Disable against grant)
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
       completion of a count with ``TIME`` of 20 and 100, a forced run of
       five held back by ``post_ready`` until the deadline, an interrupt with
       no entries ordered behind an earlier write, ``post_ready`` low while a
       deadline passes, status bit 0 against the phase bit, random parameters
       under backpressure, then all 128 queues in turn with a threshold force
       of three entries and a deadline force across a line end. Pending
       forces of slots 26 and 25 of slice 0 follow, each taking over after
       the holding force's interrupt and ending with an interrupt of its own,
       and one of slot 14 whose run at the take-over reaches past the next
       line. Then slice 1's operation buffer is filled with arrivals while
       one-entry posts keep its loop busy: a THRESHOLD of 15 must still be
       reached by the 16th arrival, with no deadline force after it, and a
       queue enabled meanwhile must start at slot 0 and keep its tail.
       Last, queues of slice 2 that force on every completion keep its
       operation buffer full for 600 cycles while queue 90 waits for its
       deadline, which must come within the usual bound, and then while
       queue 110 is disabled and enabled again in 16 rounds, each at
       another point of its arrivals. No arrival of a deleted incarnation may
       raise a force on the new one
     - R9, R15
     - pass
   * - ``test=merge``
     - two slices offering about one coalescing-off write a cycle against
       coalescing writes of the other two, the four-interrupt buffer, random
       backpressure on both outputs, and a coalescing-off write that meets
       older coalescing writes of the other three slices at the merge within
       the 16 cycles of ageing and must leave first (slices 3, 1 and 0).
       Last, the directed worst load of the deadline (see below)
     - E2, D8
     - pass (directed load 1,207 cycles from the latest tick, bound 2,247;
       at 64, 2,287 cycles, bound 3,655)
   * - ``test=random``, seeds 1 to 3
     - mixed random traffic over about 48 queues of random size and mode,
       random backpressure, drops, register reads under traffic, queues
       deleted and re-created
     -
     - pass, as do seeds 4 to 13
   * - ``test=window16``
     - directed cases of the two-bank writer, at a window of 16 only (see
       Runs at 16). The merge run ends with them at 16, and this name runs
       them alone
     - S1 to S5, S7, S8
     - pass at 16

Directed worst load
-------------------

The last phase of the merge run builds the load for which the
specification (sections Deadline bound and Deadline bound at 64) gives a
deadline bound of 2,247 cycles at a window of 32 and 3,655 at 64. All
queues are closed first, and ``TICK`` is set to 3. The figures below are
those of a window of 32, with those of 64 in parentheses.

- Queue 50 of slice 2 (``u_slice_se``, the slice that the slice-level
  bench judges) coalesces with ``THRESHOLD`` 255, which is never reached,
  and ``TIME`` 30 (60), on a ring of two windows, so no ring end falls
  inside the run.
- One completion of queue 50 is forced by its deadline first, which leaves
  the tail at slot 1.
- The other 31 queues of slice 2 post coalescing-off writes. Both producers
  fill their backlog for 300 cycles, and ``fl_`` keeps it up from then on,
  so their urgent requests hold back the full-line writes of queue 50.
- Queues 0 to 15 of the other three slices take every completion of
  ``nw_``, to keep the merge busy with coalescing-off writes.
- The 32 (64) completions of queue 50 (a full window, at the outstanding
  limit) go in after the 300 cycles, with ``post_ready`` and ``irq_ready``
  high. The first 32 go on both producers. At 64 the other 32 go on
  ``nw_`` alone while ``fl_`` feeds the other 31 queues again, because
  the slice takes one completion a cycle. With all 64 on both producers
  the backlog of the other queues ran dry, and queue 50's full lines left
  before the deadline.

The phase fails unless all completions are accepted before the earliest
tick that can pass the deadline, queue 50 writes nothing before that tick,
and its forced run is a full window in ``WINDOW_DEPTH / 4 + 1`` writes (3,
seven or fifteen of 4, then 1) followed by one interrupt. The tick is
placed from the pins. The earliest is one cycle and ``TIME - 1`` ticks
after the first completion, the latest ``(TIME + 1) (TICK + 1) + 80``
cycles after it, as the model places it. The probe build also times it from
the spine's timestamp register, and reads the run that the force took at
the raise, which was 32 (64) entries.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Window 32
     - Bound
     - Window 64
     - Bound
   * - Forced run of queue 50
     - 32 entries, 9 writes
     -
     - 64 entries, 17 writes
     -
   * - Writes of slice 2, latest (earliest) tick to the interrupt
     - 273 (295)
     -
     - 517 (539)
     -
   * - Latest tick to the interrupt (``FIGURE deadline_load_cycles``)
     - 1,207 cycles
     - 2,247
     - 2,287 cycles
     - 3,655
   * - Earliest tick to the interrupt
     - 1,294 cycles
     -
     - 2,374 cycles
     -
   * - Tick of the timestamp register to the interrupt (probe build)
     - 1,286 cycles
     -
     - 2,363 cycles
     -
   * - Latest tick to the interrupt, against the bound in writes
     - 1,207 cycles
     - 6,405 (672 + 21 x 273)
     - 2,287 cycles
     - 11,529 (672 + 21 x 517)
   * - Latest tick to the interrupt, against the bound in cycles alone
     - 1,207 cycles
     - 15,091
     - 2,287 cycles
     - 25,843

The load reaches 54% of its bound at 32 and 63% at 64. Most of the margin
is the scan round, which the bound takes as 608 cycles for 32 queues with a
count, where only queue 50 has one here. At both depths slice 2 wrote once
every 4.4 cycles from the latest tick, against the 5 cycles that the bound
allows each write of the other queues.

Reset pulse
-----------

The reset run ends with two trials of a short reset (interface document,
Reset: ``rst_n`` is asynchronous and has no minimum low time). Each trial
drives and checks:

- before the pulse: ``TICK`` written to 7, coalescing-off queues 20 to 23
  (one in each slice) enabled, three entries posted on each, and one
  completion of queues 24 to 27 dropped as disabled in each slice. Each
  ``DROP_DISABLED`` is read 64 cycles later and must not read 0 (a bench
  fault). Then 40 cycles without a transfer, in which every slice's clock
  stops: a slice's clock enable falls three cycles after the last transfer
  to it once the slice is idle,
- the pulse: ``rst_n`` falls 0.3 of a period after a rising edge of ``clk``
  and rises 0.3 of a period after the next edge (low across one rising
  edge), and in the second trial after the edge after that (two edges),
- after the pulse: ``TICK`` reads 99, ``STATUS`` and ``DROP_RANGE`` read 0,
  each slice's ``STATUS`` and three counters read 0, and ``ENABLE`` of
  queues 20 to 23 reads 0. The queues are then set up again as a driver
  does (``BASE_LO``, ``BASE_HI``, ``SIZE``, ``VECTOR``, ``COALESCE`` and
  ``ENABLE`` with a new first identifier), where an ERROR to any of them
  fails, and six completions to each over both producers must post with
  their interrupts within 300 cycles.

The block acts on the reset from the fifth rising edge after ``rst_n``
falls. It is idle from before the fall until then, so nothing reaches the
pins in that time. The model therefore takes the reset at the fall, and the
bench judges again from the cycle after the fifth edge that follows the
rise, as after a long reset. The pins do not show whether a slice's clock
runs. That the clocks were stopped at the pulse shows only in the failure on
the RTL of ``cc0881c`` (below), which needs a stopped clock.

Disable against grant
---------------------

The lifecycle run ends with six sweeps in slice 1, which is otherwise idle
(interface document, Queue registers: a disable drops completions still in
the window, writes already granted still leave, and the disabled queue's
``ENABLE`` reads the head past every entry that posted). In each trial a
queue is enabled with first identifier ``F``, the completion that makes its
write is accepted at edge ``t``, and the address phase of an AHB write of
``ENABLE`` = ``0x0000_0000`` is taken at edge ``t + d``, one trial for each
``d`` from -3 to 8. The bench fails a trial as a bench fault where either
edge is off. ``F`` runs from 65529 to 4 over a sweep, so that the
identifiers and the head cross the wrap.

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Sweep
     - Write
     - Posted at ``d`` (every depth)
   * - Queue 13, coalescing off, ``F`` at ``t`` on ``fl_``, and on ``nw_``
     - one entry, with its interrupt
     - -1 to 8
   * - Queue 17, coalescing with ``THRESHOLD`` 0, ``F`` at ``t`` on
       ``fl_``, and on ``nw_``
     - the force's write of one entry, with its interrupt
     - 4 to 8
   * - Queue 21, coalescing with ``THRESHOLD`` 255, ``F`` to ``F + 2``
       first and ``F + 3`` at ``t`` on ``fl_``, and on ``nw_``
     - the line of four entries, with no interrupt. At a window of 16 a
       long write, read over two cycles, whose grant reaches the window at
       its last read, so a disable at that read is among the trials
     - 0 to 8

After each trial the bench reads the queue's ``ENABLE`` and checks that
every identifier that posted lies behind the head (``head - id`` mod 2^16
from 1 to 2^15 - 1) and that none that did not post does, ``F + 1``
(``F + 4`` for the line) included, that a line posts all four entries or
none, that each write of the first two sweeps has one interrupt, after the
write, and that the line has none. The completion at ``t`` goes in as a
race with the disable: the model keeps it as an optional entry and as a
possible ``DROP_DISABLED``, and its own checks (each coalescing-off write
followed by its interrupt in order, no interrupt without a write, the
disabled head's range) stay on. A sweep with no trial that posts, or none
that does not, fails as not crossing the grant. The run prints the entries
posted at each ``d``.

Seen on the pre-mend RTL
~~~~~~~~~~~~~~~~~~~~~~~~

With the bench of ``1100aeb``, both tests fail on the RTL of commit
``cc0881c``, before the mends of the spine (``e5d6159``) and of the window
flops (``1d4bf9b``), and pass on the RTL of ``1d4bf9b``, which is unchanged
since. The table gives the first message of each failing
sweep or trial. The reset and lifecycle runs fail on the old RTL at 32, 16
and 64 in the sign-off's bench check (in Verilator) and in the simulator,
with the same messages but for one space. The other ten runs pass on it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Test
     - Depth
     - First message on ``cc0881c``
   * - Reset pulse of one edge (reset run)
     - 32, 16, 64
     - ``slice 0 STATUS bit 0 set (reads 00000001)``, then every slice's
       ``DROP_DISABLED`` reads 2, queues 20 to 23 read enabled, and
       ``reset pulse across 1 rising edge: q20 ENABLE write of the new
       set-up answered ERROR``
   * - Reset pulse of two edges, alone (scratch copy of the bench without
       the first trial), in both simulators
     - 32, 16, 64
     - the same, then ``reset pulse across 2 rising edges: q20 ENABLE
       write of the new set-up answered ERROR``
   * - Disable against a coalescing-off write, ``fl_`` and ``nw_``
     - 32, 16, 64
     - ``address phase at t+1: ENABLE reads head 65533 with id 65533
       posted``
   * - Disable against a forced write, ``fl_`` and ``nw_``
     - 32, 16, 64
     - ``address phase at t+5: ENABLE reads head 1 with id 1 posted``
   * - Disable against a line, ``fl_`` and ``nw_``
     - 32, 64
     - ``address phase at t+1: ENABLE reads head 65533 with id 65533
       posted``
   * - The same
     - 16
     - ``address phase at t+2: ENABLE reads head 65534 with id 65534
       posted``, the disable meeting the long write's last read

The checks that the old RTL does not reach were seen to fail on other bad
inputs, in the simulator at 32:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Bad input
     - First message
   * - A disable advances the head by one where no write is granted
       (scratch copy of the RTL)
     - ``address phase at t-3: ENABLE reads head 65530 past id 65529,
       which did not post``
   * - ``THRESHOLD`` 1 in the forced sweep, so no force
     - ``the sweep does not cross the grant (0 trials posted, 12 did not)``
   * - ``THRESHOLD`` 3 in the line sweep, so the line is forced
     - ``address phase at t+4: 1 interrupts with no force``
   * - The line sweep held to one interrupt for each write
     - ``address phase at t+0: 1 writes and 0 interrupts``
   * - The completion sent a cycle late
     - ``completion not accepted at edge 16016``
   * - The ENABLE write pushed a cycle early
     - ``address phase not taken at edge 16013``
   * - No drops before the pulse
     - ``reset pulse across 2 rising edges: slice 0 DROP_DISABLED counted
       nothing before it``

We did not see the check of an interrupt after its write, nor the check of
a line posted in part, fail. The sweeps do not judge whether the completion
at ``t`` itself was taken or dropped as disabled, only what follows from it
at the head, at ``post_`` and at ``irq_``.

On the RTL of ``1d4bf9b`` every run passes at 32, 16 and 64 and at the
1.1 GHz grade in the sign-off's bench check (15 of 15 items in each of
``cae_top``, ``cae_top_window16``, ``cae_top_window64`` and
``cae_top_1100mhz``), and in the simulator, as do random seeds 4 to 13 in
both. The reset run now takes 7,411 cycles at 32 (7,396 at 16, 7,369 at
64), where it took 5,576, and the lifecycle run 27,733 (27,742 and 27,740),
where it took 15,933. In Verilator, on the binary of the sign-off's bench
check of ``cae_top``, three runs of each took 0.05 to 0.09 s for the reset
run (0.05 to 0.08 s before) and 0.10 to 0.19 s for the lifecycle run (0.06
to 0.09 s before). The twelve runs took 2.6 s together in that check (2.7 s
at 16, 3.8 s at 64, 3.3 s at 1.1 GHz), and the check with its build 47 s
(63 s at 16, 50 s at 64).

Window depth
------------

The bench is built for one window depth, ``WINDOW_DEPTH`` of
``cae_model_pkg``. It takes the define ``CAE_WINDOW_DEPTH``, and 32 where
the define is missing, as ``cae_slice`` does. ``WINDOW_DEPTH=64`` on the
make command line and the derivative's sign-off configurations define it as
64 for the RTL and the bench alike, and ``WINDOW_DEPTH=16`` as 16. Every figure of the model and the tests
that depends on the depth ``W`` follows from it:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Figure
     - 32
     - 64
     - 16
     - Rule
   * - Distance past the head that holds a lane
     - 32
     - 64
     - 16
     - ``W``
   * - Commands of a queue outstanding
     - ``min(32, N - 1)``
     - ``min(64, N - 1)``
     - ``min(16, N - 1)``
     - integration rule
   * - Tag banks
     - 4
     - 8
     - 2
     - ``W / 8``, also for the bank-0 identifiers of the full operation
       buffer case
   * - Rings of the full-window cases
     - 64
     - 128
     - 32
     - two windows (latency queues, queue 5 of the reorder run, queue 50 of
       the directed load)
   * - Backlog bound
     - 4,000
     - 8,000
     - 2,000
     - 125 cycles for each entry of the window
   * - Writes of the directed forced run
     - 9
     - 17
     - 5
     - ``W / 4 + 1``
   * - ``TIME`` of the directed load
     - 30
     - 60
     - 15
     - scaled with the window, so that it is full before the earliest tick
   * - Deadline bound in cycles alone
     - 15,091
     - 25,843
     - 22,317
     - specification, Deadline bound at 64 and at 16
   * - Deadline bound of the directed load
     - 2,247
     - 3,655
     - 2,333
     - specification, Deadline bound at 64 and at 16
   * - Bound in writes
     - 672 + 21 W
     - 672 + 21 W
     - 706 + 26 W
     - no term depends on the depth, but the two-bank writer changes two
   * - Wait of a loaded timer operation (probe build)
     - 18
     - 18
     - 18
     - age rule and writer credit, not the run length

The model builds both bounds in cycles from the terms of the specification,
with the writes of a run taken from the depth, rather than holding the
totals. With two tag banks the terms of a write change as well (section
Model at 16).

Depth check
~~~~~~~~~~~

The top instantiates its slices without overrides, so a simulation without
the define builds 32-deep slices whatever depth the bench has (design
review, D3). The bench may not look inside ``dut``, so the check is
structural. The tag SRAM model ``sim/fakeram_256x64.v``, which the sign-off
command uses for every tag SRAM in RTL and gate-level runs, adds each of its
instances to ``cae_bench_pkg::tag_srams`` in an initial block. One delta
after time zero, before the first clock edge and before reset acts, the
bench compares the count with ``4 x W / 8`` (16 at 32, 32 at 64). On a
mismatch it counts an error, prints ``BENCH FAIL`` and stops with
``$fatal``. A netlist from which synthesis has removed tag macros fails the
check too. That happened at 64 while the writer still read only four banks,
and the synthesized slice kept four tag SRAMs.

The package stands at the head of ``tb/cae_model.sv``, which the sign-off
command compiles ahead of the models. Every other simulation that reads
``sim/*.v`` compiles that file as well (``make bench-probes``,
``make idle-power``, ``make xcheck`` and ``make scan-check``). Without it a
run stops at elaboration with ``no class or package is named
cae_bench_pkg``. With it the reset check passes at 32 and 64, and the
reset check at 32, the scan shift of release 1.1's four netlists and the
idle-power simulation of release 1.1 print the same lines as before.

We saw the check fail on two mismatched builds and pass on the matching
ones. Each build is the spine's RTL, a slice netlist from synthesis and the
bench, run with ``+test=workload``:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Build
     - Result
   * - Bench at 64, slice synthesized at 32 (release 1.1)
     - ``ERROR at 0: the design has 16 tag SRAMs, a window of 64 needs 32,
       so its slices are not 64 deep``, then ``BENCH FAIL`` and the
       ``$fatal``, in the simulator and in Verilator
   * - Bench at 32, slice synthesized at 64
     - ``ERROR at 0: the design has 32 tag SRAMs, a window of 32 needs 16,
       so its slices are not 32 deep``
   * - Bench at 32 with the 32-deep slice, at 64 with the 64-deep one
     - pass
   * - Bench at 16, slice synthesized at 32 (release 1.0)
     - ``ERROR at 0: the design has 16 tag SRAMs, a window of 16 needs 8,
       so its slices are not 16 deep``, then ``BENCH FAIL`` and ``FATAL:
       tb/cae_tb.sv:151: window depth of the design differs from the
       bench's``
   * - Bench at 32, slice synthesized at 16 (RTL ``c05d446``)
     - ``ERROR at 0: the design has 8 tag SRAMs, a window of 32 needs 16,
       so its slices are not 32 deep``, then ``BENCH FAIL`` and the
       ``$fatal``
   * - Bench at 16 with the 16-deep slice
     - pass, the twelve runs and ``test=window16`` (bench of ``4cd035f``)

The builds at 16 ran in the simulator only.

Runs at 64
~~~~~~~~~~

The twelve runs keep their names, seeds and plusargs. At 32 they print
exactly the lines they printed before the depth became a parameter. We
compared every line of every run, before and after, in the sign-off's bench
check of ``cae_top``, ``cae_slice`` and both configurations of the 1.1 GHz
grade, and in the probe build. The cases that only a deeper window can
hold run where ``W`` is above 32, at the end of the reorder run:

- the window edge, once with each producer held: identifier ``W - 1`` past
  a missing head goes in, and a completion of queue 13 of the same slice
  behind it on the same producer posts. Identifier ``W`` past the head
  then holds that lane, so the next completion of queue 13 stays until the
  other producer's head completion has moved the head,
- design review D3: queue 0 from head 0 takes identifier 40 on ``fl_`` and
  then 0 to 39 behind it on the same producer, 41 outstanding, and all 41
  must post.

R1 and the latency run's held lane already place a completion ``W`` past
the head and fill the window behind it. The directed load builds its
64-entry forced run as described above, and every run asserts the deadline
bounds of 64.

On the RTL of commit ``c14c7f9`` every run passes at 64. The sign-off's
bench check of ``cae_top_window64`` passed 15 of 15 items in 34 s, and the
slice's configuration ``cae_slice_window64`` passes too. The probe build
(``make bench-probes WINDOW_DEPTH=64``) gives the timer waits:

.. list-table::
   :header-rows: 1
   :widths: 16 34 18 32

   * - Run
     - FIGURE lines
     - Longest timer wait, slices 0 to 3
     - Longest wait from the latest tick to an interrupt
   * - ``test=workload``
     - ``cpl_in_per_kcycle 2000``, ``post_bytes_per_kcycle 32000``,
       ``full_start_ns 2183``, ``full_end_ns 4231``, ``idle_start_ns
       6020``, ``idle_end_ns 8220``, ``cycles 8220``
     - 6, 5, 6, 6
     - -21,555
   * - ``test=reset``
     - ``cycles 5534``
     - 4, 6, 4, 12
     - -923
   * - ``test=latency``
     - ``latency_max_cycles 13``, ``cycles 6913``
     - 4, 4, 4, 4
     - -25,663
   * - ``test=reorder``
     - ``cycles 2755``
     - 4, 4, 4, 4
     - -218
   * - ``test=ring``
     - ``cycles 8098``
     - 18, 4, 7, 5
     - -423
   * - ``test=lifecycle``
     - ``cycles 15940``
     - 4, 4, 4, 4
     - -561
   * - ``test=errors``
     - ``cycles 132712``
     - 4, 4, 4, 4
     - -185
   * - ``test=coalesce``
     - ``cycles 24918``
     - 7, 13, 16, 7
     - -437
   * - ``test=merge``
     - ``merge_wait_max_cycles 27``, ``deadline_load_cycles 2287``,
       ``cycles 14582``
     - 4, 4, 16, 6
     - -3,569
   * - ``test=random``, seed 1
     - ``cycles 19505``
     - 4, 6, 8, 8
     - 2
   * - ``test=random``, seed 2
     - ``cycles 20109``
     - 6, 16, 16, 10
     - 276
   * - ``test=random``, seed 3
     - ``cycles 20155``
     - 11, 10, 4, 16
     - 568

The throughput is that of release 1.0, 2,000 completions and 32,000 bytes
per kcycle. The timer wait reaches its bound of 18 cycles once, in slice 0
of the ring run, where the depth of 32 reached 17, and never passes it.
Random seeds 4 to 13 also pass at 64 in the probe build, with timer waits of
at most 17 cycles and at most 405 cycles from the latest tick to an
interrupt (seed 12).

Each new check failed at 64 on one fault in a scratch copy of the RTL, and
each lowered bound failed one run of the probe build:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Fault or bound
     - Run
     - First message
   * - ``fl_`` lane holds identifier ``W - 1`` past the head
     - reorder
     - ``window edge, fl held, last slot of the window: q13 posted 23
       entries, expected 24``
   * - window check limited to 32 where the identifier and the head share
       their upper bits
     - reorder
     - ``D3, 41 outstanding on one producer: engine not drained after 600
       cycles (6 owed)``
   * - force takes at most 32 entries of a full window
     - merge
     - ``directed worst load: forced run of q50 took 9 writes and 35
       entries, expected 17 and 64``
   * - ``+timer_wait_max=17``
     - ring
     - ``PROBE ERROR at 2893: slice 0 (sw) timer operation waited 18 cycles,
       more than 17``
   * - ``+deadline_load_max=2286``
     - merge
     - ``directed worst load: q50 interrupt 2287 cycles after its latest
       deadline tick (bound 2286)``
   * - ``+deadline_cycles=567``
     - random seed 3
     - ``q95 entry id 29230: no interrupt 568 cycles after its latest
       deadline tick (bound in cycles 567)``

Runs at 16
~~~~~~~~~~

At a window of 16 the slice has two tag banks, and the writer reads a write
of three or four entries of a coalescing queue over two cycles
(specification, Window-16 derivative). The twelve runs keep their names,
seeds and plusargs. At 16 the merge run ends with the directed cases of the
two-bank writer, since the sign-off bench allows no more than twelve runs
(its design check failed with ``test=window16`` as a thirteenth:
``bench/runs: 13 runs (at most 12)``). ``+test=window16`` runs them
alone. At 32 and 64 every run prints the same lines as before (see
Comparison at 32 and 64 below).

Model at 16
^^^^^^^^^^^

The model takes the terms of the deadline bound from the specification's
Deadline bound at 16 and builds the totals from them, as at 32:

.. list-table::
   :header-rows: 1
   :widths: 46 18 12 24

   * - Term
     - 32 and 64
     - 16
     - Reason at 16
   * - Slice output cycles of a write of a coalescing queue
     - 21
     - 26
     - a long write enters the output buffer 5 cycles after its pick, 6
       after a slip, and holds its credit in the cycle it leaves
   * - The same, coalescing-off write
     - 5
     - 9
     - as above
   * - Masked coalescing-off writes that a long write lets pass
     - 0
     - 3
     - kept credit
   * - Writes in flight at the raise and at the take-over
     - 42
     - 79
     - two writes at 26 and three masked writes at 9
   * - One go of the take-over
     - 28
     - 50
     - a cycle without a raise within 49 cycles
   * - One turn of the round robin
     - 672
     - 1,652
     - 31 long writes at 26, 94 writes at 9
   * - One ring end
     - 24
     - 56
     - reload, one long write and its three masked writes
   * - Fixed part of the bound in writes, and each write
     - 672, 21
     - 706, 26
     -
   * - Bound in cycles alone
     - 15,091 (25,843 at 64)
     - 22,317
     -
   * - Directed load (run of 16 from tail slot 1, five writes, four long)
     - 2,247 (3,655 at 64)
     - 2,333
     -

The totals come out at the specification's figures at all three depths.
The timer wait stays 18 cycles.

The model matches each write against the next write of its own ring and
never against the writes of other queues, so writes of different queues may
pass each other in the slice at any depth. Interrupts of coalescing-off
writes are still expected in the order of their writes at ``post_``, because
the spine pushes an interrupt when its write leaves the merge. Each
interrupt of a coalescing queue must still come after the writes whose
entries it covers, or those entries fail the coverage check. The empty
marker of the coalesce run is granted after the write of queue 7 has
entered the output buffer, which no write passes, so its check of order
stays as it is. A coalescing-off write may carry fewer entries than the run
(an entry that is neither in the banks' pair nor in the bypass). The model
accepts any write that starts at the tail and stays in its line, and the
latency checks still bound the completion that closes the run. A long write
may post up to two cycles later than a short one, so the merge run's bound
for a coalescing write behind coalescing-off load becomes 43 cycles, and the
lines of phase S2 are bounded at 15.

One check is new at 16. A slice holds one long write at a time, so it posts
at most one full line every five cycles (specification, Rates at 16). The
model fails a write of three or four entries of a coalescing queue that
reaches ``post_`` less than five cycles after the slice's last such write,
where both readies were high from ten cycles before that write on. Writes
that waited in the spine for a ready can leave closer together, and the
check skips them. Every run at 16 and random seeds 4 to 13 meet it.

Runs held to 16 outstanding
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The bench's host issues identifiers under one rule, ``min(W, N - 1)``
outstanding, so at 16 a producer whose queue has 16 outstanding waits for a
post, and the run keeps its queues, producers, rates and checks. We counted
the runs whose traffic went past 16 outstanding at 32, with a count added
to the host's issue function in a scratch copy of the bench:

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Run
     - Queues past 16 outstanding at 32
     - Most outstanding at 32
   * - reset
     - all eight (0 to 4, 9, 14, 19)
     - 23
   * - reorder
     - R6 bursts, queues 21 to 27
     - 31
   * - ring
     - queues 2, 3, 4 and 6
     - 32 (queue 4)
   * - lifecycle
     - fields written under traffic, queues 15 to 31
     - 32
   * - coalesce
     - random parameters, queues 16, 17 and 21 to 23
     - 32
   * - merge
     - backpressure phase, all ten queues
     - 32
   * - random, seeds 1 to 3
     - 17 to 20 queues each
     - 32

The workload, latency and errors runs stay at 16 or fewer. With the limit
set to 16 in a scratch copy at 32, every directed sequence kept to it except
the cases that take a full window of 32 on purpose (R1 and the directed
load), which take ``W`` from the depth. These changes apply at 16 only:

- ring: ``nw_`` feeds queue 4 for up to 10,000 cycles instead of 7,000. At
  16 outstanding queue 4 takes about 0.57 completions a cycle, and after
  7,000 cycles it had posted 3,964 of the 4,160 entries that the run waits
  for (``q4 posted 3964, did not wrap``),
- merge, directed load: while the neighbours' backlog builds, ``post_ready``
  is high on 30% of the cycles. Without it the neighbours drained their
  backlog about as fast as ``fl_`` filled it, and queue 50's lines left in
  the gaps (``directed worst load: q50 wrote before its deadline, so the
  force did not take the whole window``),
- merge: the bound of a coalescing write behind coalescing-off load is 43
  cycles (above),
- reorder: the window edge runs at 16 as at 64, with identifiers 15 and 16
  past the head. D3 stays at 64, since it needs 41 outstanding.

Directed cases
^^^^^^^^^^^^^^

The directed cases run one phase for each finding of the design review
(section Review of the window-16 plan) that the pins can reach, all in slice
2 (``u_slice_se``). The stimulus of each is in ``tests/cases/w16_s*.txt``.
We placed each phase with a scratch probe that printed the writer's picks,
reads, slips and tag writes, and the table gives what it showed.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Phase
     - Case
     - Result on ``c05d446``, merge run
   * - S1
     - Identifiers 0 to 2 (or 3) of coalescing-off queue 10 behind two
       writes that hold the credit, ten rounds, from the second round with
       one to three writes of other slices at the merge
     - First round: one write of three entries, the third from the bypass,
       posting 11 cycles after identifier 0 and 9 after identifier 2, as at
       32 (specification, Latency at 16). The closing fourth completion went
       in the first write in 7 of 9 rounds. Worst latency 12
   * - S2
     - Line of queue 14 and a coalescing-off completion one cycle later
       (granted in the long write's grant cycle) or two (lane head at the
       second read), in either bank
     - The second read slips once in all four rounds, and the coalescing-off
       write leaves first, at 9 cycles (10 in the lane-head case). The
       line posts 11 cycles after its last completion (9 at 32)
   * - S3
     - Lines of queues 22 and 26 on consecutive cycles, coalescing-off
       queue 30 one to three cycles after the first
     - The second long write is picked only after the first has left.
       Queue 30 posts at 9, 10 and 9 cycles (the review's case at 10, where
       32 gives 11). The second line posts 15 cycles after its last
       completion (9 to 12 at 32)
   * - S4
     - Forced run of 16 from tail slot 0 of queue 54 under the directed
       load, both producers sending coalescing-off completions of slice 2
       after the run
     - Four long writes of 4, each slipping once. Interrupt 214 cycles
       after the latest tick (bound 2,028), 105 writes of slice 2
   * - S5
     - The same with queue 58 on a ring of 21 entries from tail slot 19
     - Six writes of 1, 1, 4, 4, 4 and 2 entries, the long ones slipping
       once. Interrupt 768 cycles after the latest tick (bound 2,667), 173
       writes of slice 2
   * - S7
     - Line of queue 34 from head 65532, and a completion 16 to 19 past
       the head checked in the long write's grant or read cycles, twelve
       rounds
     - In every round the far completion is written in the cycle after the
       long write's last read, and all 20 entries post with their own tags
   * - S8
     - Line of queue 38 with ENABLE written to 0 from three cycles before
       its last completion to one after, five rounds
     - At -3 nothing of the line posts. At -2 the disable falls in the grant
       cycle and at -1 between the two reads, and the line posts all four
       entries with their tags, as at 0 and 1. The queue works again after
       its new enable

The pipeline model at 16 left five counterexamples as case files
(``w16_no_bypass_run_behind_grant``, ``w16_bypass_limit``,
``w16_long_write_queue_masked``, ``w16_slip_lane_merge`` and
``w16_far_edge_during_long_write``). Each runs as a phase after S8, with
the lane cycles of the slice taken as the producers' cycles at the pins and
queues 2 and 6 (locals 0 and 1 of slice 2) in place of queues 0 and 4:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Result on ``c05d446``
   * - Run behind a grant
     - Identifier 0 posts alone, and 1 to 3 in one write, 3 from the bypass
       (writes of 1 and 3 entries, as the case expects)
   * - Bypass limit
     - Five single writes of queue 6 hold the spine and the slice under
       ``post_ready`` low while identifiers 0, 1 and 3 of queue 2 arrive.
       The write picked with four entries posts 0 and 1, and 2 and 3 follow
       in a second write, as the specification gives the limit
   * - Long write's queue out of the pick
     - The forced line posts once, in one write, with one interrupt
   * - Slip in the lane merge
     - The second read slips on both lane heads wanting bank 0, every entry
       posts once in order, the line of queue 6 in one write. Identifier 4
       of queue 2 posts 18 cycles after it was accepted. The case lies
       outside the latency cases of the interface document, so only the
       figure is printed
   * - Far edge during a forced line
     - Identifier 18 is written after the line's last read, and all 20
       entries post with their own tags

A last phase forces every queue of every slice with a run of five from tail
slot 0, in three rounds, while blocker writes and ``post_ready`` low hold the
writer until every force is raised. Each run must post in two writes (4 and
1) with one interrupt, so the force's remaining length has to count down by
the long write. It came from the mutant check (see Mutants and coverage at
16).

The bounds of S4 and S5 follow the directed load's form from the
specification's terms: ``692 + n x (26 + 31 x 9) + l x 27 + r x 56 + 8``
for ``n`` writes, ``l`` of them long, and ``r`` ring ends. S4 has no ring
end, since the run ends on a line end. Both runs also meet the model's two
bounds.

The probe build adds a check of the single slip. At 16 a long write may
wait for its second read at most two cycles, the slip and the read, and the
probe prints the longest wait of each slice. The check prints nothing at 32
and 64.

Faults
^^^^^^

Each check was seen to fail on one fault, in a scratch copy of the RTL or
with a lowered bound:

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Fault
     - Run
     - First message
   * - Writer of commit ``d0998ce``, before the bypass
     - window16
     - ``S1 round 0, 3 behind the grant, 0 at the merge: identifier 2 posted
       11 cycles after it was accepted, not in the write of identifier 0,
       expected 9 in it``
   * - Coalescing queues not masked while a long write is held (no kept
       credit)
     - window16
     - ``S3 coalescing-off completion 2 after the first line, bank 0: q30
       posted 13 cycles after it was accepted, expected 10``, after a write
       of queue 26 with the wrong entries
   * - No limit on slips
     - window16, probe build
     - ``PROBE ERROR at 12790: slice 2 (se) second read pending 3 cycles,
       more than 2``. The bench alone passes: the interrupt of S4 comes 732
       cycles after the latest tick instead of 184, within its bound
   * - Grant output at a long write's first read
     - window16
     - ``post_ data unknown while post_valid`` in S2
   * - ``+deadline_load_max=674``
     - merge
     - ``directed worst load: q50 interrupt 675 cycles after its latest
       deadline tick (bound 674)``

We did not see the S8 check (no line posted in part) fail, since no scratch
fault drops the second read of a disabled queue without breaking the rest.
The writer of commit ``dd0a7d4``, whose masked picks still moved the urgent
pointer, passes every phase. We tried a phase after the specification's
example (queue 5 forced, queues 3 and 7 coalescing-off, queue 10 forced
again and again), but at the pins the pattern of two masked picks for each
long write did not hold for long on either writer, and queue 5's interrupt
came within 90 cycles on both, so the phase is not in the run.

Results at 16
^^^^^^^^^^^^^

All twelve runs pass at 16 in the simulator on the RTL of commit
``c05d446`` with the bench of ``eecc282``, and the sign-off's bench check of
both window-16 configurations passes 15 of 15. With the bench of ``4cd035f``
they also passed with the same RTL synthesized at 16 in place of the slice.
The probe build (``make bench-probes WINDOW_DEPTH=16``, three threads)
passes:

.. list-table::
   :header-rows: 1
   :widths: 16 32 16 16 20

   * - Run
     - FIGURE lines
     - Longest timer wait, slices 0 to 3
     - Longest second-read wait
     - Longest wait from the latest tick to an interrupt
   * - ``test=workload``
     - ``cpl_in_per_kcycle 2000``, ``post_bytes_per_kcycle 32000``,
       ``cycles 8233``
     - 4, 4, 4, 4
     - 1, 1, 1, 1
     - -21,544
   * - ``test=reset``
     - ``cycles 5561``
     - 4, 5, 4, 6
     - 0, 1, 0, 1
     - -893
   * - ``test=latency``
     - ``latency_max_cycles 13``, ``cycles 6773``
     - 4, 4, 4, 4
     - 0, 0, 0, 0
     - -25,663
   * - ``test=reorder``
     - ``cycles 2423``
     - 4, 5, 4, 4
     - 1, 1, 0, 0
     - -192
   * - ``test=ring``
     - ``cycles 9748``
     - 16, 4, 4, 4
     - 2, 2, 2, 1
     - -415
   * - ``test=lifecycle``
     - ``cycles 15942``
     - 4, 4, 4, 4
     - 0, 0, 1, 0
     - -556
   * - ``test=errors``
     - ``cycles 132712``
     - 4, 4, 4, 4
     - 0, 0, 0, 0
     - -185
   * - ``test=coalesce``
     - ``cycles 24921``
     - 11, 9, 17, 8
     - 2, 2, 2, 1
     - -431
   * - ``test=merge``
     - ``merge_wait_max_cycles 28``, ``deadline_load_cycles 675``,
       ``cycles 43046``
     - 4, 4, 16, 4
     - 1, 1, 2, 1
     - -768
   * - ``test=random``, seed 1
     - ``cycles 19522``
     - 6, 5, 4, 7
     - 2, 2, 2, 2
     - -50
   * - ``test=random``, seed 2
     - ``cycles 20068``
     - 6, 8, 8, 6
     - 2, 2, 2, 2
     - 164
   * - ``test=random``, seed 3
     - ``cycles 20167``
     - 10, 6, 4, 12
     - 2, 2, 2, 2
     - 170

The workload run keeps 2,000 completions and 32,000 bytes per kcycle, and
the latency run's worst is 13 cycles. The directed load's interrupt comes
675 cycles after the latest tick (bound 2,333), with 152 writes of slice 2,
and the probe times it at 735 cycles from the tick of the timestamp
register. The longest timer wait is 17 cycles, in slice 2 of the coalesce
run. An earlier form of the merge run at 16 reached the bound of 18 once,
and no run passes it.

Comparison at 32 and 64
^^^^^^^^^^^^^^^^^^^^^^^

Before any change we ran every bench run at 32 and 64 on commit
``bc4fa8c``: the sign-off's bench check of ``cae_top``, ``cae_slice``,
both configurations of the 1.1 GHz grade and both of the window-64
derivative (72 run logs), and the probe build at 32, at 1.1 GHz and at 64
(36 logs). After the changes we ran the same on ``4cd035f``, ``37227c6``,
``92a0d69`` and ``eecc282``, and compared
the logs line by line with a script that sets aside only the simulator's own
run time and memory lines, the sign-off command's durations and its output
folder: 114 logs and 2,268 lines, all equal.

Probes
------

The sign-off command's rules for the bench forbid reaching inside ``dut``,
so the bench proper judges only the pins. The timer-wait check reads the
slices' timers and is therefore built apart, in ``tb/timer_probe.sv``: a
top, ``timer_probe``, that instantiates ``cae_tb`` and watches
``timer_valid`` and ``timer_ready`` of ``moderation_timer`` in every slice
by hierarchical reference. A loaded timer operation may wait at most 18
cycles (``TIMER_WAIT_MAX``, ``+timer_wait_max=N``), and the probe prints
the longest wait of each slice at the end. In the directed load it also
takes the deadline of queue 50 from the arrival that starts its count and
prints the cycles from the edge at which the spine's timestamp reaches it
to the interrupt, with the run that the force took.

``make bench-probes`` (``BENCH_PROBE_DIR``, by default
``build/bench_probes``) runs all twelve runs of the top's bench on the RTL
in the simulator with the probe, on four threads, and fails unless every
run ends with ``BENCH PASS``, no probe error and the probe's own PASS line.
A run that does not build or does not finish fails too. The twelve runs
take about 18 s. CI runs it in the slice lane after the slice's coverage.
``BENCH_PROBE_PLUSARGS`` adds plusargs to every run. With
``+timer_wait_max=16`` the target fails on the ring run, and with
``+deadline_load_max=1206`` on the merge run, whose bench then fails.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Run
     - Longest timer wait, slices 0 to 3 (cycles)
     - Longest wait from the latest tick to an interrupt (cycles)
   * - ``test=workload``
     - 7, 6, 7, 7
     - -21,554
   * - ``test=reset``
     - 4, 13, 4, 12
     - -911
   * - ``test=latency``
     - 4, 4, 4, 4
     - -25,663
   * - ``test=reorder``
     - 4, 12, 4, 4
     - -217
   * - ``test=ring``
     - 17, 4, 4, 4
     - -415
   * - ``test=lifecycle``
     - 4, 4, 4, 4
     - -558
   * - ``test=errors``
     - 4, 4, 4, 4
     - -185
   * - ``test=coalesce``
     - 7, 7, 16, 9
     - -431
   * - ``test=merge``
     - 4, 4, 16, 4
     - -1,773
   * - ``test=random``, seed 1
     - 5, 8, 9, 8
     - -132
   * - ``test=random``, seed 2
     - 6, 16, 11, 13
     - 235
   * - ``test=random``, seed 3
     - 16, 11, 4, 16
     - 387

No run reaches 18. The longest wait, 17 cycles, is in slice 0 of the ring
run. The last column is the bench's own figure, printed at the end of each
run. A negative value means that every interrupt came before the latest
tick that the bench can place. The model takes the largest ``TICK`` written
since reset for that tick (99 in the merge run), so it lies far after the
real one where ``TICK`` was lowered, as in the directed load, which places
its own tick from the ``TICK`` in force. Random seeds 4 to 13 also pass in
the probe build, with timer waits of at most 16 cycles and at most 608
cycles from the latest tick to an interrupt (seed 13).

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
   * - a force raised while another holds extends it (the window logic
       before the pending force)
     - random seed 3 (also seeds 12 and 13)
     - entry posted but no interrupt by its deadline

Each deadline and timer-wait check takes its bound from a plusarg, so that
it can be seen to fail without a change to the RTL. We lowered each bound
until a run failed, in the simulator with the probe build:

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 44

   * - Check and bound
     - First failing value
     - Run
     - Failure
   * - Timer wait, 18 cycles (``+timer_wait_max``)
     - 16 (17 passes every run)
     - ring
     - ``PROBE ERROR at 635: slice 0 (sw) timer operation waited 17
       cycles, more than 16``
   * - Bound in cycles alone, 15,091 (``+deadline_cycles``)
     - 386 (387 passes every run)
     - random seed 3
     - ``q95 entry id 29210: no interrupt 387 cycles after its latest
       deadline tick (bound in cycles 386)``
   * - Bound in writes, fixed part 672 with 21 a write
       (``+deadline_to_irq``)
     - -169 (-165 passes every run, -168 the random runs and errors)
     - random seed 3
     - ``q79 entry id 36452: no interrupt -168 cycles after its latest
       deadline tick, with 0 writes of slice 3 (bound -169)``
   * - Directed load, 2,247 (``+deadline_load_max``)
     - 1,206 (1,207 passes)
     - merge
     - ``directed worst load: q50 interrupt 1207 cycles after its latest
       deadline tick (bound 1206)``

The timer wait had to come down by 2 cycles, the directed-load bound by
1,041, the bound in cycles alone by 14,705 and the fixed part of the bound
in writes by 841. The last two leave wide margins in these runs, because
the bench places the latest tick up to one tick period and 80 cycles of
arrival allowance after the real one, and because the bounds take every
queue of the slice as loaded. With ``+deadline_to_irq`` at 0, -50, -100 and -150 every run passes, and at
-175 and below the random runs fail first, then most others (-600: nine of
the twelve runs).

The phase's own checks failed once while the phase was built. With
``TIME`` 12 the deadline passed before the last of the 32 completions was
accepted, and the merge run failed with ``directed worst load: window not
full at the earliest deadline tick (last completion at 11258, tick at
11258)`` and ``forced run of q50 took 7 writes and 27 entries, expected 9
and 32``. ``TIME`` 30 leaves room for them.

A first version of the deadline check looked only at posted entries every
16 cycles and never failed, because a deadline force posts its entries a
few cycles before its interrupt. The check also looks at the head of a run
still waiting to post, and runs at every interrupt.

Every run also passes on the RTL as the mutant check reads it (flattened,
two-state, no delays), from zeros, from ones and from random start values.

The unknown-value checks do nothing in a two-state simulator. The bench
also runs in a four-state simulator, with the same verdicts and messages,
apart from unknown read data from SRAM words that were never written.

Mutants
-------

The top's mutant check catches 28 of 30 mutants over all modules (the bar
is 26) and 18 of 20 in control logic (the bar is 14), in the whole sign-off
run of commit ``9dfd522``. Before the spine's clock gates (commit
``b66920f``) the same draw caught 29 of 30. Without the directed cases
below, the bench caught 23 and 17. Each of these cases fails on its mutant
and passes on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Caught by
   * - 0
     - ``init_ready`` of ``queue_state`` stuck at 1 (slice 1)
     - coalesce, full operation buffer (the init takes the place of an
       arrival, so the threshold is missed)
   * - 4
     - bit 4 of ``armed`` stuck at 1 in ``armed_any`` (slice 1)
     - latency, wait states (the clock of slice 1 never stops, so an access
       to it has 5 wait states where 6 are due)
   * - 8
     - ``!fl_coalesce`` stuck at 1 in ``fl_loop_free`` (slice 1)
     - coalesce, full operation buffer (arrivals from ``fl_`` pass a full
       buffer and are not counted)
   * - 14
     - ``fl_hold[2]`` stuck at 1 in the clock enable of slice 2
     - latency, wait states, as for 4
   * - 26
     - reset of the coalescing flag in ``window_bitmap`` lost (slice 3)
     - reset and lifecycle (``ENABLE`` reads 2 after reset)
   * - 27
     - coalescing-off term inverted in ``pick_urgent`` (slice 3)
     - merge, coalescing-off write first
   * - 97
     - ``(state == DATA) & request_write`` stuck at 1 for ``word_b`` (slice 3)
     - lifecycle, fields written under traffic (the merged word is taken
       again from a loop read of another queue, so ``BASE_HI`` reads wrong)

A run of the top's mutant check with the deadline bound check in its first
form (commit ``12614b4``, two threads) gave the same figures, 28 of 30 and
18 of 20, with the same four survivors. The final form of the check (commit
``856cb2b``) passes the slice's bench run. Its mutant checks at both levels
were not run to the end.

The survivors have no effect that a run at the pins can see, and none of
them is killed by the bench. For the two on an inverted clock we tried a
proof of the changed module against the RTL (``make mutant-proof-merge-12``
and ``make mutant-proof-loop-20``, see Mutant proofs below). Both end as not
equivalent, which we do not take as a difference, for the reason given in
the table. The other two change only an order or a rate that the interface
leaves free:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Outcome
   * - 12
     - clock of the gate of output entry 1 in ``post_merge`` inverted
     - Not decided by the proof. The entry then loads at the falling edge
       inside the cycle of its load instead of at the next rising edge. The
       merge register, its only source, holds the same value over that whole
       cycle, so the entry takes the same word half a cycle early. An entry
       loads only while it is empty, and an empty head keeps ``post_valid``
       low, so the change shows at a rising edge only on ``post_addr``,
       ``post_data`` and ``post_mask`` while ``post_valid`` is low, where
       the interface gives them no meaning (interface document, Top-level
       ports: "While a valid is low, its data carries no meaning"). The
       equivalence checker compares the designs at rising edges of ``clk``
       only and has no falling-edge load, so it reports a difference at
       ``post_addr[10]`` in frame 13 on the gate (``u_gate_entry_1.u_icg``),
       with a trace in which ``post_valid`` of the mutant rises where the
       RTL's stays low. The event-driven runs of the mutant check, which do
       model the falling edge, show no such write: all twelve pass. A run
       with delays at gate level could see the half cycle. We did not run
       one
   * - 20
     - write clock of the queue-state register file inverted (slice 3)
     - Not decided by the proof. The record is written at the falling edge
       inside the update cycle instead of the next rising edge. Only a read
       of the same queue at that rising edge sees another word, and in
       exactly that case the loop takes the record from its forwarding of
       the last two writes, so the read word is not used. In the mutant
       check's proof the register file is a box, so the change lies outside
       it. With the file's model as logic (``make mutant-proof-loop-20``,
       ``queue_state`` against its RTL), the checker again has no
       falling-edge write and reports a difference at ``force_valid`` in
       frame 17. The mutant check's runs pass with the change
   * - 92
     - ``reraise_load`` stuck at 1 as the load of ``reraise_start``, the
       slot from which the re-raise pick searches (slice 2)
     - Left free. The start slot follows every pick, also in the cycles in
       which the re-raise register keeps its queue because the loop raises
       a force. Only the slot from which the next pick searches moves, so at
       most the order in which pending forces of different queues take over
       changes. The interface leaves that order free (interface document,
       Coalescing: "Pending forces of different queues take over in any
       order")
   * - 94
     - ``distance < grant_count_q`` stuck at 1 in ``tag_read_valid`` (slice 0)
     - Left free. A lane waits for the tag read of any grant, not only one
       of its bank. Within the bounds of the Latency section the two writes
       in flight of the ring writer set the latency: the bursts of three
       post at 9, 10 and 12 cycles with and without the change. Only the
       rate at which a slice takes completions under a stream of short
       writes drops, and the interface does not bound it (interface
       document, Latency: "Outside these cases neither the latency nor the
       rate at which a slice takes completions is bounded")

Slice mutants
~~~~~~~~~~~~~

The slice's mutant check draws its mutants only inside ``cae_slice`` and
runs the same bench through the top, so a mutant is present in all four
slices at once. It catches 28 of 30 over all modules (the bar is 26) and
19 of 20 in control logic. Before the cases below it caught 24 and 16.
Each case fails on its mutant and passes on the RTL. We also applied each
mutant by hand to a scratch copy of the RTL and saw the same message there:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Caught by
   * - 1
     - ``!timer_first`` stuck at 1 in the issue of the operation buffer
     - coalesce, deadline under a full operation buffer (the timer operation
       of queue 90 never takes the slot while the flood keeps the buffer
       occupied, so its deadline force comes 655 cycles after its
       completion, where the bound allows 168. The RTL takes 142)
   * - 9
     - ``!ingress_busy`` stuck at 1 in the slice's idle flag
     - latency, a lane holding a completion one past the window (the slice
       reports idle with a busy lane, so its clock stops and a read of a
       slice register has 6 wait states where 5 are due)
   * - 12
     - bit 6 of ``TIME`` stuck at 0 in the deadline sum
     - coalesce, deadline with ``TIME`` of 100 (the force comes about 40
       ticks after the first completion)
   * - 28
     - ``reraise_ready[25]`` stuck at 0 in the pick that wraps past slot 31
     - coalesce, pending force of slot 25 after one of slot 26 (the pending
       force never takes over, so the interrupt that it owes on its own
       never comes)
   * - 98
     - the pick term of slot 14's re-raise stuck at 1
     - coalesce, pending force of slot 14 with a run past its line (the
       pending force takes over in the cycle after the holding force ends,
       with the run of the queue last held in the re-raise register, which
       is empty. Its interrupt then comes with the next line, and the last
       two entries are never posted)
   * - 106
     - ``head_kill`` stuck at 0 in the operation buffer
     - coalesce, re-enable under a full operation buffer (an arrival of the
       deleted incarnation that waits across the enable is still issued,
       reaches the THRESHOLD and forces the new incarnation, which sends an
       interrupt with no entries. Rounds 6 to 9, 14 and 15 fail, and in most
       rounds the RTL drops one or two such arrivals from the buffer)
   * - 107
     - ``raise`` stuck at 0 where the non-zero-count flag is cleared
     - latency, wait states after a threshold force (the timer keeps
       visiting a queue whose count is 0, so the clock never stops and a
       read has 5 wait states where 6 are due)

Of the three survivors, one is proved equivalent, one is not decided, and
the third changes only when a pending force takes over:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Outcome
   * - 5
     - bit 2 of the next value of the timer's wait counter inverted
     - Proved equivalent (``make mutant-proof-timer-5``). The counter is
       loaded with 4 instead of 0, and each step of waiting adds one and
       then inverts bit 2. That walks the low four bits through all 16
       values, so the carry into bit 4 still comes after exactly 16 steps,
       and bit 4 is the only bit that is read. The proof compares
       ``moderation_timer`` with the change against its RTL from a reset, so
       it holds in every slice
   * - 14
     - bit 3 of the slot picked on the wrap past slot 31 stuck at 0
     - Left free. The pick names the slot 8 below the lowest pending one,
       which has no pending force that can take over, so the re-raise does
       nothing, and the next pick finds the right queue two cycles late.
       The pending force may then take over a run that is one entry longer,
       and it still ends with its own interrupt. The interface does not fix
       the cycle of the take-over (interface document, Coalescing: "The
       cycle of the take-over is not fixed at the pins, so its run may
       include completions that arrived after the interrupt")
   * - 105
     - ``control_enable`` inverted for the low tail bits of the window
       (queue 15)
     - Not decided. The slice proof (``make mutant-proof-slice-105``, three
       threads) ended after 18 minutes with no answer: its search used up
       its budget without finding a relation between the registers. The
       argument stands unproved: the tail bits are read only by the queue's own write
       selection, which requests nothing while its slots left are 0. An
       enable clears slots left and pushes its init in the same cycle, and
       the init's reload sets the tail bits to 0 together with slots left,
       before the queue can request. So the value that an enable or a
       disable leaves in the tail bits is never read

Mutant proofs
~~~~~~~~~~~~~

``make mutant-proofs`` applies each survivor's patch (``tests/cases/mutants``)
to a copy of the RTL in ``MUTANT_DIR``, synthesizes the copy and proves the
netlist against the unchanged RTL, from a reset, with registers free. A
proof passes only on the checker's exit 0. Not equivalent, no answer and a
time-out fail the target, so the target fails as long as mutants 12 and 20
are in it. The runs below had one thread each:

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Target
     - Compared
     - Result
   * - ``mutant-proof-timer-5``
     - ``moderation_timer``
     - equivalent, in about 30 s. Without the reset the search found no
       relation between the registers and ended with no answer
   * - ``mutant-proof-slice-105``
     - ``cae_slice``
     - no answer (exit 2) after 18 minutes on three threads, with the
       search's budget used up; 505 registers of the mutated netlist, most
       of them inferred clock gates, found no partner
   * - ``mutant-proof-merge-12``
     - ``post_merge``
     - not equivalent (exit 1), see mutant 12 of the top
   * - ``mutant-proof-loop-20``
     - ``queue_state`` with the register file's model
     - not equivalent (exit 1), see mutant 20 of the top

``mutant-proof-slice-5`` proves the whole slice with mutant 5 as well. We
did not let it finish, since the module proof covers it.

Mutants and coverage at 64
~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the coverage and mutant checks of both derivative configurations on
the RTL of commit ``c14c7f9``, which is unchanged since, with the bench as
it is now:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 16 20

   * - Configuration
     - Mutants, all (bar 26)
     - Control logic (bar 14)
     - Lines
     - Branches
   * - ``cae_top_window64``
     - 28 of 30
     - 19 of 20
     - 100% (704)
     - 99.2% (381 of 384)
   * - ``cae_slice_window64``
     - 26 of 30
     - 19 of 20
     - 100% (460)
     - 100% (248)

The three branches of the top that are not reached are ``else`` arms in
``post_merge`` (lines 136, 218 and 223). The same check of ``cae_top`` at
32, with the bench as it is now, still catches 28 of 30 and 18 of 20, and
its survivors are the four of the table above, now numbered 12, 20, 93
and 95.

The three survivors of the top at 64 are the changes of mutants 12, 20 and
92 of the top above (numbered 12, 20 and 93 in this draw), and the same
reasons hold. The clock inversions of the merge's output entry and of the
queue-state register file's write port show no difference at a rising
edge, and moving the slot from which the re-raise pick searches changes
only the order in which pending forces of different queues take over,
which the interface leaves free. Mutant 94 of the top, which widens the
lane's wait to the tag read of any grant, lies in the four-bank
comparison, which a build at 64 does not elaborate, and the draw at 64 has
a caught mutant in its place.

The slice's check at 64 leaves five survivors. Mutants 6 and 14 make the
changes of slice mutants 5 and 14 at 32, and mutant 107 makes the change
of mutant 105 on every queue. Mutants 9 and 26 sit on tag bank 7, which
only a window of 64 has. None of them changes anything at the pins that
the interface fixes:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Outcome
   * - 6
     - bit 2 of the next value of the timer's wait counter inverted
     - Proved equivalent. The change is exactly the patch of slice
       mutant 5, and ``make mutant-proof-timer-5`` proves it against
       ``moderation_timer`` again (exit 0, in 6 s). The timer has no depth
       parameter, so the proof holds at 64. The mutant check's own proof
       on the whole slice was left undecided
   * - 9
     - write pin of the SRAM of tag bank 7 stuck at 1
     - No port can show it. Bank 7 is enabled for a write of the ingress,
       which is unchanged, or for a tag read of a grant. In a read cycle
       the macro now also writes the ingress's lane word into the row it
       reads. The read still returns the word from before the write, so the
       posted entry is right. The row holds the tag of one window slot of
       one queue, and the grant that reads it moves the head past that slot
       at the same edge. The ingress writes the row again for the next
       completion accepted into the slot before any grant can read it, and
       reset and enable empty the window. The word that the change leaves
       in the row is therefore never read. The mutant check sets aside
       idle pins and unused reads, but not a write in a read cycle
   * - 14
     - bit 3 of the slot picked on the wrap past slot 31 stuck at 0
     - Left free, as for mutant 14 at 32 (interface document, Coalescing:
       "The cycle of the take-over is not fixed at the pins"). In a scratch
       copy of the RTL that prints each take-over, the first ones of the
       coalesce run that differ are slot 25 of slice 0, one cycle late, and
       slot 14, two cycles late. The flood of slice 2 then takes another
       course (123 take-overs instead of 76, and 1,987 interrupts instead
       of 2,009), and every check of the run passes
   * - 26
     - bit 0 of bank 7's distance from the head stuck at 0 in the tag read
     - Left free. Bank 7 is also read for a grant of one entry from bank 6
       or of three from bank 4. The word read is not used, but the ingress
       holds a completion for bank 7 in that cycle as if the bank were
       busy. Only the rate at which the slice takes completions changes,
       which the interface does not bound outside the latency cases
       (interface document, Latency). It is the counterpart at 64 of
       mutant 94 of the top at 32. A scratch copy that prints each such
       hold counts 74 in the merge run and none in the latency run. We
       then added bursts to that copy's latency run whose first or second
       completion posts alone from bank 6, or closes a run of three from
       bank 4, and whose third or fourth goes to bank 7. The change held a
       lane 40 times, and every burst posted at the same cycles with and
       without it (9, 10, 12 and 13 cycles for four into one slice),
       because the writer's credit sets the latency of the third and fourth
       completion with two cycles to spare
   * - 107
     - ``control_enable`` inverted for the low tail bits of every queue
     - Not decided, and never read. An enable keeps the tail bits and a
       disable clears them. They are read only by the queue's own write
       selection, which requests nothing while the queue is disabled or
       its slots left are 0. An enable clears slots left, and only a
       reload sets them again (the enable's init, or the ring wrap of a
       write granted before a disable), which also sets the tail bits to 0.
       A write granted in the cycle of a disable still moves the tail bits
       of the disabled queue, and a later enable is again followed by a
       reload. We did not run a slice proof at 64, since the one at 32
       ended without an answer

No test at the pins can tell these survivors from the RTL without
asserting more than the interface promises, so the bench is unchanged. The
bursts aligned on banks 6 and 7 catch none of them and check nothing that
the latency run does not already check, so they stay out of it.

Mutants and coverage at 16
~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the coverage and mutant checks of both window-16 configurations on
the RTL of commit ``c05d446`` with the sign-off command, first with the
bench of ``3b2cfa9`` and then with that of ``eecc282``:

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 14 20

   * - Configuration
     - Mutants, all (bar 26)
     - Control logic (bar 14)
     - Lines
     - Branches
   * - ``cae_top_window16``, bench ``3b2cfa9``
     - 26 of 30
     - 17 of 20
     - 100% (742)
     - 99.3% (415 of 418)
   * - ``cae_top_window16``, bench ``eecc282``
     - 28 of 30
     - 18 of 20
     - 100% (742)
     - 99.3% (415 of 418)
   * - ``cae_slice_window16``, bench ``eecc282``
     - 28 of 30
     - 19 of 20
     - 100% (498)
     - 100% (282)

The branches of the top that are not reached are the three ``else`` arms
of ``post_merge`` that the runs at 32 and 64 do not reach either (lines
136, 218 and 223). The slice's check with the bench of ``92a0d69`` gave the
same figures and survivors.

Three survivors of the top's first check had a test at the pins that could
kill them, and the bench now has it:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Caught by
   * - 3
     - bit 1 of the grant count inverted where a force's remaining length
       counts down (queue 119)
     - merge at 16, forced runs over two writes. A run of five posts 4
       and 1, and the remaining length after the first write is wrong, so
       the second write carries no interrupt (``forced run over two writes,
       round 1: q119 had 0 interrupts, expected 1``)
   * - 21
     - queue 109 left out of the mask of coalescing queues while a long
       write is held
     - merge at 16, the model's spacing of long writes. Queue 109's forced
       line is picked while another long write waits at the merge, and the
       two reach ``post_`` 2 to 3 cycles apart (``q109 write of 4 entries 2
       cycles after the last long write of slice 1, at least 5 apart``)
   * - 104
     - the count-down of queue 119's remaining length never taken
     - merge at 16, forced runs over two writes, as mutant 3

Before that phase, no run forced a queue with a run that a long write
splits. The all-queues phase of the coalesce run forces three entries in one
write and a deadline run of two split at a line end, whose first entry
leaves as a full line before the force. Each new check was first seen to
fail in the simulator on a copy of the RTL with the mutant's change in that
queue and slice only, and the mutant check then caught all three.

The survivors that are left:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mutant
     - Change
     - Outcome
   * - top 13
     - clock of the gate of ``post_merge``'s output entry 1 inverted
     - As mutant 12 of the top at 32: the entry loads half a cycle early
       from a merge register that holds its word over the whole cycle, and
       the change shows only on ``post_`` data while ``post_valid`` is low
   * - top 20
     - write clock of slice 3's queue-state register file inverted
     - As mutant 20 of the top at 32: only a read of the same queue at that
       edge sees another word, and the loop then takes the record from its
       forwarding
   * - top 94
     - ``reraise_load`` stuck at 1 as the load of ``reraise_start``
       (slice 2)
     - As mutant 92 of the top at 32: only the order in which pending forces
       of different queues take over changes, which the interface leaves
       free
   * - top 95
     - ``data_long`` stuck at 1 in the kept credit (slice 3)
     - Left free. A short write in the data stage then also holds the
       coalescing queues out of the pick, for one cycle at a time. That only
       delays writes of coalescing queues, whose latency the interface does
       not bound, and widens the spacing of long writes, which the bench
       bounds from below. The deadline bounds of the directed loads hold
       with wide margins
   * - slice 5
     - bit 2 of the next value of the timer's wait counter inverted
     - Proved equivalent: it is the patch of slice mutant 5 at 32, and
       ``make mutant-proof-timer-5`` proves it against ``moderation_timer``
       again (exit 0, in 6 s). The timer has no depth parameter
   * - slice 14
     - bit 3 of the slot picked on the wrap past slot 31 stuck at 0
     - Left free, as mutant 14 at 32 and 64 (interface document, Coalescing:
       "The cycle of the take-over is not fixed at the pins")
   * - slice 106
     - ``control_enable`` inverted for the low tail bits of the window
     - Never read, as mutants 105 at 32 and 107 at 64: the tail bits are
       set again by the reload of the enable's init before the queue can
       request

The slice's draw placed seven mutants in ``ring_writer`` at 16, four of them
in the two-bank logic (the bypass, the second read and the slip flag), and
the reorder and ring runs caught all seven. The window-16 phases of the merge run caught mutants
3, 21 and 104 of the top.

Open points
-----------

No run fails. The coverage bound (deadline plus 664 cycles) is the bench's
own estimate of 64 cycles of scan and 600 of posting, not a figure of the
interface document. The two deadline bounds beside it are derived in the
specification (section Deadline bound) as upper bounds from their terms.
The hardware bounds the deadline in cycles alone, since the writer's credit
never lets posts take the loop in three cycles in a row, so a timer
operation waits at most 18 cycles. The bench asserts both bounds in every
run, and the directed load in the merge run comes within 54% of its own
bound (63% at a window of 64). No run builds the worst load of the bound in cycles alone (a force
of the queue holding at the raise, with all 32 queues of the slice forced),
so that figure is shown only as an upper bound. Both bounds count from
the latest tick that the bench can place, which uses the largest ``TICK``
written since reset (99 in the merge run, whose directed load runs at 3),
so in runs that change ``TICK`` the per-entry check is looser than its
bound by up to that many tick periods. The directed load places its own
ticks from the ``TICK`` in force. The bounds also assume no access to a
queue's configuration SRAM fields of the slice while the deadline is
running, and the bench does not try to build that case.

The coverage bound holds because the integration rule caps the
outstanding commands of a queue at ``min(W, N - 1)``, so a force never
covers more than that many entries. We kept its 600 cycles of posting at a
window of 64, where a forced run can take 17 writes instead of 9. Every run
at 64 and seeds 4 to 13 meet it, but it rests on no derivation. With the earlier stimulus, which kept up
to 32 commands outstanding on rings of 2 to 24 entries, a pending force
could take over a run of 30 entries posted two at a time, and seeds 3 and 13
failed the bound. The window logic from before the pending force still
fails it under the corrected stimulus (seed 3: queue 95, 4096 entries, no
interrupt from cycle 7138 to 9196 while 75 completions arrive and 24 writes
are accepted).

At 64 the bench has run on the RTL in both simulators, and in the
simulator around a slice netlist synthesized at 64, where all twelve runs
pass with the RTL's FIGURE lines. The sign-off's gate-level runs, the scan
shift and the idle-power run of the derivative wait for its layout.

At 16 the bounds of S4 and S5 are our own sums of the specification's
terms, and so is the 15-cycle bound of the S2 lines and the 43 cycles of
the merge run. No phase shows that masked picks leave the urgent pointer,
and the single slip is checked only in the probe build, since at the pins a
writer without it still meets the deadline bounds of these loads. The S8
check was never seen to fail. The five counterexamples of the pipeline model
at 16 run as phases. The runs at 16 have not been run at gate level, and the
probe build, the S-phases and the depth check ran only on the RTL of
``c05d446`` and a slice synthesized from it.

To repeat a failing case, run the bench with its plusargs and
``+trace_q=Q`` for the queue in the first error message.
