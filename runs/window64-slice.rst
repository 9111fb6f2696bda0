Window-64 slice: floorplan, placement and routing
=================================================

These runs took the 64-deep slice of RTL commit c14c7f9 (eight tag banks,
2,048 window flops) through synthesis, the two-column floorplan, placement,
the clock tree, global and detailed routing, the GDS and the timing views,
with ``WINDOW_DEPTH=64`` on ``make place-slice floorplan-check
picture-slice``, ``make route-slice`` and ``make gds-slice views-slice
picture-slice-route``. Every figure below comes from that RTL.

At the plan's outline global routing did not close. The logic strip west of
column B could not carry the nets that cross the slice's middle. The first
full pass therefore uses a core widened for that strip, and it routes with no
markers.

Outline
-------

Synthesis gave 32,746 cells with 5,918 registers. The plan's outline follows
release 1.0's method: 5,160.0 um2 of standard cells (each flop at its scan
twin's area) and 5,856.3 um2 of SRAM at 52% give 21,185 um2 of core. The
height is column A's, which holds five tags and the three narrow SRAMs:
5 x 42.0 + 2 x 11.232 + 16.8 um of SRAM on M4 tracks, seven gaps of 0.192 um
and one track at the start make 250.656 um, which rounds up to a core of
252.720 um and a die of 254.880 um on the 2.16 um grid. The width then comes
to 83.808 um of core and 85.968 um of die, at 52.01%. This stays the plan's
figure (``SLICE_UTILIZATION``), and the floorplan check still reads it.

The first pass takes its width from the logic strip instead
(``SLICE_STRIP``, derivative only). The strip is sized from the nets that
cross it, as derived under "Cause of the overflow", at 60.2 um. The core
adds column B's halo (2.16 um), column B (16.72 um), the channel (8.0 um),
column A (16.72 um) and one 0.432 um step for the rounding of each column,
which gives 104.664 um. The die rounds up to 107.136 um on the 0.432 um step
that the outline uses for widths, as in release 1.0, and keeps its height on
the 2.16 um grid.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Core (um)
     - Utilization at the floorplan, placed, routed
     - Logic strip (um)
   * - Plan, 52%
     - 85.968 x 254.880
     - 83.808 x 252.720
     - 52.01%, 54.35%, not routed
     - 39.5
   * - First pass, strip of 60.2 um
     - 107.136 x 254.880
     - 104.976 x 252.720
     - 41.52%, 43%, 45%
     - 60.696

The top stands two slices side by side, so its die grows by about 42 um in
width over the plan's estimate. The top's floorplan has not been run with
this slice.

Column B holds three tags, 3 x 42.0 + 2 x 0.192 = 126.384 um, centred in the
core from 64.224 to 190.608 um. The passages are 63.144 um (south) and
63.192 um (north). Column B stands 8.0 um west of column A, rounded down to
the 0.432 um grid, which gives a channel of 8.336 um. In the first pass
column A starts at x = 88.992 um and column B spans 63.936 to 80.656 um. One
hard blockage takes column B with its halo, the channel and the notch behind
configuration B out of placement, and the rows beside column B end at that
blockage, since the tap step had left row pieces with end caps in the
channel.

.. list-table::
   :header-rows: 1

   * - Column A, north to south
     - y (um)
     - Column B, north to south
     - y (um)
   * - tag 0
     - 209.712
     - tag 5
     - 148.608
   * - configuration A
     - 198.288
     - tag 2
     - 106.416
   * - tag 4
     - 156.096
     - tag 6
     - 64.224
   * - tag 1
     - 113.904
     -
     -
   * - configuration B
     - 102.480
     -
     -
   * - tag 3
     - 60.288
     -
     -
   * - queue state
     - 43.296
     -
     -
   * - tag 7
     - 1.104
     -
     -

Behind column B stand tags 4, 1 and 3 and configuration B. Tag 0 and
configuration A stand at the north passage, the queue-state register file
and tag 7 at the south one. The writer folds banks l and l + 4 into data lane
l, so each pair should meet at one place. Tags 0 and 4 leave by the north
passage and tags 3 and 7 by the south one, and tag 1, whose pins face the
middle of column B, shares its lane with tag 5 at the north end of column B.
Tags 2 and 6 face the logic directly.

The M5 grid keeps the core pitch of 2.976 um, with a second set of pairs
midway over each column (1.488 um). The channel keeps the core pitch for its
signal wires.

Floorplan check
---------------

``make floorplan-check`` reads the derivative's settings and covers both
columns (order, R0 with the pins west, column B's common east edge), the
logic strip, the channel, the passages, what stands behind column B and at
each passage, the closed gaps in column B and an empty channel. With
``SLICE_STRIP`` set it keeps only the upper utilization bound of 55%. It
passes 92 items on the first pass and its 60 on release 1.0. Copies of the
placed DEF with tag 2 moved 3.456 um east, and with tag 6 moved 3.456 um
west, fail:

::

    FAIL u_tag_table.g_bank[2].u_sram.u_macro east edge at 84.112 um, column B's at 80.656
    FAIL channel of 4.880 um between the columns, at least 8 and SRAM_CHANNEL
    FLOORPLAN CHECK FAILED: 4 of 92

    FAIL logic strip of 57.240 um west of column B, SLICE_STRIP 60.2 to 1 um more
    FAIL no cell in column B or the channel (806 found)
    FLOORPLAN CHECK FAILED: 6 of 92

A flow setting under a conditional that the check cannot read stops it with
an error.

Cause of the overflow
---------------------

On the plan's outline, global routing after the clock tree ended with
17,042 tracks over the router's adjusted capacity, 533 edges short of tracks
and 27% of the die above what detailed routing can fill. Binned by the
columns' coordinates, 15,642 of the 20,077 tracks of its congestion report
were vertical, in the strip west of column B, and the channel had none.

The placement now reports the nets across the strip
(``placed_crossings.rpt``). It counts every net whose pins lie on both sides
of a latitude with one pin west of column B's halo, and names each net at
the middle by the register, SRAM pin or port that occurs most often in the
cone that drives it and in the cone that it drives. On the plan's outline
1,462 nets cross the middle and 1,536 the widest cut (y = 141 um), and the
count stays above 1,000 from y = 40 to 190 um. Release 1.0, counted the same
way over its 45 um strip, has 1,243 at its widest cut.

.. list-table:: Nets across the middle of the strip on the plan's outline
   :header-rows: 1

   * - Class
     - Southward
     - Northward
   * - Window state between the halves (slots left, force counts, coalesce, heads)
     - 282
     - 134
   * - Window flops to and from the heads, the grant and the ingress
     - 99
     - 84
   * - Ingress lane entries to the window check and the drop flags
     - 124
     - 38
   * - Configuration, queue state and timer
     - 92
     - 96
   * - Completions from the south pins to the ingress lane registers
     - 0
     - 105
   * - Ring writer, inside (read head to the fold, lane data)
     - 18
     - 102
   * - Tag read data to the writer's fold
     - 0
     - 87
   * - Tag write data, enables and addresses
     - 65
     - 30
   * - Other ports, posting bus to the north pins
     - 25
     - 26
   * - Other
     - 28
     - 27

The window bitmap dominates, with 599 of the 1,462 nets, and the window
check on the ingress lane entries adds 162. The 2,048 window flops stand in
the south half (y = 22 to 105 um), while the 512 head bits (y = 198 to
223 um) and 416 bits of slots left (y = 135 to 193 um) stand in the north
half with the ring writer's output stage (1,024 flops) and most of the
ingress lane registers. The window's gathers and the per-queue request logic
run between them. The tag buses make up 182 nets and the completion data
105. The posting bus crosses with 2 nets.

The levers within the plan's floorplan cannot remove enough of this:

- Tag banks. Even with every tag bus off the middle, 1,280 nets would remain
  against the roughly 1,000 that release 1.0's ratio allows in a 39.5 um
  strip, so we left the banks where they are.
- Pin order. The completion group already stands next to the middle in the
  south half, behind the reset pin, and the posting group next to it in the
  north half, behind the interrupt pins. The earlier trial that packed both
  at the ends raised the nets across the middle to 1,822.
- Keeping the window logic together. Placement regions held the window
  bitmap's and ingress registers in the south half and the ring writer's in
  the north half. The placer closes a region to every other cell, and the
  combinational cells, which synthesis leaves without a module name, then
  had no rows outside the regions, so global placement stopped. Assigning
  every cell to a half was not tried.

The strip's width is therefore derived from the crossing demand. Release
1.0 routed at 1,286 nets over about 1,775 tracks, 0.7245 nets a track. The
strip has about 35 vertical tracks per um on M3 and M5 at the platform's 25%
reserve. The 1,525 nets across the widest cut, taken from a 2.5 um profile of
the placed pins, need 1,525 / (0.7245 x 35) = 60.1 um, which we round up to
60.2 um. The report's 5 um profile reads 1,536 nets, which would need
60.6 um, and the outline's rounding gives 60.696 um.

Placement and global route
--------------------------

The first pass places at 43% utilization. The placer gathers the logic
beside column B and leaves the far ends of both passages nearly empty, so
the nets across the middle stay at 1,472 and the widest cut grows to 1,751
nets (y = 91 um). The window bitmap still leads at the middle with 446 nets,
nearly all between its flops and their readers. The strip then runs at about
0.82 nets a track, above release 1.0's ratio, and global routing used part
of the reserve:

.. list-table:: Global route, tracks over the adjusted capacity (horizontal, vertical)
   :header-rows: 1

   * - Region
     - Plan's outline
     - First pass
   * - Strip west of column B
     - 963, 15,642
     - 576, 481
   * - Over column B and its halo
     - 221, 1,505
     - 3, 39
   * - South logic, south passage
     - 681, 932
     - 0, 0
   * - North logic, north passage
     - 107, 13
     - 17, 0
   * - Column A, channel
     - 13, 0
     - 2, 0
   * - Edges short of tracks
     - 533
     - 0

The global route closed with 1,118 tracks over the adjusted capacity on
1,078 edges, all within free tracks, and 572,167 um of wire. After the
repair at global route the incremental reroute left 197 tracks on 191
edges, one of them short of tracks, which detailed routing resolved. A
re-derivation from the new widest cut would give 69.1 um. We kept 60.2 um,
since the slice routes without markers.

Timing by class, setup at SS and hold at FF, with scan flops, clock gates,
5% OCV and 30 ps of uncertainty, from ``placed_classes.rpt`` (ideal clocks)
and ``5_1_grt_classes.rpt``. The class report of the plan's outline gave
setup only. The design review's D2 class is the tags behind column B and D9
the head-pointer paths. No class misses hold at either stage.

.. list-table::
   :header-rows: 1

   * - Class (worst setup ps, endpoints below 0)
     - Plan, placed
     - First pass, placed
     - First pass, global route
     - Hold, placed and global route
   * - Register to register
     - -53.8, 9 of 12,112
     - -17.9, 3
     - -167.9, 2
     - +12.8, +10.4
   * - Input ports, output ports
     - +89.8, +73.1
     - +136.5, +103.5
     - +44.9, +62.0
     - +3.4, +55.7 and +11.9, +41.4
   * - Tags behind column B (D2), write
     - +14.7
     - +34.3
     - -60.1, 1 of 195
     - +43.0, +36.6
   * - Tags behind column B (D2), address
     - -53.8, 9 of 24
     - -17.9, 3 of 24
     - -167.9, 1 of 24
     - +77.0, +49.2
   * - Tags behind column B (D2), read
     - +388.0
     - +398.0
     - +253.3
     - +213.2, +206.9
   * - Tags in column B, write, address, read
     - +65.3, +61.3, +550.3
     - +84.1, +103.7, +560.5
     - +17.7, +37.3, +506.0
     - +32.7, +32.5, +198.9 and +29.0, +34.0, +153.4
   * - Tags at the passages, write, address, read
     - +57.7, +40.9, +379.1
     - +88.6, +69.6, +384.5
     - +24.0, +47.2, +262.7
     - +51.7, +74.2, +214.8 and +49.7, +54.8, +201.5
   * - Queue-state register file, in
     - +74.8
     - +109.4
     - +26.0
     - +14.9, +24.1
   * - Head pointer to its loads (D9)
     - -41.6, 7 of 4,225
     - +5.5
     - -164.8, 2 of 4,225
     - +17.7, +10.8
   * - Head advance, window flops, clock gates on the head
     - +98.4, +43.6, +116.5
     - +106.4, +91.3, +147.8
     - +86.1, +47.5, +34.3
     - +17.7, +20.9, +179.6 and +10.8, +11.7, +198.8

The worst placed path still runs from a network lane's head register to an
address pin of tag 1, and spends 728.0 ps in cells and 153.6 ps in wires
over 446.4 um:

::

    slack -17.9 ps, u_ingress.nw_head[98]$_DFFE_PP_/QN to u_tag_table.g_bank[1].u_sram.u_macro/addr_in[4]

At global route the two misses are an address pin of tag 3 and a write data
pin of tag 1, both behind column B and both from the network lane's head
register. The address path ends in two wires of 51.9 and 55.7 um that the
estimate gives 193 ps, down the channel from the passage. The routed and
extracted slice no longer shows them.

Detailed route and final timing
-------------------------------

Detailed routing left three cut-spacing markers on V4 at the top address and
write-enable pins of configuration B, in the gap under tag 1. The nets there
join both configuration SRAMs, whose pins share one x, and come down from M5
over column A. The reroute of the named nets moved the marker between
neighbouring address nets. The detailed route stage now takes out every net
named in earlier rounds from its third round on, and that cleared it. The
router's check of the final database finds no markers and no wiring faults.
The routed slice has 469,557 um of wire.

From ``6_final_slack.rpt``:

::

    slow max: clk    -1.1
    slow min: clk     7.3
    fast max: clk   153.7
    fast min: clk     0.4

The one setup miss at SS (total -1.5 ps) runs from window flop 1,728 to the
ring writer's grant head. The clock reaches the registers at about 225 ps
and the SRAM clock pins between 98.2 ps (tag 6) and 280.5 ps (tag 1, behind
column B). SLVT makes up 16.3% of the cells, and 1,520 hold buffers were
added.

The GDS (with the SRAMs empty) and the LEF and timing views at the slow,
fast and typical corners were written, and the routed picture was taken.

Attempts
--------

The runs of the earlier placement trial and of this pass, in order. The
counts of nets across the middle up to the core at 45% come from an earlier
count that also took nets over column B and the channel.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed setup (ps)
     - Nets across the middle
     - Global route over the adjusted capacity (tracks, edges)
   * - First floorplan, gaps open
     - +34.7
     - 2,016
     - 54,865, 34,726
   * - Gaps closed
     - -98.6
     - 1,963
     - 53,114, 34,339
   * - No timing weights
     - -53.8
     - 1,579
     - 18,736, 16,951
   * - SRAM clocks at the passages (plan's outline)
     - -53.8
     - 1,579 (1,462 in the strip)
     - 17,042, 15,867
   * - Density 0.55, capped (not kept)
     - -65.9
     -
     - not closed
   * - Pins at the ends (not kept)
     - -58.2
     - 1,822
     - 30,112, 24,966
   * - Core at 45% (diagnostic)
     - -26.6
     - 1,909
     - 6,961, 6,656
   * - Regions for the window logic and the writer (not kept)
     - stopped in global placement
     -
     -
   * - Strip of 60.2 um (first pass)
     - -17.9
     - 1,472
     - 1,118, 1,078, none short

**First floorplan.** With column B's gaps open the router sent the nets of
the SRAMs behind it through the 0.192 um gaps between column B's SRAMs.
Routing obstructions on M1 to M4 now close each gap, but for its first
0.5 um at the pins.

**Placement without timing weights.** The timing-driven global placement
buffered between its passes (6.7% more cell area), and its routability pass
then raised the target density from 0.62 to 0.71. Without timing weights the
nets across the middle fell from 1,963 to 1,579 and placed slack improved
from -98.6 to -53.8 ps, so the derivative places without them.

**SRAM clocks behind column B.** The buffer beside each SRAM clock pin is
placed 4 um west of the pin, which behind column B is the channel, and
legalization had put the one of configuration B 48 um away. That buffer now
stands at the nearer passage and takes its leaf from there.

**Logic strip.** The core at 45% had shown that width helps but that the
placer fills a wider strip with more crossings. The strip derived from the
crossing demand closed global routing and improved placed slack by 35.9 ps.

Not run or not checked
----------------------

- Sign-off of the derivative slice, its static IR drop over column B, and
  the equivalence of the placed and routed 64-deep slice with its RTL.
- Setup at SS misses by 1.1 ps after routing, and hold at FF keeps 0.4 ps,
  below the 10 ps that the block keeps for the top's flat timing. Neither
  was repaired.
- The top has not been placed with the wider slice.
- The tag banks and pin groups were not rearranged, and no placement that
  assigns every cell to a half was tried.
- Each configuration was placed once, with the placer's default seed.
- Release 1.0's placed DEF is unchanged (sha256 6d8d8835) and its floorplan
  check passes. The 1.1 GHz grade was not rebuilt.

.. image:: img/cae_slice_window64_place.png

.. image:: img/cae_slice_window64_route.png
