Fallow-CAE integration notes
============================

Fallow-CAE sits between the offload pipelines, which deliver completions at
its south edge, and the host interface, which takes its completion-queue
writes and interrupt messages at its north edge. These notes give what the
surrounding logic and the driver must do for the block to work as the
interface document describes.

Outstanding commands
--------------------

Identifiers are issued in order on each queue, one after another modulo
2^16, starting from the first identifier written at enable. The issuing side
must keep at most 32 commands of one queue (the window depth) issued and not
yet posted, and never more than the queue's size less one. A command counts
as posted once its entry has been accepted on ``post_``. The second bound
follows from the submission-queue head in each entry, which frees a
submission slot only when its completion has posted, and it keeps the
completion queue from overflowing.

Under this rule every completion falls inside its queue's window when it
arrives, so no lane is ever held and the two producers cannot block each
other. A completion that arrives a full window or more past the head holds
its producer's lane into that slice until the head moves. If the command that
would move the head is queued behind it on the same producer, or behind a
held completion of the other producer, the stall does not clear. A rule that
only asks each producer to return one queue's completions in identifier order
is not enough, because two queues of one slice can each hold one producer's
lane while waiting for a completion that sits behind the other. The model
checking note shows both cases.

Queue set-up and removal
------------------------

To set up a queue:

#. Write ``BASE_LO``, ``BASE_HI``, ``SIZE``, ``VECTOR`` and ``COALESCE``.
#. Write ``ENABLE`` with bit 0 set, the coalescing mode in bit 1 and the
   identifier of the next command to be issued in bits 31:16.

The ring starts at slot 0 with phase 1, so the host's completion queue must
be cleared to phase 0 before the queue is enabled. ``BASE``, ``SIZE`` and the
coalescing mode cannot change while the queue is enabled.

To remove a queue, stop issuing commands on it, wait until its outstanding
commands have posted, and write ``ENABLE`` with bit 0 clear. A driver of a
coalescing queue sees its last entries by their phase bits, since the
disable discards a count that has no interrupt yet. Completions that
arrive for a disabled queue are dropped and counted in the slice's
``DROP_DISABLED``. A queue that is re-enabled starts again at slot 0 with
phase 1 and the new first identifier.

Both queues of a pair must have the same size, since the submission-queue
head in each entry is taken from the completion-queue slot.

Interrupt coalescing
--------------------

With coalescing off, every write is followed by an interrupt. With coalescing
on, a queue posts full lines as they fill and sends an interrupt when
``THRESHOLD + 1`` completions have arrived since its last interrupt, or when
``TIME`` timestamp ticks have passed since the first of them. The timestamp
advances once every ``TICK + 1`` cycles (100 cycles after reset, 100 ns at
1.0 GHz). Entries that arrive behind a gap in the identifiers wait until the
gap is filled.

A deadline's interrupt comes at most 15,091 cycles (15.1 us at 1 GHz) after
the timestamp tick that passes the deadline, under any traffic that these
notes allow, with ``post_ready`` and ``irq_ready`` high and no write or
read of ``BASE``, ``SIZE``, ``VECTOR`` or ``COALESCE`` of that slice's
queues in the meantime. The figure covers a queue whose earlier force is
still posting a run of 32 entries while the other 31 queues of its slice
post forced runs and the other slices keep the write merge busy. Without an
earlier force of the queue still posting, it is 7,407 cycles, and for a
lightly loaded slice ``672 + 21 W`` cycles, where ``W`` counts the writes
of that slice in the meantime. The derivation is in the Fallow-CAE
specification, section Deadline bound. These figures, like every figure in
cycles in these notes and the latency of the interface document, count
cycles in which ``post_ready`` and ``irq_ready`` are both high, as the
testbench does. Cycles in which the host holds either input low add to
them. A driver that polls those four registers while queues of the slice
are running adds the accesses' hold cycles to these figures.

Ports and timing
----------------

All ports are on ``clk``. The port budgets below are those of the
specification, counted from the mean clock arrival at the block's registers,
and hold for inputs and outputs alike.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input and output delay
   * - ``fl_``
     - south
     - 550 ps
   * - ``nw_``
     - south
     - 450 ps
   * - ``ahb_``
     - south
     - 400 ps
   * - ``post_``, ``irq_``
     - north
     - 500 ps

Each port is driven by a BUFx4_ASAP7_75t_R and loaded with 10 fF.
``rst_n`` is asynchronous and may change at any time. It is synchronized in
the block and acts from the fifth rising edge of ``clk`` after it falls. ``scan_en`` must be
low in functional operation.

Clock gating and idle power
---------------------------

Each slice's clock stops when the slice holds no work, and starts again on a
completion or a register access for it, with no visible effect at the ports
beyond the latency that the interface document states.

Scan
----

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``,
shifted at 100 MHz with ``scan_en`` high. Every clock gate is open during
shift. There is no at-speed capture mode.

Hand-off views
--------------

The views of both levels, the steps that write them and the checks that read
them back are described in Fallow-CAE hand-off views, with the supply, clock
and reset assumptions behind them.

1.1 GHz speed grade
-------------------

The 1.1 GHz speed grade has the pins, pin order and outline of release 1.0.
Its ``clk`` period is 909 ps, and the port delays in the table above stay as
they are in picoseconds. The figures in cycles are those of release 1.0, and
they hold with ``post_ready`` and ``irq_ready`` high, as the testbench counts
them. The timestamp at its reset ``TICK`` advances every 90.9 ns.

The host link (PCIe Gen5 x16, one 512-bit write per ns) takes at most 10
writes in 11 cycles at 909 ps. Under the heaviest load that these notes allow
it holds ``post_ready`` low about one cycle in eleven. In clock cycles with
the link at its rate, a deadline's interrupt therefore comes at most about
16,600 cycles (15,091 x 11 / 10, 15.1 us) after the tick that passes the
deadline, which is no longer in time than at 1.0 GHz.

Window-64 derivative
--------------------

The window-64 derivative (release 1.2) runs at 1.0 GHz and has the ports,
port delays, register map, clock gating and scan of release 1.0.
Everything in these notes holds for it, with these changes.

The issuing side may keep up to 64 commands of one queue issued and not yet
posted, and never more than the queue's size less one. A completion that
arrives 64 or more identifiers past the head holds its producer's lane into
that slice, with the same risk of a stall that does not clear as in section
Outstanding commands. A driver written for release 1.0 keeps within the rule.

A force can now cover a run of 64 entries. A deadline's interrupt therefore
comes at most 25,843 cycles (25.8 us at 1 GHz) after the timestamp tick that
passes the deadline, under the conditions of section Interrupt coalescing and
with an earlier force of the queue still posting a run of 64 entries. Without
such a force it is 12,783 cycles, and for a lightly loaded slice it stays
``672 + 21 W`` cycles. The derivation is in the Fallow-CAE specification,
section Window-64 derivative.

The slice holds eleven SRAMs and keeps release 1.0's height. It is
103.248 x 211.680 um, against release 1.0's 66.528 x 211.680 um, and the
top is 250.992 x 432.000 um, against 177.552 x 432.000 um (specification,
section Window-64 derivative). The locked limits hold the slice die to at
most 21,950 um2 and the top die to at most 112,350 um2. The pins, their
order and the clock tap are those of release 1.0, on the same edge and
spread over the same height, and the ports keep their edges (section Ports
and timing).

The SRAMs stand as below in the slice as drawn (``u_slice_se``, R0), with
the lower-left corners in um. Column A stands on the east edge, and the
other four tags stand in pairs at its ends. The pins of an SRAM face west
in R0 and east in MY.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Orientation
     - x
     - y
   * - ``u_tag_table.g_bank[0]``
     - R0
     - 85.104
     - 167.520
   * - ``u_tag_table.g_bank[1]``
     - R0
     - 85.104
     - 125.328
   * - ``u_config_store.u_sram_a``
     - R0
     - 95.904
     - 113.904
   * - ``u_queue_state.u_regfile``
     - R0
     - 95.904
     - 96.912
   * - ``u_config_store.u_sram_b``
     - R0
     - 95.904
     - 85.488
   * - ``u_tag_table.g_bank[2]``
     - R0
     - 85.104
     - 43.296
   * - ``u_tag_table.g_bank[3]``
     - R0
     - 85.104
     - 1.104
   * - ``u_tag_table.g_bank[5]``
     - R0
     - 41.040
     - 167.520
   * - ``u_tag_table.g_bank[4]``
     - MY
     - 57.888
     - 167.520
   * - ``u_tag_table.g_bank[6]``
     - R0
     - 41.040
     - 1.104
   * - ``u_tag_table.g_bank[7]``
     - MY
     - 57.888
     - 1.104

For IR drop the SRAMs of a slice draw 54 mW (6.0 mW for each of the eight
tags, 2.0 mW for each of the three narrow SRAMs), against 30 mW in release
1.0, and 216 mW over the die.

Window-16 derivative
--------------------

The window-16 derivative (release 1.3) runs at 1.0 GHz and has the ports,
port delays, register map, clock gating and scan of release 1.0. Everything
in these notes holds for it, with these changes.

The issuing side may keep at most 16 commands of one queue issued and not yet
posted, and never more than the queue's size less one. A completion that
arrives 16 or more identifiers past the head holds its producer's lane into
that slice, with the same risk of a stall that does not clear as in section
Outstanding commands. A driver written for release 1.0 must lower its limit
from 32 to 16.

A force covers a run of at most 16 entries, but a write of three or four
entries reads its tags over two cycles and the writer keeps one of its two
places for coalescing-off writes while such a write is in flight. A
deadline's interrupt therefore comes at most 22,317 cycles (22.3 us at
1 GHz) after the timestamp tick that passes the deadline, under the
conditions of section Interrupt coalescing and with an earlier force of the
queue still posting. Without such a force it is 10,668 cycles, and for a
lightly loaded slice ``706 + 26 W`` cycles. The derivation is in the
Fallow-CAE specification, section Window-16 derivative.

One slice takes 2/3 of a completion a cycle when it gets all the load in
full lines of coalescing queues, against at most 4/5 in release 1.0. The block's rate
of two completions a cycle needs the load spread over the four slices
(``q mod 4``), as the workload that sets it does. A producer that sends a
long stream to the queues of one slice can be held to 2/3 a cycle by that
slice.

Entries post in identifier order within each queue, and each interrupt comes
after the writes of its own queue. Writes of different queues of one slice
can leave in another order than at 32, which the posting rules of the
interface document already allow. A driver that reads a queue's entries by
their phase, as NVMe drivers do, sees no change.

The latency of a coalescing-off completion is that of release 1.0, with the
one exception given in the interface document, section Window-16
derivative. It arises only where a queue's completions return far out of
order while other coalescing-off queues of its slice are busy.

The slice holds five SRAMs (two tags, two configuration SRAMs and the
queue-state register file), and the die holds 20. For IR drop they draw
18 mW a slice and 72 mW in all, against 30 and 120 mW in release 1.0. The
outline follows from the first synthesis at 16, and these notes will give it
once it is fixed.
