Model checking of ordering and posting
======================================

We checked the reorder window, the posting rules and the interrupt ordering
of one slice with two Murphi models before trusting the RTL, and, after
release 1.0, the wait of timer operations with a third and with the cycle
model extended. ``model/messages.m`` follows completions, writes and
interrupts as messages between the host, the two producers and the slice.
``model/pipeline.m`` follows the slice cycle by cycle from its lane buffers to
its output buffer. ``model/timer_wait.m`` follows the slot of the queue-state
loop and the writer's credit cycle by cycle. ``model/run.sh`` (run by
``make model``, outside CI) generates each configuration with Rumur, compiles
the verifier with ``cc -O2 -mcx16`` and runs it on two threads. The verifiers
keep their states unpacked in a seen-state set of 1 GiB allocated at the start,
which takes about a fifth off the longest runs. The script exits non-zero when
any result differs from the one expected below, including a run that cannot be
built or does not finish within five minutes. Given run names, it runs only
those, and a name it does not know fails. ``MODEL_WORK`` moves its build folder
away from ``build/model``.

The first two models keep identifiers relative to the oldest one still owed an
interrupt, and the ring phase relative to the host's, so that states which
differ only by such an offset are stored once. Fields of empty buffer entries
and free tag slots are undefined for the same reason.

Message model
-------------

The model holds two producers (flash and network), each with a lane into the
slice, and two queues of slice 0 (queues 0 and 4). Every combination of
coalescing off and on is a start state. The slice part holds the window check,
the window bits, the tag slots (identifier mod ``WINDOW_DEPTH``), the write
selection with the caps at the line end and the ring end, the coalescing count,
the force and the pending force, the empty marker, the output buffer and the
interrupt buffer. The host gives out commands, takes every write and interrupt
and checks them.

A grant and its queue-state update are one step, and a deadline may pass at any
step while the count is non-zero. A pending force takes over in the step of the
grant that carries the holding force's interrupt. The spine's buffers are
reduced to one entry each, AHB traffic and ENABLE writes are left out, and the
slices other than slice 0 are not modelled.

The integration rule is a constant. With ``DEPTH_RULE`` the host has at most
``WINDOW_DEPTH`` commands of a queue outstanding and any producer may return
them in any order, so the run also covers every order that the older rule
allowed. With ``ORDERED_RETURN`` and no depth rule, the host hands each command
to one producer, which returns each queue in identifier order, and up to
``WINDOW_DEPTH + 1`` commands are outstanding. ``CHECK_AFTER_MERGE`` moves the
window check behind the lane merge.

Cycle model
-----------

The model holds the two lanes with their two-entry buffers and registered
ready, the window check on each lane head with its stalls (held, tag bank read
at the coming edge, operation buffer full), the merge with its alternating
priority, the tag banks, the window bits, head, tail mod 4, slots left, force
and pending force of each queue, the operation buffer, the queue-state loop
with its issue, data and update stages, forwarding from the operations one and
two cycles older, the register file, the loop events (force, reload, count
flag), the timer scan register with its wait count, the grant register with
both classes and their round-robin order, the read and data stages and the
two-entry output buffer with ``post_ready`` from the outside. The writer grants
while it holds fewer than two writes, or when a write leaves the output buffer
at the same edge. The slot of the loop takes a post first, then a timer
operation that has waited ``AGED_AFTER`` cycles, then the operation buffer
head, then any timer operation. A ghost copy of each queue's state is updated
in issue order, as a serial machine would do it, and the update stage must see
exactly that state.

At most one new completion enters the two lanes per cycle, and a deadline
passes at a timer operation by free choice. The scan over the queues is reduced
to a round-robin pick among the armed queues, so an armed queue is loaded into
the scan register in the first cycle in which the register is free. With the
register, ``pipeline_coalesce`` and the case-3 runs did not finish within five
minutes. They run with ``SCAN_REGISTER`` off, which offers an armed queue to
the slot at each edge without holding it, as the model did before. AHB holds,
ENABLE writes and init operations (with their clearing of the force and the
pending flag), and the spine are left out. Queues with both coalescing modes at
once gave a state space that did not finish in five minutes, so the cycle model
runs two coalescing-off queues, and one coalescing queue with the other queue
idle. The mix of modes is covered only at message level.

A pending force takes over on the first edge after the holding force has
cleared, with the run contiguous before that edge. The RTL passes it through
the re-raise register and waits for a cycle in which the loop raises no force,
so there it takes over one edge later or more. We kept the earlier edge because
it adds no state. A later takeover sees a run that further arrivals or a
full-line write may have changed, as any other raise does, but the states of
those extra edges are not reached. The re-raise register, its round-robin pick
among queues and the wait behind forces of other queues are not modelled. Every
cycle-model run has at most one coalescing queue, so that wait would not arise
in them.

Neither the message model nor the cycle model bounds the time to an interrupt.
The progress property asks only that a state with every entry posted and
covered can be reached, and the producers can always stop. The earlier rule,
which moved the force end at each new raise, therefore passed every run,
although a steady write backlog postponed its interrupt without bound. It is
not kept as a variant, since no property of the models fails with it. The bound
follows from the rule itself: a force's end is fixed when it is raised or takes
over, at most ``WINDOW_DEPTH`` entries from the head.

``FORWARD_DISTANCE_2``, ``FORCE_HOLDS`` and ``RELOAD_CLEARS_TAIL`` switch the
three rules found below, and ``SCENARIO_E`` restricts the inputs to the second
review's case 3.

Timer wait bound
----------------

The writer holds at most two writes from its grant register to its output
buffer, and a write spends at least four cycles there (grant, read, data,
output buffer). A third grant in a row would need a write to leave, and none
has reached the output buffer by then, so ``grant_valid`` is never high in
three cycles in a row. A timer operation in the scan register gives way to
posts and to the operation buffer head until it has waited ``K`` cycles, and
after that to posts alone. It therefore waits at most ``K + 2`` cycles and
issues in the next one. The first term depends only on the threshold and the
second only on the credit, so the bound scales with ``K``. With the RTL's
threshold of 16, a timer operation waits at most 18 cycles.

``model/timer_wait.m`` holds the grant, read, data, main and skid registers of
the writer, the count of the four-entry operation buffer and the scan register
with its wait count. Every input is free in every cycle: a write request,
``post_ready``, ``config_hold``, an arrival, and the armed bit that the scan
register loads when it is free. ``config_hold`` stops the buffer head and new
grants, but not a timer operation or a post already in the grant register.
The model runs at the RTL's ``K = 16``, once with ``post_ready`` free and once
with it high. ``CREDIT_LIMIT`` sets the number of writes the writer may hold.
An init operation takes the slot as an arrival does, so the free arrivals
cover it, and a killed arrival leaves the buffer without taking the slot. The
cycles that the scan takes to reach an armed queue come before the load and
are not part of the bound.

The cycle model runs the aged priority at ``K = 2`` (``pipeline_timer``, window
2, ring 6, one coalescing queue). Its window does not keep the slot busy long
enough for the RTL's threshold to matter: in a run at ``K = 16`` outside
``run.sh`` the wait reached 4 cycles and no more (128,074 states). At ``K = 2``
the wait stops at 3, so there the aged priority is what holds it down. The wait
cannot reach ``K + 2`` in this model, because a queue does not request while it
sits in the grant register, and with one active queue no two grants follow each
other. The two posts after the threshold are reached only in the free-input
model. Holds are left out of the cycle model. A run of ``pipeline_timer`` with
holds by free choice had passed 1.6 million states when we stopped it after
130 s.

Each bound was also seen to fail when lowered.

.. list-table::
   :header-rows: 1

   * - Model
     - ``K``
     - Checked bound
     - Longest wait reached
     - Fails with
   * - ``timer_wait.m``
     - 16
     - 18
     - 18
     - bound 17, or three writes held (wait 19)
   * - ``pipeline.m``
     - 2
     - 4
     - 3
     - bound 2

The cycle model passed with the bound at 3 as well (143,937 states, 26 s, run
outside ``run.sh``).

Checks
------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - A completion enters only a free tag slot, a grant reads only slots that
       hold its identifiers, and a tag bank is never read and written in one
       cycle. Window bits and tag slots agree in every state.
   * - Data
     - The host expects each entry once, with the next identifier of its
       queue, at its slot and with the phase of that slot. A completion that
       no state expects (a duplicate, one behind the head, an entry not given
       out) is an error.
   * - Order
     - Entries arrive in identifier order from slot 0. No write crosses a line
       or the ring end. Every write of a coalescing-off queue carries an
       interrupt, and an interrupt is never ahead of the entries it covers.
       In the cycle model, a write without an interrupt never reaches past
       the end of a force that holds.
   * - Serial equivalence
     - In the cycle model, the state that the update stage takes (forwarded or
       read) equals the serial state, and the register file equals it when the
       loop is empty.
   * - Wait bound
     - A timer operation in the scan register has waited at most
       ``WAIT_BOUND`` cycles (``AGED_AFTER + 2``) in every state.
   * - Progress
     - From every state, a state can be reached in which every command given
       out has been posted and covered by an interrupt (Rumur's liveness
       property). The message model also reports a state with no move left as
       a deadlock.

Runs
----

The table gives the results of ``make model`` on this machine, with two
threads and Rumur 2025.02.02, after the scan register, the aged priority and
the grant at a leaving write were added. Every result matched its expectation.
A run that stops at an error reports the states seen until then, which vary a
little from run to run because two threads search at once. The grant at a
leaving write took ``pipeline_spec`` from 123,784 to 126,264 states and
``pipeline_coalesce`` from 824,975 to 645,920, and the case-3 runs lost about
800 states. ``pipeline_coalesce`` and the case-3 runs take more than two
minutes each, and on a busy machine we saw up to 207 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Expected
     - States
     - Time
   * - ``messages_spec``
     - window 2, ring 5, depth rule
     - pass
     - 5,397,467
     - 182 s
   * - ``messages_r1_after_merge``
     - check after the merge, ordered return, no depth rule
     - deadlock
     - 21,749
     - 0 s
   * - ``messages_ordered_only``
     - ordered return, no depth rule
     - deadlock
     - 13,616
     - 0 s
   * - ``pipeline_spec``
     - window 2, ring 6, two coalescing-off queues
     - pass
     - 126,264
     - 19 s
   * - ``pipeline_coalesce``
     - window 3, ring 6, one coalescing queue, threshold 1, no scan register
     - pass
     - 645,920
     - 136 s
   * - ``pipeline_timer``
     - window 2, ring 6, one coalescing queue, threshold 1, ``K = 2``
     - pass
     - 143,937
     - 19 s
   * - ``pipeline_timer_bound_low``
     - as ``pipeline_timer``, bound 2
     - wait bound violated
     - 3,180
     - 0 s
   * - ``pipeline_r2_no_forward2``
     - as ``pipeline_spec``, no distance-2 forwarding
     - serial state differs
     - 870
     - 0 s
   * - ``pipeline_tail_not_cleared``
     - as ``pipeline_spec``, reload keeps tail mod 4
     - write crosses a line
     - 337,020
     - 14 s
   * - ``pipeline_case3``
     - window 8, ring 8, threshold 4, case-3 inputs, no scan register
     - pass, one interrupt
     - 266,232
     - 129 s
   * - ``pipeline_case3_one_shot``
     - as ``pipeline_case3``, the forced post ends the force
     - liveness violated
     - 266,238
     - 122 s
   * - ``timer_wait``
     - ``K = 16``, free inputs
     - pass
     - 977
     - 0 s
   * - ``timer_wait_ready_high``
     - as ``timer_wait``, ``post_ready`` high
     - pass
     - 903
     - 0 s
   * - ``timer_wait_credit_three``
     - as ``timer_wait``, three writes held
     - wait bound violated
     - 1,521
     - 0 s
   * - ``timer_wait_bound_low``
     - as ``timer_wait``, bound 17
     - wait bound violated
     - 934
     - 1 s

Counterexamples
---------------

Each counterexample is kept as a testbench case in ``tests/cases``, written
for any window depth ``W``.

R1, window check after the merge (``r1_window_after_merge.txt``). The host
gives queue 0 identifier 0 and queue 4 identifiers 0 and 1 to the flash
producer, and queue 4 identifier 2 to the network producer. The network
producer returns identifier 2 of queue 4 first, and it enters the merge. Its
distance from the head is 2 = ``W``, so it is held, and it holds the merge. The
flash lane's completion of queue 0 waits behind it, and queue 4's identifiers
0 and 1 never reach the slice. Each producer kept identifier order, so the
rule of the time did not exclude this.

Ordered return across two queues (``r1b_ordered_return_two_queues.txt``). With
the check on each lane, the host gives queue 0 identifiers 0 and 1 to flash and
2 to network, and queue 4 identifiers 0 and 1 to network and 2 to flash. The
network producer returns queue 0 identifier 2 and the flash producer returns
queue 4 identifier 2. Both are held at the head of their lanes, and each lane
holds the completions that the other queue needs. Each producer returned each
queue in order, so that rule does not prevent the deadlock.

Depth rule (``r1c_depth_rule_two_queues.txt``). With at most ``W`` commands of
a queue outstanding, ``messages_spec`` finds no deadlock for any assignment of
commands to producers and any return order. No completion can then be ``W``
or more ahead of the head, so no lane is ever held.

R2, no forwarding at distance 2 (``r2_forward_distance_2.txt``). Queue 4 gets
identifier 0 and, two cycles later, identifier 1. The first write is granted
at cycle 3 and its post issues at cycle 4. Queue 4 is excluded while it sits in
the grant register, so the second write is granted at cycle 5 and its post
issues at cycle 6, the edge at which the first post writes the register file.
The read returns tail 0, the operation one cycle older is a bubble, and
without the bypass from the operation two cycles older the update stage takes
tail 0 where the serial state has tail 1. Both entries would go to slot 0.

Case 3, count cleared by a force capped at a line (``case3_force_capped.txt``).
Queue 4 coalesces with a threshold of 4, and queue 0 has coalescing off. The
network lane takes queue 4 identifiers 0, 1, 2 and 4, then queue 0 identifiers
0 and 1, then queue 4 identifier 3, one per cycle, while ``post_ready`` is low.
The two writes of queue 0 fill the writer, so queue 4's full line is not
granted, and the fifth arrival raises the force with its end at identifier 5
and clears the count. When one write leaves, the writer grants queue 4's forced
write, capped at the line end at 4 entries. With the rule "the forced post
clears the count and ends", that write carries the interrupt and ends the
force. Identifier 4 then stays in the window with a count of 0, no force and
no deadline to raise one, and is never posted. With the specified rule the
force holds, identifier 4 follows in the next write, and that write carries
the only interrupt of queue 4. The ``pipeline_case3`` run checks that no
second interrupt is sent.

Ring wrap keeps the line slot (``ring_wrap_line_slot.txt``). This one was not
a review finding. The specification advances tail mod 4 at each grant and
reloads slots left at the wrap, but does not restart tail mod 4. With a ring
of 6 entries, the wrap after slot 5 leaves tail mod 4 at 2 while the tail is 0.
From then on the line caps are wrong, and a write of two entries was built at
slots 3 and 4, across the line end.

Three writes held (``timer_wait_credit_three.txt``). With ``CREDIT_LIMIT``
at 3, an arrival enters the operation buffer in cycle 1 while the scan register
loads an armed queue, and an arrival enters in every cycle up to cycle 16, so
the buffer head takes the slot up to cycle 17. The timer operation has waited
16 cycles at cycle 18. A queue requests a write in cycles 17, 18 and 19 while
``post_ready`` is low. The writer with its credit of two grants at 17 and 18
only, and the timer operation issues at cycle 20 after 18 cycles of waiting.
With three writes allowed, the grant at 19 goes through as well,
``grant_valid`` is high in cycles 18 to 20, and the timer operation waits 19
cycles.

Decisions
---------

The models made us fix the following rules. They are part of the
specification.

- The window check is made on the head of each lane, before the merge. A held
  lane never takes part in the merge and never blocks the other lane.
- Integration rule: the host has at most ``WINDOW_DEPTH`` commands of one
  queue issued and not yet posted, and never more than the queue's size less
  one (see ``doc/integration.rst``). No rule on the order in which producers
  return completions is needed or given. Every run in the table keeps within
  the second bound.
- The queue-state update takes the state of the operation issued one cycle
  earlier when it has the same queue, else that of the operation issued two
  cycles earlier when it has the same queue, else the register file read.
  Both bypasses are required.
- A force covers the run contiguous from the head when it is raised, and
  holds until every entry of that run has posted. The write that posts the
  last of them carries the interrupt, or an empty marker does when the run is
  empty. A forced write that is capped at the line end or the ring end before
  the force end carries no interrupt and does not end the force. The interrupt
  alone clears the force, also where its write reaches past the force end.
- A force raised while another holds is kept pending, and further raises join
  it. Once the holding force has given its interrupt, the pending force takes
  over with the run contiguous at that moment.
- The count is cleared when a force is raised, also when it is kept pending,
  and not by the post.
- A reload from the queue-state loop sets slots left to the ring length and
  tail mod 4 to 0.

Window-64 derivative
--------------------

The derivative raises the RTL's window depth from 32 to 64 and its tag banks
from four to eight. No model file changes and no model reads the RTL, so we
did not run the models again for it.

None of the models ran at the RTL's depth of 32 either. The message and cycle
models take the depth as the constant ``WINDOW_DEPTH`` (2, 3 or 8 in the
runs above), keep identifiers relative to the head, and state every rule
they check through that constant: the window check, the tag slot
(identifier mod ``WINDOW_DEPTH``), the depth rule and a force end fixed at
most ``WINDOW_DEPTH`` from the head. At 64 the RTL follows the same rules with
64 in place of 32, so the results carry over to the derivative on the same
grounds as to release 1.0, and the counterexamples in ``tests/cases`` are
written for any depth. ``timer_wait.m`` holds no window, queue or tag, and
its bound of 18 cycles stands as it is.

The models do not cover these parts of the derivative:

- The eight banks. The cycle model keeps release 1.0's four banks, bank =
  identifier mod 4. Its checks that no tag bank is read and written in one
  cycle and that a grant reads only slots that hold its identifiers rest on
  four consecutive identifiers lying in four different banks, which holds for
  identifier mod 8 as well. The bank select, the rows and the read
  multiplexing at 64 are left to the bench at 64 and the equivalence check of
  the derivative's placed slice.
- The widths of the fields that grow at 64 (window, force length, offsets).
  The models use whole ranges and cannot overflow.
- The deadline bound at 64. No model bounds the time to an interrupt
  (section Timer wait bound). The specification derives it for a run of 64
  entries, and the bench at 64 asserts it.

Window-16 derivative
--------------------

At 16 the writer changes, so we wrote a cycle model of it,
``model/pipeline16.m``, and gave ``model/timer_wait.m`` the depth-16 writer
as a constant (``LONG_WRITES``). The message model and ``model/pipeline.m``
do not change, and their results carry over to the derivative on the grounds
given in section Window-64 derivative.

Cycle model at 16
~~~~~~~~~~~~~~~~~

The model holds the two lane registers with the window check on each, the
bank check and the lane merge, the two tag banks (bank = identifier mod 2),
the window bits, head, tail mod 4 and slots left of each queue, the grant
register with both classes and the round-robin pointer, the second read with
``second_pending``, the single slip and its two causes, the hold register, the
bypass, the read and data stages and the two-entry output buffer with
``post_ready`` from the outside. The writer grants while it holds fewer than
two writes or a write leaves, keeps the second credit for coalescing-off
writes while a long write is held, and makes masked picks without moving the
round-robin pointer. A long write counts as held up to and including the
cycle in which it leaves the output buffer, as in the RTL since ``c05d446``.
The grant output comes at a write's last read, and the head moves then.
Queue 0 has coalescing off, and queue 1 coalesces with a threshold of 3, so
its fourth arrival raises a force. The host gives out
commands and checks every write and interrupt as in the cycle model at 32.

With ``TWO_BANKS`` false the same model has release 1.0's writer (four banks,
every entry read in the grant cycle, no slip, no bypass, no kept credit),
which the latency runs use for comparison. Other constants switch the rules
of the design review off one at a time, and ``TIMER`` adds the loop's slot
with the aged priority, with free arrivals and armed queues as in
``timer_wait.m`` and posts from the grant output.

The latency runs follow one coalescing-off completion, chosen freely as it
enters its lane, from the lane register to the output buffer, with
``post_ready`` high. The watch is dropped when the completion does not close a
run. They check the bound ``LATENCY_BOUND`` and that a closing completion that
the window's count covers is in its write.

Words of the bypass for identifiers that have posted are dropped from the
state. They can never match, because the newer tag write of their slot stands
nearer the front of the shift register, and keeping them took the runs past
five minutes.

The model leaves these parts out at 16:

- More than two queues. The masked pick's pointer (design review, Window-16
  derivative, S10) needs three queues and a forced one, and two long writes
  of different queues (S3) need two coalescing queues, so the kept credit is
  checked only against queue 1's own short writes and empty markers. The
  derivation in the specification covers both.
- The depth. The window is 4 and the bypass 5 (the window and one, so no entry
  of the window can fall out of it), against 16 and 6. The bypass limit shows
  at a bypass of 4.
- The queue-state loop. A write takes tail and phase at its grant output, as a
  serial machine would, and the loop's forwarding, its operation buffer and
  its alignment with the data stage are not modelled. The loop is release
  1.0's, checked by ``pipeline.m``, and its post now issues at the last read.
- The path of a force. A force is raised one edge after the arrival that
  reaches the threshold, not through the loop, and a pending force takes over
  on the first edge after the holding one clears. Deadlines that pass by free
  choice (``FREE_DEADLINE``) took the runs past five minutes and are off.
- Lane buffers of one entry, where the RTL has two. Queue 1 returns its
  identifiers in order, and queue 0 in any order within 3 of its head (4 in
  the latency runs).
- Enables and disables (S8), AHB holds, the spine, the rings other than 4
  and 6, and the deadline bound.

The progress property is checked only in ``pipeline16_spec``. On the larger
runs Rumur's proof of it took more than five minutes after the states were
explored.

Timer wait at 16
~~~~~~~~~~~~~~~~

With ``LONG_WRITES`` the free-input model gives each request a kind (short of
a coalescing-off queue, short of a coalescing queue, long) and adds
``second_pending``, the slip with a free lane-head want, the blocked pick of a
slipping cycle, the kept credit (held also in the cycle in which a long write
leaves) and the post at the last read. Its bound stays
``K + 2``, since a post comes only at a write's last read and three in a row
would need three writes held.

Runs at 16
~~~~~~~~~~

We ran the depth-16 runs of ``make model`` again on the models of commit
``5333fbd``, which hold the kept credit as built in ``c05d446``, on this
machine with two threads and Rumur 2025.02.02. They took 19 min 7 s in all.
Every result but one was as expected. ``pipeline16_latency`` gave no answer
within the limit of 300 s, having seen more than 5.6 million states, against
1,198,470 states in 58 s with the earlier rule. It is kept in ``run.sh`` and
is a listed miss. The runs of releases 1.0 and 1.2 were not run again, and
their figures are those of section Runs. The depth-16 runs use a window of 4,
a ring of 4, a bypass of 5, two lanes and ``K = 2`` unless the table says
otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Expected
     - States
     - Time
   * - ``pipeline16_spec``
     - free ``post_ready``, queue 0 within 3 of its head, with progress
     - pass
     - 1,094,614
     - 146 s
   * - ``pipeline16_ring``
     - as ``pipeline16_spec``, ring of 6, no progress
     - pass
     - 3,464,148
     - 167 s
   * - ``pipeline16_latency``
     - ``post_ready`` high, queue 0 within 4, bound 12
     - pass, no answer (miss)
     - more than 5.6 million
     - no answer in 300 s
   * - ``pipeline16_latency_low``
     - as ``pipeline16_latency``, bound 11
     - latency bound violated
     - 1,326,805
     - 59 s
   * - ``pipeline16_latency_banks4``
     - as ``pipeline16_latency``, four banks, bound 11
     - pass
     - 903,354
     - 43 s
   * - ``pipeline16_latency_banks4_low``
     - as ``pipeline16_latency_banks4``, bound 10
     - latency bound violated
     - 747,673
     - 35 s
   * - ``pipeline16_bypass_limit``
     - as ``pipeline16_latency``, bypass of 4
     - closing completion left out
     - 1,460,276
     - 67 s
   * - ``pipeline16_no_bypass``
     - as ``pipeline16_latency``, coalescing-off writes capped at 2
     - closing completion left out
     - 21,486
     - 1 s
   * - ``pipeline16_slips``
     - as ``pipeline16_spec``, slips without limit
     - more than one slip
     - 7,182
     - 0 s
   * - ``pipeline16_no_queue_mask``
     - no kept credit and no queue mask, no progress
     - two long writes in flight
     - 1,676
     - 0 s
   * - ``pipeline16_far_edge``
     - queue 1 up to 6 past its head (beyond the integration rule), queue 0
       within 2, no progress
     - pass
     - 1,786,112
     - 112 s
   * - ``pipeline16_head_at_first_read``
     - as ``pipeline16_far_edge``, head moves at the first read
     - slot already holds a completion
     - 2,403
     - 0 s
   * - ``pipeline16_timer``
     - timer slot, one lane, queue 0 within 2, no progress
     - pass
     - 837,515
     - 88 s
   * - ``pipeline16_timer_bound_low``
     - as ``pipeline16_timer``, bound ``K + 1``
     - wait bound violated
     - 7,191
     - 1 s
   * - ``timer_wait16``
     - ``K = 16``, free inputs, depth-16 writer
     - pass
     - 3,322
     - 1 s
   * - ``timer_wait16_bound_low``
     - as ``timer_wait16``, bound 17
     - wait bound violated
     - 3,107
     - 1 s

With the earlier rule the latency runs gave a worst wait of 12 cycles from
the lane register to the output buffer at 16 and 11 with four banks, at the
same inputs and sizes. With the rule as built ``pipeline16_latency_low``
still fails, so the worst wait is at least 12 cycles, but the bound of 12 is
unchecked at queue 0's span of 4. The same run with queue 0 within 3 of its
head, outside ``run.sh``, passed at 12 cycles (1,144,230 states, 53 s). The
four-bank runs do not model the kept credit and are unchanged. The timer wait
reaches its bound (``K + 2``) at 16 in both models, and ``timer_wait16`` has
the same 3,322 states under both rules. Every variant of a rule still fails
with its own message. Before ``5333fbd`` a run of ``pipeline16_latency``
without the kept credit, outside ``run.sh``, also passed at 12 cycles
(760,878 states, 34 s), since with one coalescing queue two long writes
cannot meet. The change does not touch that run.

Counterexamples at 16
~~~~~~~~~~~~~~~~~~~~~

Each is kept as a testbench case in ``tests/cases``, written for a slice at
16.

Closing completion beyond a write of two (``w16_no_bypass_run_behind_grant.txt``,
design review S1). Queue 0 returns identifiers 2, 0, 1 and 3, one a cycle.
Identifier 0 goes alone, and the next write is picked with 1, 2 and 3 in the
window. With writes capped at two entries, 3, which closed the run, waits for
a third write. With the bypass it is in the second write.

Bypass limit (``w16_bypass_limit.txt``). With a bypass of 4 against the
model's window of 4, identifier 2 of queue 0 is written before four later
tag writes, the last of them the closing completion 3, and has left the
bypass when the write of 0 to 3 is granted. The write stops after 1, and 2 and
3 go in the next one. This is the known limit of the specification, and the
case gives its RTL form with six tag writes of another queue.

Second read after a slip (``w16_slip_lane_merge.txt``, design review S12). A
coalescing-off completion meets a long write's first read, loses the lane
merge in the slip cycle to a completion of its own queue, then meets the
second read and the read of that completion, and reaches the output buffer
12 cycles after its lane register. The four-bank writer takes it in 11.

Long write's queue picked again (``w16_long_write_queue_masked.txt``). With
neither the kept credit nor the queue mask, the coalescing queue is picked
again in its long write's second-read cycle, before its head has moved, and a
second long write of the same entries is granted. The kept credit alone
prevents it, since a long write's queue always coalesces, so the mask is
needed only where a change lets a coalescing queue be picked beside a long
write.

Head moved at the first read (``w16_far_edge_during_long_write.txt``, design
review S7). Queue 1 returns identifier head + 6 (the model's head + 18)
after a long write's first read. With the head already moved it passes the
window check and writes the slot of head + 2 before the second read.
