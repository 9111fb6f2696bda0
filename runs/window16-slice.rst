Window-16 slice: first full pass
================================

The window-16 slice was taken from synthesis through the floorplan of
outline A, scan stitching, placement, the clock tree, global and detailed
routing, the GDS and the timing views. It routes with no marker. Setup at SS
misses by 33.3 ps in the flow's timing, all of it on one class of path, from
``post_ready`` into the ring writer's grant registers. Hold at FF keeps
10.4 ps.

The figures below come from RTL commit ``dd0a7d4`` (two tag banks, long
writes over two reads, the bypass of coalescing-off tag writes) with the
slice scripts of ``bcfbeaf``, built from a clean clone in
``/var/cache/fallow-cae/s16/A`` with ``THREADS=4``:

::

    make synth-slice place-slice grt-slice floorplan-check picture-slice WINDOW_DEPTH=16 WINDOW16_OUTLINE=A BUILD=...
    make views-slice picture-slice-route WINDOW_DEPTH=16 WINDOW16_OUTLINE=A BUILD=...
    make cell-mix WINDOW_DEPTH=16 WINDOW16_OUTLINE=A BUILD=...

A second build of the same commit in another folder gave a bit-equal placed
DEF. The first pass was made on ``d0998ce`` before the bypass came in, and
its figures stand beside the final ones below.

Floorplan
---------

The outline comes from the synthesized area (Window-16 slice outline
record): 24,652 cells with 4,996 registers, 3,882.6 um2 of cells at the scan
twins' area and 1,642.8 um2 of SRAM at 52% give a core of 64.368 x
164.160 um and a die of 66.528 x 166.320 um. Both tags hang from the north
edge of the core, the queue-state register file and the two configuration
SRAMs stand on its south edge, all in R0 against the east edge, and the east
edge is open to the logic for 35.952 um between the groups.

.. list-table::
   :header-rows: 1

   * - SRAM, north to south
     - x, y (um)
   * - tag 0
     - 48.384, 123.216
   * - tag 1
     - 48.384, 81.024
   * - queue state
     - 59.184, 23.952
   * - configuration A
     - 59.184, 12.528
   * - configuration B
     - 59.184, 1.104

The 852 signal pins keep release 1.0's order on the west edge, the clock
tap in its middle, at 5.12 pins a micron over the edge and 10.6 in its
densest 5 um, against 20.83 M4 tracks a micron.

Floorplan check
---------------

``make floorplan-check WINDOW_DEPTH=16`` reads the window-16 settings from
``flow/cae_slice/config.mk``, whose conditionals now compare the depth and
the outline with a value. At 16 it checks five SRAMs, all in the column, the
tags as the north group hanging from the core's north edge, the three narrow
SRAMs as the south group standing on its south edge, each group closed up to
the SRAM gap, the east edge open between the groups, and the outline's fixed
side, besides the items of release 1.0 (pins, utilization, M4 tracks, east
edge, keep-outs, scan chains). The slice passes 59 items:

::

    PASS utilization 54.16% within 51% to 55%
    PASS u_tag_table.g_bank[0].u_sram.u_macro hangs from the north edge of the core, 0.024 um below it
    PASS u_config_store.u_sram_b.u_macro stands on the south edge of the core, 0.024 um above it
    PASS east edge open to the logic over 35.952 um between the groups, halos excluded
    PASS outline A: core width 64.368 um, release 1.0's 64.368
    FLOORPLAN CHECK PASSED: 59 checks

A copy of the placed DEF with tag 1 moved 8.64 um south (y = 72.384 um)
fails, and the check exits 1:

::

    FAIL u_tag_table.g_bank[1].u_sram.u_macro closed up to the SRAM above it, 8.832 um apart
    FAIL no cell within the SRAM keep-outs (478 found)
    FLOORPLAN CHECK FAILED: 2 of 59

Releases 1.0, 1.1 and 1.2 were built to placement in folders of their own
after the change to the settings and scripts. The floorplan and placed DEFs
of all three equal those under ``/var/cache/fallow-cae`` (``rel10d``,
``rel11c``, ``rel12b``) byte for byte, and their floorplan checks pass 60
(release 1.0) and 90 (``WINDOW_DEPTH=64``) items as before.

Timing and routing
------------------

Setup at SS and hold at FF, with scan flops, clock gates, 5% OCV and 30 ps
of uncertainty. Placement is timed with ideal clocks and before hold
repair, global route from the class report, and the routed slice from the
flow's final report and from a session a corner with the functional SDC.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass, ``d0998ce``
     - Full pass, ``dd0a7d4``
   * - Cells, registers (synthesis)
     - 22,750, 4,462
     - 24,652, 4,996
   * - Die (um)
     - 66.528 x 157.680
     - 66.528 x 166.320
   * - Placed setup, worst (input ports); register to register
     - -17.2; +52.1
     - -35.7; +25.1
   * - Global route, tracks over (edges short)
     - 31 (0)
     - 28 (0)
   * - Global route setup (input ports); register to register; hold
     - -27.2; +12.1; +10.9
     - -46.4; -13.2; +10.9
   * - Routed, flow: setup SS, hold SS, setup FF, hold FF
     - -20.8, +32.5, +178.5, +10.1
     - -33.3, +27.7, +177.0, +10.4
   * - Routed, one corner a session: inputs, register to register, outputs (SS)
     - not run
     - -23.8, +18.9, +63.1
   * - Routed, one corner a session: hold inputs, register to register, outputs (FF)
     - not run
     - +9.5, +10.4, +38.0
   * - Detailed route markers
     - 0
     - 0
   * - Routed wire (um)
     - not kept
     - 201,155
   * - Standard cells routed, hold buffers, SLVT
     - not kept
     - 29,550 (4,294.9 um2), 1,124 (2.14% of area), 9.16%

The global route overflow (28 tracks over the adjusted capacity on 28
edges, none short) lies mostly in the middle logic west of the column, at
the widest cut, and the detailed router cleared its last marker in its fifth
iteration. The clock tree gives the registers 92.0 to 213.4 ps of latency at
SS with the gated branches included, as in release 1.0 (93.1 to 220.1 ps).

The post_ready class
--------------------

Every setup miss, at placement, at global route and after routing, starts
at ``post_ready`` and ends in the ring writer's grant registers (grant head,
count, interrupt and urgent flags, the last-grant pointers). The worst
placed path:

::

    slack -35.7 post_ready -> u_ring_writer.normal_last[1]$_SDFFE_PP0P_/D
      502.9  post_ready (in)                  pin at (0.0, 162.8)
      531.9  port_buffer5416/Y  BUFx4f        (2.5, 162.5)
      553.5  rebuffer2955/Y     INVx5 SLVT    (13.0, 145.3)
      578.8  _29064_/Y          INVx6 SLVT    (14.8, 98.0)
      607.1  remap3861/Y        NOR2x2 SLVT   (31.8, 64.0)
      ...    15 cells, all SLVT, within 10 um of (33, 60)
      966.9  u_ring_writer.normal_last[1]$_SDFFE_PP0P_/D

The budget leaves 500 ps inside the slice. Reaching the logic from the pin
takes about 86 ps over 130 um, with the port buffer and two repeaters, and
the pick itself takes 378 ps in 16 cells that are already SLVT and sized.
The pin stands at the north end of the west edge by release 1.0's pin order,
next to the die centre where the merge is, and the grant logic stands in the
middle of the slice beside the window flops and lane heads that feed it. At
release 1.0's depth it was not among the 40 worst placed paths, the worst of
which kept +49.0 ps. At 16 the kept credit, the slip decision and, with
``dd0a7d4``, the bypass lookup lie between the ready and the grant registers
(18.5 ps more at placement than ``d0998ce``).

No layout change in the slice's own settings can take 33 ps out of it. The
wire to the logic is already repeated, and B, where the pin is farther from
the logic, is worse on this class by 25 ps at placement. The lever is in the
RTL or the budget: registering ``post_ready`` or computing the pick for both
values of the ready ahead of it, or a larger share of the cycle for the
input at the top. Detailed routing went ahead because placed setup stayed
within about 5% of the period and global route within the reserve.

Results
-------

.. list-table::
   :header-rows: 1

   * - Result
     - Path under ``/var/cache/fallow-cae/s16/A/cae_slice_window16``
   * - Routed DEF, netlist, SPEF, GDS (SRAMs empty)
     - ``final/cae_slice.{def,v,spef,gds}``
   * - LEF and timing views (slow, fast, typical, one session each)
     - ``views/``
   * - Placed and global-route class reports
     - ``place/placed_classes.rpt``, ``route/orfs/reports/asap7/cae_slice/base/5_1_grt_classes.rpt``

.. figure:: img/cae_slice_window16_place.png
   :width: 30%

   Placed slice of ``dd0a7d4`` (pins on the west edge at the left).

.. figure:: img/cae_slice_window16_route.png
   :width: 30%

   Routed slice of ``dd0a7d4``.

Not run or not checked
----------------------

- The ``post_ready`` class misses setup by 33.3 ps in the flow's timing and
  23.8 ps in a session a corner, and stands open for the RTL or the budget.
- Hold at FF on the input ports keeps 9.5 ps in a session a corner, under the
  10 ps that the slice keeps for the top's flat timing.
- The sign-off command was not run on this layout, nor the equivalence
  check, the static IR drop or the scan shift simulation.
- The build lies in a folder of this pass, not under ``build/``, and
  ``signoff/cae_slice_window16.toml`` still names ``build/cae_slice_window16``.
- The outline goals at 52% have not joined the limits.
