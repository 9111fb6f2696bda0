Window-16 slice: outlines A and B
=================================

The window-16 slice has two tag SRAMs and the three narrow SRAMs, one
column of 123.2 um of SRAM on the east edge in R0. We derived both outlines
of the plan at 52% from the first synthesis at 16, placed and globally
routed each, and judged them on the slice's rule: global route within the
router's reserve with no edge short of tracks, and placed setup at SS within
about 5% of the period (-50 ps or better). Outline A meets it and is taken at
the slice level. The top's placement on both outlines is part of the choice
and is recorded with the top.

Every figure below comes from RTL commit ``d0998ce`` (the two-bank writer,
without the bypass of coalescing-off tag writes) with the slice scripts of
``bcfbeaf``, built from a clean clone with ``WINDOW_DEPTH=16
WINDOW16_OUTLINE=A`` (or ``B``) and ``THREADS=4`` by ``make synth-slice
place-slice grt-slice floorplan-check picture-slice``, in
``/var/cache/fallow-cae/s16/A`` and ``.../B``.

Column
------

Both outlines keep the same column. The two tags hang from the north edge of
the core, next to the ring writer's data stage and the posting pins, because
every tag read bit goes to the writer. The narrow SRAMs stand on the south
edge, next to the configuration pins. The queue-state register file heads
the south group, nearest the read-modify-write loop in the middle of the
slice, and the two configuration SRAMs, which are read together with one row
address, stand below it. Within each group the SRAMs keep release 1.0's gap
of 0.192 um on the M4 tracks (0.224 um above an 11.2 um SRAM), so the east
edge is open to the logic between the groups.

.. list-table::
   :header-rows: 1

   * - SRAM, north to south
     - y in A (um)
     - y in B (um)
   * - tag 0
     - 114.576
     - 168.576
   * - tag 1
     - 72.384
     - 126.384
   * - queue state
     - 23.952
     - 23.952
   * - configuration A
     - 12.528
     - 12.528
   * - configuration B
     - 1.104
     - 1.104
   * - open east edge, halos excluded
     - 42.912 to 70.224
     - 42.912 to 124.224

``WINDOW16_OUTLINE`` (A or B, default A) selects the outline. It reaches the
flow's settings, and the place stamp follows it, so each outline builds in a
BUILD folder of its own.

Outlines
--------

Synthesis gave 22,750 cells with 4,462 registers (4,804.9 um2 before the
scan twins). Counted at the scan twins' area the cells take 3,548.2 um2, and
with 1,642.8 um2 of SRAM the core at 52% is 9,982.7 um2.

- A keeps release 1.0's core width of 64.368 um. The height is
  9,982.7 / 64.368 = 155.09 um, and the die rounds to 157.680 um on the
  2.16 um grid, which gives a core of 155.520 um.
- B keeps release 1.0's core height of 209.520 um. The width is 47.65 um,
  which rounds to 47.628 um on the sites and to a die of 49.680 um on the
  0.432 um step, a core of 47.520 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Die (um), area (um2)
     - 66.528 x 157.680, 10,490.1
     - 49.680 x 211.680, 10,516.3
   * - Core (um)
     - 64.368 x 155.520
     - 47.520 x 209.520
   * - Utilization at the floorplan, placed
     - 51.86%, 53.78%
     - 52.14%, 54.01%
   * - Logic beside the tags, the narrow SRAMs, the open edge (um)
     - 45.14, 55.94, 64.37
     - 28.30, 39.10, 47.52
   * - Pins on the west edge
     - 852 over 157.68 um
     - 852 over 211.68 um
   * - Pins a micron, whole edge and densest 5 um
     - 5.40, 10.60
     - 4.02, 10.60
   * - M4 tracks a micron
     - 20.83
     - 20.83

The pin groups keep release 1.0's order and take shares of their half in
proportion to their pins, so the densest 5 um (the completion data) is
about half the M4 tracks on either outline.

Crossings
---------

The placed crossing profile (``placed_crossings.rpt``) counts, every 5 um,
the nets whose pins lie on both sides of a latitude, against the open width
there at release 1.0's 0.7245 nets a track and 35 vertical tracks a micron.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Widest cut
     - 1,220 nets at y = 61.1 um, open edge
     - 1,267 nets at y = 76.1 um, open edge
   * - Tracks there, nets a track
     - 2,253, 0.542
     - 1,663, 0.762
   * - Tightest cut against its tracks
     - 1,064 nets at y = 91.1 um beside the tags, 0.673
     - the widest cut, 0.762
   * - Nets across the middle of the core
     - 984
     - 1,035

In A every cut stays under release 1.0's ratio. In B the middle of the open
edge runs at 0.762 nets a track, and 1,184 nets cross at y = 101 um against
1,205 that the width carries. On both outlines the window flops lead at the
middle (window to window, and window to the writer's grant).

Global route and timing
-----------------------

Global route after the clock tree, with the overflow of the congestion
reports binned by ``scripts/congestion_regions.py`` (tracks over the
adjusted capacity):

.. list-table::
   :header-rows: 1

   * - Region
     - A, routed
     - A, after repair
     - B, routed
     - B, after repair
   * - North band, logic beside the tags
     - 0
     - 0
     - 0
     - 0
   * - Middle, logic west of the column
     - 26
     - 31
     - 11
     - 25
   * - Middle, open east edge
     - 0
     - 0
     - 20
     - 29
   * - South band, logic beside the narrow SRAMs
     - 0
     - 0
     - 0
     - 0
   * - SRAMs and their halos
     - 0
     - 0
     - 0
     - 0

In A the overflow lies at x = 27 to 39 um and y = 58 to 65 um, in the logic
west of the column at the height of the widest cut.
In B it spreads over the middle of the narrow strip.

::

    A: [INFO GRT-9038] Overflow: 31 tracks on 31 gcell edges, 0 edges short of tracks.
    B: [INFO GRT-9038] Overflow: 38 tracks on 36 gcell edges, 0 edges short of tracks.

Setup at SS and hold at FF by class, with scan flops, clock gates, 5% OCV and
30 ps of uncertainty, from ``placed_classes.rpt`` (ideal clocks) and
``5_1_grt_classes.rpt``:

.. list-table::
   :header-rows: 1

   * - Class (ps)
     - A placed
     - A global route, hold
     - B placed
     - B global route, hold
   * - Register to register
     - +52.1
     - +12.1, +10.9
     - +27.7
     - -5.5 (3), +10.4
   * - Input ports
     - -17.2 (16)
     - -27.2 (24), +14.9
     - -49.6 (24)
     - -73.4 (24), +13.3
   * - Output ports
     - +100.6
     - +62.4, +41.9
     - +103.8
     - +30.1, +40.1
   * - Tags: write, address, read
     - +118.4, +90.4, +597.6
     - +58.0, +44.1, +612.0
     - +72.4, +54.7, +605.1
     - +27.0, +35.6, +621.3
   * - Queue-state register file, in
     - +136.2
     - +100.9, +21.7
     - +103.4
     - +70.1, +23.9
   * - Configuration SRAMs, in
     - +164.5
     - +131.3, +17.9
     - +156.2
     - +127.9, +16.9
   * - Head pointer from the head, advance
     - +61.9, +109.0
     - +16.9, +50.3
     - +36.8, +48.0
     - +1.2, +71.8
   * - Window flops, clock gates from the head
     - +61.9, +151.5
     - +12.1, +47.3
     - +28.3, +117.6
     - -5.5, +16.6

Placed hold is reported with ideal clocks and before any hold repair.

The misses at placement are all one path class: ``post_ready`` (0.50 ns
outside the slice) into the writer's grant registers, 17 to 20 cells deep,
every cell already SLVT. It is the two-bank writer's pick with the kept
credit and the slip, in the same cycle as the ready:

::

    A: -17.2  post_ready  u_ring_writer.grant_interrupt_q$_DFF_P_/D   19 cells
    B: -49.6  post_ready  u_ring_writer.grant_head[1]$_DFF_P_/D       20 cells

B's longer wires cost 32 ps on this path and 24 ps on register to register,
since its logic is 28 um wide beside the tags and stretched over 209 um.

Decision
--------

.. list-table::
   :header-rows: 1

   * - Condition
     - A
     - B
   * - Global route within the reserve, no edge short
     - yes (31 tracks, 0 short)
     - yes (38 tracks, 0 short)
   * - Placed setup at SS within about -50 ps
     - yes (-17.2 ps)
     - at the limit (-49.6 ps)

A is taken at the slice level, since it meets the rule, gives the smaller
slice (10,490 um2) and the shorter top. B meets the route condition and
sits at the timing limit, and it misses setup by 73.4 ps at global route.
The top's placement on both outlines is recorded with the top.

Both outlines again with the bypass
-----------------------------------

RTL commit ``dd0a7d4`` adds the bypass of the latest coalescing-off tag
writes: 24,652 cells with 4,996 registers, 3,882.6 um2 at the scan twins'
area, a core of 10,625.8 um2 at 52%. The outline script derives both outlines
again from that area, and both were placed and globally routed as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Die (um), area (um2)
     - 66.528 x 166.320, 11,064.9
     - 52.704 x 211.680, 11,156.4
   * - Utilization at the floorplan, placed
     - 52.29%, 54.16%
     - 52.18%, 54.07%
   * - Open east edge, halos excluded (um)
     - 35.952
     - 81.312
   * - Pins a micron, whole edge and densest 5 um
     - 5.12, 10.60 (20.83 M4 tracks)
     - 4.02, 10.60
   * - Widest cut, tracks, nets a track
     - 1,185 at y = 56.1 um, 2,253, 0.526
     - 1,147 at y = 71.1 um, 1,769, 0.648
   * - Tightest cut against its tracks
     - 1,024 at y = 81.1 um beside tag 1, 0.648
     - the widest cut, 0.648
   * - Global route, tracks over (edges short)
     - 28 (0)
     - 29 (0)
   * - Overflow by region, routed and after repair
     - middle west of the column 20, 30; north band 5, 7; south band 1, 0
     - middle west of the column 23, 35; open east edge 1, 3
   * - Placed setup, worst class
     - -35.7 (input ports, ``post_ready``)
     - -60.2 (input ports, ``post_ready``)
   * - Placed register to register
     - +25.1
     - +1.7
   * - Global route setup: input ports, register to register
     - -46.4, -13.2
     - -55.4, -40.5 (33 endpoints)
   * - Global route hold
     - +10.9
     - +10.7
   * - Tags at global route: write, address, read
     - +15.8, +31.6, +534.7
     - +6.9, +14.0, +566.6

With the bypass the writer's pick is deeper, and the ``post_ready`` paths
lose 18 ps in A and 11 ps in B at placement. A still meets the rule. B now misses it at
placement by 10 ps and loses 27 ps more on register to register at global
route, where 32 window flops miss. The choice of A stands.

.. figure:: img/cae_slice_window16_A_place.png
   :width: 30%

   Outline A of ``d0998ce``, placed (pins on the west edge at the left).

.. figure:: img/cae_slice_window16_B_place.png
   :width: 23%

   Outline B of ``d0998ce``, placed.

Not run or not checked
----------------------

- Neither outline was routed in detail for the trial.
- The ``post_ready`` class is taken up in the full pass (Window-16 slice
  run record).
- Each outline was placed once, with the placer's default seed.
