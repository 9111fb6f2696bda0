Fallow-CAE hand-off views
=========================

Fallow-CAE is handed off as two hardened levels: ``cae_slice``, of which the
chip holds four instances, and ``cae_top``, the spine with the four slices in
it. ``make handoff`` gathers the views of both levels in
``build/handoff/cae_slice`` and ``build/handoff/cae_top`` and reads them back.
It runs no flow and no own check. The views come from the routed layouts in
``build/`` and from reports as they stand, and a file that is missing stops
the target with its name. The rules for the surrounding logic and the driver
are in the Fallow-CAE integration notes.

The target first compares the content stamps of every layout stage under
``views-slice`` and ``views-top`` with their inputs. If one differs, the
target stops, because those targets would then run the layout again. With
``HANDOFF_AS_BUILT=1`` it takes the views as they stand instead and lists the
stages whose inputs changed in ``build/handoff/changed_stages.txt``.

Views
-----

Each level's folder holds the files below, named after the level.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
     - Corners and modes
     - Read back by
   * - Layout
     - ``.gds``
     - the flow's GDS step; the top's GDS takes in the slice's own GDS
     - all
     - KLayout: cell list
   * - Abstract
     - ``.lef``
     - ``write_abstract_lef`` in ``views-slice`` or ``views-top``, in the
       slow session
     - all
     - the view sessions: pins and size
   * - Timing views
     - ``_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - ``write_timing_model`` in ``views-slice`` or ``views-top``, one session
       a corner with that corner's libraries only, functional SDC without the
       port driver
     - SS, FF, TT; ``func``
     - the view sessions; SS and FF against the netlist
   * - Netlist
     - ``.logical.v``
     - ``write_verilog`` from the final database, fill, tap and decap cells
       removed
     - all
     - the timing sessions
   * - Netlist with supplies
     - ``.physical.v``
     - ``write_verilog -include_pwr_gnd`` from the final database, with every
       physical cell
     - all
     - KLayout: masters against the GDS
   * - Parasitics
     - ``.spef``
     - the flow's final extraction
     - one set for every corner, as the kit has one
     - the timing sessions
   * - Constraints
     - ``.func.sdc``, ``.shift.sdc``
     - ``write_sdc`` from the final database and SPEF with the mode's
       constraints and propagated clocks, then the reasons added
     - one file a mode, for any corner
     - the timing sessions, SS and FF

The SDC is written in a session that loads the slow and fast libraries, so
the sign-off helper's mean clock arrival is resolved once for both corners.
Every port delay then counts from the clock pin of one register, the one
nearest the mean arrival at SS and FF (release run, commit ``f43b545``):

.. list-table::
   :header-rows: 1

   * - Level
     - Reference pin of the port budgets (both modes)
   * - ``cae_slice``
     - ``u_ring_writer.skid_data[406]$_DFFE_PP_/CLK``
   * - ``cae_top``
     - ``u_post_merge.entry_0[512]$_DFF_P_/CLK``

The file therefore needs the netlist. It sources nothing and calls no
helper. ``write_sdc`` drops comments, so ``scripts/handoff_reasons.py`` puts
the reason of every exception, case analysis and cell derate above it, as
the constraints give it. The step fails where the constraints give such a
line no reason, and where ``write_sdc`` leaves one out. The driving cell is
written without its library name, so that the file reads with the libraries
of any corner. The raw output of ``write_sdc`` and the session logs stay in
``written/``.

The top's folder also holds the final tap report (``taps.rpt``) and the
clock report of ``make clock-report`` (``clock_report.txt``), both copied.
The slice's folder holds a copy of the slice port budgets
(``budgets.rst``), not a table generated from it.

Read-back
---------

``make handoff-read`` runs last. Every session is fresh and reads only the
hand-off files and the kit's libraries and LEFs. Its figures and logs are in
``build/handoff/readback`` and the summary in ``build/handoff/readback.txt``
(``build/handoff_1100mhz`` for the grade).

The sessions run in the timer of the layout tool, which wrote the views, so
that view and netlist differ only by the abstraction. The open timer reads
each level's netlist again in functional mode at SS and FF. The two timers'
delay calculations differ: the layout tool's models multiple-input switching
(a cell with two inputs on one net gets a shorter early delay), and it times
the clock path of a port delay's reference pin on the side that the check
captures with (early for setup, late for hold, with reconvergence credit),
where the open timer takes the other side. The first difference put the
grade's slice view 22.5 ps (SS) from the open timer's netlist in hold at
``cpl_nw_valid``, whose first gate (OA331x1) has two inputs on one net; the
second makes the open timer's slack at output ports 10 to 35 ps higher.

- Timing: each level's logical netlist, SPEF and SDC, in each mode at SS and
  FF, with the slice's Liberty and LEF in the top. Setup and hold slack must
  not be negative, in the open timer's functional reads too.
- Views: each level's LEF and each Liberty view in a shell netlist that
  holds one instance. The pins of the LEF, the Liberty and the netlist must
  agree. At SS and FF, the arrival at a few outputs and the required time at
  a few inputs (six of each for the slice, eight for the top) are compared
  with the level's netlist in functional mode. They must agree within 10 ps.
  The shell gives the SDC's driver, load, uncertainty and derate, and a
  propagated clock, because the views' delay arcs are written without the
  derate and their clock tree counts only with a propagated clock.
- Timers: the slack at each compared port in the open timer's read is
  listed beside the layout tool's. The list is not judged.
- GDS: the top GDS must have ``cae_top`` as its only top cell and contain
  ``cae_slice`` and every master of both physical netlists. The only empty
  cells allowed are the SRAM placeholders (``fake*``).
- Every message of a read fails the step, except the platform libraries'
  STA-1212 in the open timer, the view sessions' ORD-2056 (Liberty cells
  without a LEF), and two of the layout tool's messages that the tool
  include lists with their reasons: a warning that a view cannot show
  multiple-input switching through the slices' tied ``cfg_slice`` pins, and
  a note that the top's view has no timing on ``post_addr[5:0]``, which the
  netlist ties low.

The figures of each run are in the run record Hand-off read-back.

Estimates
---------

The SRAM models are typical only. The following rest on them and are
estimates:

- Power. The slice's sign-off configuration sets the SRAMs' power per macro
  (6.0 mW for ``fakeram_256x64``, 2.0 mW for ``fakeram_32x46`` and
  ``fakeregfile_32x46``), and in the slice's sign-off run the SRAMs draw
  43.01 mW of its 45.78 mW. The top counts each slice with that run's power.
- IR drop, which follows from that power.
- SRAM timing. The SDC gives the SRAM cells a derate of 0.90 and 1.10 in
  place of 0.95 and 1.05, in every corner. The SS and FF timing of paths
  through the SRAMs is that margin on typical models, not a corner.

Supply and IR drop
------------------

The static drop may take 3% of the 0.7 V supply on each rail. The slice is signed
off at 0.5% of its own and the top at 2.5% over the whole chip, and the
limits are locked in the sign-off configurations of both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3%
     - Signed-off drop, worst rail (TT)
   * - ``cae_slice``
     - 0.5%
     - 0.291%
   * - ``cae_top``
     - 2.5%
     - 2.17% (15.2 mV)

Both figures are those of the release run (commit ``f43b545``), the top's
with each slice at the power of its own run. It assumes this bump pattern,
which ``scripts/bumps.py`` derives from the top's DEF into the sign-off
configuration's ``[power]`` sources:

- one 16 um square pad every 50 um in x and y per rail, inside the die, VDD
  on a grid through the die centre and VSS offset by 25 um in x and y,
- each pad feeds every M9 strap of its rail under it, at four points 4 um
  apart along the strap: 288 feed points on VDD and 352 on VSS,
- the drop is counted from the feed points, so the bumps and the package
  are outside it.

The top's grid carries the supply down from M9: straps of 2 um every 3 um on
M9 and M8 (each rail every 6 um), a pair of straps every 5.4 um on M7 and
every 2.7 um on M6, and M6 crosses the slices' M5 supply pins. An integrator whose bumps or package
differ must run the drop again.

Clock
-----

``clk`` enters at the south edge, at x = 88.764 um on M5. The H-tree of
``flow/cae_top/route/htree.tcl`` stands as the top's route placed it
(positions of the cells' lower-left corners, in um):

.. list-table::
   :header-rows: 1

   * - Cells
     - Position
   * - trunk, three BUFx12f on the spine's axis
     - x 88.290, y 2.430, 109.080 and 215.730
   * - root gates ``u_wake.u_gate_<slice>.u_icg`` (ICGx1)
     - x 87.156 (west) and 89.424 (east), y 215.730 (south) and 216.000
       (north)
   * - branch buffers beside the gates (BUFx12f)
     - x 86.184 (west) and 90.396 (east), same rows
   * - tap buffers (BUFx12f)
     - x 70.956 (west) and 105.624 (east), y 107.730 (south) and 324.000
       (north)

Each tap buffer drives the slice's ``clk`` pin, at the middle of the slice's
inner edge. The four branch nets from the buffers beside the gates to the tap
buffers are laid by ``flow/cae_top/route/wires.tcl`` as mirror images (M6,
then M7 at x = 77.968 um in the west and 99.536 um in the east, then M6), each
122.480 to 122.496 um long, and held through routing. The spine's tree is
balanced so that its mean register arrival at SS meets the slices' (tap
arrival plus the slice's clock path from its view). The arrivals on the
handed-off layout (release run, commit ``f43b545``), in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Tap arrival, late (final tap report)
     - 219.9 to 221.4
     - 137.8 to 139.1
   * - Spread of the tap arrivals (clock report)
     - 1.6
     - 1.2
   * - Slice's tree, tap to latest register
     - 212.2 to 212.3
     - 126.5
   * - Mean register arrival, spine
     - 430.5
     - 248.7
   * - Mean register arrival, slices
     - 418.3 to 420.0
     - 252.9 to 254.2
   * - Insertion, latest flop or latch
     - 438.1
     - 265.8

The clock report allows a tap spread of 20 ps. A change of the slice's clock
tree moves the slices' mean arrival, and the spine's tree must then be
balanced again.

Reset and scan
--------------

``rst_n`` enters at the top, asynchronous, and goes straight to the
synchronizer ``u_reset.u_sync``. Its path is bounded to 1000 ps from the pin
whatever the clock latency, and it has no hold check. The spine passes reset
to each slice from a distribution register (``u_reset.slice_q[k]``), and
the slice registers it on entry, so a slice's ``rst_n`` is an ordinary
synchronous input with a 400 ps budget.

The eight chains enter at ``scan_in[7:0]``, run through the spine's chain
``k`` and its lockup latch into ``u_slice_sw`` and on from slice to slice,
and leave at ``scan_out[7:0]``. Shift runs at 10 ns with ``scan_en`` high,
and the shift SDC times it. In the functional SDC ``scan_en`` is held low and
the scan hops have hold checks only.

Port budgets
------------

The top's port budgets are those of the Fallow-CAE integration notes (Ports
and timing). The slice's are derived in Slice port budgets. Both count from
the mean register arrival, which the hand-off SDC gives as the reference pin
above. The scan ports take 100, 200 and 100 ps (``scan_in``, ``scan_en``,
``scan_out``) at the top in functional mode and 2000 ps each in shift mode.

Window-64 derivative
--------------------

The window-64 derivative (release 1.2) is handed off in the same way.
``WINDOW_DEPTH=64 make handoff`` gathers both levels' views from
``build/cae_slice_window64`` and ``build/cae_top_window64`` into
``build/handoff_window64/cae_slice`` and ``build/handoff_window64/cae_top``.
Each folder holds the GDS, the LEF, the slow, fast and typical Liberty views,
the logical and physical netlists, the SPEF and the SDC of each mode. The
top's folder also takes the derivative's final tap report and the clock
report of ``WINDOW_DEPTH=64 make clock-report``, and the slice's folder a copy
of Slice port budgets, whose section Window-64 derivative gives the budgets
as measured on the derivative. The stamp check and ``HANDOFF_AS_BUILT`` work
as for release 1.0.

The read-back runs as described above, with its summary in
``build/handoff_window64/readback.txt``, and the views must again agree with
their netlists within 10 ps in the timer that wrote them. The reference pins
of the SDC are chosen in the same way on the derivative's own netlists.
``WINDOW_DEPTH=64 make digests`` writes the derivative's checksums to
``build/digests_window64.txt``. The derivative's hand-off has not been run
yet, so this section gives no read-back figures and no checksums.

For an integrator the derivative differs from release 1.0 in these figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Window-64
   * - Slice outline (um)
     - 66.528 x 211.680
     - 103.248 x 211.680
   * - Top outline (um)
     - 177.552 x 432.000
     - 250.992 x 432.000
   * - SRAMs in a slice
     - 7
     - 11
   * - SRAM power of a slice, for IR drop (mW)
     - 30
     - 54
   * - SRAM power of the die, for IR drop (mW)
     - 120
     - 216
   * - Pads, VDD and VSS
     - on the 50 um grid
     - 55 and 48
   * - Feed points, VDD and VSS
     - 288 and 352
     - 624 and 480

The slice's pins stand on the same edge, in the same groups and order and
over the same height as in release 1.0, and ``clk`` keeps its place. The
position of a pin inside its group is chosen by pin placement, so it must be
taken from the derivative's LEF. The added width holds the SRAMs. Column A
(release 1.0's seven) stands on the outer edge, and the other four tags stand
in back-to-back pairs at the two ends of the slice, each pair across an end
channel. Their positions are given in the Fallow-CAE integration notes,
section Window-64 derivative.

The H-tree keeps release 1.0's rows and its offsets from the die centre, so
``clk`` enters at x = 125.484 um and every cell in the table of section Clock
stands 36.720 um further east. The spine's tree is balanced to the slices'
mean register arrival as measured on the routed slice at each tap's clock
slew, not to the clock path of the slice's view. The tap report and the clock
report in the hand-off give the derivative's arrivals.

The SRAM power follows from the per-macro figures of section Estimates, and
like them it is an estimate. To carry it, the bumps keep release 1.0's 50 um
grid and add a column of pads over every SRAM group of each slice, that is
over column A and both end pairs. ``scripts/bumps.py`` finds the groups in
the slice's final DEF (SRAMs closer than the 2.16 um halo form one group) and
stands each column on its group's centre line, with a pad on every row of
both rails along the group's length. The rows are 25 um apart and alternate
between VDD and VSS. Groups on one centre line share their pads, and a grid
pad stays only where it keeps 25 um from the column pads in x or in y. The
script writes the result into the ``[power]`` sources of the derivative top's
sign-off configuration. Over each group the top's grid also has a second pair
of M7 straps midway between the core grid's. The drop limits are those of
release 1.0, and an integrator whose bumps or package differ must run the
drop again.
