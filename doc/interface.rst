Fallow-CAE interface
====================

Fallow-CAE takes completions from the flash back-end and the network pipeline,
holds them per queue until they can be posted in identifier order, and writes
them to the host's completion queues as 64-byte lines. Everything here is what
a user of the block sees at its pins and registers. The internal structure is
in the specification.

Every port is synchronous to ``clk`` (1.000 GHz in ``func``). All valid/ready
interfaces transfer on a rising edge where both are high. A valid, once
asserted, is held with its data until the transfer. While a valid is low,
its data carries no meaning.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Fabric clock, the only clock
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous at the pin
   * - ``fl_valid``
     - in
     - 1
     - Flash back-end completion valid
   * - ``fl_data``
     - in
     - 72
     - Flash completion (format below)
   * - ``fl_ready``
     - out
     - 1
     - Flash completion accepted, driven from a register
   * - ``nw_valid``, ``nw_data``, ``nw_ready``
     - in/in/out
     - 1/72/1
     - Network pipeline completions, as for ``fl_``
   * - ``ahb_hsel``
     - in
     - 1
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 16
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ``ahb_hwrite``
     - in
     - 1
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - Transfer size; only 32-bit (``3'b010``) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - Bus ready, from the interconnect's multiplexer
   * - ``ahb_hreadyout``
     - out
     - 1
     - Slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - ERROR response when high
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data
   * - ``post_valid``
     - out
     - 1
     - Completion-queue write valid
   * - ``post_addr``
     - out
     - 64
     - Byte address of the 64-byte line; bits 5:0 are always zero
   * - ``post_data``
     - out
     - 512
     - Line data, entry slot ``j`` in bits ``128*j+127 : 128*j``
   * - ``post_mask``
     - out
     - 4
     - Entry mask, bit ``j`` set where slot ``j`` holds an entry
   * - ``post_ready``
     - in
     - 1
     - Write accepted
   * - ``irq_valid``
     - out
     - 1
     - Interrupt message valid
   * - ``irq_vector``
     - out
     - 11
     - Interrupt vector of the queue
   * - ``irq_ready``
     - in
     - 1
     - Interrupt accepted
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

Slice ports
-----------

``cae_slice`` is hardened and placed four times. Its ports are listed here
for integration. Every output is driven from a register, apart from the tied
``scan_out`` before stitching. The clock must run from the rise of
``cfg_valid`` until the slice has registered its fall.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Gated clock from the root clock gate of this slice (the tap)
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the spine's distribution register.
       Registered on entry, and the slice's reset net is driven from that flop
   * - ``cfg_slice``
     - in
     - 2
     - Position ``k`` of the slice, tied at the top
   * - ``cpl_fl_valid``, ``cpl_fl_data``, ``cpl_fl_ready``
     - in/in/out
     - 1/72/1
     - Flash completion lane
   * - ``cpl_nw_valid``, ``cpl_nw_data``, ``cpl_nw_ready``
     - in/in/out
     - 1/72/1
     - Network completion lane
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1/1
     - Configuration request. Registered on entry, and a request starts on a
       rising edge of the registered ``cfg_valid``. The spine holds
       ``cfg_valid`` and the fields until ``cfg_done``, then drops
       ``cfg_valid`` for at least one cycle before the next request
   * - ``cfg_addr``
     - in
     - 9
     - Bit 8 clear: queue register, bits 7:3 local queue, bits 2:0 register.
       Bit 8 set: slice register in bits 1:0
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_done``, ``cfg_error``
     - out
     - 1/1
     - One-cycle answer, with ERROR
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid with ``cfg_done``
   * - ``ts_value``
     - in
     - 16
     - Timestamp
   * - ``post_valid``, ``post_ready``
     - out/in
     - 1/1
     - Write handshake towards the merge
   * - ``post_addr``
     - out
     - 58
     - Line address bits 63:6
   * - ``post_data``, ``post_mask``
     - out
     - 512/4
     - Line data and entry mask; a mask of 0 is an empty marker
   * - ``post_urgent``
     - out
     - 1
     - The write is of a coalescing-off queue
   * - ``post_irq``, ``post_vector``
     - out
     - 1/11
     - An interrupt follows this write, with its vector
   * - ``idle``
     - out
     - 1
     - The slice holds no work and its clock may stop
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in/in/out
     - 1/8/8
     - Scan

Completion format
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 71:64
     - queue
     - Queue number, 0 to 127; bit 71 set is an error
   * - 63:48
     - identifier
     - Command identifier
   * - 47:16
     - result
     - Command-specific result (dword 0 of the entry)
   * - 15:0
     - status
     - Bits 15:1 are the NVMe status field; bit 0 is ignored

Queue ``q`` belongs to slice ``q mod 4`` and is that slice's local queue
``q / 4``.

Entry format
------------

Each entry is a 16-byte NVMe completion-queue entry, written little-endian in
its 128-bit slot.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:0
     - dword 0
     - result of the completion
   * - 63:32
     - dword 1
     - zero (reserved)
   * - 79:64
     - submission-queue head
     - (completion-queue slot + 1) modulo the queue size
   * - 95:80
     - submission-queue identifier
     - queue number, 0 to 127
   * - 111:96
     - command identifier
     - identifier of the completion
   * - 112
     - phase
     - phase of the queue at this slot
   * - 127:113
     - status
     - status bits 15:1 of the completion

A completion queue of ``N`` entries starts at ``BASE``. The entry in slot
``t`` lies at ``BASE + 16 t``. The first pass over the ring writes phase 1,
and the phase flips each time the tail wraps to slot 0. A write covers the
slots ``t`` to ``t + n - 1`` of one line, so ``post_addr`` is
``BASE + 16 (t - t mod 4)`` and the entry for slot ``t + i`` is in line slot
``(t + i) mod 4``. Slots of the line that the mask leaves out carry zero.

Posting rules
-------------

The following hold at ``post_`` for every queue:

- Entries post in identifier order, one slot after another, from the
  identifier that was written when the queue was enabled.
- A write never crosses a 64-byte line or the end of the ring.
- With coalescing off, a write leaves as soon as its entries are contiguous
  from the queue's head, and every write is followed by an interrupt.
- With coalescing on, a write leaves when it fills its line up to the line
  end or the ring end, or when a force is active (see Coalescing).
- Writes of different queues, and of different slices, may leave in any
  order.

Coalescing
----------

A coalescing queue keeps a count of completions accepted since its last
interrupt and a deadline.

- An accepted completion adds one to the count. When the count leaves zero
  the deadline is set to the timestamp plus ``TIME``.
- A force is raised when the count reaches ``THRESHOLD + 1``, or when the
  deadline has passed with a non-zero count. Raising a force clears the
  count, so the completions that arrive after it count towards the next
  force.
- A force covers the run that is contiguous from the head when it is
  raised, and holds until every entry of that run has posted. Partial lines
  may post while it holds. The write that posts the last of those entries is
  followed by one interrupt.
- A force raised while another holds does not extend it. It is kept
  pending, and further forces raised in that time join it. After the holding
  force has given its interrupt, the pending force becomes the queue's force
  with the run that is contiguous when it takes over. The cycle of the
  take-over is not fixed at the pins, so its run may include completions
  that arrived after the interrupt. Pending forces of different queues take
  over in any order. Each force therefore ends with its own run of at most
  32 entries (the window depth), however many completions keep arriving.
- Where the run is empty when a force is raised or takes over (the counted
  completions have already posted, or lie behind a gap), an interrupt is
  sent on its own. It is still ordered behind every write that the slice
  produced before it.

The deadline has passed when ``(timestamp - deadline) mod 2^16 < 2^15``.
With ``post_ready`` and ``irq_ready`` high, and no register access to
``BASE``, ``SIZE``, ``VECTOR`` or ``COALESCE`` of a queue of the slice in
that time, the interrupt of a deadline force comes at most 15,091 cycles
after the timer tick that passes the deadline, and at most 7,407 cycles
where no force of the queue holds when the deadline's force is raised.
This holds for any traffic that the integration notes allow. For a lightly
loaded slice the bound ``672 + 21 W`` cycles is tighter, ``W`` being the
number of writes that the queue's slice posts in that time (an interrupt of
one of the slice's coalescing queues counts as a write). A slice grants at
most two writes in any four cycles, so its posts never keep its deadline
checks waiting for more than two cycles at a time.

Interrupts
----------

``irq_vector`` is the ``VECTOR`` of the queue. An interrupt is presented on
``irq_`` only after every write that it follows has been accepted on
``post_``. Interrupts leave in the order of the writes that they follow.
Up to four interrupts are held while ``irq_ready`` is low. After that, writes
that carry an interrupt wait at ``post_``.

Completion acceptance and errors
--------------------------------

For a completion of queue ``q`` with identifier ``id``, let the distance
``d = (id - HEAD(q)) mod 2^16``, where ``W`` is the window depth (32).

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - queue 128 or more
     - dropped at the spine; ``STATUS.RANGE`` set, ``DROP_RANGE`` counts
   * - queue disabled
     - dropped; slice ``STATUS.DISABLED`` set, ``DROP_DISABLED`` counts
   * - ``d >= 2^15`` (behind the head)
     - dropped; slice ``STATUS.BEHIND`` set, ``DROP_BEHIND`` counts
   * - ``d < W`` and the slot already holds a completion
     - dropped; slice ``STATUS.DUPLICATE`` set, ``DROP_DUPLICATE`` counts
   * - ``d < W``, slot free
     - accepted into the window
   * - ``W <= d < 2^15``
     - held; the producer's lane into that slice stalls until the head moves

An error never holds a lane. Dropped completions pass the slice's lane merge
like accepted ones, one a cycle in each slice. The stall holds only the lane
of the producer that sent the completion, into that one slice. Other slices
keep accepting that producer's completions until its routing buffer for the
stalled slice fills. The integration notes give the rule on outstanding commands (at most
32 per queue, and at most the queue's size less one) under which no stall
can last.

Register map
------------

All registers are 32 bits wide. An access with ``ahb_hsize`` other than
32 bits, an address that is not word-aligned or not listed, a write to a
read-only register and the writes marked below get a two-cycle ERROR
response and change nothing. Bits not listed read as zero and are ignored on
write.

The slave takes a transfer when ``ahb_htrans[1]`` is set, so SEQ is served
as NONSEQ and BUSY as IDLE. It registers the address phase and decodes it
in the first cycle of the data phase, so every access has at least one wait state
(``ahb_hreadyout`` low in that cycle). An access that the decode refuses
gets its two-cycle ERROR response after that wait state. An access to a
slice or queue register waits for the slice's answer, and one that the slice
refuses gets the ERROR response after it. With the slice's clock running and
its SRAMs free of traffic, the data phase has these wait states:

.. list-table::
   :header-rows: 1

   * - Access
     - Wait states
   * - Global register
     - 1
   * - Slice register, a read of ``ENABLE``, or an access that the slice
       refuses
     - 5
   * - Write of ``ENABLE``
     - 6
   * - Read of ``BASE_LO`` to ``COALESCE``
     - 7
   * - Write of ``BASE_LO`` to ``COALESCE``
     - 8

An access to a slice whose clock is stopped takes one cycle more.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ``TICK``
     - RW
     - 99
     - Bits 15:0. The timestamp advances once every ``TICK + 1`` cycles
   * - 0x0004
     - ``STATUS``
     - RW1C
     - 0
     - Bit 0 ``RANGE``: a completion with queue 128 or more was dropped
   * - 0x0008
     - ``DROP_RANGE``
     - RW
     - 0
     - Bits 15:0, saturating count of range drops; any write clears it
   * - 0x000C
     - ``TIMESTAMP``
     - RO
     - 0
     - Bits 15:0, the current timestamp

Slice registers
~~~~~~~~~~~~~~~

Slice ``k`` (0 to 3) has its registers at ``0x0100 + 0x10 k``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x0
     - ``STATUS``
     - RW1C
     - 0
     - Bit 0 ``DISABLED``, bit 1 ``BEHIND``, bit 2 ``DUPLICATE``: sticky drop flags
   * - 0x4
     - ``DROP_DISABLED``
     - RW
     - 0
     - Bits 15:0, saturating count; any write clears it
   * - 0x8
     - ``DROP_BEHIND``
     - RW
     - 0
     - As above, for identifiers behind the head
   * - 0xC
     - ``DROP_DUPLICATE``
     - RW
     - 0
     - As above, for duplicate identifiers

Queue registers
~~~~~~~~~~~~~~~

Queue ``q`` (0 to 127) has its registers at ``0x1000 + 0x20 q``. The SRAM
fields (``BASE``, ``SIZE``, ``VECTOR``, ``COALESCE``) have no reset value and
must be written before the queue is enabled.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Function
   * - 0x00
     - ``BASE_LO``
     - RW
     - Bits 31:12 of the ring's base address (bits 11:0 read as zero). ERROR while enabled
   * - 0x04
     - ``BASE_HI``
     - RW
     - Bits 63:32 of the base address. ERROR while enabled
   * - 0x08
     - ``SIZE``
     - RW
     - Bits 11:0, entries minus one (2 to 4096 entries). ERROR while enabled, or for 0
   * - 0x0C
     - ``VECTOR``
     - RW
     - Bits 10:0, interrupt vector
   * - 0x10
     - ``COALESCE``
     - RW
     - Bits 7:0 ``THRESHOLD`` (count minus one), bits 15:8 ``TIME`` (timestamp ticks)
   * - 0x14
     - ``ENABLE``
     - RW
     - Bit 0 enable, bit 1 coalescing enable, bits 31:16 first identifier on
       write and the head on read. Reads 0 after reset. ERROR for a write
       that enables an enabled queue

A write of ``ENABLE`` with bit 0 set enables a disabled queue with the given
coalescing mode and first identifier: the window is emptied, the tail is set
to slot 0, the phase to 1 and the count to 0. A write with bit 0 clear
disables the queue: completions still in its window are dropped without
being posted and without counting as errors, and writes already granted
still leave. The count and deadline are discarded, so entries that have
posted without their interrupt get none. The coalescing mode can therefore
change only while the queue is disabled. Reset disables every queue. A
disabled queue's ``ENABLE`` reads bit 0 clear, with bit 1 still showing the
mode it had, and bits 31:16 the head past every entry that posted, those of
writes already granted at the disable included.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Both producers, same queue, same cycle
     - Both are checked against the same head. Their order into the window is
       free, and the posted order is by identifier
   * - Both producers, same identifier
     - The first into the window is kept. The other is a duplicate and is
       dropped. Which one is first is free
   * - A completion and a post of its queue in the same cycle
     - The completion is checked against the head before the post moves it
   * - An AHB access and completion traffic on one slice
     - Traffic goes first. An access of ``BASE_LO`` to ``COALESCE`` waits at
       most 9 cycles more than the table gives (10 at window 16), and an
       ``ENABLE`` write at most 3 more. The access then holds the slice's
       posting for the cycles it needs. A slice register access, a read of
       ``ENABLE`` and an access that the slice refuses do not wait for
       traffic
   * - ``ENABLE`` write and a completion of the same queue in one cycle
     - The completion is checked against the state before the write
   * - ``COALESCE`` or ``VECTOR`` write to an enabled queue
     - Takes effect from the next arrival, post or deadline that reads it
   * - ``STATUS`` clear and a new drop in the same cycle
     - The flag stays set
   * - Counter write and a new drop in the same cycle
     - The counter is cleared and the drop is not counted
   * - Writes from several slices ready in one cycle
     - Writes of coalescing-off queues first, then the others, oldest first
       within each class. A write that has waited 16 cycles ranks with the
       coalescing-off writes

Reset
-----

There is one clock domain and one reset. From the fifth rising edge of
``clk`` after ``rst_n`` falls until ``fl_ready`` and ``nw_ready`` rise again,
``fl_ready`` and ``nw_ready`` are low, ``post_valid`` and ``irq_valid`` are
low, ``ahb_hreadyout`` is high with an OKAY response and no AHB transfer is
taken. Every register goes to its reset value, every queue is disabled and
all buffered completions, writes and interrupts are discarded. Transfers
taken before that edge are discarded with the rest.

``fl_ready`` and ``nw_ready`` rise after the fifth rising edge of ``clk``
that follows the rise of ``rst_n``. From that cycle on, every port accepts a
transfer. The SRAMs keep their contents, but nothing in them is read before
it is written again.

Latency
-------

A completion that closes a run of a coalescing-off queue is presented on
``post_`` at most 13 cycles after it is accepted on ``fl_`` or ``nw_``, with
``post_ready`` and ``irq_ready`` high, in these cases:

- an isolated completion, with its slice's clock stopped,
- a burst of up to four such completions, to different queues, accepted over
  two consecutive cycles, that together make at most four writes (no run
  crosses a line end or the ring end), with no other write waiting.

The bound is not kept when more writes are ready than one per cycle.
Outside these cases neither the latency nor the rate at which a slice takes
completions is bounded. A completion may wait in its lane while the slice
reads the tags of earlier writes.

Window-64 derivative
--------------------

The window-64 derivative (release 1.2) has the ports, record formats,
registers, wait states, reset behaviour and latency of release 1.0, at
1.0 GHz. Its window depth is 64, and these figures differ:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Window-64 derivative
   * - Window depth in Completion acceptance and errors
     - 32
     - 64
   * - Completion held (its lane stalls until the head moves)
     - ``32 <= d < 2^15``
     - ``64 <= d < 2^15``
   * - Commands of one queue issued and not yet posted (integration notes)
     - at most 32, and at most the queue's size less one
     - at most 64, and at most the queue's size less one
   * - Longest run that a force covers
     - 32 entries
     - 64 entries
   * - Deadline tick to the interrupt of its force
     - at most 15,091 cycles
     - at most 25,843 cycles
   * - The same, where no force of the queue holds when the deadline's force
       is raised
     - at most 7,407 cycles
     - at most 12,783 cycles
   * - The same, for a lightly loaded slice
     - ``672 + 21 W`` cycles
     - ``672 + 21 W`` cycles

The deadline figures hold under the conditions of section Coalescing. The
outline is larger than release 1.0's, and the integration notes give it.

Window-16 derivative
--------------------

The window-16 derivative (release 1.3) has the ports, record formats,
registers, wait states, reset behaviour and posting rules of release 1.0, at
1.0 GHz. Its window depth is 16, and these figures differ:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Window-16 derivative
   * - Window depth in Completion acceptance and errors
     - 32
     - 16
   * - Completion held (its lane stalls until the head moves)
     - ``32 <= d < 2^15``
     - ``16 <= d < 2^15``
   * - Commands of one queue issued and not yet posted (integration notes)
     - at most 32, and at most the queue's size less one
     - at most 16, and at most the queue's size less one
   * - Longest run that a force covers
     - 32 entries
     - 16 entries
   * - Deadline tick to the interrupt of its force
     - at most 15,091 cycles
     - at most 22,317 cycles
   * - The same, where no force of the queue holds when the deadline's force
       is raised
     - at most 7,407 cycles
     - at most 10,668 cycles
   * - The same, for a lightly loaded slice
     - ``672 + 21 W`` cycles
     - ``706 + 26 W`` cycles
   * - Completions one slice takes when it gets all the load in full lines
       of coalescing queues
     - at most 4/5 a cycle
     - 2/3 a cycle

The deadline figures hold under the conditions of section Coalescing.

Entries still post in identifier order within each queue, and each interrupt
follows every write of its own queue that it covers. A slice may post the
writes of two of its queues in another order than it granted them, which the
posting rules already allow.

The latency bound of section Latency holds at 16 in the same cases, with one
exception. Where a queue of a burst already holds, two or three past its
head, an entry that arrived before the last six completions of coalescing-off
queues that its slice accepted, that queue's run is posted in two writes, so
the burst makes five. The completion that closes the run still leaves within
13 cycles, but the second write can delay the other completions of the burst
past 13 cycles.
