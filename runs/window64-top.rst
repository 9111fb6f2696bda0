Window-64 top: outline, grid and first route
============================================

These runs built the window-64 derivative's top (``WINDOW_DEPTH=64``) from
its own slice: the outline, the scripted H-tree, the power grid and bump
sites for 216 mW of SRAM, a placement trial with flat timing and a static
IR run, and a first pass through the clock tree, routing, GDS and views.
Every run used the RTL of commit ``c14c7f9``. The slice was built once for
each outline and then kept fixed:

- first trial: slice floorplan of ``f962413`` (the plan's outline at 52%),
- second trial and the route: slice floorplan of ``63f5e5b`` (a 60.2 um
  logic strip, 41.5%), placed once and routed with the slice's route
  scripts of ``121bf6c``, with no router marker, -1.1 ps of setup (SS) and
  +0.4 ps of hold (FF) in the slice's own final timing.

The top's scripts are those of ``fb466c1``.

Outline
-------

The top is two slices wide with the 40.176 um spine between them and two
slices tall with the 4.32 um channel between them, inside a 2.16 um margin,
and ``flow/cae_top/outline.tcl`` takes the slice's size from its abstract:

- width = 2 x 2.16 + 2 x slice width + 40.176 um,
- height = 2 x 2.16 + 2 x slice height + 4.32 um.

At the slices' 52% the slice core holds 5,160.0 um2 of cells (flops at
their scan twins' area) and 5,856.3 um2 of SRAM, which gives 83.808 x
252.720 um (52.01%). The core is column A's 250.656 um in whole rows, and
the slice die is 85.968 x 254.880 um with its 1.08 um margin. The top's die
is then 216.432 x 518.400 um, against the plan's estimate of about 215 x
515 um. The slice as built since ``63f5e5b`` is wider for routability, and
its top is 258.768 x 518.400 um:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Window-64, slice at 52%
     - Window-64, as built
   * - Slice die (um)
     - 66.528 x 211.680
     - 85.968 x 254.880
     - 107.136 x 254.880
   * - Top die (um)
     - 177.552 x 432.000
     - 216.432 x 518.400
     - 258.768 x 518.400
   * - Top die area (um2)
     - 76,702
     - 112,198
     - 134,145
   * - Die centre (um)
     - 88.776, 216.000
     - 108.216, 259.200
     - 129.384, 259.200

The slices stand as in release 1.0 (``u_slice_sw`` MY, ``u_slice_nw`` R180,
``u_slice_se`` R0, ``u_slice_ne`` MX). The north slices move down 24 nm
to the nearest M4 track, so the channel is 4.296 um. The pin groups keep
release 1.0's order and shares, centred on the spine within 40 um of the
axis: on the built outline the south groups run from 89.38 to 169.38 um and
the north groups from 89.38 to 169.38 um, with ``clk`` at 129.384 um on M5.

H-tree
------

Every position follows from the die and the taps. The die centre lies on a
row edge (952 rows above the core) and a site edge (2,356 sites), so the
four branches' cells are exact mirror images:

- trunk: three BUFx12f on the axis (x = 128.898 um) in the first row, the
  middle row and the row below the centre (y = 2.430, 130.680 and
  258.930 um), 259 um of trunk against 216 um in release 1.0,
- root gates and root buffers in the two centre rows, 12 sites from the axis
  (gates at 127.764 and 130.032 um),
- tap buffers at the row ends beside the slices (111.564 and 146.232 um),
  in the rows whose edges meet the taps (129.330 and 388.800 um),
- taps at the middle of each slice's inner edge: (109.254, 129.612) for
  ``u_slice_sw`` and (109.254, 388.764), (149.514, 129.612) and
  (149.514, 388.764) um for the others.

Three positions had been written for release 1.0's outline only: the
12-site gap, the row ends and an M7 column 8.172 um from the root's via
stack. On the first outline the east root stacks stood on an M5 strap and
the M7 column 0.056 um from an M7 strap, and the clearance check stopped on
152 shapes. ``htree.tcl`` now moves the root cells, the tap buffers and the
column by whole sites or M7 pitches, starting from release 1.0's values,
until every branch is clear of the supply. On the first outline the roots
moved by one site and the column by 11 pitches (8.876 um). On the built
outline the roots and taps keep their places and the column moves by 7
pitches (7.724 um). Release 1.0 keeps all three, and its rebuilt top gives
the same final DEF, netlist, SPEF and GDS digests as its release build.

.. code-block:: text

   clk_branch_sw  144.112 um  (M2 0.040, M3 0.038, M4 0.122, M5 0.120, M6 14.256, M7 129.536)
   clk_branch_nw  144.128 um  (M2 0.040, M3 0.054, M4 0.122, M5 0.120, M6 14.256, M7 129.536)
   largest distance of a shape from the image of branch sw: 0.048 um

Each branch is 21.6 um longer than release 1.0's 122.48 um, as the plan
expected. The taps arrive within 1.3 ps of each other at SS and 1.0 ps at
FF in the final stage, against 20 ps:

.. code-block:: text

   slow   u_slice_sw/clk     early   208.4 ps  late   244.4 ps
   slow   u_slice_ne/clk     early   209.4 ps  late   245.5 ps
   slow   spread of the late tap arrivals 1.3 ps
   fast   spread of the late tap arrivals 1.0 ps

The slice's view gives 256.8 ps as its latest register clock path
(release 1.0: 199.1 ps), and the spine's tree took eight delay buffers to
meet the slices' estimated mean of 475.9 ps at SS.

Power grid and bumps
--------------------

The SRAM power per slice rises from 30 to 54 mW, most of it in the outer
43 um of each slice, where column B (x = 63.936 to 80.656 um in the slice as
drawn) and column A (88.992 to 105.872 um) stand. Release 1.0's grid and
bump pattern did not hold it on the first outline, so we changed three
things:

- M6 at half pitch (pairs every 1.35 um) over each slice. The core grid's
  M6 straps are cut over a slice with a grid of its own, which puts them
  back at the core grid's phase in y and adds one pair midway. This doubles
  the vias onto the slices' M5 supply pins.
- A second M7 pair midway between the core grid's pairs over each strip of
  SRAM columns, seven pairs a strip, from the westmost to the eastmost SRAM
  edge of the placed slice (``columns.tcl``).
- Bump sites over the SRAM columns: ``scripts/bumps.py --slice-def`` reads
  the SRAMs from the slice's DEF, their sizes from their LEF and the slices'
  places from the top's DEF, and stands a pad column on the centre line of
  each SRAM column, with a pad on every row of both rails along its length.
  A grid pad stays where it keeps 25 um from these in x or in y. The pads
  over the strips are then 25 um apart (9 um between pads), where the grid
  keeps 35 um between diagonal neighbours. On the built outline the
  die-centred grid alone put only VDD pads over the strips, since its
  outermost VSS column falls outside the die and the next stands beside
  column B.

M8 and M9 were already at their widest straps (2 um every 3 um) and stay.
The slice's own grid, with its halved M5 pitch over the columns, is the
slice's.

The static analysis runs ``flow/cae_top/ir.tcl`` in OpenROAD, since the
layout tool's own analysis read 0.60% on release 1.0's routed top, where
its sign-off read 2.17%. In OpenROAD the same script reads 2.171% and
15.20 mV there, the sign-off figures. It includes:

- the top's grid from M1 to M9 with the platform's sheet and via
  resistances (M8 and M9 at M7's, as sign-off takes them),
- the feed points of the bump sites, each a square of the strap's width on
  the M9 strap under it,
- for each slice 54 mW of SRAM power by the limits (6 mW a 256x64, 2 mW a
  32x46), 1.86 mW more for each SRAM's own Liberty power (release 1.0's own
  run: 13.01 mW over seven SRAMs) and 3.6 mW for its cells (release 1.0's
  2.77 mW scaled by 32,746 against 25,062 cells), 78.1 mW a slice,
- the spine's cells at the timer's default activity (about 5 mW).

The run on the built outline, with the sources that ``bumps.py`` wrote from
the placed DEF:

.. code-block:: text

   IR_DEF=$TOP/place/3_place.def IR_SOURCES=sources.toml IR_VOLTS=0.7 \
   IR_LIMITS=signoff/cae_slice_window64.limits.toml IR_SLICE_DEF=$SLICE/place/3_place.def \
   IR_SRAM_OWN_MW=1.86 IR_CELLS_MW=3.6 IR_LOCATED=1 IR_LEFS="..." IR_LIBS="... (TT)" \
   IR_DIR=$OUT PLATFORM_DIR=$PLATFORM openroad -exit flow/cae_top/ir.tcl

It reads each slice in two ways. As one load at its supply pins, as the
sign-off command counts a hardened block, the solver draws the slice's
current at the middle of each M5 pin, so that figure mostly measures M5
from the nearest M6 via to that point. With the SRAMs where they stand, each
SRAM's power is drawn from the slice's M5 pins over it and the cells'
power from the pins over the cell area. It leaves out the slices' own
grids below their M5 pins (their 0.5%), the workload's activity, decap,
the package and the bumps themselves.

.. list-table::
   :header-rows: 1

   * - Placed top, worst rail (TT)
     - Slices as loads at their pins
     - SRAMs where they stand
   * - First outline, release 1.0's grid and bumps
     - 3.02% (21.1 mV, VDD)
     - 1.71% (VSS)
   * - First outline, new grid, grid bumps
     - 2.04% (VDD)
     - 1.22% (VSS)
   * - First outline, new grid, bumps over the SRAM columns
     - 1.92% (VDD)
     - 0.90% (VSS)
   * - Built outline, release 1.0's grid and bumps
     - 2.49% (17.4 mV, VDD)
     - 2.78% (19.4 mV, VSS)
   * - Built outline, new grid, grid bumps
     - 1.68% (VDD)
     - 2.12% (VSS)
   * - Built outline, new grid, bumps over the SRAM columns
     - 1.54% (10.8 mV, VDD)
     - 0.81% (5.7 mV, VSS)
   * - Routed top, as the last row
     - 1.55% (10.8 mV, VDD), 1.04% (VSS)
     - 0.72% (VDD), 0.81% (VSS)

The worst loads with the SRAMs in place are tag bank 1 (VDD, behind
column B) and configuration B and the queue-state register file (VSS, both
narrow SRAMs in column A). With the old grid the largest segment currents
were 5.22 mA on M8 and 3.42 mA on M9 (VSS); now they are 2.06 and 1.44 mA.
The top's limit is 2.5%, so the grid and bumps above go to the route.

Placement trial
---------------

The first trial, on the first outline, placed the top with 76.6 ps of setup
slack (ideal clocks). Flat timing at SS then failed only inside the slices
(-98.6 ps at tag bank 3's address behind column B, the slice's D2 class).
The second trial, on the built outline, gave these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second trial
   * - Spine after synthesis
     - 13,085 cells, 3,586 registers
   * - Placed standard cells in the spine
     - 2,724 um2 in about 21,600 um2 (12.6%); 85.8% of the core with the
       slices
   * - Setup and hold, top's own timing (ideal clocks)
     - +60.2 ps (``post_data[14]``), +15.6 ps

Flat timing (``make flat-timing``) with the placed top, the placed slice
and ideal clocks, worst slack in ps at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup
     - Hold (FF)
   * - Register to register
     - -17.9 (inside the slices)
     - +12.8
   * - Register to clock gate
     - +138.7
     - +38.5
   * - Input ports
     - +88.1
     - +29.3
   * - Output ports
     - +60.2
     - +109.8
   * - Spine to slice, worst slice
     - +122.6 (``u_slice_nw``)
     - +61.2
   * - Slice to spine, worst slice
     - +92.5 (``u_slice_sw``)
     - +72.7
   * - Other slices to slice
     - +146.4
     - +231.0

The worst path runs inside ``u_slice_ne`` from ``u_ingress.nw_head[98]``
through 27 stages of the window check into tag bank 1's address, the last
two stages on the detour round column B:

.. code-block:: text

   56.2   56.2 ^ u_slice_ne/u_ingress.nw_head[98]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)
  ...          (25 stages of the window check and the bank select)
 177.9  891.8 ^ u_slice_ne/_39946_/Y (AO32x1_ASAP7_75t_L)
  46.1  937.9 ^ u_slice_ne/u_tag_table.g_bank[1].u_sram.u_macro/addr_in[4] (fakeram_256x64)
        -17.9   slack (VIOLATED)

Setup at each tag bank's inputs (worst of address, data and enables, in
ps): banks 1 and 3, behind column B, -17.9 and -7.0; bank 7 at the south
passage +69.6; banks 0 and 4 +88.6 and +94.8; banks 2, 5 and 6 in column B
+84.1 to +116.4. On the first outline banks 1 and 3 read -81.2 and -98.6. The flat check also failed its annotation item: 1,021 tie-cell
outputs in the placed slice's estimated parasitics have loads and no
parasitics. The routed run below has none.

First route
-----------

``make place-top picture-top gds-top views-top`` placed the top again on
the routed slice's views and ran it to GDS and views on six threads in
3 minutes 17 seconds. Synthesis gave 12,568 spine cells, and placement
+76.5 ps of setup (ideal clocks).

- Clock tree: the H-tree and taps above. The spine's tree met the slices'
  estimate with eight delay buffers.
- Global route: after 30 rounds 1,233 tracks on 1,205 gcell edges over the
  adjusted capacity and no edge short of tracks (release 1.0: 517 on 509).
  Most of it lies in the spine between y = 250 and 350 um, where the
  posting buses meet the merge, and beside the north slices' posting pins.
  Setup at this stage was -166.3 ps (TNS -19,049.5 ps), hold +10.6 ps.
- Detailed route: six markers in an early round and none at the end,
  758,808 um of wire and 450,681 vias.
- Final stage: setup -88.2 ps at SS, hold +10.7 ps at FF. The cell mix
  counts 36,267 standard cells, 2,508 hold buffers (5.09% of the cell area)
  and 23.4% SLVT cells.

Flat timing of the routed top with the routed slices (worst slack in ps,
536 failing endpoints at SS):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup (SS)
     - Hold (FF)
   * - Register to register
     - -88.2
     - +8.6
   * - Register to clock gate
     - -17.2
     - +75.7
   * - Input ports
     - -44.7
     - +26.2
   * - Output ports
     - -87.3
     - +86.2
   * - Spine to slice, worst slice
     - -49.7 (``u_slice_ne``)
     - +75.0
   * - Slice to spine, worst slice
     - -54.3 (``u_slice_se``)
     - +52.3
   * - Inside the slices
     - -1.1
     - +8.6

The clock report (``make clock-report``):

.. code-block:: text

   figure                                   SS         FF    limit  result
   insertion, flops and latches          530.8      308.1      595  PASS
   skew, flops and latches                77.8       30.2      100  PASS
   mean arrival, spine                   516.0      298.0        -  -
   mean arrival, u_slice_sw              467.2      286.3        -  -
   tap spread                              1.3        1.0       20  PASS

Of the 536 failing endpoints, 311 are ``post_data`` outputs from the
merge, 43 run from ``u_nw_ingress`` to the north slices' routers, 45 from
the routers into the slices' ingress, 40 are ``post_addr``, 23 run from the
slices' writers to the merge and 21 from the AHB slave to the slices'
configuration. Three causes stand behind them:

- The north edge is 259 um from the die centre, against 216 um. The merge
  register sits 75 um north of the centre, so ``post_data`` runs 184 um to
  its pins, against 113 um in release 1.0. A completion for a north slice
  runs 251 um from the network ingress to its router and 232 um on to the
  slice's completion pins, one cycle each.
- The repeaters on these wires are weak and close: the layout tool's
  breakdown of the worst paths puts 311 ps of buffers on 229 um for
  ``post_data[195]`` and 717 ps on 251 um (routed 358 um) for the ingress
  path, 1.7 to 2.3 ps a micron against about 0.32 ps for the best
  repeated wire. On the 25 worst registers and ports, buffers and wire
  take 481 ps on average, against 85 ps at that best figure.
- The spine's registers arrive 48 ps after the slices' at SS, where the
  clock tree stage had balanced them within 6 ps by its estimate. The
  slice's mean register lies 34 ps below its latest clock path, where the
  balance takes 12 ps from release 1.0. This costs the spine-to-slice paths
  and the outputs' launch (the merge's read pointer at 527.4 ps against the
  ports' reference of 478.3 ps), and helps the slice-to-spine paths.

Neither the grid nor the H-tree is among them. The repeater quality is the
largest gap: at the best figure every failing class would meet. The repair
at global route, however, is not held back by room. The spine had 334% of
its cell area free, and a trial of that stage alone with the repair
pricing period about eight times higher against area reached -137.8 ps instead of
-166.3 ps, with 678 failing ends instead of 556. Closing the top therefore
needs shorter paths across the spine (a stage on the completion and
posting paths, or the merge and output buffer nearer the north pins), not a
setting. The balance offset alone would move failures from one side of the
slice boundary to the other.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (rebuilt)
     - Window-64, first route
   * - Top die (um)
     - 177.552 x 432.000
     - 258.768 x 518.400
   * - Trunk and branch wire (um)
     - 216 and 122.480
     - 259 and 144.112
   * - Insertion and skew, SS (ps)
     - 438.1 and 31.7
     - 530.8 and 77.8
   * - Tap spread, SS and FF (ps)
     - 1.6 and 1.2
     - 1.3 and 1.0
   * - Setup (SS) and hold (FF), flat (ps)
     - +24.7 and +9.1
     - -88.2 and +8.6
   * - Global-route overflow over the adjusted capacity
     - 517 tracks
     - 1,233 tracks
   * - Router markers
     - 0
     - 0
   * - Static IR, slices as loads at their pins (TT)
     - 2.17% (sign-off)
     - 1.55% (estimate)

.. image:: img/cae_top_window64_place.png
   :width: 30%

.. image:: img/cae_top_window64_route.png
   :width: 30%

.. image:: img/cae_top_window64_htree.png
   :width: 30%

The placed top on the left, the routed top without M6 to M9 and fill in
the middle, and the H-tree alone on the right. ``cae_top_window64_clock.png``
shows every clock net.

What failed or was not checked
------------------------------

- Setup fails by up to 88.2 ps at SS in every class that crosses the spine.
  The first pass stops here.
- The flat check of the placement trial failed its annotation item on the
  placed slice's tie cells.
- The IR figures are estimates with the power above. No sign-off run was
  made, so the top's ir, timing, drc and lvs checks are not run, nor the
  scan shift, the equivalence check or the floorplan check of the top.
- The bump sites over the SRAM columns stand 25 um apart, closer than the
  release 1.0 grid's 35 um. A package that cannot take that needs the run
  again with the grid pads alone (1.68% and 2.12% above).
- The slice was placed again when its outline changed at ``63f5e5b``; the
  top was not rebuilt on any slice after it.
- With an absolute ``BUILD`` folder the flow marks the netlist copy as up to
  date and stops before the floorplan; these runs gave the folder with a
  trailing slash.
