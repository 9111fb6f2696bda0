Window-16 top: outlines A and B and the first full pass
=======================================================

These runs built the window-16 derivative's top (``WINDOW_DEPTH=16``, five
SRAMs a slice, 20 in all) around both slice outlines of the plan, placed and
globally routed each, and then took outline A through the clock tree,
routing, the GDS and the views. Every figure below comes from the RTL of
``c05d446`` (slice 25,332 cells and 4,996 registers at synthesis, spine
13,119 cells), built from an empty folder per outline in a clean clone of
``3860b7a``. The full pass adds the flow's timing of the scan-input hop
(below). Each outline had its own build folder and four threads:

.. code-block:: text

   make views-slice WINDOW_DEPTH=16 WINDOW16_OUTLINE=A BUILD=/var/cache/fallow-cae/t16/A THREADS=4
   make place-top $BUILD/cae_top_window16/route/orfs/results/asap7/cae_top/base/5_1_grt.odb \
        WINDOW_DEPTH=16 WINDOW16_OUTLINE=A BUILD=/var/cache/fallow-cae/t16/A THREADS=4
   make gds-top views-top flat-timing clock-report WINDOW_DEPTH=16 WINDOW16_OUTLINE=A \
        BUILD=/var/cache/fallow-cae/t16/A THREADS=4

Outline B ran the first two lines in ``/var/cache/fallow-cae/t16/B``. The
slice from synthesis to its views took about 2.5 minutes, the top to global
route about 2 minutes, and the full pass of the top 75 seconds.

Two earlier rounds, on the RTL of ``c14c7f9`` and ``dd0a7d4``, were
overtaken by RTL changes and are not reported here. The ``dd0a7d4`` round
stopped outline A at global route on the H-tree's mirror check, which led
to the fix under H-tree.

Outlines
--------

``outline.tcl`` takes the slice's size from its abstract and adds release
1.0's spine (40.176 um), channel (4.32 um) and 2.16 um margin, so both tops
follow the slice outlines of the slice's floorplan without a setting of their
own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Outline A
     - Outline B
     - Release 1.0
   * - Slice die (um)
     - 66.528 x 168.480
     - 53.568 x 211.680
     - 66.528 x 211.680
   * - Top die (um)
     - 177.552 x 345.600
     - 151.632 x 432.000
     - 177.552 x 432.000
   * - Top area (um2)
     - 61,362
     - 65,505
     - 76,702
   * - Slice, placed setup and hold (ps)
     - +53.0, -5.0
     - +60.7, -5.7
     -
   * - Slice, global route over the adjusted capacity
     - 36 tracks, none short
     - 9 tracks, none short
     -
   * - Top, placed setup and hold (ps)
     - +70.4, +17.9
     - +69.5, +18.9
     -
   * - Top, global-route setup and hold (ps)
     - +36.6, +11.3
     - +13.2, +10.4
     -
   * - Top, global route over the adjusted capacity
     - 4,053 tracks on 3,906 edges, none short
     - 6,564 tracks on 6,477 edges, none short
     -

Placed hold is read with ideal clocks. The plan's estimate for A was about
177.6 x 332 um. The synthesized slice grew with the second read and the
bypass, so the slice at 52% is 168.48 um tall. Both outlines meet the rule
at both levels: global route within the reserve with no edge short of
tracks, and placed setup at SS well inside 5% of the period. A gives the
smaller die, so the full pass was run on A.

Nets along the spine
--------------------

``flow/cae_top/route/crossings.tcl`` counts, every 2.5 um, the signal nets
of the placed top whose pins lie on both sides of a latitude, against the
free vertical tracks (M3, M5, M7) inside the 40.176 um strip:

.. list-table::
   :header-rows: 1

   * - Placed top
     - Widest cut (y, um)
     - Nets
     - Free tracks
     - Nets a track
   * - Outline A
     - 180.0 (7.2 north of the centre)
     - 1,920
     - 2,339
     - 0.821
   * - Outline B
     - 252.5 (36.5 north of the centre)
     - 1,955
     - 2,339
     - 0.835
   * - Release 1.0
     - 222.5
     - 1,731
     - 2,339
     - 0.740
   * - Window-64, wide slice
     - 262.5
     - 1,965
     - 2,339
     - 0.840

A's shorter die brings the north slices' posting pins closer to the merge,
so its peak moves close to the centre. On A more than 1,800 nets cross every
cut from 165 to 207.5 um.

H-tree
------

The trunk, root gates and branches are placed by ``htree.tcl`` from the
taps' positions, as in release 1.0. On A the north slices stand 24 nm below
the image of the south ones (the M4 track step in ``macros.tcl``). Their
taps then fell one row below the image of the south taps' row, and the
mirror check stopped global route:

.. code-block:: text

   [ERROR FLW-0949] branch nw: path M7 32 77968 170832 77968 256016 lies 0.32 um from the image of branch sw

Each branch now takes its tap row from the south tap of its side, mirrored
in the north. The tap net from the tap buffer to the slice pin is ordinary
routing and takes up the step. Run on the placed databases of release 1.0,
the grade and the window-64 top, the script places every H-tree cell where
those releases' own clock tree reports have them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Outline A
     - Outline B
     - Release 1.0
   * - Trunk, pin to pin (um)
     - 174.5
     - 217.7
     - 217.7
   * - Branch wires (um)
     - 100.912 to 100.928
     - 122.480 to 122.496
     - 122.480 to 122.496
   * - Of these on M7 (um)
     - 86.336
     - 107.904
     - 107.904
   * - Tap spread at the clock tree stage, SS and FF (ps)
     - 0.1 and 0.1
     - 0.1 and 0.1
     - -
   * - Late tap arrival at the clock tree stage, SS (ps)
     - 207.5
     - 228.4
     - -

A's trunk is 43 um shorter and each branch 21.6 um shorter than release
1.0's. B keeps release 1.0's lengths exactly.

Clock balance
-------------

The spine's tree is balanced to the slice's mean register arrival, measured
on the routed slice at SS (``slice_arrival.tcl``, 5,004 flops and latches).
On A the mean lies 178.1 ps behind the tap at the taps' 12.8 ps of slew, and
on B 176.2 ps at 13.6 ps. The balance took four delay buffers on A and five
on B:

.. code-block:: text

   A  buffers 4: spine registers 368.8 ps, slice registers 369.6 ps, gap 0.8 ps
   B  buffers 5: spine registers 388.3 ps, slice registers 387.4 ps, gap -0.9 ps

By the global-route estimate the spine's registers then stand 14.5 ps (A)
and 11.5 ps (B) after the slices'.

Repeaters
---------

The repeater plan (BUFx12f in LVT every 120 um at most, on buses of 100 um
or more) runs as on the window-64 top. The settings are those of the window-64
derivative, under a block of their own. ``repeaters.rpt`` gives the buses
that still reach 100 um:

.. list-table::
   :header-rows: 1

   * - Buses (count, repeaters, longest)
     - Outline A
     - Outline B
   * - From the slices' pins (``post_data``, ``post_addr``, ``cfg_rdata``)
     - 610, 1,065, 249 um
     - 932, 1,667, 290 um
   * - To the output ports (``post_*``, ``ahb_hrdata``, ``irq_vector``)
     - 415, 704, 172 um
     - 554, 953, 254 um
   * - To the slices' pins (``cpl_*``, ``cfg_*``, ``ts_value``)
     - 195, 345, 321 um
     - 197, 484, 391 um
   * - Within the spine
     - 82, 149, 178 um
     - 96, 193, 248 um
   * - All, with the repair's buffers removed
     - 1,302, 2,263, 3,457
     - 1,779, 3,297, 6,441

The window-64 wide top had 2,219 buses with 3,990 repeaters. On A the north
slices' ring writer buses, the posting outputs and the completion lanes to
the north slices still reach the rule, and the longest buses are the
configuration writes to ``u_slice_ne``.

Power grid, bump sites and static IR
------------------------------------

``columns.tcl`` and ``scripts/bumps.py`` work per SRAM group. Each slice has
two groups, the two tags hanging from the north end of the column and the
three narrow SRAMs on its south end, so the top has eight. ``bumps.py`` now
moves a pad column inward where its group stands at the die's edge: the
narrow SRAMs' centre line lies at x 6.464 um, where a 16 um pad would reach
past the die, and their pads stand at x 8.0 um. The window-64 and release
1.0 sources come out exactly as their sign-off configurations have them. The
[power] sources of ``signoff/cae_top_window16.toml`` were written from A's
final DEF (31 VDD pads with 324 feed points, 24 VSS pads with 240), and the
configuration passes ``signoff run --only lock``.

``flow/cae_top/ir.tcl`` ran on each placed top at TT, with each slice at
18.0 mW of SRAM power by the limits, 9.3 mW of the SRAMs' own Liberty power
(1.86 mW each, as before) and 2.7 mW of cells (release 1.0's 2.77 mW scaled
by cell count), 30.0 mW a slice. The second set leaves the SRAMs' own power
out, as the limits alone give it (20.7 mW a slice).

.. list-table::
   :header-rows: 1

   * - Placed top, worst drop (TT)
     - A, slices at their pins
     - A, SRAMs in place
     - B, slices at their pins
     - B, SRAMs in place
   * - 30.0 mW a slice
     - 1.083% VDD, 0.897% VSS
     - 0.609% VDD, 1.005% VSS
     - 0.746% VDD, 1.518% VSS
     - 0.712% VDD, 0.776% VSS
   * - 20.7 mW a slice
     - 0.749% VDD, 0.619% VSS
     - 0.461% VDD, 0.551% VSS
     - 0.516% VDD, 1.048% VSS
     - 0.458% VDD, 0.423% VSS

Every figure is inside the top's 2.5%. With the SRAMs in place the worst
load on A is configuration SRAM B, at the die's outer end of the column, on
both rails (``u_slice_se`` in VDD, ``u_slice_ne`` in VSS). These are estimates on the typical-only SRAM
models, without the slices' own grids, activity, decap or package.

Global route by region
----------------------

``flow/cae_top/route/regions.py`` sums the markers of the final congestion
report of global route (after repair) by region of the floorplan:

.. list-table::
   :header-rows: 1

   * - Region, tracks over the adjusted capacity
     - Outline A
     - Outline B
   * - Spine, within 30 um of the die centre
     - 3,105
     - 3,603
   * - Spine, north of that band
     - 587
     - 2,498
   * - Spine, south of that band
     - 0
     - 5
   * - Channels between the slices of a side
     - 10
     - 9
   * - Over the slices (M6 and M7), ne, nw, se, sw
     - 102, 58, 41, 20
     - 82, 74, 59, 54
   * - All in the report
     - 3,923
     - 6,384

Nearly all of it is vertical, in the spine where the posting buses of the
north slices meet the merge. The tightest area of A is at 108% of what
detailed routing can fill, with 2.2% of the die above 100%; B reads 114%
and 4.0%.

Classes at global route
-----------------------

Setup at SS and hold at FF by class (``5_1_grt_classes.rpt``), with scan
flops, clock gates, the derates and the uncertainty in:

.. list-table::
   :header-rows: 1

   * - Class (setup, hold in ps)
     - Outline A
     - Outline B
   * - Spine register to register
     - +95.9, +11.3
     - +85.0, +10.4
   * - Output ports
     - +36.6, +55.2
     - +13.2, +72.7
   * - Input ports
     - +43.8, +18.8
     - +33.9, +21.2
   * - Into the slices' pins
     - +78.1, +48.8
     - +116.5, +61.6
   * - Out of the slices' pins
     - +42.6, +45.2
     - +39.8, +45.2
   * - Slice to slice
     - +87.4, +187.8
     - +122.9, +169.5

No class misses on either outline. The worst output path of both runs
from the merge's read pointer or entry registers to the posting outputs
(``post_addr[45]`` on A, ``post_data[203]`` on B).

First full pass on outline A
----------------------------

The first pass routed without a marker and the final stage read +44.8 ps of
setup at SS and +10.2 ps of hold at FF. Flat timing failed on one class:

.. code-block:: text

   input ports, setup: -66.3 ps, scan_in[5] -> u_post_merge.entry_1[581]$_DFF_P_/SI

The functional SDC times the hop from ``scan_in`` to the first flop of each
chain at 1.0 GHz with a 100 ps budget, while the flow's SDC from the clock
tree on made its setup false. Chain 5 starts at y 252.7 um, about 300 um of
wire from its port, and the repair strung 19 BUFx2 along it (837 ps from the
port to the pin). The window-16 top now keeps that setup in the flow
(``TOP_SCAN_IN_SETUP`` in ``flow/cae_top/route/config.mk``). The pass was
rerun from the clock tree with it:

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - With the scan hop timed
   * - Global route, setup and hold (ps)
     - +36.6, +11.3
     - +3.2, +10.7
   * - Global route over the adjusted capacity
     - 4,053 tracks, none short
     - 1,947 tracks on 1,791 edges, none short
   * - Detailed route: markers, wire, vias
     - 0, 503,955 um, 348,060
     - 0, 512,161 um, 353,485
   * - Final stage, setup (SS) and hold (FF) (ps)
     - +44.8, +10.2
     - +25.2, +9.7
   * - Flat timing, setup (SS) and hold (FF) (ps)
     - -66.3, +9.2
     - +23.7, +9.2

The closest class at global route is now out of the slices' pins
(``u_slice_ne/post_urgent`` into ``u_post_merge.merge_q[331]``, +3.2 ps).
``make flat-timing`` and ``make clock-report`` pass on the routed top:

.. code-block:: text

   func SS   register to register +30.2, clock gates +44.4, inputs +34.3, outputs +23.7, reset +304.7
   func FF   register to register hold +9.2 (inside the slice), inputs +13.7, outputs +52.6
   insertion, flops and latches    415.2 ps (SS)   249.3 ps (FF)   limit 595
   skew, flops and latches          37.3 ps (SS)    28.5 ps (FF)   limit 100
   tap spread                        0.5 ps (SS)     0.4 ps (FF)   limit 20
   clk_branch_sw/nw/se/ne          100.912, 100.928, 100.912, 100.928 um (spread 0.016 um)

The trunk as routed is 175.1 um. At SS the spine's registers stand 4 ps
after the slices' (403.5 against 399.1 to 399.6 ps), at FF 9 ps before
them. The GDS, DEF, netlist and SPEF are in
``/var/cache/fallow-cae/t16/A/cae_top_window16/final``, the top's LEF and
its three timing views in ``.../cae_top_window16/views``, each view written
in a session of its own.

.. image:: img/cae_top_window16_place.png
   :width: 30%
.. image:: img/cae_top_window16_route.png
   :width: 30%
.. image:: img/cae_top_window16_htree.png
   :width: 30%

The placed, routed and H-tree pictures are of A's full pass, and
``img/cae_top_window16_clock.png`` shows its clock nets.
``img/cae_top_window16_b_place.png`` is the placed top of outline B.

Releases 1.0, 1.1 and 1.2
-------------------------

The top's settings of the window-64 derivative moved under
``ifeq ($(WINDOW_DEPTH),64)``, with blocks of the same values under
``ifeq ($(WINDOW_DEPTH),16)``. Every flow variable of the top's two configs
resolves exactly as before for release 1.0, the grade and ``WINDOW_DEPTH=64``.
The floorplans of release 1.0's and the window-64 top, rebuilt from their
release netlists and slice views, equal the DEFs in
``/var/cache/fallow-cae/rel10d/cae_top`` and
``/var/cache/fallow-cae/rel12b/build/cae_top_window64`` line for line.
The routed tops of release 1.0, the grade and the window-64 derivative were
built again from their release placements with this record's scripts (the
H-tree's tap row, the flow's SDC), each from the clock tree to the GDS. The
final netlist, DEF, SPEF and GDS digests of all three equal their
releases' checksums.

What failed or was not checked
------------------------------

- No sign-off run was made of either window-16 level, so the ir, timing,
  electrical, drc and lvs checks of the sign-off command have not run. The
  configuration names ``build/cae_top_window16``, not these build folders.
- Outline B was not taken beyond global route, and its figures predate the
  scan-hop change. Its output ports stood at +13.2 ps.
- Global route on A's full pass leaves +3.2 ps out of the slices' pins,
  where the final stage and flat timing read 23 to 25 ps more.
- Flat hold at FF is +9.2 ps inside the slice, 0.8 ps under the slice's
  10 ps margin.
- The scan shift, the cell mix, the equivalence check and the hand-off views
  of the window-16 top were not run.
- The IR figures are estimates on the typical-only SRAM models.
