Own checks
==========

The sign-off command does not measure several things that the
specification and the design review ask of Fallow-CAE: that reset from an
unknown start leaves no control output unknown, that every scan chain shifts
end to end, how much of each level is hold buffers and SLVT cells, how the
top times with the slices flat inside it, the insertion, skew and tap
arrivals of the clock over both levels, and the standard-cell power of the
idle window against the full-load window. We check them with make targets of
our own. Each reads the flow's results as they stand
and never remakes them, so a check cannot start a placement or a route. An
input that is missing fails the check. Results go to ``build/own/``.

The sections below give the figures of commit ``b66920f``, with the placed
and routed slice and top that were in ``build/`` at the time, unless the text
names another run. The release run, ``make release`` on a clean clone of
commit ``f43b545`` (run record Release 1.0), ran every check on the layout
that commit builds, with the top's branch wires laid by the script:

.. list-table::
   :header-rows: 1

   * - Check
     - Result in the release run (commit ``f43b545``)
   * - ``xcheck``
     - PASS, control outputs known from cycle 7, checked to cycle 2,243
   * - ``scan-check``
     - PASS on the placed and routed slice and top, 5,891 cycles at the top
   * - ``cell-mix``
     - PASS, hold buffers 2.47% of the routed slice's area and 2.27% of the
       routed top's, no SLVT cell
   * - ``floorplan-check``
     - PASS, 60 checks on the slice and 34 on the top, slice utilization
       53.87% once placed, channels 4.30 um
   * - ``flat-timing``
     - PASS in every class, mode and corner: worst setup +24.7 ps (output
       ports, func, SS), register to register +35.2 ps, worst hold +9.1 ps
       (func, FF)
   * - ``clock-report``
     - PASS, insertion 438.1 ps, skew 31.7 ps, tap spread 1.6 ps (SS); 265.8,
       24.8 and 1.2 ps at FF; branch wires 122.480 to 122.496 um
   * - ``idle-power``
     - PASS, 3.00% (0.997 mW idle against 33.238 mW at full load, TT)

Reset from an unknown start
---------------------------

``make xcheck`` simulates ``cae_top`` from the RTL (``rtl/lib``,
``rtl/slice``, ``rtl/spine``) in four states, with the SRAM models of
``sim/`` and the kit's model of the clock-gating cell. The bench is
``tests/cases/reset_xcheck_tb.sv``. Every register and SRAM starts unknown,
``rst_n`` is unknown for two cycles and low for eight, and then the bench
runs:

- 300 idle cycles,
- AHB accesses to the global registers, one to an unlisted address and one
  with a 16-bit size (both refused), and the set-up of eight queues, two on
  each slice, of which four coalesce,
- 512 completions over both producers, with reads of slice and queue
  registers in between, ``post_ready`` high on 70% of the cycles and
  ``irq_ready`` on 60%,
- 300 cycles to drain after each half of the traffic.

From the edge on which ``rst_n`` rises to the end, every cycle is sampled in
its middle. The run fails when ``fl_ready``, ``nw_ready``,
``ahb_hreadyout``, ``ahb_hresp``, ``post_valid`` or ``irq_valid`` is X or Z,
or when ``post_addr``, ``post_mask`` and ``post_data`` (with ``post_valid``)
or ``irq_vector`` (with ``irq_valid``) are. It also fails when the sequence
has not ended after 4,000 cycles, and when no write, interrupt or AHB error
was seen, since such a run would show nothing. ``XCHECK_RTL_DIR`` points the
check at a copy of the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - RTL of ``b66920f``
     - PASS: outputs known from cycle 7 (reset low from cycle 2), checked to
       cycle 2,243, with 512 completions accepted, 285 writes and 277
       interrupts posted and 2 AHB errors

We saw it fail on a copy of the RTL in ``build/own/xcheck/rtl_broken``
whose ``irq_merge`` no longer resets ``valid_q[3]``, the last entry of the
interrupt buffer (``make xcheck XCHECK_RTL_DIR=build/own/xcheck/rtl_broken``).
The unknown bit stays inside the buffer through the idle part and reaches the
port once interrupts flow::

    reset_xcheck_tb: cycle 875: unknown control output, fl_ready 1 nw_ready 1 hreadyout 1 hresp 0 post_valid 0 irq_valid x
    FATAL: tests/cases/reset_xcheck_tb.sv:121: reset_xcheck_tb: FAIL, 3126 cycles with unknown outputs

Scan shift
----------

``make scan-check`` shifts every chain of a stitched netlist with
``scan_en`` high at the shift period of 10 ns. It runs on the placed slice,
on the routed slice when ``build/cae_slice/final/cae_slice.v`` exists, on
the placed top with the placed slice netlist in its four slice instances, and
on the routed top with the routed slice netlist in them when the top's
``6_final.odb`` exists.
The placed netlists are written from ``3_place.odb`` by
``scripts/scan_netlist.tcl``, because the equivalence copy leaves the scan
outputs out.

The stitching cuts the scan flops of a level into eight equal groups in
placement order, so the length of chain ``k`` follows from the number ``N``
of scan flops alone: ``floor((k + 1) N / 8) - floor(k N / 8)``. Top chain
``k`` is the spine's chain ``k`` followed by chain ``k`` of each of the four
slices. ``scripts/scan_chains.py`` counts the flops of each netlist and
fails where a level does not have exactly eight lockup latches. A lockup
latch passes its flop's value in the low phase and adds no cycle. Every
stage is an ASAP7 scan flop with only ``QN``, so a chain of odd length
returns its input inverted.

The bench (``tests/cases/scan_shift_tb.sv``) feeds each ``scan_in[k]`` a one,
then as many zeros as the longest chain has flops, then 128 random bits of
its own, and shifts for twice the longest chain plus 129 cycles. Each
``scan_out[k]`` must return every bit of its stream exactly its chain's
length later. The walking one fixes the length, and the random tail catches
crossed chains and lost stages.

The simulation is at zero delay, with the kit's cell models and the timing
blocks off. The kit has models of its RVT cells only, so
``scripts/scan_cells.py`` copies them under the LVT and SLVT suffixes into
``build/own/scan/cells.v``. The SRAMs take the models of ``sim/``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Scan flops
     - Chains
     - Result
   * - placed slice
     - 4,864
     - 8 of 608
     - PASS, 737 of 737 bits on every chain, 1,345 cycles, 4 s
   * - routed slice
     - 4,864
     - 8 of 608
     - PASS, as the placed slice
   * - placed top (spine 3,586 flops, 448 or 449 a chain)
     - 23,042
     - 2,880 (2,881 for chains 3 and 7)
     - PASS, 3,010 of 3,010 bits on every chain, 5,891 cycles, 40 s
   * - routed top, routed slices
     - 23,042
     - as the placed top
     - PASS, as the placed top

We saw it fail on a copy of the placed slice netlist in
``build/own/scan/broken`` in which two flops of chain 4 had their ``SI``
connections swapped, which cuts a loop of flops out of the chain
(``make scan-check SCAN_SLICE_NETLIST=build/own/scan/broken/cae_slice.v``)::

    scan_shift_tb: chain 4, cycle 608: scan_out 0, expected bit 0 of the stream (1)
    scan_shift_tb: chain 4, 608 stages, 606 of 737 bits returned
    FATAL: tests/cases/scan_shift_tb.sv:79: scan_shift_tb: FAIL, 131 bits wrong

Hold buffers and SLVT share
---------------------------

``make cell-mix`` runs ``scripts/cell_mix.tcl`` in the layout tool on the
slice's placed DEF, on its routed DEF when
``build/cae_slice/final/cae_slice.def`` exists, and on the top's placed and
routed DEFs when they and the slice's LEF exist. It counts standard cells without taps, fillers
and decaps, and leaves macros out.

- Hold buffers are the instances named ``hold<N>``, the name that hold
  repair gives the buffers it adds (``SOURCE TIMING`` in the DEF). No other
  step of the flow uses that prefix. Their area must be at most 10% of the
  standard-cell area (``CELL_MIX_HOLD_LIMIT``).
- SLVT cells are those whose master ends in ``_SL``. They must be at most
  32% of the cells by count (``CELL_MIX_SLVT_LIMIT``).

.. list-table::
   :header-rows: 1

   * - DEF
     - Standard cells
     - Hold buffers
     - Hold-buffer area
     - SLVT
   * - placed slice
     - 28,182, 4,217.8 um2
     - 3
     - 0.3 um2, 0.01%
     - 0, 0.00%
   * - routed slice
     - 30,748, 4,481.4 um2
     - 1,328
     - 110.5 um2, 2.47%
     - 0, 0.00%
   * - placed top
     - 21,817, 3,046.8 um2
     - 0
     - 0.0 um2, 0.00%
     - 0, 0.00%
   * - routed top
     - 32,347, 4,090.0 um2
     - 1,255
     - 95.6 um2, 2.34%
     - 0, 0.00%

The three hold buffers of the placed slice come from the timing repair after
resizing (``3_4_place_resized``). The flow builds both levels from RVT and LVT cells alone, so the
SLVT share is 0. Only the RVT and LVT LEFs are read, so a netlist with an
SLVT cell would stop the DEF read and fail the check.

We saw it fail with limits set below the measured figures:
``make cell-mix CELL_MIX_HOLD_LIMIT=1`` stopped at the routed slice of an
earlier run (``CELL MIX FAILED: hold buffers 1.48% > 1%``), and
``make cell-mix CELL_MIX_SLVT_LIMIT=-1`` at the placed slice
(``CELL MIX FAILED: SLVT cells 0.00% > -1%``).

No figure misses its limit, so these checks add no row to
``signoff/pending``.

Floorplan
---------

``make floorplan-check`` runs ``scripts/check_floorplan.tcl`` in the layout
tool on the slice's placed DEF, and on the top's placed DEF when it and the
slice's LEF exist. It reads the level's flow settings from its ``config.mk``
and follows the conditionals on ``GRADE`` and ``WINDOW_DEPTH``, so it checks
the configuration that make builds. A conditional it cannot read, a missing
setting or a missing DEF stops it with an error. Every item is a PASS or FAIL
line in ``check.rpt`` beside the DEF, and one FAIL fails the target.

On every slice it checks:

- routing layers up to M5, the pin groups in their halves of the west edge
  and ``clk`` within 2 um of its middle
- the core sized for 52%, and cells and SRAMs over the core within 51% to 55%
  once placed
- column A (``SRAM_COLUMN``), each SRAM named by its instance path: north to
  south in the order of the list, in R0 with its pins west, at least
  ``SRAM_GAP`` below the one above, on an M4 track, flush with the core's
  east edge
- no standard cell within the halo of an SRAM
- eight scan chains, each ending in a lockup latch, balanced to one flop,
  with every scan flop on a chain

On the top it checks the slices' orientations, the spine strip and the
channel between the slices of a side.

The window-64 slice
~~~~~~~~~~~~~~~~~~~

The wide slice keeps release 1.0's height. Column A holds four tags and the
three narrow SRAMs, and two pairs of tags (``SRAM_PAIRS``) stand at the ends
of the slice, west of column A. The check expects ``WINDOW_DEPTH / 8 + 3`` =
11 SRAMs, 7 in column A and 4 in the pairs, and adds for each end:

- the pair's western tag in R0, facing the logic, and its eastern tag in MY,
  facing the end channel
- both tags level with column A's end tag, back to back (at most one
  0.432 um step apart), and the western tag's halo within the core
- the width of the end channel between the MY tag and column A's end tag
- the channel's two tags as fold partners, banks b and b + 4 (0 and 4 at the
  north end, 3 and 7 at the south end), and the pair's R0 tag as the partner
  of column A's second tag from that end (5 beside 1, 6 beside 2)
- the end band, from the R0 tag's halo to the core's east edge and from the
  pair's halo to the core's north or south edge, under a hard placement
  blockage, with no row and no standard cell reaching into it

Between the two bands only column A stands. The queue-state register file
and both configuration SRAMs lie there, in R0 and with no SRAM west of them,
so their pins face the logic.

An end channel carries the signal nets on the pins of its two tags, the
clock left out. For n such nets it must be at least
n / (``SRAM_CHANNEL_RATIO`` x ``SRAM_CHANNEL_TRACKS``) x
``SRAM_CHANNEL_MARGIN`` wide, and at least 8 um. The floorplan rounds that
width up to the 0.432 um grid and then snaps the MY tag to the grid, so the
check allows one step more than the rounded width. It counts the nets in
the DEF it reads. Placement repair adds a few on the tags' pins, so the
placed slice counts 216 and 215 nets where the macro placement counted 212
and 214.

The two-column slice of the derivative's first pass (column B and its logic
strip) is no longer built, and its items were taken out of the check.

.. list-table::
   :header-rows: 1

   * - Placed slice of commit ``289d7fc``
     - Items
     - Result
   * - release 1.0
     - 60
     - PASS, utilization 53.87%
   * - window-64
     - 90
     - PASS, utilization 53.66%, end channels of 10.496 um for 216 nets
       (north) and 215 nets (south), allowed 10.222 to 10.800 um and
       10.175 to 10.800 um

We saw it fail on copies of the window-64 slice's placed DEF. With tag 4
moved 2 um east, 2 of 90 items failed::

    FAIL u_tag_table.g_bank[5].u_sram.u_macro and u_tag_table.g_bank[4].u_sram.u_macro back to back, 2.128 um apart, at most 0.432
    FAIL north end channel of 8.496 um between u_tag_table.g_bank[4].u_sram.u_macro and u_tag_table.g_bank[0].u_sram.u_macro for 216 nets, 10.222 to 10.800 um
    FLOORPLAN CHECK FAILED: 2 of 90

With tag 7 in R0 instead of MY, 1 of 90 failed
(``FAIL u_tag_table.g_bank[7].u_sram.u_macro in MY, pins facing the south
end channel``). Without the north band's blockage and with one row run
across the band, 2 of 90 failed (``north end band ... under a placement
blockage`` and ``no row reaches into the north end band (1 found)``). A
``config.mk`` without ``SRAM_CHANNEL_RATIO`` stopped the check with an
error.

Flat timing
-----------

The sign-off command times the top with each slice as a macro, by its timing
view. ``make flat-timing`` times ``cae_top`` with the slices flat instead, so
that paths across the spine-slice boundary run on the slices' own cells and
wires. ``scripts/flat_timing.tcl`` runs in the layout tool once for each mode
(``func`` and ``shift``, from ``constraints/cae_top.MODE.sdc``) and corner
(SS and FF), and each session loads only that corner's libraries. The SRAM
views are typical only and are loaded at both corners. A session reads the
top netlist and the slice netlist, links ``cae_top``, reads the top's SPEF,
and reads the slice's SPEF once for each of the four instances with
``read_spef -path``. The SDC is read over the parasitics, because its port
budgets count from the mean register arrival, and the parasitics are read
again after it. A session takes about 30 s, and the whole target about two
minutes with ``THREADS=2``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_TOP_NETLIST``
     - ``build/cae_top/final/cae_top.v``, or ``build/own/flat/placed/cae_top.v``
       before the top is routed
   * - ``FLAT_TOP_SPEF``
     - ``build/cae_top/final/cae_top.spef``, or
       ``build/own/flat/placed/cae_top.spef`` before the top is routed
   * - ``FLAT_SLICE_NETLIST``
     - ``build/cae_slice/final/cae_slice.v``
   * - ``FLAT_SLICE_SPEF``
     - ``build/cae_slice/final/cae_slice.spef``
   * - ``FLAT_CLOCKS``
     - ``propagated`` for the routed top, ``ideal`` for the placed one
   * - ``FLAT_UNANNOTATED_LIMIT``
     - 4
   * - ``FLAT_PORT_TIGHTEN``
     - 0 ps, added to every ``-max`` port delay while the SDC is read

Until ``build/cae_top/final/cae_top.spef`` exists, ``scripts/flat_placed.tcl``
writes the top's netlist from ``3_place.odb`` and its wires, estimated from
the placement, to ``build/own/flat/placed/``. The top has no clock tree then,
so every clock is ideal, the slices' own trees included, and the port budgets
count from the clock edge, as at sign-off before the tree. Once the routed
top is there, the SDC is read with ``::clock_tree_built`` set and every clock
is propagated.

The functional SDC cuts setup on the scan hops into the slices with
``-to`` on ``u_slice_*/scan_in[*]``. With the slices flat these are
hierarchical pins and no endpoints, so the cut matches nothing (the timer
warns, STA-3440). The script makes the same cut through those pins. Without
it the placed top's worst functional setup slack at SS is -772 ps, on scan
hops from one slice's lockup latch to the next slice's first scan flop.

Path classes
~~~~~~~~~~~~

Each run takes the worst setup and the worst hold path of every class below.
A register is a flop, a latch or an SRAM of either level. The clock gates are
the ICG cells, 88 in the spine and 505 in each slice. A clock gate is no
register, so paths into its enable are a class of their own.

.. list-table::
   :header-rows: 1

   * - Class
     - From
     - To
   * - Register to register
     - every register
     - every register
   * - Register to clock gate
     - every register
     - every clock gate
   * - Input ports
     - every input but ``clk`` and ``rst_n``
     - anything, against the SDC's input budgets
   * - Output ports
     - anything
     - every output, against the SDC's output budgets
   * - Reset into its synchronizer
     - ``rst_n``
     - ``D`` of ``u_reset.u_sync.stage_1``, bounded by the SDC's 1,000 ps
       ``set_max_delay``
   * - Spine to slice
     - the spine's registers
     - the slice's registers and clock gates
   * - Slice to spine
     - the slice's registers
     - the spine's registers and clock gates
   * - Other slices to slice
     - the other three slices' registers
     - the slice's registers and clock gates
   * - Inside slice
     - the slice's registers
     - the slice's registers and clock gates

The last four are taken for each slice, and the summary sets the four mirrored
slices side by side. A path from an input to an output counts in both port
classes. The SDC cuts hold from ``rst_n``, and the reset row reads ``cut``
for hold. The summary accepts ``cut`` there alone, and the script writes it
only when the reset's setup path was found.

To catch a kind of path that no class names, the session also takes the worst
path into every endpoint (49,859 at setup in functional mode, 49,899 in shift
mode, and 49,898 at hold). Each must start at an input or a register and end
at a register, a clock gate or an output, and the worst of the classes must
equal the worst of all paths.

Each report (``build/own/flat/MODE_CORNER.rpt``) gives the inputs and clocks,
the parasitic annotation, the port reference, the classes, the boundary table,
the start and end of every worst path and the coverage. The full paths go to
``MODE_CORNER.paths``, which is not parsed. ``scripts/flat_summary.tcl`` reads
the four reports into ``build/own/flat/summary.txt`` and exits non-zero when:

- a slack is negative, or a class has no path,
- a report is missing, lacks a section or a row, or has a line that matches
  none of the patterns of its section,
- an endpoint's worst path is outside the classes, or the worst of the classes
  is not the worst of all paths,
- more than ``FLAT_UNANNOTATED_LIMIT`` drivers with a load have no parasitics
  or only part of them,
- the port reference is a slice register.

Drivers whose nets have no load carry no parasitics in any SPEF and are not
counted (181 on the routed top). An input or a library that is missing stops
the target before any session starts.

Port reference
~~~~~~~~~~~~~~

The SDC counts every port budget from ``at_mean_arrival clk``. At sign-off the
slices are macros, so the mean is taken over the spine's own flops and latches
(macros and clock gates are no sinks), and the spine register nearest the mean
becomes the ``-reference_pin``. Flat, the helper sees the registers of both
levels. The mean over all 23,082 flops and latches is 392.0 ps at SS against
the spine's 401.8 ps, and the helper took a slice flop
(``u_slice_sw/u_ring_writer.skid_data[179]``) as the reference at SS.

In the flat run the port budgets therefore count from the mean clock arrival
of the spine's 3,594 flops and latches alone. ``scripts/flat_ports.tcl``
replaces ``at_mean_arrival`` as soon as the SDC has sourced the helper. It
takes the midpoint of the early and late arrival at the edge on which each
register takes its data (the falling edge for the eight lockup latches),
averages these, and returns the spine register whose rising-edge midpoint is
nearest the mean. These are the registers and the statistic of sign-off, so
the reference is the same. The pin itself can differ, because hundreds of
spine registers lie within 1 ps of the mean and sign-off extracts its own
parasitics. The pin that sign-off chose (in its constraints as read) lies
within 0.4 ps of the flat spine mean:

.. list-table::
   :header-rows: 1

   * - Corner
     - Spine mean
     - Flat reference pin
     - Sign-off's reference pin
     - Its distance from the spine mean
   * - SS
     - 401.8 ps
     - ``u_post_merge.entry_0[299]``
     - ``u_post_merge.entry_0[508]``
     - 0.07 ps
   * - FF
     - 233.6 ps
     - ``u_post_merge.entry_0[434]``
     - ``u_ahb.drop_q[3]``
     - 0.36 ps

The reset's input delay also counts from the reference pin, because
``-ignore_clock_latency`` drops only the capture register's latency. Its slack
at SS is now 134.8 ps, against 134.2 ps at sign-off and 141.9 ps with the
mean over both levels.

Results
~~~~~~~

These figures are from the scripts of commit ``05e2e08``, on the routed top of
commit ``9dfd522`` (``build/cae_top/final``) and the routed slice of commit
``1ac2fea`` (``build/cae_slice/final``), with propagated clocks. Every driver
with a load was annotated, no endpoint fell outside the classes, and every
run passed. Worst slack in ps, setup / hold:

.. list-table::
   :header-rows: 1

   * - Class
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - Register to register
     - 35.2 / 30.7
     - 358.9 / 8.8
     - 3,321.7 / 30.7
     - 4,127.6 / 8.8
   * - Register to clock gate
     - 31.2 / 186.6
     - 430.1 / 89.9
     - 9,031.2 / 186.6
     - 9,430.1 / 89.9
   * - Input ports
     - 47.8 / 30.6
     - 229.1 / 12.3
     - 7,302.1 / 30.6
     - 7,649.6 / 12.3
   * - Output ports
     - 37.3 / 166.8
     - 235.0 / 82.9
     - 1,338.4 / 166.8
     - 2,133.0 / 82.9
   * - Reset into its synchronizer
     - 134.8 / cut
     - 536.3 / cut
     - 134.8 / cut
     - 536.3 / cut

The worst functional setup path of the run ends at a clock gate inside each
slice (``u_window_bitmap.head[274]`` to ``clockgate$_104/ENA``, 31.2 ps), which
the register-to-register judgement alone had missed. The worst hold path is a
scan hop inside the spine at FF (``u_ahb.cfg_wdata[14]`` to the ``SI`` of
``u_router.g_slice[1].nw_head[11]``, 8.8 ps). The boundary per slice, setup in functional
mode at SS and hold in functional mode at FF (the hold figures in shift mode
are the same), in ps:

.. list-table::
   :header-rows: 1

   * - Paths
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - Spine to slice, setup
     - 167.8
     - 85.5
     - 124.2
     - 40.0
   * - Slice to spine, setup
     - 83.3
     - 72.6
     - 39.5
     - 78.4
   * - Other slices to slice, setup
     - 38.4
     - 38.5
     - 35.6
     - 45.9
   * - Inside slice, setup
     - 31.2
     - 31.2
     - 31.2
     - 31.2
   * - Spine to slice, hold
     - 56.5
     - 90.7
     - 51.0
     - 82.6
   * - Slice to spine, hold
     - 74.0
     - 52.5
     - 64.6
     - 64.1
   * - Other slices to slice, hold
     - 249.4
     - 247.2
     - 247.6
     - 239.5
   * - Inside slice, hold
     - 9.6
     - 9.6
     - 9.6
     - 9.6

The mirrored slices differ on the boundary because the spine's logic is not
mirrored. Inside the slices they agree within 0.3 ps, as each reads the same
SPEF. In shift mode the tightest boundary paths are the scan hops from a
lockup latch into the first scan flop of the next level, at SS 3,961.5 ps from
the spine into ``u_slice_sw`` and 3,321.7 ps from ``u_slice_nw`` into
``u_slice_se``.

Against the former check, which judged register-to-register paths only and
counted the ports from the mean over both levels, functional mode at SS reads:

.. list-table::
   :header-rows: 1

   * - Figure at func, SS
     - Before (ps)
     - Now (ps)
   * - Worst setup slack of the run
     - 35.2, register to register
     - 31.2, register to clock gate
   * - Port paths, setup
     - 7.8, listed only
     - 37.3 (outputs), 47.8 (inputs)
   * - Port paths, hold
     - 18.1, listed only
     - 30.6 (inputs), 166.8 (outputs)
   * - Reset into its synchronizer, setup
     - 141.9, listed only
     - 134.8

Seen failing
~~~~~~~~~~~~

``make flat-timing THREADS=2 FLAT_PORT_TIGHTEN=100`` adds 100 ps to every
``-max`` port delay, the reset's included. Functional mode at SS then misses
on both port classes and the target fails; the other runs keep their margin::

    input ports                         -52.2       30.6  FAIL
    output ports                        -62.7      166.8  FAIL
    reset into its synchronizer          34.8        cut  PASS
    port budgets tightened by 100.0 ps
    setup: 49859 endpoints, 0 outside the classes, worst -62.7 ps, TNS -24865.6 ps
    FLAT TIMING FAILED: func SS: input ports, setup -52.2 ps; func SS: output ports, setup -62.7 ps; func SS: worst setup of all paths -62.7 ps
    make: *** [mk/flat.mk:71: flat-timing] Error 1

The summary also failed on copies of the functional SS report: with one slack
made negative (``func SS: input ports, setup -4.8 ps``), with the coverage
section cut off (``no section COVERAGE``), with a line added
(``line 21 (PORT REFERENCE): not understood: some stray text``), with the
output row taken out (``no row 'output ports'``) and with a report missing
(``missing.rpt is missing``).

With the former script, on the placed top, a missing slice SPEF stopped the
target before any session
(``flat-timing: build/own/flat/missing/cae_slice.spef is missing``), a slice
SPEF cut after 19,999 of its 31,297 nets left 41,825 drivers without
parasitics and failed every run, and ``FLAT_CLOCKS=propagated`` timed the
placed top's clock nets unbuffered and failed every run (setup -15,048.5 ps
at SS). The first routed top (commit ``3f9380d``) failed with setup -40.0 ps
at SS on 504 spine-to-output paths and -24.4 ps on ten paths from one slice
through the spine into another. The handshake pins moved to the slices'
centre end (commit ``1ac2fea``) mended the paths between slices.

Not judged
~~~~~~~~~~

- The TT corner, which sign-off times, is not run.
- Recovery and removal have no paths, since neither level has a register with
  an asynchronous set or reset.
- Clock-pin slew, pulse width and the electrical limits (slew, capacitance,
  fanout) are left to sign-off, and the clock tree to the clock report.
- Hold from ``rst_n`` and functional setup on the scan hops are cut by the SDC,
  as at sign-off.
- Unconstrained paths are not listed.

Clock report
------------

``make clock-report`` loads the design as flat timing does, in functional
mode at SS and at FF, always with propagated clocks, and runs
``scripts/clock_arrivals.tcl``. It reads the arrival of the clock at every
register clock pin of both levels (``all_registers -clock_pins``) and at each
slice's tap. ``scripts/clock_report.tcl`` then combines both corners into
``build/own/clock/clock_report.txt``.

Every figure is the late rise arrival at the pin (``arrival_max_rise``, with
the late derate of 1.05), counted from the ``clk`` port. Skew is the latest
minus the earliest of these arrivals over all registers at one corner, so
early and late arrivals are never mixed. It is not the figure of
``report_clock_skew``, which pairs launch and capture registers on real paths.
The mean arrivals are plain means of the late arrivals, not the midway
figure of the SDC's port budgets.

The flops and latches (``DFF*``, ``SDF*``, ``DLL*``, ``DHL*``) are judged.
The SRAMs' clock pins are listed apart, with their earliest and latest
arrival and the skew with them included. The slice's ``clk`` pin is
hierarchical and reports the arrival at its driver, the root clock gate, so
the tap is read at the input of the slice's first clock buffer
(``u_slice_xx/clkbuf_0_clk/A``), which includes the top's wire to the pin.
The report also gives each slice's own tree, from its tap to its latest
register, so that the mirrored branches can be compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit (ps)
     - Variable
   * - Insertion delay, flops and latches
     - 595
     - ``CLOCK_INSERTION_LIMIT``
   * - Skew, flops and latches
     - 100
     - ``CLOCK_SKEW_LIMIT``
   * - Spread of the four tap arrivals
     - 20
     - ``CLOCK_TAP_LIMIT``

Each limit is judged at both corners. The check fails when a limit is passed
and when a figure cannot be computed, that is when a clock pin has no
arrival, when no SRAM clock pin is found, when a level has no registers or
when a tap has no arrival.

On the routed top of commit ``b66920f`` (the same inputs as flat timing)
the report finds 23,082 flop and latch clock pins and 28 SRAM clock pins, and
passes. Figures in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Insertion delay, flops and latches
     - 433.4
     - 264.7
     - 595
   * - Skew, flops and latches
     - 34.0
     - 29.5
     - 100
   * - Skew with the SRAM clock pins
     - 35.3
     - 29.5
     -
   * - SRAM clock pins, earliest to latest
     - 398.1 to 424.0
     - 243.8 to 262.9
     -
   * - Mean arrival, spine
     - 421.8
     - 244.0
     -
   * - Mean arrival, slices
     - 411.4 to 418.0
     - 248.3 to 253.0
     -
   * - Tap arrivals
     - 213.3 to 219.6
     - 133.5 to 138.1
     -
   * - Tap spread
     - 6.4
     - 4.6
     - 20
   * - Slice tree, tap to latest register
     - 212.1 to 212.3
     - 126.5 to 126.6
     -

The spine's tree is balanced at SS to the slices' mean arrival within half a
delay buffer (16.5 ps), and at FF its registers come 4 to 9 ps ahead of the
slices'. On the first routed top (commit ``3f9380d``) the spine was balanced
to the latest path of the slice's view instead, and the report read an
insertion of 455.9 ps and a skew of 54.9 ps at SS, with the spine's mean
20 ps after the slices'.

On the placed top the report fails every limit (an insertion delay of
16,833.9 ps at SS), because the top has no tree then and its clock nets from
the root gates are timed unbuffered.

The report also reads the tap report of the top's final stage
(``6_final_taps.rpt``, ``CLOCK_TAP_REPORT``), which times the top with the
slices as views. Its branch table gives each H-tree branch's drawn wire and
its tap's late arrival at SS and FF. The report lists them and fails when
the wires differ by more than 0.1 um (``CLOCK_WIRE_LIMIT``), since the
branches are laid as mirror images with each via on its nearest tracks,
when the tap arrivals there spread by more than ``CLOCK_TAP_LIMIT``, when
the table has not exactly four branches, and on any line of the file that
it cannot place.

We saw it fail on a tighter limit and on a missing input:

- The tap report of the fourth pass of the top (commit ``9dfd522``), which
  has no branch table:
  ``CLOCK REPORT FAILED: tap report: 0 branches instead of 4``.
- ``CLOCK_WIRE_LIMIT=0.001`` on the fifth pass (commit ``3592e37``):
  ``CLOCK REPORT FAILED: branch wires spread 0.016 um > 0.001 um``.
- A tap report with a stray first line:
  ``CLOCK REPORT FAILED: tap report: line not understood: slow   bogus line``.

- ``make clock-report CLOCK_SKEW_LIMIT=50`` on the first routed top:
  ``CLOCK REPORT FAILED: SS: skew, flops and latches 54.9 ps > 50 ps``.
- ``make clock-report FLAT_TOP_SPEF=build/own/flat/missing/cae_top.spef``
  stopped before any session with
  ``clock-report: build/own/flat/missing/cae_top.spef is missing``.

Idle power
----------

The specification asks that the standard-cell power in the idle window of
the ``workload`` test be at most 15% of that in its full-load window
(``IDLE_POWER_LIMIT``). The SRAMs are left out of both. In the idle window
every slice reports idle and the spine has stopped its four root clock
gates. The sign-off command measures power over the whole run only, so
``make idle-power`` computes each window itself.

The workload runs once at zero delay on the gate-level netlist of the whole
chip, which is the top's netlist with the routed slice netlist in its four
slice instances. The cell models are those of the scan check and the SRAMs
take the models of ``sim/``. The bench ``tests/cases/idle_power_tb.sv``
holds ``cae_tb`` and dumps the nets of the top module and of each slice
instance to a VCD. The insides of the cell models are left out, which keeps
the dump at about 170 MB. The run passes when the bench ends without errors.

``scripts/idle_power.tcl`` then runs in the layout tool. It takes the windows
from the simulation's own ``FIGURE`` lines, links both netlists flat with the
TT libraries, and reads the top's SPEF and, once for each slice instance, the
slice's SPEF (``read_spef -path``). For each window it reads the part of the
VCD between the window's edges with ``read_vcd -nets``, which gives every
pin the activity of its net. No clock is defined, so the clock pins also take
their toggles from the dump. A defined clock would give every branch behind a
clock gate the full clock rate, even in the idle window. Power is summed over
the leaf cells of each level, and the sums must agree with the timer's own
total less the macros.

The check fails when a window is missing from the simulation log or is
empty, when fewer than 90% of the pins are annotated in a window
(``IDLE_POWER_MIN_ANNOTATED``), when the ratio exceeds the limit, and when
the simulation or any read fails. Every input is copied to
``build/own/power/`` before the run, so a route that rewrites a netlist
while the check runs cannot give the simulation and the power analysis
different netlists. A run made before we added the copy, while the slice was
being routed again, had only 91.9% of its pins annotated.

The top is taken from ``build/cae_top/final/cae_top.v`` and its SPEF when
they exist. Otherwise ``IDLE_POWER_TOP_ODB`` names a database with the clock
tree in it (by default the top's ``4_cts.odb``), whose netlist is written by
``scripts/scan_netlist.tcl`` and whose wires are estimated from the placement
by ``scripts/power_top_rc.tcl``. The placed top is not a valid input. It has
no clock tree, so ``clk`` drives 3,142 pins over a single net of about 2.2 pF
and every spine register sees a clock slew far beyond the library's tables.

The figures below are from commit ``b66920f``, with the routed top and the
routed slice in ``build/`` at the time, at the TT corner. Power is in mW.

.. list-table::
   :header-rows: 1

   * - Window
     - Level
     - Internal
     - Switching
     - Leakage
     - Total
   * - full load, 2,183 to 4,231 ns
     - spine
     - 4.379
     - 4.273
     - 0.022
     - 8.674
   * -
     - each slice (30,748 cells)
     - 3.335 to 3.356
     - 2.731 to 2.768
     - 0.018
     - 6.083 to 6.142
   * -
     - chip
     - 17.772
     - 15.261
     - 0.094
     - 33.128
   * - idle, 6,021 to 8,221 ns
     - spine
     - 0.542
     - 0.346
     - 0.029
     - 0.916
   * -
     - each slice
     - 0.000
     - 0.000
     - 0.020
     - 0.021
   * -
     - chip
     - 0.543
     - 0.347
     - 0.109
     - 0.999

Every one of the 610,425 pins is annotated in both windows. The SRAMs draw
91.2 mW in the full-load window and 3.6 mW when idle, outside both sums. The
ratio is 3.02%::

    idle/full: 3.02% (limit 15%)
    IDLE POWER PASSED

The first routed top (commit ``1ac2fea``) failed at 15.52%: 5.706 mW idle
against 36.767 mW at full load. The slices drew only their leakage when idle,
but 3,058 of the spine's 3,586 flops took the root clock directly. They drew
3.58 mW, and the spine's clock buffers another 1.95 mW. Synthesis had
inferred no gate for the routing buffers, the merge register and the output
entries, whose enables it judged late. Commit ``b66920f`` gives each of
them a clock gate on its own load in the RTL, as the design review's
finding R8 asks.

The figures are estimates in these respects:

- The SRAM models drive their read data to X in every cycle without a read.
  In the full-load window 33% of the slices' value changes went to or from X
  on the first routed top, and the timer counts each of them as half a
  transition. There, copies of the models that hold their read data in such
  cycles lowered the full-load power from 36.8 to 35.8 mW and raised the
  ratio from 15.52% to 15.96%. The SRAM models are typical only.
- The simulation has no delays, so glitches are not counted.
- The ports have ideal edges, because no SDC is read.

On the placed top of commit ``3f9380d`` (``IDLE_POWER_TOP_ODB`` set to its
``3_place.odb``) the spine drew 72.7 mW at full load and 71.5 mW when idle, so the check failed
with ``IDLE POWER FAILED: idle/full 73.57% > 15%``. Run on its own, the power
script also failed on a simulation log without the idle window's lines
(``IDLE POWER FAILED: no idle_start_ns in ..., no idle_end_ns in ...``) and
on a missing VCD, which stopped it with an error. With
``IDLE_POWER_LIMIT=16`` it passed (``IDLE POWER PASSED``).

Not checked
-----------

- The reset check runs the RTL with one seed and one traffic sequence. It
  does not look at ``ahb_hrdata`` or ``scan_out``.
- The scan check shifts only. Capture and shift timing are not covered. The
  shift mode's timing is in the sign-off command's timing checks.
- Flat timing reads one set of wire values for both corners, as the kit
  has one. Its boundary table holds one worst path per class and slice.
- The clock report looks at rising edges and the functional mode only.
- The idle power check runs one workload with one seed, at TT only, with
  zero-delay activity, and leaves the SRAMs out.
