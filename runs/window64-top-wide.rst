Window-64 top on the wide slice
===============================

These runs built the window-64 derivative's top (``WINDOW_DEPTH=64``) around
the wide slice: release 1.0's height, 103.248 x 211.680 um, with column A of
four tags and the three narrow SRAMs on its outer edge and a back-to-back
pair of tags at each end, west of column A, across end channels of 10.5 um.
The slice was placed and routed once at commit ``ee627fa`` (flow timing
+41.9 ps setup at SS, +10.3 ps hold at FF) and then held as built. The top
was synthesized from the RTL of ``c14c7f9`` (13,023 spine cells, 3,586
registers) and taken through placement, the clock tree, global and detailed
routing, the final report and the GDS on four threads, with the top's
scripts of this record's commits. The runs came before the derivative's
port-buffer setting (``46dcd14``) and the repeater plan for the spine's
buses (``ef63abe``), so neither is in these figures:

.. code-block:: text

   make place-top gds-top WINDOW_DEPTH=64 BUILD=$BUILD THREADS=4 \
        -o $BUILD/cae_slice_window64/views/routed.txt -o $BUILD/cae_slice_window64/final/cae_slice.gds

Each stage took under a minute. make's content stamps hash each input under
its path, so a slice copied into another build folder reads as changed and
would be built again. The two ``-o`` options hold the copied slice as it was
built.

Outline
-------

``flow/cae_top/outline.tcl`` takes the slice's size from its abstract and
adds release 1.0's spine (40.176 um), channel (4.32 um) and 2.16 um margin.
The die is 250.992 x 432.000 um, 108,428 um2 against the goal of at most
112,350 um2. It has release 1.0's height, so the die centre (125.496,
216.000 um) lies 20.088 um from each slice's inner edge and 216 um from the
south edge, as in release 1.0. The slices stand as in release 1.0, the north
ones 24 nm lower on the M4 track grid (channel 4.296 um):

.. code-block:: text

   Outline: slice 103.248 x 211.680 um, die 250.992 x 432.000 um
   Placed u_slice_sw at 2.160 2.160 in MY
   Placed u_slice_nw at 2.160 218.136 in R180
   Placed u_slice_se at 145.584 2.160 in R0
   Placed u_slice_ne at 145.584 218.136 in MX

The floorplan check passed its 34 items on the placed top.

H-tree
------

The H-tree's cells are placed against the die centre and the slices' clock
pins: the root gates and root buffers 12 sites from the axis in the two
centre rows, the tap buffers at the row ends beside the slices, and the M7
column of each branch 8.172 um from its root stack. The first pass stepped
these cells away from supply straps, which fall differently against the
centre on another outline. On the wide die that stepping moved the root
cells by 2 sites, because the west root stacks met an M5 VDD strap.

Two changes bring back release 1.0's places:

- ``pdn.tcl`` places the M5, M6 and M7 straps at release 1.0's distances
  from the die centre, whatever the outline. On release 1.0's die this gives
  its own offsets (1.5, 1.5 and 2.0 um). On the wide die M5 moves to 2.508 um
  and M7 to 0.920 um, and M6 keeps 1.5 um.
- ``htree.tcl`` no longer steps. It places the cells at these positions,
  and the clock tree stage checks that no shape of any branch comes within
  its clearance of the supply (FLW-0946). An M7 column put half a pitch off
  failed the check with 256 shapes.

Cell positions against the die centre (um, south-west branch; the other
three are its mirror images):

.. list-table::
   :header-rows: 1

   * - Cell
     - Release 1.0 (centre 88.776)
     - Wide top, first pass's stepping
     - Wide top (centre 125.496)
   * - Trunk buffers
     - -0.486
     - -0.486
     - -0.486
   * - Root gate ``u_wake.u_gate_sw``
     - -1.620
     - -1.728
     - -1.620
   * - Root buffer
     - -2.592
     - -2.700
     - -2.592
   * - Tap buffer (clock pin at -20.088)
     - -17.820
     - -17.820
     - -17.820

The rows are those of release 1.0 (root rows at y 215.730 and 216.000 um,
tap rows at 107.730 and 324.000 um). The wires as laid at global route and
measured in the final database:

.. code-block:: text

   clk_branch_sw  122.480 um  (M2 0.040, M3 0.038, M4 0.122, M5 0.120, M6 14.256, M7 107.904)
   clk_branch_nw  122.496 um  (M2 0.040, M3 0.054, M4 0.122, M5 0.120, M6 14.256, M7 107.904)
   clk_branch_se  122.480 um  (M2 0.040, M3 0.038, M4 0.122, M5 0.120, M6 14.256, M7 107.904)
   clk_branch_ne  122.496 um  (M2 0.040, M3 0.054, M4 0.122, M5 0.120, M6 14.256, M7 107.904)
   largest distance of a shape from the image of branch sw: 0.032 um

These are release 1.0's lengths, layer by layer. The trunk (the ``clk``
net and the two trunk nets) is 218.0 um against 218.4 um in release 1.0.
The tap report of the final stage:

.. code-block:: text

   slow   u_slice_sw/clk     early   186.3 ps  late   219.6 ps
   slow   u_slice_nw/clk     early   187.4 ps  late   220.8 ps
   slow   u_slice_se/clk     early   186.5 ps  late   219.7 ps
   slow   u_slice_ne/clk     early   187.1 ps  late   220.4 ps
   slow   spread of the late tap arrivals 1.2 ps
   fast   spread of the late tap arrivals 0.9 ps

Release 1.0's rebuilt top reads 219.9 to 221.4 ps late at SS, a spread of
1.6 ps at SS and 1.2 ps at FF. At the clock tree stage both read 226.7 to
226.8 ps late at every tap.

Power grid and bumps
--------------------

``columns.tcl`` reads the placed slice's DEF and gathers its SRAMs into
groups: SRAMs less than the 2.16 um halo apart in x and in y form one group.
The wide slice gives three groups, column A (7 SRAMs) and the north and
south end pairs, which stand at these places in the top:

.. code-block:: text

   SRAM group: u_slice_sw, 2 SRAMs, x 30.800 to 64.368 um, y 3.264 to 45.264 um
   SRAM group: u_slice_sw, 2 SRAMs, x 30.800 to 64.368 um, y 169.680 to 211.680 um
   SRAM group: u_slice_sw, 7 SRAMs, x 3.424 to 20.304 um, y 3.264 to 211.680 um
   SRAM group: u_slice_ne, 2 SRAMs, x 186.624 to 220.192 um, y 220.296 to 262.296 um
   SRAM group: u_slice_ne, 2 SRAMs, x 186.624 to 220.192 um, y 386.712 to 428.712 um
   SRAM group: u_slice_ne, 7 SRAMs, x 230.688 to 247.568 um, y 220.296 to 428.712 um
   SRAM group: M7 pairs 5 to 10 from the core's edge, over x 30.800 to 64.368 um
   SRAM group: M7 pairs 0 to 2 from the core's edge, over x 3.424 to 20.304 um

The second M7 pairs stand over each group's x extent: 3 over column A and
6 over the end pairs on each side, where one span from the westmost to the
eastmost SRAM had put 11 across the end channel. M7 straps run the die's
height, so the y extents serve the bump sites. M6 at half pitch over each
slice is unchanged.

``scripts/bumps.py`` stands a column of pads on the centre line of each
group (x 11.864, 47.584, 203.408 and 239.128 um), with a pad on every row of
both rails along the group's length. Groups on one centre line share their
pads. This gives 55 VDD and 48 VSS pads, and the derivative's sign-off
configuration takes these sources. The script refuses two groups side by
side closer than a pad column, and it failed on a slice with tags 4 and 7
moved to x 60.5 um. Without ``--slice-def`` it still writes release 1.0's
sources exactly.

Static IR
---------

``flow/cae_top/ir.tcl`` ran in OpenROAD on the placed top at TT with 78.1 mW
a slice (54 mW of SRAM by the limits, 20.5 mW of the SRAMs' own Liberty
power and 3.6 mW of cells), as in the first pass. With the SRAMs in place,
the cells now draw from the slice's pins over the whole area outside the
SRAMs (16,000 um2), where the script had used only the strip west of the
westmost SRAM.

.. list-table::
   :header-rows: 1

   * - Placed wide top, worst drop (TT)
     - Slices as loads at their pins
     - SRAMs where they stand
   * - Grid pads only
     - 1.065% VDD, 1.792% VSS
     - 0.882% VDD, 1.232% VSS
   * - Pads over every SRAM group
     - 0.968% VDD (6.78 mV), 1.495% VSS (10.47 mV)
     - 0.709% VDD (4.97 mV), 0.727% VSS (5.09 mV)

Both rails stay well inside the top's 2.5% limit, on top of which the
slice's own 0.5% counts. With the SRAMs in place the worst loads are tag 4
(VDD) and tag 7 (VSS), the eastern tags of the end pairs. These figures are
estimates: the SRAM models are typical only, and the slices' own grids, the
workload's activity, decap and the package are left out.

Clock balance
-------------

The spine's tree is balanced in ``post_cts.tcl`` by adding delay buffers
between the root net and the tree until the spine's mean register arrival
at SS meets the slices'. The slices' figure was each tap's arrival plus the
slice view's latest register clock path less 12 ps (``HTREE_SLICE_OFFSET``),
an offset measured on release 1.0. The view holds only the earliest and
latest paths, and in the derivative the mean lies 34 to 44 ps below the
latest, so the first pass left the spine's registers 48 ps late.

The derivative now measures the mean on the routed slice
(``slice_arrival.tcl``, the final database and SPEF at SS with the slice's
SDC and the built tree), at the clock slews of the view's table. make writes
the table ahead of the clock tree stage, and the balance reads it at each
tap's own slew:

.. code-block:: text

   # 6_final.odb: 5926 flops and latches, arrival from the clk pin at SS
   # slew_ps mean_ps earliest_ps latest_ps
   0 213.56 187.00 257.37
   10 216.60 189.89 260.57
   20 219.40 192.55 263.50

At the taps' 11.1 ps the mean is 216.9 ps behind the tap, where the
view's latest path less 12 ps would have given 241.8 ps. The tree took seven
delay buffers:

.. code-block:: text

   buffers  0: spine registers 290.3 ps, slice registers 440.7 ps, gap 150.4 ps
   buffers  6: spine registers 412.4 ps, slice registers 426.5 ps, gap 14.1 ps
   buffers  7: spine registers 428.9 ps, slice registers 426.6 ps, gap -2.3 ps

Spine against slice registers at SS (midpoints of early and late at the
stages, late arrivals in the flat clock report):

.. list-table::
   :header-rows: 1

   * - Stage
     - Spine
     - Slices
     - Spine later by
   * - Clock tree, after repair (estimate)
     - 428.8 ps
     - 426.6 ps
     - 2.2 ps
   * - Global route (estimate)
     - 446.6 ps
     - 427.4 ps
     - 19.3 ps
   * - Routed, flat clock report
     - 463.1 ps
     - 455.2 to 456.5 ps
     - 7.3 ps (first pass 48 ps)

At FF the flat report reads the spine 7 ps before the slices (267.9
against 274.8 to 275.7 ps). Release 1.0 and the grade keep the view's path
and the offset.

Global route
------------

Global routing closes with no edge short of tracks. The first round ended
with 1,494 tracks over the adjusted capacity on 1,476 gcell edges. After
repair (11,518 buffers in 9,990 nets, then 1,049 hold buffers) it ended with
5,261 tracks on 4,538 edges, all with free tracks, against 388 on 373 edges
for release 1.0's rebuilt top and 1,233 for the first pass. Of the 5,261,
4,364 lie in the spine, almost all vertical, and 4,294 of these between
y = 220 and 280 um, just north of the die centre, where the north slices'
posting pins face the merge. The tightest spot is at (101.5, 259.9) um, at
117% of what detailed routing can fill, and 1.3% of the die is over 100%.
The global router dropped the double spacing of 27 clock nets to reduce
congestion. The branches are laid as special wiring afterwards, so they keep
their blockages.

Setup (SS) and hold (FF) at global route by class (``5_1_grt_classes.rpt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup (ps)
     - Endpoints
     - Hold (ps)
   * - Spine register to register
     - +111.1
     - 6,735
     - +10.3
   * - Output ports
     - +24.0
     - 623
     - +81.0
   * - Input ports
     - +35.6
     - 464
     - +22.2
   * - Into the slices' pins
     - +32.7
     - 796
     - +63.3
   * - Out of the slices' pins
     - +15.4
     - 1,898
     - +53.4
   * - Slice to slice
     - +63.9
     - 4
     - +172.5

No class misses, and the stage's TNS is 0. The worst paths of the classes
that stand closest:

- Out of the slices' pins, +15.4 ps: ``u_slice_se/post_urgent`` (704.9 ps)
  through the merge's accept logic and seven buffers into
  ``u_post_merge.merge_q[551]``.
- Output ports, +24.0 ps: ``u_post_merge.entry_0[92]`` through the output
  mux and five buffers to ``post_data[76]``.
- Into the slices' pins, +32.7 ps: ``u_router.g_slice[3].nw_head[56]``
  through seven buffers to ``u_slice_ne/cpl_nw_data[57]``.
- Input ports, +35.6 ps: ``irq_ready`` to the clock gate
  ``clockgate$_8/ENA``.

The long spine buses still carry chains of small buffers from repair
(BUFx2 and BUFx3 at 30 to 43 ps a stage). The repeater plan for them was
not part of these runs.

Detailed route and final stage
------------------------------

Detailed routing ended with no violation (5,912 in the first round),
650,344 um of wire and 413,037 vias. The final stage read +35.9 ps of setup
at SS and +9.9 ps of hold at FF. ``make flat-timing`` and
``make clock-report`` on this build passed:

.. code-block:: text

   func SS   register to register  +36.3 setup  +28.6 hold; input ports +56.0; output ports +43.3
   func FF   register to register  +9.9 hold
   insertion, flops and latches    481.6 ps (SS)   288.8 ps (FF)   limit 595
   skew, flops and latches          42.6 ps (SS)    29.3 ps (FF)   limit 100

The worst flat setup path runs from ``u_slice_se``'s ring writer
(``main_urgent``) into the merge register.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (rebuilt)
     - Window-64, first pass
     - Window-64, wide slice
   * - Top die (um)
     - 177.552 x 432.000
     - 258.768 x 518.400
     - 250.992 x 432.000
   * - Branch wires (um)
     - 122.480 to 122.496
     - 144.112 to 144.128
     - 122.480 to 122.496
   * - Tap spread, SS and FF (ps)
     - 1.6 and 1.2
     - 1.3 and 1.0
     - 1.2 and 0.9
   * - Spine after slice registers, flat, SS (ps)
     - 11.4
     - 48
     - 7.3
   * - Global-route overflow over the adjusted capacity
     - 388 tracks
     - 1,233 tracks
     - 5,261 tracks
   * - Setup (SS) at global route (ps)
     - +4.9
     - -166.3
     - +15.4
   * - Setup (SS) and hold (FF), flat (ps)
     - +24.7 and +9.1
     - -88.2 and +8.6
     - +36.3 and +9.9
   * - Static IR, slices as loads at their pins (TT)
     - 2.17% (sign-off)
     - 1.54% (placed)
     - 1.50% (placed)

Releases 1.0 and 1.1
--------------------

The grid's new offsets, the H-tree without stepping, the clearance check,
the balance code and the class report run in every configuration's flow. We
rebuilt release 1.0's top and the grade's top in a build folder of their own
on their release slices, with the scripts as committed here, through the
final stage and the GDS. The floorplan and placed DEFs equal those of the
scripts before these changes, and the final netlist, DEF, SPEF and GDS digest
of each equal its release's checksums. Both keep the view's latest path and
the 12 ps offset, and neither reports classes, since only
``WINDOW_DEPTH`` sets ``HTREE_SLICE_ARRIVAL`` and ``TOP_CLASSES``.

What failed or was not checked
------------------------------

- No sign-off run was made of the wide top, so its ir, timing, electrical,
  drc and lvs checks have not run. The sign-off configuration names the
  top in ``build/cae_top_window64``, which still holds the first pass. The
  scan shift, the cell mix, the equivalence check and the hand-off views of
  the top were not run.
- The spine's registers stand 19 ps late by the global-route estimate and
  7 ps late when routed, against 2 ps at the clock tree stage. The balance
  still rests on placement estimates of the spine's tree. At FF the spine is
  7 ps early. The figures of every stage will move with the repeater plan,
  which was not run here.
- The overflow over the adjusted capacity is ten times release 1.0's and
  lies in the spine north of the centre. Detailed routing cleared it, but
  the repeater plan for the spine buses will change it.
- The input buffer on ``fl_valid`` was not looked at, and the runs had no
  ``PORT_BUFFER_CELL`` for the derivative.
- The IR figures are estimates on the typical-only SRAM models. The pads
  over the groups stand 25 um apart, as in the first pass.
- The slice was not built again. It was held with ``-o``, so a change to
  the slice's scripts after ``ee627fa`` does not reach these runs.
