Fallow-CAE design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case that
was worked through the plan. A second round of cases, read from the plan
and the requirements, is listed after the first. The last column names the
test or run that covers the finding. Where that test has not passed yet, the
verification note and the pending lists say so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Head 100, window 32. ``fl_`` sends identifier 132, then ``nw_`` sends
       100 for the same queue. With the window check after the merge of the
       producers, 100 waits behind the held 132 and both producers stop.
     - Two lanes per slice, each with its own buffer, check and ready. The
       integration rule on outstanding commands.
     - Message model; bench run ``reorder``
   * - R2
     - serious
     - Two operations of one queue two cycles apart. The second reads the
       state on the edge the first one's write lands and loses the update.
     - Forwarding from both writes in flight (distances 1 and 2).
     - Pipeline model; bench run ``reorder``
   * - R3
     - serious
     - Ring of 8, tail 6, run of 4: the write crossed the ring end and its
       line. A ring of 24 across identifier 65535 gave a wrong
       submission-queue head.
     - Each write capped at the line and the ring end. The phase flips at
       the wrap. Head = slot + 1 modulo the size.
     - Bench run ``ring`` (sizes 6 and 24)
   * - R4
     - serious
     - A reset in traffic, or a queue deleted and re-created, kept an old
       tail and phase.
     - Enables in flops, cleared by reset. Enabling sets the head and runs an
       init. Disabled queues drop. Base and size are locked while enabled.
     - Bench runs ``reset`` and ``lifecycle``
   * - R5
     - serious
     - The slice reported idle during reset and one cycle after a wake, so
       its clock stopped with work inside.
     - Busy covers reset and every full buffer. The spine keeps the clock on
       while work is pending and for three cycles after the last transfer.
     - Bench runs ``reset`` and ``latency``
   * - R6
     - serious
     - A burst of run-closing coalescing-off completions met waits at the
       router and the merge and left after 14 cycles.
     - Coalescing-off queues go first at the grant and the merge. Posts go
       before arrivals in the loop. Coalescing-off arrivals skip the loop.
       The interface document states the burst that the bound covers.
     - Bench run ``latency`` (assertion of 13 cycles)
   * - R7
     - serious
     - With single-point bumps a 2.0% top share of the drop could not hold at
       about 1.8 W/mm2 of SRAM power.
     - 0.5% slice and 2.5% top. Bumps modelled as 16 um pads on wide M8 and
       M9 straps.
     - IR drop of each level's sign-off run
   * - R8
     - serious
     - With only the slices gated, about 3,100 spine registers kept switching
       when idle, 16 to 20% of full-load power (estimate).
     - Clock gates on the spine's routing buffers, merge and output buffers.
     - Idle and full-load windows of the bench run ``workload``
   * - R9
     - moderate
     - A timer-forced interrupt with no new entries was released while the
       write it covers waited on ``post_ready``.
     - Interrupts travel on the last write or an empty marker through the
       posting path.
     - Bench run ``coalesce``
   * - R10
     - moderate
     - Four posting buses gathered at the north edge filled 90% of the M7
       tracks over the north slices.
     - North slices mirrored, merge at the die centre, one bus north.
     - Global-route congestion map of the top
   * - R11
     - moderate
     - The spine balanced to the slice's timing view came out 25 to 40 ps
       late and needed hold buffers on about 1,160 boundary bits.
     - Balance to the routed slice's flat extracted arrival. Views written
       one corner per session without set_driving_cell.
     - Flat hold timing at FF; hold-buffer area per level
   * - R12
     - moderate
     - Queue 130 aliased onto queue 2. An identifier behind the head read as
       65,535 ahead and stalled for ever.
     - Both are dropped, counted and flagged.
     - Bench run ``errors``
   * - R13
     - moderate
     - At depth 16 four slots cannot be read in one cycle. At 64 the SRAM
       column is 375 um tall.
     - Two-cycle read at 16. The floorplan is derived again if the depth
       changes.
     - Cell count and floorplan at depth 32
   * - R14
     - moderate
     - The kit's SRAM models OR each write into the old data, and the
       register file's model does not compile.
     - The project's own models.
     - Four-state simulation after reset; every bench run
   * - R15
     - minor
     - A 16-bit status and the phase do not both fit in dword 3.
     - Status bit 0 is ignored and the phase takes its place.
     - Bench run ``coalesce`` (entry fields)

One finding was not upheld. It took the queue-state SRAM to be single-port,
but the kit has a 32x46 register file with separate read and write ports.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Queues 0 and 4 of one slice, head 0, window 32. Each producer returns
       each queue in identifier order, yet flash holds queue 0 identifier 32
       ahead of queue 4 identifier 0, and network the reverse. Neither head
       can move.
     - The identifier-order alternative is removed. The only rule is at most
       32 commands of a queue issued and not yet posted.
     - Message model (counterexample and proof under the rule)
   * - S2
     - serious
     - Coalescing turned on for a live queue whose last completion waits in
       the window without a count. It is never posted.
     - The coalescing mode is set only by the ENABLE write that enables the
       queue, so it cannot change while the queue is enabled.
     - Bench run ``lifecycle``
   * - S3
     - serious
     - Threshold 16, five completions held until the deadline. A forced
       post that clears the count and ends after one line leaves the fifth
       entry with no count, deadline or full line.
     - The count clears when the force is raised. The force holds until the
       run present then has posted, and one interrupt follows its last
       write.
     - Pipeline model; bench run ``coalesce``
   * - S4
     - moderate
     - ``fl_ready`` has 550 ps of output delay. A tree at 595 ps of insertion
       would leave its register no time, since the budget was read from the
       clock pin.
     - The port budgets count from the mean clock arrival at the block's
       registers, as the sign-off timing does. The case holds only for a
       register far from that mean, which the clock check bounds.
     - Port timing in every sign-off run
   * - S5
     - moderate
     - Coalescing-off load from two slices near one write per cycle held a
       forced write of a third slice at the merge without bound.
     - A write that has waited 16 cycles at the merge ranks with the
       coalescing-off writes, oldest first.
     - Bench run ``merge``

Later changes
-------------

Changes to the plan made after the first layout, reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - serious
     - The seven SRAMs of the slice stood in the plan's order with no gap.
       Each SRAM's lowest pin lies 48 nm above its edge, so the router broke
       M4 spacing and shorted a read data pin to VSS, and the step of the
       column at tag SRAM 1 left 22 to 37 global-route edges over capacity,
       where all 252 tag read bits turn north.
     - The four tag SRAMs stand together at the north end, the three narrow
       SRAMs at the south end, each four M4 tracks above the one below.
     - Sign-off routing, lvs and ir of the routed slice; the floorplan check
   * - L2
     - serious
     - A force raised while another held extended it, so under a write
       backlog a coalescing queue went thousands of cycles without an
       interrupt.
     - A later force waits in a pending flag and takes over once the holding
       force has given its interrupt.
     - Pipeline model; bench runs coalesce and random

Timer slot ECO
--------------

After release 1.0 an ECO was planned that would have withheld the post
permission while a timer operation was overdue. The plan was reviewed
against the requirements, the plan and the release 1.0 specification,
interface and RTL of the loop, the timer scan and the writer. The ECO was
dropped, and release 1.0.1 changes the documents and the testbench only.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - The ECO's trigger cannot occur. Its case, one grant in every cycle
       from one slice, is ruled out by the writer's credit: at most two
       writes between the grant register and the output buffer, four
       cycles each, so with ``post_ready`` high and requests always present
       the grant register is full in cycles 1, 2, 5, 6, 9, 10 and so on.
       A timer operation that has waited 16 cycles issues within two more,
       so its wait never passes 18 cycles. The release 1.0 specification
       and interface stated the impossible case.
     - No ECO. The specification derives the deadline bound in cycles alone
       from the credit, and the interface and the integration notes state
       it.
     - Probe assertion of the 18-cycle wait in every bench run
       (``make bench-probes``); model runs ``timer_wait`` (threshold 16)
       and ``pipeline_timer`` (threshold 2)
   * - E2
     - serious
     - The bound drafted for the ECO counted one write of the forced run.
       A coalescing queue with threshold 255, tail mod 4 = 1 and a full
       window is forced by its deadline while the other 31 queues of its
       slice post coalescing-off writes. Its run of 32 entries takes nine
       writes, and before each the round robin can serve every other urgent
       queue, each with its merge wait, so hundreds to thousands of cycles
       were missing.
     - The bound counts every write of the forced run behind one write of
       each other queue of the slice, with the merge wait of each, and
       the holding run and the take-over where a force already holds
       (specification, Deadline bound).
     - Directed worst-load phase of bench run ``merge``, 1,207 cycles
       against the 2,247 of its load; the 15,091-cycle bound asserted in
       every run
   * - E3
     - minor
     - A bound in cycles alone is looser than one in writes for a lightly
       loaded slice.
     - The specification keeps a bound in writes, ``672 + 21 W`` cycles,
       beside the cycles-only figure.
     - Both bounds asserted on every interrupt of every bench run
   * - E4
     - minor
     - The ECO would have held the post permission low for two cycles also
       with no grant pending, and an incremental reroute could have moved
       the clock trunks and called for a new tap report.
     - None needed: the ECO was dropped, and the layout is that of release
       1.0.
     - Release 1.0.1 run: GDS and netlists equal to release 1.0

1.1 GHz speed grade
-------------------

The plan for the 1.1 GHz speed grade was reviewed against the requirements,
the budgets and the limits of release 1.0, together with the draft limits of
the grade. The plan and the limits were corrected as below before the limits
were locked.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - ``post_ready`` runs from one slice's ``post_valid`` through the merge
       into another slice. Keeping the measured outside delays of 480 and
       492 ps at 909 ps cuts the slice's internal budgets from 490 to 399 ps
       and from 478 to 387 ps. Both ends are in a slice, so the slice loses
       182 ps on a path that loses 91 ps flat and is already 55 ps short.
     - The 91 ps of each boundary path is split between the slice and the
       spine by their measured slack. The spine makes up its share with its
       own cells and buffering, and flat timing checks the split before the
       slice configuration is fixed.
     - Slice port budgets, section for the grade; flat timing of the grade
       (runs/grade-place.rst)
   * - G2
     - serious
     - The outline and the 52% utilization stay, while upsizing, buffers on
       the head-pointer fanout and slow hold buffers add area. Each 1% of
       cell area adds about 0.26 points, and hold buffers growing from 2.5%
       to 10% of cell area alone bring the placed slice to about 55.8%.
     - Threshold swaps, which keep the footprint, come before upsizing, and
       cells off the critical paths are downsized. Placed utilization and
       hold-buffer area are reported beside those of release 1.0.
     - Floorplan check and cell mix of the grade (runs/grade-place.rst,
       runs/release.rst, Release 1.1)
   * - G3
     - serious
     - At 909 ps the host link takes at most 10 writes in 11 cycles. Under
       the worst load of the deadline bound ``post_ready`` is low about one
       cycle in eleven, and the bound in clock cycles grows to about 16,600
       (15.1 us).
     - Figures in cycles are stated with both ready inputs high, as the
       testbench counts them. The specification and the integration notes
       add the bound in clock cycles with the link at its rate.
     - Bench deadline assertion (counts cycles with both ready inputs high);
       specification, section for the grade
   * - G4
     - minor
     - A split of 0.4% in the slice and 2.6% at the top left the slice 25%
       above its scaled 0.320% but the top only 8.8% above its scaled
       2.387%. A rise of 10% fails the top's share.
     - The drop is split as 0.36% in the slice and 2.64% at the top, about
       11% above the scaled figure at each level.
     - IR drop in the sign-off of each level of the grade
       (runs/release.rst, Release 1.1)
   * - G5
     - minor
     - The sign-off command holds port registers within the larger of 5% of
       the period and 30 ps of the mean clock arrival, which is 45 ps at
       909 ps. A capture register moved 48 ps by useful skew passes at
       1.0 ns and fails in the grade.
     - The plan states the 45 ps bar for port registers, and useful skew
       keeps them within it.
     - Port-register clock check in the sign-off of each level of the grade
       (runs/release.rst, Release 1.1)
   * - G6
     - minor
     - The plan asked every path class for 60 to 70 ps net. The 91 ps less
       each class's slack at 1.0 GHz gives 47 ps for the input ports up to
       66 ps for the output ports, and the output ports are top-level paths.
     - The figures are corrected, and the output ports are named as work of
       the top.
     - Flat timing of the grade (runs/grade-place.rst)
   * - G7
     - minor
     - With the workload run at 1.0 ns, the power, idle and IR figures rest
       on 1.0 GHz activity, and the power check fails for a workload clock
       slower than 1.01 x 0.909 ns.
     - The workload run takes the grade's period through the bench's period
       plusarg.
     - Power check in the top's sign-off of the grade, workload at 909 ps
       (runs/release.rst, Release 1.1)

Window-64 derivative
--------------------

The plan for the window-64 derivative (release 1.2) was reviewed against the
requirements and the whole plan, in ordinary operation, at its limits and
across mode changes, and against the budgets, with the ASAP7 LEF sizes and
pin positions of the three SRAMs. The plan was corrected as below before the
derivative's limits were locked. The last column names the checks and runs
planned at the review, and the results of the first full pass follow the
table.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - The first plan kept release 1.0's core height and put three tags and
       the three small SRAMs in column B. These fill 165.2 um of column B,
       which leaves five tags (210 um) for column A, more than the core holds.
       The only split that fits has release 1.0's seven SRAMs in column A and
       four tags in column B, and then the queue-state register file stands
       behind column B.
     - The slice grows by one tag height (core about 251 um). Column A holds
       five tags and the three small SRAMs, column B three tags with a
       passage of about 62 um at each end. The queue-state register file and
       a configuration SRAM stand at passage mouths.
     - ``make floorplan-check WINDOW_DEPTH=64`` (columns, order, passages,
       orientation); placement record (runs/window64-slice.rst)
   * - D2
     - serious
     - A tag of column A behind column B has its pins 40 to 86 um from a
       passage. Its one-cycle paths (window check to tag write, grant to tag
       address) gain 105 to 197 um of wire, 42 to 124 ps, where release 1.0
       had 130 tag-pin endpoints with less than 91 ps of slack and a worst of
       31.2 ps.
     - A column B of three tags (D1) bounds the detour to about 90 um. The
       placement trial times the paths to the banks behind column B as a
       class of their own. Levers in order: driving registers at the passage
       mouths, SLVT and sizing, a write register in front of those banks in
       the derivative only (no latency cost), and last column B turned to
       face a logic strip.
     - ``make flat-timing WINDOW_DEPTH=64`` on the placement trial, class
       of the tags behind column B (runs/window64-slice.rst,
       runs/window64-top.rst)
   * - D3
     - serious
     - The top instantiates its slices without overrides, so a bench or an
       equivalence run that sets 64 only in synthesis elaborates 32-deep
       slices. Queue 0 with head 0 that gets identifier 40 and then 0 to 39
       has 41 commands outstanding, which the rule of 64 allows, and on
       32-deep slices the flash lane stalls for good. The 64-deep netlist
       (eight tag SRAMs, 2,048 window flops) cannot match 32-deep RTL in the
       equivalence check.
     - One make variable carries the depth to synthesis, the simulator, the
       RTL side of the equivalence check and the derivative's sign-off
       configurations. The bench stops at time zero when the slices' depth
       differs from its own. The depth-32 netlists stay bit-equal.
     - Bench at 64 in the sign-off of both derivative configurations
       (runs/window64-signoff.rst); ``make equivalence-slice
       WINDOW_DEPTH=64``; the depth check seen to fail once on a mismatched
       build; ``make digests`` and
       ``make digests GRADE=1100mhz`` on rebuilds of release 1.0 and of the
       1.1 GHz grade
   * - D4
     - serious
     - M4 is blocked over column B and M6 belongs to the top, so the nets of
       column A behind column B can run north-south only on M3 and on M5 over
       the channel, about 35 usable tracks per um. About 212 to 276 nets cross
       the end of column B and need 6 to 8 um, against an access gap of
       3 um. A taller slice does not widen that cut.
     - A channel of at least 8 um, counted in the core width. Overflow in the
       channel is fixed by widening it, overflow in a passage by moving
       column B.
     - Global-route overflow of the derivative's slice
       (runs/window64-slice.rst); ``make floorplan-check WINDOW_DEPTH=64``
       (channel width)
   * - D5
     - serious
     - SRAM power rises from 30 to 54 mW a slice and from 120 to 216 mW in
       all, most of it in the outer 45 um of each slice, where one bump area
       of 50 x 50 um holds about 8.6 um of logic against 33 um in release
       1.0. Scaled from release 1.0, the top reaches 2.8 to 3.6% and the
       slice 0.37 to 0.52%, past the 2.5% share and the 3% in total.
     - The grid is derived again for 216 mW: M6 and M7 straps, M8 and M9
       straps and bump sites over the SRAM columns, a finer M5 pitch over
       column B, and a static IR run on the first placed top before the
       outline is fixed. The split stays 0.5% and 2.5%.
     - IR drop in the sign-off of both derivative levels
       (runs/window64-signoff.rst); static IR of the first placed top
       (runs/window64-top.rst)
   * - D6
     - minor
     - The cell area was taken as 5,000 um2. Release 1.0's 0.26 points of
       utilization per 1% of cell area and the added scan flops give about
       3,900 um2, and a core sized from 5,000 um2 would come out near 47%.
     - The plan gives 3,900 to 5,000 um2, and the first synthesis sets the
       core at 52%.
     - ``make floorplan-check WINDOW_DEPTH=64`` (utilization)
   * - D7
     - minor
     - The clock estimate left out the slice's tree. The SRAM clock pins of
       column A behind column B are reached through the passages, and one
       growth step of 42 um adds trunk and branch wire.
     - Register insertion estimated at about 500 ps with the taps in place.
       The SRAM clock pins behind column B are balanced within the skew
       limit.
     - ``make clock-report WINDOW_DEPTH=64``
   * - D8
     - minor
     - The plan said that the timer wait rests on the run length. It comes
       from the age rule and the two-write credit. The deadline bound does
       rest on it, since a forced run of 64 at tail mod 4 = 1 takes 17 writes
       instead of 9.
     - The deadline bound is derived again for 64 (specification, Window-64
       derivative). The timer wait is checked again, not scaled.
     - Deadline assertion of the bench at 64; ``make bench-probes
       WINDOW_DEPTH=64``
   * - D9
     - minor
     - The head-pointer fanout doubles and its shift gains a decode level, on
       paths that had less than 91 ps of slack at 1.0 GHz, and the plan named
       no lever for them.
     - The levers of the 1.1 GHz grade apply at 1.0 GHz: SLVT on critical
       paths within 32% of the cells, and sizing and buffering on the
       head-pointer fanout.
     - ``make flat-timing WINDOW_DEPTH=64`` on the placement trial,
       inside-slice class (runs/window64-slice.rst, runs/window64-top.rst)

The first full pass of the derivative (Window-64 derivative run record,
first full pass) gave these results for rows D1 to D9.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Row
     - Result
   * - D1
     - The floorplan check passes 92 items on the derivative's slice: both
       columns in order and orientation, passages of 63.1 and 63.2 um, a
       channel of 8.3 um. It failed 4 items on a DEF with one tag of column B
       moved. The plan's outline at 52% did not route (D4), so the first pass
       uses a wider core at 41.5%.
   * - D2
     - The class of the tags behind column B read -53.8 ps at placement on
       the plan's outline and -17.9 ps with the wider logic strip. The routed
       slice reads +14.9 ps in its sign-off. Registers at the passage mouths
       do not apply, since the paths start at lane, head and grant registers
       that every bank shares. SLVT and sizing are in the flow's repair. The
       write register was not made.
   * - D3
     - The bench passes every run at 64 in both derivative sign-offs, the
       placed slice is proven equal to the 64-deep RTL, and the depth check
       stopped the bench at time zero on a 32-deep netlist under a 64-deep
       bench and the reverse. Rebuilds of releases 1.0 and 1.1 gave their
       checksums.
   * - D4
     - The channel and the passages carried their nets, but the logic strip
       west of column B overflowed by 17,042 tracks at the plan's outline,
       where about 1,460 nets cross the slice's middle. The plan had not
       counted that cut. A strip of 60.2 um, sized from those nets, routes
       with no overflow and no router marker.
   * - D5
     - Static IR of the first placed top: 1.54%. Sign-off: 0.37% in the
       slice (limit 0.5%) and 1.53% at the top (limit 2.5%), estimates on the
       typical-only SRAM models.
   * - D6
     - 5,160 um2 of cells and 5,856 um2 of SRAM give 52.01% on the plan's
       outline. The first pass places at 43% on its wider core.
   * - D7
     - Insertion 530.8 ps at SS (limit 595 ps), skew 77.8 ps, taps within
       1.3 ps. The latest SRAM clock pin arrives at 518.8 ps.
   * - D8
     - The bench at 64 asserts 25,843 cycles on every interrupt. The directed
       load took 2,287 cycles against its bound of 3,655. The timer wait
       reached its bound of 18 cycles once in the probe runs and never
       exceeded it.
   * - D9
     - The head-pointer class read -41.6 ps at placement on the plan's
       outline and +5.5 ps with the wider strip. SLVT cells are 16.3% of the
       routed slice.

Wide slice
~~~~~~~~~~

After the first full pass the plan for the derivative replaced the taller
outline with the wide slice (specification, Window-64 derivative, Floorplan
at 64). That plan was reviewed in the same way, with the first pass's
reports beside it, and corrected as below.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - serious
     - The plan put only column A's end tag behind each end pair, but the
       pair's eastern tag (MY) has its pins in the same channel. Two tags
       then send 276 nets, 212 with shared write data, out of a channel
       closed at its outer end, where an 8 um channel carries about 203 at
       release 1.0's ratio. Four of the eight tags stand behind, not two.
     - Fold partners share each channel, with shared write data and row
       address. Each channel is sized from its counted nets with margin
       (about 10 um) and reserved in the end band. The four channel tags
       are one timing class.
     - Global-route overflow of the end channels; ``make floorplan-check
       WINDOW_DEPTH=64`` (channel widths); placed timing of the end-channel
       class
   * - W2
     - serious
     - The write register in front of the banks (D2's third lever) was
       taken to cost no latency. It moves a tag write to one edge before
       the read of its slot, and a read that holds the bank at that edge
       delays a coalescing-off post to 14 cycles, unless the entry is
       forwarded into that read.
     - The write register is not a lever of the wide slice.
     - Bench latency run at 64 (13 cycles) after closure
   * - W3
     - serious
     - Arrangements 2 and 3 keep the taller outline and with it the 518.4 um
       top, which missed setup by 88 ps, while the rule for taking an
       arrangement looked at the slice alone. To close that top, the
       spine's repeater plan must beat the repair by 0.48 ps/um on the
       posting bus and 0.35 ps/um on the completion leg.
     - An outline taller than 432 um is taken only when the top's flat
       setup at global route, with the repeaters applied, is within about
       5% of the period. One repeated bus is built and timed on the first
       pass's top before arrangement 2 is placed.
     - Top placement and global-route records of each arrangement
   * - W4
     - minor
     - The crossing classes counted the 416 nets of window state between
       the halves twice, once on their own and once inside the window
       bitmap's 599. Splitting the per-queue state by queue half
       (arrangement 3) removes 599 to 787 of the 1,462 nets at the middle,
       which leaves 675 to 863 and the gathered results against about
       1,000 that the 39.5 um strip carries.
     - The counts are corrected.
     - Crossing report of arrangement 3, if it is run
   * - W5
     - minor
     - A ratio of 0.700 nets a track was used for release 1.0, where the
       first pass derived 1,286 nets over 1,775 tracks, 0.7245.
     - No change. The open middle carries about 2,000 nets at either ratio
       (2,006 and 2,076).
     - Crossing report of the wide slice
   * - W6
     - minor
     - The western tag of each end pair stands across the slice's centre
       line in x, where the requirements place the SRAMs outboard, as
       column B of the taller outline did.
     - Recorded as a departure. Column A and the pairs' eastern tags stand
       outboard.
     - Specification, Window-64 derivative, Floorplan at 64
   * - W7
     - minor
     - The outline goals are ceilings set at the synthesized area. Cells
       added in closure cannot widen the outline, so 52% is a floor on
       utilization and not a target.
     - Goals stated as ceilings and 52% as a floor.
     - Outline goals of both derivative levels
   * - W8
     - minor
     - The SRAM power density of the wide top was misstated. 216 mW on
       108,429 um2 is about 2.0 W/mm2, against 1.56 W/mm2 on release 1.0's
       die (120 mW on 76,702 um2).
     - Figure corrected. Straps and bump sites follow every SRAM group,
       column A and both pairs.
     - IR drop in the sign-off of both derivative levels
   * - W9
     - minor
     - Row D6 gives release 1.0 0.26 points of utilization per 1% of cell
       area. Its cells take 29.2% of its core (3,943 of 13,486 um2), which
       gives 0.29, and the derivative's 24.4% (5,160 of 21,180 um2) gives
       0.24.
     - Figures corrected to 0.29 and 0.24.
     - ``make floorplan-check WINDOW_DEPTH=64`` (utilization)

The wide slice was built from RTL commit ``c14c7f9``, unchanged, with the
flow of commit ``ee627fa``, in a working build. It met the rule for taking
an arrangement at the first try, so arrangements 2 and 3 were not run.
Placed setup at SS reads +42.4 ps. Global route after the clock tree left
537 tracks over the adjusted capacity on 299 edges, and after the repair at
global route 961 tracks on 837 edges, all within free tracks and no edge
short of tracks. Detailed routing left no markers, and the flow's timing
after extraction reads +41.9 ps of setup at SS and +10.3 ps of hold at FF.
Closure then changed the placement, not the arrangement: input buffers put
back and held, and port buffers moved beside their pins (Window-64
derivative, closure on the wide slice). Both levels were signed off on the
layout of commit ``b12c4ef`` (Release 1.2 in the release record). Rows D1,
D2 and D4 read as follows on this outline.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Row
     - Result on the wide slice
   * - D1
     - The slice keeps release 1.0's height (core 209.52 um), with release
       1.0's column as column A and the other four tags in the end pairs.
       ``make floorplan-check WINDOW_DEPTH=64`` passes 90 items on it, and
       failed 2 of 90 on a copy with tag 4 moved 2 um east.
   * - D2
     - The class of the four end-channel tags replaces that of the tags
       behind column B. It reads +42.4 ps placed and +32.6 ps at global
       route (write), with the address at +102.2 and +55.7 ps and the read
       at +367.9 and +254.7 ps. The tags that face the logic read +87.1,
       +97.9 and +498.0 ps placed, +32.8, +58.1 and +459.6 ps at global
       route. On the closed slice the class reads +15.0, +34.8 and +342.9 ps
       at global route, and the routed slice signs off at +32.1 ps. No
       write register was made.
   * - D4
     - The end channels carry their nets with no track over the adjusted
       capacity. In the congestion report by region the open middle has 545
       tracks over it, within the reserve. The south pair and its halo have 326, along a gcell row at
       the die's south edge below the pair, the south band's logic 9, and
       the north band and pair none.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Row
     - Result on the wide slice
   * - W1
     - The end channels are 10.496 um wide for 212 (north) and 214 (south)
       counted nets, which need 8.360 and 8.439 um at 0.7245 nets a track.
       Global route leaves no track over the adjusted capacity in either.
       The end-channel class reads as in D2 above. The floorplan check
       holds each channel between its derived width and one 0.432 um step
       more, and passes.
   * - W2
     - No write register was made. The bench at 64 measures a coalescing-off
       latency of 13 cycles in both derivative sign-offs.
   * - W3
     - The outline taken is 432 um tall, so the rule for taller outlines did
       not apply. The repeater plan was still built and tried on the first
       pass's 518.4 um top, where setup at global route went from -166.3 to
       +10.6 ps, the posting bus from 1.11 to 0.61 ps/um and the completion
       leg from 2.37 to 0.73 ps/um (Window-64 top, repeaters for the
       spine's buses). The wide top carries it and signs off at +37.4 ps.
   * - W4
     - Not run, since arrangement 3 was not needed.
   * - W5
     - On the placed slice 1,641 nets cross the middle, and the widest cut
       has 1,990 nets (y = 96.1 um), within the 2,006 and 2,076 that the
       open 81.86 um carries at 0.700 and 0.7245. In the end bands the
       profile reaches 791 nets against 959 (37.80 um at 0.7245).
   * - W6
     - Recorded in the specification (Window-64 derivative, Floorplan at
       64).
   * - W7
     - Slice die 103.248 x 211.680 um, 21,855.5 um2 against at most
       21,950, at 52.01% at the floorplan and 54.1% placed. The top's die
       from the outline rule is 250.992 x 432.000 um, 108,428.5 um2 against
       at most 112,350. Both sign-offs pass their outline goals, with
       54.1% placed in the slice before closure's cells.
   * - W8
     - Static IR of the placed wide top 0.71% (VDD) and 0.73% (VSS) with the
       SRAMs where they stand. Sign-off: 0.369% in the slice and 1.474% at
       the top, estimates on the typical-only SRAM models.
   * - W9
     - The cells take 24.4% of the wide slice's core (5,160.0 of
       21,180 um2). The floorplan check reads 53.68% placed, within 51%
       to 55%.

Window-16 derivative
--------------------

The plan for the window-16 derivative (release 1.3) was reviewed against the
requirements and the whole plan, in ordinary operation, at its limits and
across mode changes, and against the budgets. The review confirmed the SRAM
column, the core at 52%, both outlines and their tops, the pins on the
shorter edge, the tag bandwidth of a slice loaded alone, the banks across the
identifier wrap and the SRAM power. The plan was corrected as below before
the derivative's limits were locked. The ids of this section are its own. The
runs named in the last column are planned unless the results below say
otherwise, and the results will be added as they come in.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - The first plan capped coalescing-off writes at two entries, taking the
       closing completion to be at the head. In an in-order run that grows
       behind a waiting grant it is the newest. Identifiers h, h + 1 and
       h + 2 accepted at edges 0 to 2 with both credits held until 6 and 7
       get a grant at 6 of two entries, and h + 2 leaves at 13 where depth 32
       gives 11 (14 against 12 with a router and a merge wait).
     - Coalescing-off writes keep release 1.0's count and read head and
       head + 1 from the banks. Later entries come from a bypass of the six
       latest coalescing-off tag writes, and the write stops at the first
       entry in neither.
     - Bench run ``window16``, phase S1; model runs
       ``pipeline16_no_bypass`` and ``pipeline16_latency``; latency run at 16
   * - S2
     - serious
     - The plan let a coalescing-off read go ahead of a long write's second
       read but kept the slice's order of writes. P (a full line) granted at
       3 and X (coalescing off) at 4: X reads at 5, P's second read slips to
       6, and X leaves at 11 behind P where depth 32 gives 9.
     - Order is kept per queue, with each interrupt or empty marker behind
       its own queue's writes. Writes of different queues may pass each
       other in the slice.
     - Bench run ``window16``, phase S2; the order checks of model run
       ``pipeline16_spec``
   * - S3
     - serious
     - Two long writes granted at 2 and 3 hold both credits and the banks one
       cycle longer each. X accepted at 0 is granted at 8 and posts at 13
       (depth 32: 11), all four cycles of waits spent in the slice.
     - While a long write holds a credit the other is kept for coalescing-off
       writes, so two long writes are never in flight together. The timer
       wait and the deadline bound are derived again under this rule.
     - Bench run ``window16``, phase S3; ``make bench-probes
       WINDOW_DEPTH=16`` (timer wait); deadline assertion at 16; model runs
       ``timer_wait16`` and ``pipeline16_timer``
   * - S4
     - serious
     - Nothing limited the slips. A forced four-entry write in a slice that
       gets a coalescing-off completion every cycle never finds both banks
       free for its second read, while the 31 other queues' 496 slots fill at
       a quarter of an entry a cycle, so the deadline bound gained a term of
       about 2,000 cycles that depends on traffic.
     - A second read slips at most once and then goes first. The
       coalescing-off tag write waits that one cycle, as at 32 behind a
       four-bank read.
     - Bench run ``window16``, phase S4; deadline assertion at 16; model run
       ``pipeline16_slips``
   * - S5
     - serious
     - The plan gave five writes for a forced run of 16. With a ring end that
       is not on a line end inside the run (ring size 21, tail 19) it takes
       six, 1, 1, 4, 4, 4 and 2, that is ``N/4 + 2``. The part of the finding
       that took release 1.0.1's bound to count nine writes at 32 does not
       stand, since it counts ten.
     - Six writes a run in the bound at 16. The directed worst case crosses a
       ring end.
     - Specification, Window-16 derivative, Deadline bound at 16; bench run
       ``window16``, phase S5
   * - S6
     - minor
     - The cell estimate took out 1,500 cells. Half of what the 64-deep
       window added is about 3,800, so about 22,300 cells and a core near
       50% at the plan's outline.
     - Planned size about 22,500 cells with the read sequencing, the hold
       register and the bypass, and a cell ceiling of 45,000. The outline
       comes from the first synthesis.
     - Synthesis count at 16; ``make floorplan-check WINDOW_DEPTH=16``
       (utilization)
   * - S7
     - minor
     - If the head advanced at a long write's first read, a completion at
       head + 18 would pass the window check and write the row of head + 2
       before it is read.
     - The head advances only after the write's last read.
     - Bench run ``window16``, phase S7; model runs ``pipeline16_far_edge``
       and ``pipeline16_head_at_first_read``
   * - S8
     - minor
     - A queue disabled between a long write's two reads would have its second
       read suppressed, and the write would carry two unknown entries.
     - A granted write makes both reads.
     - Bench run ``window16``, phase S8
   * - S9
     - minor
     - Release 1.0's text said that every write at 16 reads over two cycles
       and costs a stage.
     - Only writes of three or four entries of a coalescing queue read over
       two cycles, and the coalescing-off path keeps its stages.
     - Specification, Pipeline and Window-16 derivative

We found three more cases while deriving the specification at 16. They are
not review findings, and we list them here so that they are tracked with the
rows above.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S10
     - serious
     - The masked pick (coalescing-off only, while a long write is held) moved
       the urgent round-robin pointer. With queue 5 forced, coalescing-off
       queues 3 and 7 and a coalescing queue 10 forced again and again, each
       long write of queue 10 lets masked picks of 3 and 7 carry the pointer
       past 5, and every unmasked pick reaches 10 before 5. The forced queue
       waits without bound, and no deadline bound in cycles exists.
     - A masked pick leaves the urgent pointer where it is. The bound at 16
       counts at most three masked writes for each long write, one of them
       picked in the cycle in which the long write leaves.
     - Specification, Deadline bound at 16; deadline assertion at 16. The
       models hold two queues and cannot show it
   * - S11
     - serious
     - An entry at head + 2 that fell out of the bypass costs a second write of
       its queue, which takes a credit and a turn of the round robin. Queue A
       holds a + 1 to a + 3 from far out of order, and a burst of a, b, c and
       d (four queues, one slice, edges 0 and 1) posts d 16 cycles after it
       was accepted where depth 32 posts it at 13.
     - Not fixed. The interface at 16 excludes such a burst from the latency
       bound, and the specification gives the case.
     - Specification, Latency at 16; model run ``pipeline16_bypass_limit``
       (the split write); the case of a burst is not in the models
   * - S12
     - minor
     - A third write behind a slipped long write. P long at g, Y coalescing
       off at g + 1 (P slips), X ready at g + 2: X is granted at g + 5 where
       at 32 it is granted at g + 4, and its lane head can wait three cycles
       for its bank where at 32 it waits two. The pipeline model found a
       second form, in which the lane head loses the lane merge in the slip
       cycle and then meets the second read.
     - None. The case lies outside the interface's latency cases, and the
       specification gives it.
     - Model runs ``pipeline16_latency`` (12 cycles from the lane register to
       the output buffer) and ``pipeline16_latency_banks4`` (11 with four
       banks)

The model runs of these rows have run (``make model`` of commit ``5aa7c7b``,
model checking note, Runs at 16). The bench, deadline, probe and synthesis
runs have not.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Row
     - Result of the model runs
   * - S1
     - ``pipeline16_latency`` passes, with every closing completion that the
       window's count covers in its write. With writes capped at two,
       ``pipeline16_no_bypass`` leaves one out.
   * - S2
     - ``pipeline16_spec`` passes the order checks per queue, with each
       interrupt behind its own queue's entries, and progress.
   * - S3
     - ``timer_wait16`` holds 18 cycles at the RTL's threshold and fails at
       17. ``pipeline16_timer`` holds ``K + 2`` at ``K = 2`` and fails at
       ``K + 1``. Two long writes of different queues are not in the models.
   * - S4
     - ``pipeline16_slips`` fails the single-slip check with slips left
       free. The deadline bound is not modelled.
   * - S7
     - ``pipeline16_far_edge`` passes, and ``pipeline16_head_at_first_read``
       overwrites the slot of head + 2.
   * - S11
     - ``pipeline16_bypass_limit`` splits the write where head + 2 has left
       a bypass of 4.
   * - S12
     - 12 cycles from the lane register to the output buffer at 16, 11 with
       four banks (``pipeline16_latency`` and ``pipeline16_latency_banks4``).
