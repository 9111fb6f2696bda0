Fallow-CAE specification
========================

Fallow-CAE is the completion aggregation engine of the NVMe-oF target NIC. It
serves all 128 queue pairs: it takes one 72-bit completion per cycle from the
flash back-end and one from the network pipeline, holds each in a reorder
window until its queue's completions are contiguous, and posts them to the
host's completion queues as 64-byte writes on one 512-bit interface, with
interrupts behind them. It is built in ASAP7 at 1.0 GHz as two levels: a
hardened slice, ``cae_slice``, placed four times, and the top, ``cae_top``,
which holds the spine. A second speed grade at 1.1 GHz uses the same RTL,
floorplan and pins (section 1.1 GHz speed grade). A derivative with a
reorder window of 64 has the same pins and a wider slice (section Window-64
derivative), and one with a window of 16 reads a write's tags over two
cycles where it needs to (section Window-16 derivative). The ports, record
formats and registers are in the interface document, and the software rules
in the integration notes.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - slice (hardened)
     - ``cae_slice``
     - ``u_slice_sw`` (slice 0), ``u_slice_nw`` (1), ``u_slice_se`` (2), ``u_slice_ne`` (3)
     - 22,000
     - 7 each
   * - top
     - ``cae_top``
     - 1
     - 13,000 of its own
     - 28 through the slices

Slice ``k`` owns the queues with ``q mod 4 = k``, 32 of them, as local queues
``q / 4``. The top ties each slice's ``cfg_slice`` input to its ``k``.

The window depth ``WINDOW_DEPTH`` is 32, a parameter default of
``cae_slice``. Depths of 32 and 64 are built and verified, and 16 is the
derivative of release 1.3. At 16 the slice has only two banks, so a write of
three or four entries of a coalescing queue reads its tags over two cycles
(section Window-16 derivative). The depth sets the tag SRAMs per slice at
``WINDOW_DEPTH / 8`` and the bitmap at ``32 x WINDOW_DEPTH`` flops. At 32 the
slice has four tag SRAMs, three state and configuration SRAMs and the
seven-SRAM column of the floorplan.

We keep 32. The first synthesis at that depth gave 24,964 cells per slice
(4,821 registers) and 13,082 in the spine (run records, slice and top
placement). A depth of 16 would take out roughly 1,500 cells of window
logic (an estimate, not synthesized) but leave 20 SRAMs, and 64 would add at
least as many and need 44 SRAMs, so 32 comes nearest both the 22,000 cells and the 28 SRAMs of the
plan.

Clock, reset and modes
----------------------

``clk`` is the only clock. AHB-Lite runs on it.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Period
     - Use
   * - ``func``
     - 0
     - 1.000 ns
     - Functional operation
   * - ``shift``
     - 1
     - 10 ns
     - Scan shift, 100 MHz

The 1.1 GHz speed grade runs ``func`` at 0.909 ns and keeps the shift
period.

Timing corners are SS (0.63 V, 100 C) for setup and hold and FF (0.77 V,
0 C) for hold, with a 5% derate early and late and an uncertainty of 30 ps
for setup and 8 ps for hold. TT is used for power and IR drop.

``rst_n`` is asynchronous at the pin. ``reset_sync`` samples it with a
two-flop synchronizer, which loads one distribution register for the spine
and one per slice. Each slice registers its ``rst_n`` once more on entry and
drives its own reset net from that flop. The spine's reset passes a second
register as well, so that the spine and the slices leave reset on the same
edge. Every flop resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. The SRAMs are not reset.

Pipeline
--------

The edges are counted from the top input register. A completion that closes
a run of a coalescing-off queue moves through these stages when nothing is
waiting:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Unit
   * - 0
     - top input register
     - ``cpl_ingress``
   * - 1
     - routing buffer written; slice clock enable registered
     - ``slice_router``, ``wake_control``
   * - 2
     - slice lane register (the slice clock runs)
     - ``slice_ingress``
   * - 3
     - window check, tag write, bitmap set
     - ``slice_ingress``, ``tag_table``, ``window_bitmap``
   * - 4
     - grant register
     - ``ring_writer``
   * - 5
     - tag, queue-state and configuration reads; head advances
     - ``tag_table``, ``queue_state``, ``config_store``, ``window_bitmap``
   * - 6
     - read data registered
     - ``ring_writer``, ``queue_state``, ``config_store``
   * - 7
     - entries built, address added, slice output buffer; queue state written
     - ``ring_writer``, ``queue_state``
   * - 8
     - merge register at the die centre
     - ``post_merge``
   * - 9
     - output buffer at the north edge, ``post_valid``
     - ``post_merge``

Nine edges leave four cycles of the 13-cycle bound for waits at the slice's
lane merge, the grant and the merge. A burst of the interface document
(section Latency) makes at most four writes, which the credit grants two at
a time. A run that crosses a line end or the ring end takes two writes, and
a burst with such a run lies outside the bound, since the slice grants at
most two writes in any four cycles. The wake enable (edge 0 to the
enable register at the clock root) and the 512-bit merge (slice output to
the merge register) take one cycle each.

At a depth of 16 only a write of three or four entries of a coalescing queue
reads its tags over two cycles. A coalescing-off write reads them in one, so
a completion that closes a run of a coalescing-off queue keeps the stages
above (section Window-16 derivative).

Slice
-----

The slice units and the signals between them:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``slice_ingress``
     - Two lanes (``cpl_fl_``, ``cpl_nw_``), each a two-entry buffer with a
       registered ready, and the window check on the head of each lane.
       A round-robin merge takes one lane per cycle.
   * - ``tag_table``
     - Four banks of 256x64 single-port SRAM. Bank = identifier mod 4,
       row = {local queue, slot / 4}, slot = identifier mod 32.
   * - ``window_bitmap``
     - Per queue, in flops: enable, coalescing enable, head (16 bits), the
       window (32 bits, bit ``i`` for identifier ``head + i``), tail mod 4,
       slots left to the ring end (13 bits), the force, its remaining
       length from the head (6 bits) and a pending force.
       Computes each queue's write and its request.
   * - ``queue_state``
     - The read-modify-write loop on the 32x46 1R1W register file: tail,
       phase, count and deadline. Its slot arbiter picks one operation per
       cycle.
   * - ``moderation_timer``
     - A flag per queue with a non-zero count, and a round-robin scan of the
       flagged queues that issues timer operations.
   * - ``config_store``
     - Two 32x46 single-port SRAMs (base, size, vector, threshold, time),
       the ``cfg_`` port, the ENABLE register and the slice's drop status and
       counters.
   * - ``ring_writer``
     - The grant, the read stage, the entry build and the two-entry output
       buffer on ``post_``.

Window check
~~~~~~~~~~~~

For the completion at the head of each lane, the check reads the queue's
enable, head and window and computes ``d = (identifier - head) mod 2^16``.
The outcomes are in the interface document. A held lane does not take part
in the merge. A lane that is not held takes part when its completion is a
drop, or when it is accepted and both of these hold:

- its tag bank is not being read at the coming edge (``tag_read_valid``),
- its queue has coalescing off, or the loop's operation buffer has room.

An accepted completion writes its tag row, sets window bit ``d`` and, for a
coalescing queue, enqueues an arrival operation. A drop pulses the matching
counter in ``config_store``. The merge alternates priority between the lanes
when both can go.

The tag word is ``{1'b0, identifier[15:0], status[15:1], result[31:0]}``.

Window and write selection
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each queue, ``window_bitmap`` computes:

- ``run``, the number of set window bits from bit 0, up to 4,
- ``count = min(run, 4 - tail mod 4, slots left)``,
- a line-complete write: ``count > 0`` and the write ends at the line end
  (``count = 4 - tail mod 4``) or at the ring end (``count = slots left``),
- ``interrupt``: coalescing off, or a force whose remaining length is at
  most ``count``.

A queue requests as **urgent** when it has coalescing off and ``count > 0``,
or when its force is set (with ``count > 0``, or with a remaining length of
0, which asks for an interrupt without entries). It requests as
**normal** when it has coalescing on, no force and a line-complete write. A
disabled queue, a queue whose slots-left value is 0 (waiting for the ring
length after an enable or a wrap) and the queue in the current grant
register request nothing.

On the edge after a grant of ``n`` entries, the head advances by ``n``, the
window shifts down by ``n``, tail mod 4 advances, and slots left and the
force's remaining length fall by ``n``. A grant that carries the interrupt of
a force clears the force, also where its write reaches past the force end
onto entries that became contiguous after the raise. An arrival that sets a
bit on the same edge is placed against the old head. A disable on the edge
of a grant of its queue empties the window and clears the force, and still
advances the head by ``n``, since the granted write leaves; the head that a
disabled queue shows is therefore past every entry that posted.

When a force is raised for a queue that has none, its remaining length
becomes the length of the contiguous run from the head (up to 32) on the
next edge, less a grant of that edge. A force raised for a queue whose force
holds leaves the force as it is and sets the queue's pending flag, which
later raises leave set. Once the holding force has cleared, the pending
force is raised again inside ``window_bitmap``:

- a re-raise register takes one queue that has its pending flag set and no
  force, in round-robin order,
- in the next cycle in which ``queue_state`` raises no force, the register's
  queue takes the place of ``force_queue`` at the window multiplexer (a 2:1
  select on the queue index), and the raise takes the run that is
  contiguous at that moment and clears the pending flag,
- a raise from ``queue_state`` for that queue in the meantime does the same,
  and the register's raise is then dropped.

The pick is kept out of the raise path, because the path from
``force_queue`` through the 32:1 window multiplexer and the run length to
the force flops has only about 30 ps of slack at SS and 1.0 GHz. While a pending flag
is set or the re-raise register is loaded, ``window_bitmap`` does not report
its windows empty, so the slice is not idle.

A reload from ``queue_state`` sets slots left to the ring length and tail
mod 4 to 0.

ENABLE writes reach ``window_bitmap`` through ``config_store``. Enabling sets
enable, the coalescing mode and the head, and clears the window, tail mod 4,
slots left, the force and the pending flag. Disabling clears enable, the
window, the force and the pending flag.

Ring writer
~~~~~~~~~~~

Between edges 3 and 4 the writer picks one queue, urgent requests first,
each class in round-robin order, and loads the grant register with the
queue, head, entry count, interrupt and urgent flags. It grants only when
``queue_state`` allows a post in the next slot and the output buffer has a
free place for every write in flight (grant, read and data stages and the
buffer together hold at most two writes). A write spends four cycles from
the grant to the output buffer, so the writer grants at most twice in any
four cycles and never in three cycles in a row.

The grant register drives the tag reads of the ``count`` banks that hold
slots ``head`` to ``head + count - 1`` and the post operation of the loop,
both captured at edge 5. At edge 6 the tag data is registered. Between edges
6 and 7 the writer takes tail and phase from the loop's update stage and
base, size and vector from ``config_store``, builds the entries in their line
slots, zeroes the slots that the mask leaves out and computes the line address
``base + 16 (tail - tail mod 4)``. A grant with no entries writes an empty
marker (mask 0, interrupt set). At edge 7 the write enters the output buffer
with its urgent flag, interrupt flag and vector.

Queue-state loop
~~~~~~~~~~~~~~~~

The record in the register file is ``{8'b0, deadline[15:0], count[8:0],
phase, tail[11:0]}``. One operation issues per cycle, in this order of
priority:

#. a post, from the grant register,
#. a timer operation that has waited 16 cycles or more,
#. the head of the operation buffer (arrivals and inits, four entries, in
   order),
#. a timer operation.

An operation reads the register file and the configuration SRAMs at its issue
edge ``I``, registers the read data at ``I + 1`` and writes the result at
``I + 2``. When an operation reads, the operations issued at ``I - 1`` and
``I - 2`` have not yet written (the second writes on the read edge itself),
so the update takes the state from the newer of these two if it has the same
queue, and from the register file otherwise.

.. list-table::
   :header-rows: 1

   * - Operation
     - Update
   * - init
     - tail 0, phase 1, count 0, deadline 0; reload slots left with the
       ring length
   * - arrival
     - count + 1 (at most 256, since a force clears it); deadline = timestamp + ``TIME`` when
       the count was 0; a force when the new count is ``THRESHOLD + 1`` or
       more, which clears the count
   * - post
     - tail + n; at the ring length, tail 0, the phase flips and slots left
       is reloaded
   * - timer
     - a force, and count 0, when the count is non-zero and the deadline has
       passed; otherwise no change

A force, a reload and changes of the non-zero-count flags are registered
with the write and reach ``window_bitmap`` and ``moderation_timer`` on the
next edge. A force clears the count even where ``window_bitmap`` keeps it
pending, so the completions that arrive after the raise are counted for the
next force. The loop ignores the result of an operation whose queue has been
disabled in the meantime.

While ``config_store`` holds the configuration SRAMs for an AHB access, only
a post already in the grant register and timer operations issue, and no new
post is allowed.

Deadline bound
~~~~~~~~~~~~~~

The interface document bounds the time from the timer tick that passes a
deadline to the interrupt of its force. We count it in cycles, from the edge
at which the spine's timestamp takes the deadline's value, with
``post_ready`` and ``irq_ready`` high and with no register access to a
field that the configuration SRAMs hold (``BASE``, ``SIZE``, ``VECTOR``,
``COALESCE``) of a queue of the slice in that time, since such an access
stops new grants while its hold lasts. Every other load that the
integration notes allow is counted: completions into every queue of the
slice, an operation buffer that never runs empty, runs of 32 entries (the
outstanding limit), forces of every queue, and writes of the other three
slices at the merge. The bound rests on four facts about the hardware.

Writer credit. The grant, read and data stages and the output buffer hold
at most two writes, a write takes four cycles from the grant to the output
buffer, and a grant needs a free place or a write leaving in the same
cycle. With ``post_ready`` high and requests always present the grant
register is full in cycles 1, 2, 5, 6, 9, 10 and so on. In no case is it
full in three cycles in a row, so the loop never sees a post in three
cycles in a row.

Timer operation wait. A timer operation loaded into the scan register waits
behind posts and the operation buffer for 16 cycles. From then on it goes
ahead of the buffer, and only a post can hold it, for at most two cycles.
It therefore waits at most 18 cycles and issues in the 19th, and an AHB
hold only shortens the wait, since it stops the buffer and not the timer.

Merge wait. A write at the head of the slice's output buffer is taken by
the merge within ``m`` cycles, counting the cycle it is taken in. A
coalescing-off write ranks with the urgent writes, oldest first, and a
write presented later is younger than every write already waiting, so at
most the three older writes of the other slices go first: ``m <= 4``. A
write of a coalescing queue waits up to 16 cycles behind urgent writes,
then ranks with them by age: ``m <= 16 + 3 + 1 = 20``.

Write spacing. Let write ``k`` be granted in cycle ``g_k``, enter the
output buffer's head in ``e_k = max(g_k + 4, L_(k-1) + 1)`` and leave in
``L_k = e_k + m_k - 1``. The credit grants the next write no later than
the cycle in which the write two places ahead leaves, or one cycle after
the last grant (two, when only the queue just granted requests, since a
queue does not request in its grant cycle). This gives
``L_(k+1) - L_k <= m_(k+1) + max(1, 3 - m_k)``, and over any sequence of
writes each write takes at most ``max(m + 1, 3)`` cycles of the slice's
output: 5 for a coalescing-off write and 21 for a write of a coalescing
queue. After a write that reaches the end of the ring its queue requests
again only once the reload has reached the window (four cycles), which adds
at most 3 cycles and lets at most one more write of another queue pass.

Round robin. A forced queue requests as urgent until the grant that carries
its interrupt, and the urgent class is served round-robin, so between two
grants of the forced queue each of the other 31 queues of the slice is
granted at most once, and at most 31 grants go before its first. A run of
at most 32 entries takes at most ten writes. A run of 32 entries that starts
at tail mod 4 = 1 takes nine (3, seven of 4, then 1), and a ring end that
is not on a line end, on a ring whose size is not a multiple of 4, splits
one line more.

Take-over of a pending force. Where a force of the queue holds when the
deadline's force is raised, the new force waits as pending until the
holding force's interrupt is granted, so the holding run's writes come
first. The holding force clears on the edge after its interrupt grant, the
re-raise register loads on the next, and then each of at most 31 pending
forces of other queues goes ahead of it, one a go. A go needs a cycle in
which the loop raises no force. A raise makes its queue request, a grant
follows within 22 cycles (the oldest held write reaches the output buffer
within 3 and leaves within 20), and the cycle four after a grant carries a
post and no raise, so a cycle without a raise comes within 27 cycles of
any cycle. Each go therefore takes at most 28 cycles, and the take-over at
most ``2 + 32 x 28 = 898`` cycles.

Bound in cycles alone
^^^^^^^^^^^^^^^^^^^^^

The worst load has a force of the queue holding at the raise with a run of
32 entries still to post, the other 31 queues of the slice forced with
coalescing on (their writes wait up to 20 cycles at the merge) and the
other three slices presenting urgent writes.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Term
     - Cycles
     - Reason
   * - Timestamp register of the slice
     - 1
     - The loop reads ``ts_value`` one edge late
   * - Scan round
     - 608
     - The queue's last timer operation may have read the old value. The
       next one follows after the scan has passed all 32 queues, each with
       a count, at 19 cycles each (32 x 19)
   * - Loop and force
     - 4
     - Read data, update, force register, force flop
   * - Writes in flight at the raise
     - 42
     - Two writes granted earlier, 21 each
   * - Holding run
     - 6,720
     - Ten writes of the queue, each after one write of each of the other
       31 queues: 320 writes at 21
   * - Take-over of the pending force
     - 898
     - Counted above, cycle by cycle
   * - Writes in flight at the take-over
     - 42
     - Two writes, 21 each
   * - Forced run
     - 6,720
     - Ten writes of the queue, each after one write of each other queue:
       320 writes at 21
   * - Ring ends
     - 48
     - One in each run: 3 cycles of reload and one more write of another
       queue (21)
   * - Leaving to interrupt
     - 8
     - Merge register, output entry, ``post_`` transfer, interrupt push and
       the interrupt buffer with three interrupts ahead
   * - Bound
     - 15,091
     -

The interrupt of a deadline force therefore comes at most 15,091 cycles
after the tick that passes the deadline. Where no force of the queue holds
at the raise, the holding run, the take-over, its writes in flight and one
ring end drop out, and the bound is 7,407 cycles.

The directed load of the testbench (the design review's timer slot
findings, case E2) is lighter: no force holds at the raise, the forced run
of 32 entries starts at tail mod 4 = 1 with no ring end in it, and the
other 31 queues of the slice post coalescing-off writes, which the merge
takes within 4 cycles. Its bound is
``1 + 608 + 4 + 42 + 9 x 21 + 279 x 5 + 8 = 2,247`` cycles.

Bound in writes
^^^^^^^^^^^^^^^

For a lightly loaded slice a bound in ``W``, the number of writes of the
slice between the tick and the interrupt, is tighter.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Term
     - Cycles
     - Reason
   * - Timestamp register of the slice
     - 1
     - As above
   * - Scan round
     - 544
     - Each queue with a count holds the scan for up to 16 cycles behind
       the buffer and posts, and 1 more to issue (32 x 17). A post in the
       later cycles of a wait counts among the writes
   * - Loop and force
     - 4
     - As above
   * - Posts counted twice
     - 2
     - The two writes in flight at the raise may also have held a timer
       operation for a cycle
   * - Take-over of a pending force
     - 61
     - Two edges, 32 goes and up to 27 cycles to the first cycle without
       a raise. Each later wait ends with a post, whose write counts below
   * - Writes in flight at the take-over
     - 42
     - Their time runs past the take-over, 21 each
   * - Ring ends
     - 6
     - 3 cycles of reload in each run
   * - Grant to interrupt
     - 12
     - Grant register, tag read, read data, slice output buffer, and the
       8 cycles from leaving to interrupt
   * - Fixed part
     - 672
     -
   * - Each write of the slice in that time
     - 21
     - At most ``max(m + 1, 3)`` cycles of the slice's output each. Writes
       of the forced run and of other queues count alike, and an
       interrupt of a coalescing queue of the slice counts as a write, for
       its empty marker

The bound in writes is ``672 + 21 W`` cycles. It is the smaller of the two
for ``W`` up to 686, and at ``W = 1`` it gives 693 cycles.

The testbench asserts both bounds on every interrupt of every run, from
the latest tick it can place. It starts the count no later than 80 cycles
after the first completion is accepted (four edges to the window check,
three operations ahead in the buffer at 17 cycles each, read and update),
so it takes the latest tick as ``(TIME + 1) (TICK + 1) + 80`` cycles after
that completion and counts ``W`` from there. The timer operation's wait of
at most 18 cycles is asserted in every run of the bench built with its
probes (verification note, Probes). A Murphi model of the loop's slot and
the writer's credit checks it at the RTL's threshold of 16, and the cycle
model at a threshold scaled to 2 (model checking note, Timer wait bound).

Configuration store
~~~~~~~~~~~~~~~~~~~

SRAM A holds base bits 57:12. SRAM B holds ``{1'b0, base[63:58],
size[11:0], vector[10:0], threshold[7:0], time[7:0]}``. The loop's reads go
first. An AHB access waits for a cycle in which the loop issues no read, and
after 8 cycles of waiting it raises a hold for the cycles it needs. A write
reads both words, merges the field and writes both back. The checks against
the enable use the flops of ``window_bitmap``.

The slice registers the ``cfg_`` inputs on entry and starts a request on a
rising edge of its registered ``cfg_valid``. The spine holds ``cfg_valid`` and
the fields until the slice answers with a one-cycle ``cfg_done`` (with
``cfg_rdata`` and ``cfg_error``), drops ``cfg_valid`` on the edge that samples
``cfg_done`` and keeps it low for at least one cycle before the next request.
The slice's clock runs for the whole exchange, because ``wake_control`` keeps
it on while the request is pending and for three cycles after. The spine
captures each slice's answer in a register of its own and loads the AHB read
data from these registers in the next cycle.

Idle
~~~~

The slice drives ``idle`` from a register. It is high when the lanes, the
merge, the operation buffer, every loop and writer stage and the output
buffer are empty, every window is empty, no force is set or pending, no count is
non-zero, no ``cfg_`` request is being served and the slice is out of reset.

Spine
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``cpl_ingress`` (two)
     - Two-entry input buffer for ``fl_`` or ``nw_`` with a registered ready
   * - ``slice_router``
     - Decodes the slice, drops queues of 128 or more, and keeps a two-entry
       buffer for each slice and producer, whose head register holds the
       oldest entry and drives that slice's lane
   * - ``wake_control``
     - One clock enable register per slice and the four root clock gates
   * - ``ahb_slave``
     - AHB-Lite slave with a registered address phase, global registers,
       the ``cfg_`` requests and the slices' answer registers
   * - ``timestamp``
     - Prescaler and 16-bit timestamp, broadcast on ``ts_value``
   * - ``post_merge``
     - Merge of the four slices' writes into the merge register, and the
       two-entry output buffer on ``post_``
   * - ``irq_merge``
     - Four-entry interrupt buffer on ``irq_``
   * - ``reset_sync``
     - Synchronizer and reset distribution

The routing buffer passes a completion to a slice lane only in a cycle in
which that slice's clock enable is on.

The clock enable of slice ``k`` is registered at the clock root. It is on in
reset, held on from the synchronizer's output in ``reset_sync`` (which loads
the slices' distribution registers) and from the spine's reset, so that a
stopped slice's clock runs at every edge at which its distribution register
is low, however short the pulse on ``rst_n``. It is also on while the slice
reports busy (``idle`` low), while an input buffer
holds a completion for it, while either of its routing buffers is not empty,
while a ``cfg_`` request to it is pending, and for three cycles after the
last transfer to it. Each root clock gate is an ICG with its test enable on
``scan_en``, so every clock runs in shift.

The merge ranks the slices' writes: coalescing-off writes, and writes that
have waited 16 cycles, first, then the others, oldest first within a rank.
It takes a write when the merge register is empty or moves on in that cycle.
A write leaves the output buffer when it is accepted on ``post_``. Its
interrupt then enters the interrupt buffer. A write that carries an
interrupt is presented only while the interrupt buffer has room. An empty
marker is not presented on ``post_``. It leaves the output buffer in its
first cycle at the head, when the interrupt buffer has room, so its
interrupt still follows every earlier write of the output buffer.

The output buffer's two entries load only from the merge register, and a
read pointer selects the entry on ``post_``. ``post_ready`` is a late input,
so it reaches only the pointers, the valid and presentation flags and the
interrupt credit count, and never the data enables.

The spine's routing buffers, merge register and output buffer load only on
a transfer, so synthesis gives them clock gates. Only the input buffers, the
AHB slave, the timestamp, the wake control and the reset logic run on the
free clock.

Floorplan
---------

The die is a rectangle with the spine as a north-south strip in its middle.
``u_slice_nw`` and ``u_slice_sw`` stand west of it, ``u_slice_ne`` and
``u_slice_se`` east. ``u_slice_se`` is R0, ``u_slice_sw`` MY, ``u_slice_ne``
MX and ``u_slice_nw`` R180, so that each slice's posting pins face the die
centre, where ``post_merge`` stands.

In the slice as drawn (the east slice, R0) the seven SRAMs stand in one
column on the east edge, in R0, with their pins on their west edge facing the
logic. From north to south: tag 0, tag 1, tag 2, tag 3, configuration A,
queue state, configuration B. Every line of the ring takes one entry from
each tag bank, so all 252 bits of tag read data run north to the ring
writer's data stage beside the posting pins. The four tag SRAMs therefore
stand together at the north end, and the three narrow SRAMs at the south
end, next to the configuration pins, so that the tag read data need not turn
around a step in the column.

Each SRAM stands on an M4 track, at least 0.192 um (four tracks) above the
one below it. Each SRAM's lowest pin lies 48 nm above its edge, and the
router treats the obstruction of the SRAM below as wide metal, which needs
72 nm of space on M4. A gap of 72 + 24 + 72 = 168 nm leaves one free M4
track between the two obstructions, and four tracks is the next whole
number. The 11.2 um SRAMs are not a whole number of tracks tall, so the gap
above each of them is 0.224 um. The column is 4 x 42.0 + 2 x 11.2 + 16.8 =
207.2 um of SRAM and 1.216 um of gaps, 208.416 um tall, and 16.72 um wide.

The slice's pins are on its west (inner) edge. Completion, configuration,
timestamp and reset pins stand in the south half (away from the die centre
when the slice is placed as ``u_slice_se``), posting and interrupt pins in
the north half, and the clock pin in the middle. The slices route on M1 to
M5 and have their supply pins on M5.

The utilization is (standard cells + SRAMs) / core area, at 52%. With about
3,100 um2 of standard cells (a first estimate) and 3,050 um2 of SRAM, the
core is about 11,800 um2, or about 55 x 215 um. The synthesized netlist
corrects this estimate, and the flow derives the outline from it.
The core is as tall as the column in whole rows, with the die on a 2.16 um
grid and a margin of 1.08 um, so the core is 209.52 um tall. Its width
follows from the utilization. For the current netlist (3,943 um2 of
standard cells with scan) the core is 64.368 x 209.520 um and the die
66.528 x 211.680 um.

The spine is about 40 um wide, set by the merge's four 580-bit buses into
the die centre and one bus north, so the die is about 150 x 440 um. The two
slices of a side are separated by a plain channel of at most 12 um.

Clock tree
----------

``clk`` enters at the south end of the spine. A trunk on M7 takes it to the
root at the die centre, where the four clock gates stand. From each gate a
scripted H-tree branch on M6 and M7 reaches its slice's clock pin (the tap)
in the middle of its inner edge. The four branches are mirror images with the
same length and buffering. The spine's registers hang on an ordinary tree
from the root, balanced to the slice's routed register arrival as flat
extracted timing shows it. Targets over every register of both levels:
insertion delay at most 595 ps, skew at most 100 ps, and tap arrivals within
20 ps of each other.

As built, the trunk is three BUFx12f buffers on the spine's axis, the last
one a row below the die centre. The four ICGx1 root gates and a BUFx12f
beside each stand in the two rows at the centre, and a second BUFx12f stands
at each tap, at the spine's edge. The die centre lies on a row edge and a
site edge, so the four branches' cells are exact mirror images. The trunk and
the branch nets route on M6 and M7 at double width and spacing. The spine's
tree is built from the root by the tree builder, and a chain of BUFx4f
buffers between the root and that tree brings the spine's mean register
arrival at SS to the slices'. The slice's own tree is built from its clock
pin with LVT buffers, and each SRAM has a clock buffer of its own.

Power grid
----------

M8 and M9 carry power only. The top's grid comes down through M7 and M6 to
the slices' M5 supply pins and to the spine's own grid. The top is fed at
modelled bump sites on M9 at a 50 um pitch for each rail, each a 16 um pad
with feed points on the M9 straps under it, and the M8 and M9 straps are
about 1.6 um wide.

The slice has M1 and M2 rails along its rows and VDD and VSS strap pairs on
M5 (0.12 um wide, 0.072 um apart) at a pitch of 2.976 um, which are its
supply pins, with an M4 and M5 ring that joins the straps over the SRAM
column to the rest. The SRAMs take their supply through their own M4 rails,
which the M5 straps cross. Over the column a second set of pairs stands
midway between the first, so that the M5 pitch there is 1.488 um and the
gap between pairs is 1.176 um.

The static drop is at most 3% per rail in total, 0.5% inside the slice and
2.5% at the top. For IR drop each 256x64 SRAM draws 6 mW and each 32x46
SRAM 2 mW, 120 mW in all, about 1.8 W/mm2 over a 150 x 440 um die before the
standard cells. The 1.1 GHz grade scales the SRAM power and splits the drop
differently (section 1.1 GHz speed grade).

Targets
-------

Beside the timing of both modes at both corners, the block is held to these
figures, which the project's own checks measure where the sign-off command
does not:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - Clock insertion delay, every register of both levels
     - at most 595 ps
   * - Clock skew, every register of both levels
     - at most 100 ps
   * - Spread of the four tap arrivals
     - at most 20 ps
   * - Standard-cell power in the idle window, against the full-load window
     - at most 15%
   * - Hold-buffer area
     - at most 10% of the standard-cell area, per level
   * - SLVT cells
     - at most 32% of the cells, per level
   * - Slice utilization
     - 52%
   * - Plain channel between the slices of a side
     - at most 12 um
   * - Static IR drop per rail
     - at most 0.5% in the slice and 2.5% at the top (0.36% and 2.64% in
       the 1.1 GHz grade)

Scan
----

Each slice has eight chains, stitched by placement, each ending in a lockup
latch. The spine has eight chains. Top chain ``k`` runs from ``scan_in[k]``
through the spine's chain ``k`` and then the chains ``k`` of ``u_slice_sw``,
``u_slice_nw``, ``u_slice_se`` and ``u_slice_ne`` to ``scan_out[k]``. The
RTL declares the scan ports, and the slice's ``scan_out`` is tied low until
the chains are stitched.

1.1 GHz speed grade
-------------------

The 1.1 GHz speed grade runs ``clk`` at a period of 909 ps, with setup at SS
(0.63 V, 100 C) and hold at FF. It has the RTL, floorplan, outline and pin
order of release 1.0. Only the implementation differs: constraints, port
budgets, threshold-voltage mix, sizing, placement and clock tree. The designs
keep their names (``cae_slice`` and ``cae_top``), as do the clock and the
``func`` and ``shift`` modes.

The make variable ``GRADE=1100mhz`` selects the grade. Without it, make builds
release 1.0 exactly as before.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - 1.1 GHz grade
   * - ``func`` period
     - 1.000 ns
     - 0.909 ns
   * - Build folders
     - ``build/cae_slice``, ``build/cae_top``
     - ``build/cae_slice_1100mhz``, ``build/cae_top_1100mhz``
   * - Sign-off configurations
     - ``signoff/cae_slice.toml``, ``signoff/cae_top.toml``
     - ``signoff/cae_slice_1100mhz.toml``, ``signoff/cae_top_1100mhz.toml``

Each configuration of the grade reads locked limits beside it
(``signoff/cae_slice_1100mhz.limits.toml`` and
``signoff/cae_top_1100mhz.limits.toml``). The top of the grade places the
slice views built for the grade.

Figures in cycles
~~~~~~~~~~~~~~~~~

Every figure counted in cycles is that of release 1.0. Each holds with both
ready inputs (``post_ready`` and ``irq_ready``) high, which is how the
testbench counts them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Completions accepted
     - 2,000 per kcycle with the load spread evenly over the four slices
       (queue mod 4), as in the workload
   * - Posted bytes
     - 32,000 per kcycle
   * - Latency of a coalescing-off completion that closes a run
     - at most 13 cycles
   * - Deadline bound (section Deadline bound)
     - at most 15,091 cycles
   * - Timer operation wait
     - at most 18 cycles

Absolute figures
~~~~~~~~~~~~~~~~

The port delays, uncertainties and clock targets stay in picoseconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Port delays, input and output
     - ``fl_`` 550 ps, ``nw_`` 450 ps, ``ahb_`` 400 ps, ``post_`` and
       ``irq_`` 500 ps
   * - Clock uncertainty
     - 30 ps for setup, 8 ps for hold
   * - Derate (OCV), early and late
     - 5%
   * - Clock insertion delay, every register of both levels
     - at most 595 ps
   * - Clock skew, every register of both levels
     - at most 100 ps
   * - Spread of the four tap arrivals
     - at most 20 ps
   * - Scan shift
     - 100 MHz
   * - ``rst_n`` into its synchronizer
     - one period, 909 ps

The port delays do not shrink with the period, so every port path loses the
whole 91 ps inside the block. A flash input keeps 329 ps inside the block
instead of 420 ps, and a posting output 379 ps instead of 470 ps. The
slice's port budgets for 909 ps are given in Slice port budgets, in its
section on the 1.1 GHz grade.

Host link
~~~~~~~~~

The host link is PCIe Gen5 x16. It moves 512 Gb/s, one 512-bit write per ns,
which is 10 writes in 11 cycles at 909 ps. The sustained rate of one write
every second cycle is well inside this. Under the worst load of the deadline
bound, however, the merge can present a write in every cycle, and the link
then holds ``post_ready`` low about one cycle in eleven.

The deadline bound counts only cycles with both ready inputs high. In clock
cycles, with the link at its rate, it is 15,091 x 11 / 10, about 16,600
cycles or 15.1 us. This is no longer in time than the 15,091 ns of the
1.0 GHz grade.

Implementation rules
~~~~~~~~~~~~~~~~~~~~

The period is won with these rules at each level:

- SLVT cells only on critical paths, at most 32% of the cells, with RVT and
  LVT elsewhere.
- Hold repair with slow cells. Hold buffers take at most 10% of the
  standard-cell area.
- A register on a port path has its clock arrival within the larger of 5%
  of the period and 30 ps from the mean arrival at the block's registers.
  At 909 ps this bar is 45 ps (50 ps at 1.0 ns). Useful skew is not allowed
  to move a port register past it.

The limits on idle power (15% of full load), utilization, the channel
between the slices and the cell counts are those of release 1.0 (section
Targets), and so is the outline, at most 14,100 um2 for the slice and
76,800 um2 for the top.

Power and IR drop
~~~~~~~~~~~~~~~~~

The SRAM power that the IR drop analysis assumes scales with the clock.

.. list-table::
   :header-rows: 1

   * - Macro
     - Release 1.0
     - 1.1 GHz grade
   * - 256x64 SRAM
     - 6 mW
     - 6.6 mW
   * - 32x46 SRAM
     - 2 mW
     - 2.2 mW
   * - 32x46 register file
     - 2 mW
     - 2.2 mW

The static drop stays at most 3% per rail across both levels, now split as
0.36% in the slice and 2.64% at the top. Release 1.0 measured 0.291% in the
slice and 2.17% at the top. Scaled by 1.1 these are about 0.32% and 2.39%,
and the split leaves each level about 11% above its scaled figure before the
extra power of faster cells.

The testbench's workload run, which gives the switching activity for power
and IR drop, runs at the grade's period through the bench's ``period_ns``
plusarg. Activity taken at 1.0 ns would understate the power.

Window-64 derivative
--------------------

Release 1.2 is a derivative of release 1.0 with a reorder window of 64, for
producers that keep up to 64 commands of one queue outstanding. It runs at
1.0 GHz only. The ports and their delays, the pipeline and its 13-cycle
latency, the rates, the corners and every target of section Targets are those
of release 1.0. The designs keep their names (``cae_slice`` and
``cae_top``), as do the clock, the ``func`` and ``shift`` modes, the instance
names and the port prefixes. The spine has no depth in it, so only the
slice's RTL changes, and the top follows the slice's outline (section
Floorplan at 64).

Selection
~~~~~~~~~

The make variable ``WINDOW_DEPTH=64`` selects the derivative. Without it,
make builds release 1.0 as before. Make refuses ``WINDOW_DEPTH`` together
with ``GRADE``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Window-64 derivative
   * - ``WINDOW_DEPTH`` of ``cae_slice``
     - 32
     - 64
   * - Define ``CAE_WINDOW_DEPTH``
     - not set
     - 64
   * - Build folders
     - ``build/cae_slice``, ``build/cae_top``
     - ``build/cae_slice_window64``, ``build/cae_top_window64``
   * - Sign-off configurations
     - ``signoff/cae_slice.toml``, ``signoff/cae_top.toml``
     - ``signoff/cae_slice_window64.toml``, ``signoff/cae_top_window64.toml``

``cae_slice`` takes the default of its ``WINDOW_DEPTH`` parameter from the
Verilog define ``CAE_WINDOW_DEPTH``, and 32 where the define is not set. The
top instantiates its slices without parameter overrides, so the depth reaches
them only through the define, and a tool that does not see it elaborates
32-deep slices without a warning. The make variable therefore passes
``CAE_WINDOW_DEPTH=64`` to synthesis of the slice, to the simulator and to the
RTL side of the equivalence check, and both sign-off configurations of the
derivative carry it as a design define. The testbench and its reference model
take their depth from the same define (32 where it is not set), and the bench
stops at time zero when the depth of the slices differs from its own
(verification note).

Each configuration reads its locked limits beside it
(``signoff/cae_slice_window64.limits.toml`` and
``signoff/cae_top_window64.limits.toml``). The top of the derivative places
the slice views built for the derivative.

The RTL keeps its default of 32. A change made for the derivative must leave
the synthesized depth-32 netlists bit-equal to release 1.0's, and rebuilds of
release 1.0 and of the 1.1 GHz grade must give the checksums of their
releases (``make digests``).

Slice at 64
~~~~~~~~~~~

``tag_table`` has eight banks of 256x64 single-port SRAM. Bank = identifier
mod 8, row = {local queue, slot / 8}, slot = identifier mod 64, so each SRAM
keeps its 256 rows. A write covers at most four consecutive slots, and these
lie in four different banks, across the identifier wrap too, since 2^16 is a
multiple of 8. The grant therefore still reads every entry of a write in one
cycle, and a lane waits only while its own bank is read at the coming edge.
The data stage keeps its four lanes. Lane ``l`` takes the one of banks ``l``
and ``l + 4`` that the write has read, chosen by the head's slot, so a 2:1
multiplexer stands between the tag read data and the data register, and all
eight banks' read data (504 bits) run to it.

``window_bitmap`` holds 64 window bits per queue, 2,048 flops in the slice.
These fields depend on the depth:

.. list-table::
   :header-rows: 1

   * - Field
     - Release 1.0
     - Window-64 derivative
   * - Window bits per queue
     - 32
     - 64
   * - Window flops per slice
     - 1,024
     - 2,048
   * - Force's remaining length and the forced run (``RUN_BITS``)
     - 6 bits
     - 7 bits
   * - Window offset (``set_offset``) and slot of the grant's first entry
     - 5 bits
     - 6 bits
   * - Identifier above the offset, less one, in each lane entry
     - 11 bits
     - 10 bits
   * - Tag bank select
     - 2 bits
     - 3 bits
   * - Tag SRAMs
     - 4
     - 8

The head (16 bits), tail mod 4, slots left (13 bits), the force and pending
flags, the queue-state record and the configuration SRAMs keep their widths.

The window-full stall moves to 64 past the head. A completion with
``64 <= d < 2^15`` holds its lane until the head moves. The integration rule
becomes at most 64 commands of one queue issued and not yet posted, and never
more than the queue's size less one. A force covers a run of up to 64 entries
from the head.

The head-pointer fanout doubles and its shift gains a decode level, on paths
that had less than 91 ps of slack at 1.0 GHz. The raise path from
``force_queue`` through the window multiplexer and the run length to the
force flops, which had about 30 ps at SS, now takes the run length over 64
bits. We close these paths with the levers of the 1.1 GHz grade: SLVT cells
on critical paths within 32% of the cells, and sizing and buffering on the
head-pointer fanout.

Planned size
~~~~~~~~~~~~

The window bits and their set and shift logic double. The figures below are
the plan's estimate. The first synthesis of the slice at 64 gives the cell
count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, synthesized
     - Window-64 derivative, planned
   * - Cells per slice
     - 25,062
     - about 32,000 (about 6,000 cells and 1,100 registers more); 32,746 with
       5,918 registers at the first synthesis
   * - Cells in the spine
     - 13,095
     - about 13,000, unchanged
   * - SRAMs per slice
     - 7
     - 11 (eight tags, two configuration SRAMs, the register file)
   * - SRAMs in all
     - 28
     - 44
   * - SRAM power per slice, for IR drop
     - 30 mW
     - 54 mW
   * - SRAM power in all
     - 120 mW
     - 216 mW

Floorplan at 64
~~~~~~~~~~~~~~~

The eleven SRAMs of a slice are 375.2 um tall in all: 336 um of tags and
39.2 um of the two configuration SRAMs and the register file, against the
207.2 um of release 1.0's column. Three properties of the macros set the
arrangement:

- the obstruction covers M1 to M4 over the whole macro,
- every pin is on M4 along the west edge, over the full height,
- M5, the slice's only free layer over a macro, runs north-south.

Every macro therefore needs open space on its pin edge, and a macro that
stands in front of another sends the nets of that one round its ends. We
rejected two arrangements:

- One column of eleven SRAMs gives a die of about 165 x 772 um. The trunk
  grows from 216 to 386 um and each branch from 122 to about 213 um, which
  puts the insertion near 630 ps, past the limit of 595 ps.
- Two columns at release 1.0's height do not work. Five tags (210 um) do
  not fit in the 209.52 um core, so column A on the outer edge can take only
  release 1.0's seven SRAMs, and column B the other four tags (168 um), with
  passages of about 20 um at its ends. Nearly every macro of column A then
  stands behind column B, the queue-state register file of the one-cycle
  loop included, with one-cycle tag paths that start 40 to 86 um from a
  passage.

Taller outline
^^^^^^^^^^^^^^

The first full pass made the slice one tag height taller. Column A, on the
outer edge, held five tags and the three narrow SRAMs (a core 252.72 um
tall), and column B stood west of it with three tags, a passage of about
63 um at each end and a channel of 8.3 um between the columns. At 52% this
outline does not route. The logic strip west of column B is 39.5 um wide,
about 1,460 nets cross the slice's middle there, most of them between the
window flops and the head, slot and ingress registers, and global route
ended with 17,042 tracks over the adjusted capacity. A strip of 60.2 um,
sized from those nets at release 1.0's ratio of nets to tracks, routed at
41.5% (Window-64 slice run record). The top on that slice is 518.4 um tall,
and its first route missed setup by 88 ps at SS on the longer paths across
the spine (Window-64 top run record). We therefore left the taller outline.

Wide slice
^^^^^^^^^^

The derivative uses the wide slice. It keeps release 1.0's height (core
209.52 um, die 211.68 um) and release 1.0's column on the outer edge as
column A, with four tags, the queue-state register file and both
configuration SRAMs (207.2 um of SRAM). The other four tags stand as two
pairs, back to back, at the ends of the slice west of column A, each level
with column A's end tag. In each pair the western tag faces the logic, and
the eastern one faces an end channel that it shares with column A's end tag.
Four of the eight tags thus reach the logic through an end channel.

.. list-table::
   :header-rows: 1

   * - Group
     - SRAMs
     - Orientation
     - Pins face
   * - Column A, north to south
     - tag 0, tag 1, configuration A, queue state, configuration B, tag 2,
       tag 3
     - R0
     - the north end channel (tag 0), the south end channel (tag 3), the
       logic (the others)
   * - North pair, west to east
     - tag 5, tag 4
     - R0, MY
     - the logic (tag 5), the north end channel (tag 4)
   * - South pair, west to east
     - tag 6, tag 7
     - R0, MY
     - the logic (tag 6), the south end channel (tag 7)

The writer folds banks l and l + 4 into data lane l, so the two tags of an
end channel are fold partners (banks 0 and 4 at the north end, 3 and 7 at
the south end), and banks 1 and 5 and banks 2 and 6 stand next to each
other. The RTL already drives one write-data bus and one write row to every
bank, and each bank's address comes from its own read and write
multiplexer, so the write data and row address of the two tags can be
shared nets in the channel. The two tags then have about 212 signal nets
between them instead of 276.

The queue-state register file and the configuration SRAMs stand in the
middle of column A with nothing in front of them, and their pins face the
logic. Over the middle of the height the slice is open from its pins to
column A, about 82 um. Each end band, from the pair's halo to the core's
east edge and the channel included, is a placement blockage, and the rows
end at it. The end channel carries its nets north-south on M3 and M5. It is
sized from the nets counted on its two tags, at release 1.0's ratio of
1,286 nets over about 1,775 tracks (0.7245 nets a track) and about 35
usable tracks per um at the router's 25% reserve, with a margin of 20%,
and reserved in the band's width. The slice's pin edge, pin order and clock
tap are release 1.0's, spread over the same height.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Figure
     - Value
     - Derivation
   * - Column A
     - 208.464 um
     - 207.2 um of SRAM, six gaps of four M4 tracks (0.224 um above an
       11.2 um SRAM) and one track at the start
   * - Core height
     - 209.52 um
     - Column A in whole rows, with the die on the 2.16 um grid. This is
       release 1.0's height
   * - End channel
     - 10.496 um
     - 212 nets (north) and 214 (south) need 8.360 and 8.439 um at the
       ratio. With the margin both round up to 10.368 um on the 0.432 um
       grid, and the eastern tag, itself on that grid, leaves 10.496 um
   * - Open middle
     - 81.864 um
     - Core's west edge to column A's halo, 2,076 nets at the ratio. In the
       end bands the open width is 37.80 um, 959 nets at the ratio
   * - Core width
     - 101.088 um
     - 5,160.0 um2 of cells (first synthesis at 64, RTL commit
       ``c14c7f9``, each flop at its scan twin's area) and 5,856.3 um2 of
       SRAM at 52% give 21,185 um2 of core and 101.113 um over the core
       height, rounded to whole sites. The utilization is 52.01%
   * - Slice die
     - 103.248 x 211.680 um
     - Core and a margin of 1.08 um at each side
   * - Top die
     - 250.992 x 432.000 um
     - 2 x 2.16 um of margin, two slices and 40.176 um of spine across, and
       2 x 2.16 um of margin, two slices and 4.32 um of channel from north
       to south

.. list-table::
   :header-rows: 1

   * - Outline
     - Slice die (um)
     - Slice core (um)
     - Slice die area (um2)
     - Top die (um)
     - Top area (um2)
   * - Wide slice, 52%
     - 103.248 x 211.680
     - 101.088 x 209.520
     - 21,856
     - 250.992 x 432.000
     - 108,429
   * - Taller outline at 52% (plan, did not route)
     - 85.968 x 254.880
     - 83.808 x 252.720
     - 21,912
     - 216.432 x 518.400
     - 112,198
   * - Taller outline, first full pass, 41.5%
     - 107.136 x 254.880
     - 104.976 x 252.720
     - 27,307
     - 258.768 x 518.400
     - 134,145

The locked limits hold the slice die to at most 21,950 um2 and the top die
to at most 112,350 um2. These goals are ceilings set at the synthesized
area, so 52% is the lowest utilization that the outline allows for this
netlist, and cells added later raise it (design review W7). The cells take
24.4% of the core, so 1% more cell area adds 0.24 points of utilization,
against 0.29 in release 1.0 (design review W9).

The requirements place the SRAMs outboard. Column A and the eastern tags of
the pairs stand outboard, but the western tag of each pair (tags 5 and 6,
x = 41.04 to 57.76 um) stands across the slice's centre line in x. Column B
of the taller outline stood near that line too. We accept this as a
departure (design review W6).

Choice of arrangement
^^^^^^^^^^^^^^^^^^^^^

After the first full pass three arrangements were to be tried in this
order, stopping at the first one taken:

#. the wide slice,
#. the taller outline with column B's three tags moved to the ends,
#. the per-queue state split by queue half, an RTL change at 64.

An arrangement is taken when global route closes within the reserve with no
edge short of tracks, and placed setup at SS, with scan flops, clock gates,
OCV and uncertainty in, is within about 5% of the period. An outline taller
than 432 um must also meet the top's flat setup at global route within about
5%, with the spine's repeater plan applied. The wide slice was taken at the
first try, so the other two were not run. Its figures are in the design
review (Window-64 derivative, Wide slice).

Top
^^^

The top follows the slices with release 1.0's spine (40.176 um) and channel
(4.32 um). Its height, trunk, branches and tap positions are those of
release 1.0. The spine's long buses get a repeater plan in place of the
default buffering of the repair: the completion lanes to the north slices'
routers and on to their pins, the posting bus to the north pins, and the
writers' buses to the merge. The plan is derived from the best repeated wire
on M4 to M7 and applied by script. No stage is added on the completion or
posting path, so a coalescing-off post keeps its 13 cycles.

End-channel tags
^^^^^^^^^^^^^^^^

The one-cycle paths to the four end-channel tags (window check to tag write,
grant to tag address, tag data to the read register) form one timing class
at placement and in closure. Their levers, in this order:

#. the registers that drive and capture them, placed at the channel mouth,
#. SLVT cells and sizing on these paths.

The write register in front of the banks, a lever of the taller outline, is
not one here. It would move a tag write to one edge before the read of its
slot, so a read that holds the bank at that edge would delay a
coalescing-off post to 14 cycles, unless the entry were forwarded into that
read. It was not made.

Clock tree at 64
~~~~~~~~~~~~~~~~

The taps stay at the middle of each slice's inner edge. With the wide slice
the top is release 1.0's height and its spine release 1.0's width, so the
trunk (216 um) and the four branches (122.48 um) return to release 1.0's
lengths, and their cells to release 1.0's positions from the die centre.
The slice's own tree reaches across a core 101 um wide instead of 64 um. The
clock pins of the four end-channel tags face the channels, where no cell is
placed, so these tags are clocked from buffers outside the end bands, and
the tree must balance them within the skew limit of 100 ps. The skew, tap and
insertion limits are those of release 1.0.

The spine's tree is balanced against the register arrivals measured in the
slice's view. On the first full pass the balance took its offset from
release 1.0, and the spine's registers arrived 48 ps after the slices' at
SS. That pass measured 530.8 ps of insertion at SS, a skew of 77.8 ps and
taps within 1.3 ps, with a trunk of 259 um and branches of 144.1 um on the
taller die. On the wide slice the top's clock report reads 469.8 ps of
insertion and 41.8 ps of skew at SS, taps within 1.4 ps, and the spine's
registers at a mean of 450.1 ps against 445.3 to 446.8 ps for the slices'
(clock report of the layout of commit ``b12c4ef``).

Power grid at 64
~~~~~~~~~~~~~~~~

Each 256x64 SRAM still draws 6 mW and each 32x46 SRAM or register file
2 mW for IR drop, so the SRAM power rises from 30 to 54 mW per slice and from
120 to 216 mW for the die. In the slice it stands in column A and the two
end pairs. Over the wide top that is about 2.0 W/mm2 (216 mW on
108,429 um2), against 1.56 W/mm2 on release 1.0's die and 1.61 W/mm2 on the
taller die of the first full pass (design review W8).

The split stays 0.5% in the slice and 2.5% at the top, and the grid is
derived again for 216 mW:

- M6 and M7 straps, M8 and M9 straps and the bump sites follow every SRAM
  group of the slices, column A and both end pairs,
- in the slice the M5 pitch is halved over column A and over the pairs, as
  over release 1.0's column, and the end channels keep the core's pitch for
  their signal wires.

On the taller outline the static drop of the first placed top came to 1.54%
(Window-64 top run record), and the sign-offs of the first full pass read
0.37% in the slice and 1.53% at the top. On the wide slice the placed top
drops 0.71% (VDD) and 0.73% (VSS) with the SRAMs where they stand, and the
sign-offs of the layout of commit ``b12c4ef`` read 0.369% in the slice and
1.474% at the top. These figures rest on the typical-only SRAM models and
are estimates.

Deadline bound at 64
~~~~~~~~~~~~~~~~~~~~

The four facts of section Deadline bound (writer credit, timer operation
wait, merge wait, write spacing) do not depend on the depth. The scan round
and the take-over of a pending force depend on the 32 queues of the slice,
and the ring ends on the reload. The depth enters through the length of a
run. A run of at most 64 entries takes at most 18 writes. A run of 64 that
starts at tail mod 4 = 1 takes 17 (3, fifteen of 4, then 1), against 9 at 32,
and a ring end that is not on a line end splits one line more. The holding
run and the forced run therefore take 18 writes of the queue each, and each
of these follows one write of each of the other 31 queues, which gives 576
writes at 21 cycles per run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Term
     - Release 1.0
     - Window 64
     - Change
   * - Timestamp register of the slice
     - 1
     - 1
     -
   * - Scan round
     - 608
     - 608
     -
   * - Loop and force
     - 4
     - 4
     -
   * - Writes in flight at the raise
     - 42
     - 42
     -
   * - Holding run
     - 6,720
     - 12,096
     - 18 writes instead of 10
   * - Take-over of the pending force
     - 898
     - 898
     -
   * - Writes in flight at the take-over
     - 42
     - 42
     -
   * - Forced run
     - 6,720
     - 12,096
     - 18 writes instead of 10
   * - Ring ends
     - 48
     - 48
     -
   * - Leaving to interrupt
     - 8
     - 8
     -
   * - Bound
     - 15,091
     - 25,843
     -

At 64 the interrupt of a deadline force comes at most 25,843 cycles after the
tick that passes the deadline. Where no force of the queue holds at the
raise, the holding run, the take-over, its writes in flight and one ring end
drop out, and the bound is 12,783 cycles. No term of the bound in writes
depends on the depth, so it stays ``672 + 21 W`` cycles, and it is the
smaller of the two for ``W`` up to 1,198.

The directed load of the testbench with a forced run of 64 entries from tail
mod 4 = 1, no ring end in it and coalescing-off writes of the other 31 queues
has the bound ``1 + 608 + 4 + 42 + 17 x 21 + 527 x 5 + 8 = 3,655`` cycles.
The bench built at 64 asserts 25,843 cycles and the bound in writes on every
interrupt of every run.

The timer operation's wait of at most 18 cycles comes from the aged priority
after 16 cycles and the writer's two-write credit, and not from the run
length. It stays 18 cycles at 64. We check it again rather than scale it.
The probe build asserts it in every run of the bench at 64
(``make bench-probes WINDOW_DEPTH=64``), and the Murphi model of the slot and
the credit holds no window.

Models at 64
~~~~~~~~~~~~

The Murphi models ran at windows of 2, 3 and 8, never at 32 or 64. They keep
identifiers relative to the head and state every rule they check through the
window depth, so their results apply to the derivative on the same grounds as
to release 1.0. The timer wait model has no window at all. The models do not
cover the eight-bank mapping (the cycle model keeps four banks), the field
widths above or the deadline bound. The bench at 64, the equivalence check of
the placed slice and the derivation above cover these (model checking note,
Window-64 derivative).

Window-16 derivative
--------------------

Release 1.3 is a derivative of release 1.0 with a reorder window of 16, for
hosts that keep at most 16 commands of one queue outstanding. It runs at
1.0 GHz. The ports and their delays, the pipeline of section Pipeline, the
corners and every target of section Targets are those of release 1.0. The
designs, the clock, the ``func`` and ``shift`` modes, the instance names and
the port prefixes keep their names. The spine has no depth in it, so only the
slice's RTL changes.

A slice at 16 has two tag SRAMs, so one read cycle gives at most two entries.
A write of three or four entries of a coalescing queue therefore reads the
tags over two cycles, and a coalescing-off write still reads them in one
cycle and takes its newer entries from a bypass of recent tag writes. The
rest of this section gives these rules and what they do to the latency, the
rates and the deadline bound. Rows S1 to S9 cited here are those of the
design review's section Window-16 derivative.

Selection
~~~~~~~~~

The make variable ``WINDOW_DEPTH=16`` selects the derivative, as
``WINDOW_DEPTH=64`` selects release 1.2 (section Window-64 derivative,
Selection). It carries ``CAE_WINDOW_DEPTH=16`` to synthesis of the slice, the
simulator, the RTL side of the equivalence check and both sign-off
configurations.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Window-16 derivative
   * - ``WINDOW_DEPTH`` of ``cae_slice``
     - 32
     - 16
   * - Define ``CAE_WINDOW_DEPTH``
     - not set
     - 16
   * - Build folders
     - ``build/cae_slice``, ``build/cae_top``
     - ``build/cae_slice_window16``, ``build/cae_top_window16``
   * - Sign-off configurations
     - ``signoff/cae_slice.toml``, ``signoff/cae_top.toml``
     - ``signoff/cae_slice_window16.toml``, ``signoff/cae_top_window16.toml``

Every change for the derivative sits in logic that elaborates only where the
slice has two tag banks. The synthesized netlists at 32 and 64 must stay
bit-equal to those of releases 1.0 and 1.2, and rebuilds of releases 1.0, 1.1
and 1.2 must give their checksums (``make digests``).

Slice at 16
~~~~~~~~~~~

``tag_table`` has two banks of 256x64 single-port SRAM. Bank = identifier
mod 2, row = {local queue, slot / 2}, slot = identifier mod 16, so each SRAM
keeps its 256 rows. Two consecutive identifiers lie in different banks,
across the identifier wrap too, since 2^16 is a multiple of 16. A lane
waits while its bank is read at the coming edge, as at 32.

.. list-table::
   :header-rows: 1

   * - Field
     - Release 1.0
     - Window-16 derivative
   * - Window bits per queue
     - 32
     - 16
   * - Window flops per slice
     - 1,024
     - 512
   * - Force's remaining length and the forced run (``RUN_BITS``)
     - 6 bits
     - 5 bits
   * - Window offset and slot of the grant's first entry
     - 5 bits
     - 4 bits
   * - Tag bank select
     - 2 bits
     - 1 bit
   * - Tag SRAMs
     - 4
     - 2

The window-full stall moves to 16 past the head. A completion with
``16 <= d < 2^15`` holds its lane until the head moves. The integration rule
becomes at most 16 commands of one queue issued and not yet posted, and
never more than the queue's size less one. A force covers a run of at most
16 entries from the head.

Writes at 16
~~~~~~~~~~~~

The writer sorts each grant into one of two kinds.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Kind
     - Writes
     - Tag reads
   * - short
     - one or two entries of any queue, an empty marker, and every write of
       a coalescing-off queue
     - one, in the grant cycle
   * - long
     - three or four entries of a coalescing queue (a line-complete write or
       a forced write)
     - two: head and head + 1 in the grant cycle, head + 2 and head + 3 in the
       next cycle, or one cycle later after a slip

The grant output to ``window_bitmap`` and ``queue_state`` (``grant_valid``
with the queue, count and interrupt) is asserted in the cycle of the write's
last read. For a short write that is the grant cycle, as at 32. For a long
write it is the cycle of its second read. The head therefore advances, the
window shifts, the force's remaining length counts down, and the post
operation and the configuration read issue in the last-read cycle. The
queue-state update and the configuration data then reach the data stage in
the same cycle as the write's last read data, as at 32, with no register
added for tail, phase, base, size or vector. ``window_bitmap`` needs no
change for this.

Because the head advances only after the last read, a completion at
head + 18 fails the window check until head + 2 has been read, and cannot
write the row of head + 2 before it is read (design review S7). From its
grant to its last read, a long write's queue is left out of the pick, since
its head has not moved and a new pick would repeat its entries.

A long write holds its first two entries in the hold register (2 x 63 bits)
while it waits for its second read. A control operation that lands between
the two reads can only be a disable, because enabling an enabled queue is
refused and a re-enable needs a second register access, which takes longer
than two cycles. The write still makes both reads and is posted, so it never
carries unknown entries (design review S8). The last read's grant advances
the disabled queue's head, on the disable's own edge too, and its window and
counts are written again by its next enable and init.

Second read and slips
^^^^^^^^^^^^^^^^^^^^^

The writer keeps two flags for a long write, ``second_pending`` (set at the
end of its grant cycle) and ``slipped``. In a cycle with ``second_pending``
the second read slips by one cycle, if it has not slipped already, when
either of these holds:

- the grant register holds a coalescing-off write granted in the previous
  cycle, which reads now,
- a lane head holds a valid completion of an enabled coalescing-off queue
  whose bank is one that the second read needs (the bank of head + 2 for
  three entries, both banks for four).

The second condition is taken from the lane head registers and the
per-queue enable and coalescing flops only, without the window check. A
completion that is then dropped, held or not taken by the lane merge can
still cause the slip. Otherwise the second read goes ahead, and that cycle
is the write's last-read cycle. After one slip the second read always goes
in the next cycle. The pick of the slipping cycle is blocked, so no grant
competes with it, and a coalescing-off completion that wants one of its
banks waits that cycle through the ordinary bank check (design review S4).
A tag write of a coalescing queue never makes a second read slip. It waits
for it, as it waits behind any read at 32.

Kept credit
^^^^^^^^^^^

The writer keeps the two-write credit of release 1.0. A write counts in
exactly one of the grant register, ``second_pending``, the read stage, the
data stage and the two places of the output buffer, and a write that leaves
the output buffer in a cycle frees its place for a grant in that cycle.

A long write is held from its grant cycle until it leaves the output buffer,
and it still counts as held in the cycle in which it leaves. While a long
write is held, the pick takes only the urgent requests of coalescing-off
queues (a masked pick), and the normal and forced requests of coalescing
queues wait. Two long writes are therefore never in flight together, and the
second credit is left to coalescing-off writes (design review S3).

The hold does not look at ``post_ready``, because it is a late input and must
reach only the grant's load, not the pick. On the routed slice of ``dd0a7d4``,
where a leaving long write was already released, ``post_ready`` missed setup
into the grant registers by 33.3 ps through the mask. A write of a coalescing
queue that follows a long write is therefore picked at the earliest in the
cycle after the long write leaves.

A masked pick searches the coalescing-off requests from the urgent class's
round-robin pointer but does not move that pointer. Only picks made with no
long write held move it. Without this rule a forced queue can wait without
bound. With queue 5 forced, coalescing-off queues 3 and 7 and a coalescing
queue 10 that is forced again and again, each long write of queue 10 lets
masked picks of queues 3 and 7 carry the pointer past queue 5, and at each
unmasked pick the round robin from 7 reaches queue 10 before queue 5.

Bypass
^^^^^^

A coalescing-off write keeps release 1.0's count, ``min(run, 4 - tail mod 4,
slots left)`` from ``window_bitmap``, and reads head and head + 1 from the
banks. Its entries head + 2 and head + 3 come from the bypass, a shift
register of the six latest tag writes of coalescing-off queues (local queue
and the 63-bit tag word, whose identifier gives the slot), loaded on each
such tag write.

In the grant cycle of a coalescing-off write of three or four entries the
writer looks up slots (head + 2) mod 16 and (head + 3) mod 16 of the granted
queue in the bypass, newest entry first. The newest tag write of a queue and
slot is always the one in the current window, since a later identifier for
that slot lies 16 or more past the head and is held at the window check. The
write stops at the first entry that is in neither the banks' pair nor the
bypass. Its count becomes 2 + hit2 for three entries and
2 + hit2 + (hit2 and hit3) for four, and this count goes to the grant output
(so the head and the tail advance by it), to the writer's own count and to
the entry mask. The matched tag words are registered at the read edge and
join the data stage as entries 2 and 3.

Six entries cover the completion that closes a run. It is the newest of its
run, so it is either at the head (read from the banks) or extends an in-order
run behind a waiting grant (design review S1). Between its tag write and the
read of its write there are two edges and at most the four cycles of waits
of the 13-cycle bound, one tag write a cycle.

An entry head + 2 that arrived out of order more than six coalescing-off tag
writes before the lookup is not in the bypass. The write then stops after
head + 1, and head + 2 and head + 3 go in a second write of the queue. That
second write takes a credit and a turn of the round robin, so it can also
delay other completions of a burst (section Latency at 16).

Data path at 16
^^^^^^^^^^^^^^^

In the cycle after a read edge the writer folds the two bank outputs into
entry order. The first entry of the read is ``bank[head[0]]`` and the second
``bank[~head[0]]``, since head + 2 has the parity of the head. After a long
write's first read the fold goes into the hold register at the next edge. At
the data edge of a write's last read, data lane ``i`` holds entry
head + ``i``:

.. list-table::
   :header-rows: 1

   * - Write
     - Lanes 0 and 1
     - Lanes 2 and 3
   * - short
     - the fold
     - the registered bypass words
   * - long
     - the hold register
     - the fold

The entry build takes lane ``(slot - tail mod 4) mod 4`` for line slot
``slot``. This is release 1.0's build with the rotation taken from the tail
alone, since the lanes are already in entry order. The output buffer,
address, submission-queue head, phase and mask are those of release 1.0.

Order at 16
^^^^^^^^^^^

A long write reaches the output buffer one cycle after a short write granted
at the same edge, or two after a slip, so a coalescing-off write granted while
a long write waits for its second read can leave the slice ahead of it. The
writer keeps order per queue: a long write's queue is left out of the pick
until its last read, and its head moves only then. Each interrupt and empty
marker travels on its own queue's last write, so it stays behind every write
of its queue. Writes of different queues may pass each other in the slice,
which the interface allows (design review S2).

Latency at 16
~~~~~~~~~~~~~

A coalescing-off write is always short, so a completion that closes a run
of a coalescing-off queue passes release 1.0's nine edges (section Pipeline)
and has the same four cycles for waits. An isolated completion into a
stopped slice takes 9 cycles. A burst of the interface document (section
Latency) stays within 13 cycles unless one of its queues holds entries that
fell out of the bypass (the second case below). The worst burst is four completions
into one slice that make four writes, two at edge 0 and two at edge 1, and it is set by the
credit, as at 32. The first two writes are granted at edges 4 and 5 and
leave the output buffer at edges 8 and 9, so the third and fourth are
granted at 8 and 9. The banks cost nothing here. They are read at edges 5
and 6 only, so the lane merge and the bank waits together end by edge 7.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Step of the fourth completion
     - Edge
     - Wait
   * - Accepted at ``fl_`` or ``nw_``
     - 1
     -
   * - Slice lane register
     - 3
     -
   * - Tag write
     - 6 or 7
     - Two cycles of lane merge behind the three others, or three where a
       bank read at edge 5 or 6 holds it
   * - Grant
     - 9
     - The credit, until the second write leaves
   * - Tag read, data, output buffer
     - 10 to 12
     -
   * - Merge register, ``post_valid``
     - 13, 14
     -
   * - Latency
     - 13 cycles
     - Nine edges and four cycles of waits

The review's cases with long writes in flight give the same figures as at 32
with the rules above:

.. list-table::
   :header-rows: 1
   :widths: 10 54 18 18

   * - Review
     - Case
     - At 32
     - At 16
   * - S1
     - Identifiers h, h + 1 and h + 2 of a coalescing-off queue accepted at
       edges 0 to 2 while two writes hold the credit until edges 6 and 7.
       The grant at 6 takes three entries, h + 2 from the bypass
     - leaves at 11
     - leaves at 11
   * - S2
     - Full line P granted at 3, coalescing-off X granted at 4. X reads at
       5, P's second read slips to 6, and X leaves ahead of P
     - leaves at 9
     - leaves at 9
   * - S3
     - Long writes of two queues ready at 2 and 3, coalescing-off X accepted
       at 0. The second long write waits for the first to leave, and X takes
       the second credit at 5
     - posts at 11
     - posts at 10

We found two cases in which a completion leaves later than at 32. The first
lies outside the cases of the interface document. The second lies inside
them, and the interface states it as a limit of the derivative.

- A third write behind a slipped long write. Long write P is granted at
  ``g``, coalescing-off write Y at ``g + 1`` (P slips), and coalescing-off
  X is ready at ``g + 2``. P now leaves the output buffer at ``g + 6``
  instead of ``g + 4``, and Y at ``g + 5``, so X is granted at ``g + 5``
  where at 32 it is granted at ``g + 4``. X posts one cycle later than at
  32. Its lane head can also wait three cycles for its bank (P's first
  read, Y's read and P's second read after the slip) where at 32 it waits
  two. The cycle model at 16 found a second form, in which the lane head
  loses the lane merge in the slip cycle and then meets the second read.
  In that model the worst wait at 16 is one cycle above the worst with four
  banks (section Models at 16).
- An entry that fell out of the bypass. Queue A holds a + 1, a + 2 and
  a + 3, which arrived out of order, a + 2 more than six coalescing-off tag
  writes before the burst. A burst of a, b, c and d (queues A to D, one
  slice, edges 0 and 1) posts at 9, 10, 12 and 13 cycles at 32, where A's
  write takes four entries. At 16 A's write stops after a + 1, and A's
  second write (a + 2 and a + 3), the burst's fifth, requests at edge 5. Where the round robin
  takes it before queue D, D is granted at edge 12 and posts 16 cycles after
  it was accepted.

Rates at 16
~~~~~~~~~~~

A slice takes a new completion in every cycle whose coming edge does not
read both banks, since a lane waits only for its own bank. A line of four
entries is read over two cycles that take both banks, so a slice that gets
all the load alone, in full lines of coalescing queues, takes 4 completions
in 6 cycles, 2/3 of a completion a cycle. At 32 a four-entry read takes all
four banks in one cycle, and the same slice takes at most 4 in 5. The
queue-state loop, which spends five slots on a line (four arrivals and a
post), also gives a timer operation one slot in about 17 while all 32 queues
hold counts, so at 32 and 64 the slice takes about 3/4 of a completion a
cycle; at 16 that slot falls in the sixth cycle of a line. A long write takes five
cycles from its pick to the output buffer, and the kept credit bars the next
long write until the cycle after the first one leaves. A slice therefore
posts at most one full line every six cycles, 2/3 of an entry a cycle, which
is the banks' own limit.

The block's sustained rate of two completions a cycle rests on the load being
spread over the four slices, 0.5 of a completion a cycle each (the workload
run's 32 coalescing queues over all slices), which is below 2/3. Its 32 bytes
a cycle are one line every eighth cycle per slice, against one every sixth. A
producer that sends all its load to one slice in full lines of coalescing
queues gets 2/3 of a completion a cycle from it at 16.

Deadline bound at 16
~~~~~~~~~~~~~~~~~~~~

We derive the bound again from the four facts of section Deadline bound,
since the long writes, the slip and the kept credit change two of them, and
count each term as in that section. The conditions are those of section
Deadline bound, with runs of 16 entries (the outstanding limit at 16).

Writer credit. At most two writes are held, each in exactly one stage. A post
issues in a write's last-read cycle, and three posts in a row would need three
writes held at the third (one at its last read, one in the read stage, one in
the data stage). The loop therefore still never sees a post in three cycles
in a row.

Timer operation wait. It rests only on that fact and the aged priority after
16 cycles, so a timer operation still waits at most 18 cycles and issues in
the 19th. The kept credit leaves it as it is. It only takes requests out of
the pick, in the cycle in which a long write leaves as well, and never adds a
post or a place to the credit. Two short writes of coalescing-off queues can
still be granted back to back, so 18 cycles is still reached. The scan round
stays 32 x 19 = 608 cycles.

Merge wait. Unchanged, ``m <= 4`` for a coalescing-off write and
``m <= 20`` for a write of a coalescing queue.

Write spacing. Take the slice's writes in the order in which they enter the
output buffer. A short write enters it 4 cycles after its pick, a long write
5, and 6 after a slip. In the cycle in which a write leaves, the next write
in that order is held already or is picked then. The leaving write frees a
place, a long write still held was picked earlier, and the pick is blocked
only in a slipping cycle, whose long write then enters first. The one
exception is a write of a coalescing queue behind a long write, which the
kept credit holds back until the cycle after the long write leaves. So the
next write enters within 6 cycles of the last one leaving, or 7 in that case,
and leaves after its own merge wait. This gives
``L_(k+1) - L_k <= m_(k+1) + 5``, and ``m_(k+1) + 6`` where write ``k`` is
long and write ``k + 1`` is of a coalescing queue. Each write takes at most
26 cycles of the slice's output for a write of a coalescing queue and 9 for
a coalescing-off write. A ring end adds 3 cycles of reload, during which one
more write of another queue can pass, as at 32.

Round robin. A forced queue requests as urgent until the grant that carries
its interrupt. Between two of its grants each of the other 31 queues is taken
at most once by an unmasked pick, since masked picks do not move the pointer.
Masked picks add coalescing-off writes, at most three for each long write:

- one picked in the long write's grant cycle, which slips the second read and
  passes it,
- one picked after the first has left, which then waits behind the long
  write until it leaves,
- one picked in the cycle in which the long write leaves, since the long
  write still counts as held then.

A run of at most 16 entries takes at most six writes, ``N/4 + 2``. A run of
16 that starts at tail mod 4 = 1 takes five (3, three of 4, then 1), and a
ring end that is not on a line end splits one more line (ring size 21,
tail 19: 1, 1, 4, 4, 4 and 2).

The worst turn of the round robin, for each write of the forced queue, has
the other 30 queues forced with long writes and one queue with coalescing
off, which supplies every masked pick. It takes 31 long writes at 26 cycles,
93 masked writes and the coalescing-off queue's own write at 9, 1,652 cycles
in all. With every other queue coalescing the turn is 32 x 26 = 832 cycles,
and with more queues coalescing off it is shorter than 1,652.

Take-over of a pending force. As at 32, a go needs a cycle in which the loop
raises no force. A raise makes its queue request. If a held write has not had
its last read, a post follows within 2 cycles. Otherwise the oldest held
write reaches the output buffer within 2 cycles and leaves within 21. Where
the other held write is long and the pick is masked, that one leaves within
20 more, and the pick comes in the cycle after it leaves. A pick therefore
comes within 42 cycles and its last read within 45, and the cycle three after
a last read carries a post and no raise. A cycle without a raise comes within
49 cycles of any cycle, each go takes at most 50, and the take-over at most
2 + 32 x 50 = 1,602 cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Term
     - Release 1.0
     - Window 16
     - Reason at 16
   * - Timestamp register of the slice
     - 1
     - 1
     -
   * - Scan round
     - 608
     - 608
     - 32 x 19, the timer wait is unchanged
   * - Loop and force
     - 4
     - 4
     -
   * - Writes in flight at the raise
     - 42
     - 79
     - Two writes at 26, and the three masked writes of the long one at 9
   * - Holding run
     - 6,720
     - 9,912
     - Six writes of the queue, each with a turn of 1,652
   * - Take-over of the pending force
     - 898
     - 1,602
     - Counted above
   * - Writes in flight at the take-over
     - 42
     - 79
     - As at the raise
   * - Forced run
     - 6,720
     - 9,912
     - Six writes of the queue, each with a turn of 1,652
   * - Ring ends
     - 48
     - 112
     - One in each run: 3 cycles of reload and one more long write (26) with
       its three masked writes (27)
   * - Leaving to interrupt
     - 8
     - 8
     -
   * - Bound
     - 15,091
     - 22,317
     -

Where no force of the queue holds at the raise, the holding run, the
take-over, its writes in flight and one ring end drop out.

For a lightly loaded slice the bound in writes keeps the terms of section
Bound in writes, with these changes at 16: the take-over's wait for a cycle
without a raise is 49 cycles (83 in all), the writes in flight at the
take-over take 26 cycles each (52), and grant to interrupt takes 14 cycles
(grant register, slip, second read, read data and output buffer, then the 8
from leaving to interrupt). Each write of the slice in that time takes at most
26 cycles, masked writes included. The fixed part is
1 + 544 + 4 + 2 + 83 + 52 + 6 + 14 = 706 cycles.

The testbench's directed load at 16 has no force holding at the raise, a
forced run of 16 entries from tail mod 4 = 1 with no ring end (five writes,
four of them long) and coalescing-off writes of the other 31 queues. Its bound
is ``1 + 608 + 4 + 79 + 5 x 26 + 4 x 27 + 155 x 9 + 8 = 2,333`` cycles.

These are the figures of the derivative, and the bench built at 16 must
assert them as it asserts release 1.0's. At this commit its deadline terms
still follow the kept credit as it stood before ``c05d446``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure at 16
     - Value
   * - Deadline tick to the interrupt of its force, in cycles alone
     - at most 22,317 cycles
   * - The same, where no force of the queue holds at the raise
     - at most 10,668 cycles
   * - The same, in writes of the slice (``W``)
     - at most ``706 + 26 W`` cycles, the smaller bound for ``W`` up to 831
   * - The same, directed load of the testbench
     - at most 2,333 cycles
   * - Wait of a loaded timer operation
     - at most 18 cycles

The bound rests on the masked pick leaving the round-robin pointer, the
single slip and the kept credit. If any of them is left out of the RTL, the
cycles-alone figure does not hold.

Models at 16
~~~~~~~~~~~~

A cycle model of the two-bank writer (``model/pipeline16.m``) checks the
rules of this section at a window of 4 with two queues, one coalescing off
and one coalescing: order per queue with each interrupt behind its own
queue's writes, the tag ownership with the hold register and the bypass, the
single slip, the kept credit, the head moving at the last read, progress, and
the timer wait at a threshold scaled to 2. Its latency runs compare the
worst wait of a coalescing-off completion with that of release 1.0's writer
in the same model, 12 cycles from the lane register to the output buffer at
16 against 11 with four banks. The free-input model of the loop's slot
checks the 18-cycle timer wait at the RTL's threshold with the depth-16
writer. What the models leave out at 16, the deadline bound and the masked
pick's pointer among them, is in the model checking note (section Window-16
derivative).

Both models hold the kept credit as built, through the cycle in which a long
write leaves (models of ``5333fbd``). On them the timer wait, order, the
single slip, the bypass and progress hold, and each rule's variant still
fails. The latency run at a span of 4 gave no answer within its five
minutes. The run at bound 11 still fails, and with queue 0 within 3 of its
head the bound of 12 passes, so 12 cycles is checked only at that span.

Planned size
~~~~~~~~~~~~

The window logic halves and the writer gains the read sequencing, the hold
register and the bypass. The plan estimated about 22,500 cells a slice (about
3,800 fewer in the window, about 1,000 more in the writer), and the
sign-off's cell ceiling of 45,000 was set at twice that figure and stays.
Synthesis counted more than planned:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells per slice
     - Registers
   * - ``d0998ce``, first synthesis at 16, before the bypass
     - 22,750
     - 4,462
   * - ``dd0a7d4``, with the bypass
     - 24,652
     - 4,996
   * - ``c05d446``, synthesis log
     - 25,332
     - 4,996
   * - ``c05d446``, the sign-off's synthesis
     - 25,327
     -

The other figures of the derivative are still the plan's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, synthesized
     - Window-16 derivative, planned
   * - Cells in the spine
     - 13,095
     - about 13,000, unchanged
   * - SRAMs per slice
     - 7
     - 5 (two tags, two configuration SRAMs, the register file)
   * - SRAMs in all
     - 28
     - 20
   * - SRAM power per slice, for IR drop
     - 30 mW
     - 18 mW
   * - SRAM power in all
     - 120 mW
     - 72 mW

RTL freeze
----------

The RTL is frozen at commit ``b66920f``, after the first full pass of both
levels to GDS and sign-off. Its last change gave the spine's routing
buffers, merge register and output entries their clock gates (design review
finding R8, and the idle-power check at 15.52%). From here on an RTL change
needs a reason from a report, a review finding or a failing test, and its
commit message names that reason.

