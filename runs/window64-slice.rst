Window-64 slice floorplan and placement trial
=============================================

These runs took the 64-deep slice of RTL commit c14c7f9 (eight tag banks,
2,048 window flops) through synthesis, the new two-column floorplan and
placement (``make synth-slice place-slice floorplan-check WINDOW_DEPTH=64``),
and then through the clock tree and global route with the stage target of
``5_1_grt.odb``. Every figure below comes from that RTL. Global routing did
not close, so detailed routing, the GDS and the views were not run.

Outline
-------

Synthesis gave 32,746 cells with 5,918 registers. The outline follows
release 1.0's method: 5,160.0 um2 of standard cells (each flop at its scan
twin's area) and 5,856.3 um2 of SRAM at 52% give 21,185 um2 of core. The
height is column A's, which holds five tags and the three narrow SRAMs:
5 x 42.0 + 2 x 11.232 + 16.8 um of SRAM on M4 tracks, seven gaps of 0.192 um
and one track at the start make 250.656 um, which rounds up to a core of
252.720 um and a die of 254.880 um on the 2.16 um grid. The width then comes
to 83.808 um of core and 85.968 um of die, at 52.01%. The routing channel is
inside the core, as the plan counts it.

Column B holds three tags, 3 x 42.0 + 2 x 0.192 = 126.384 um, centred in the
core from 64.224 to 190.608 um. The passages are 63.144 um (south) and
63.192 um (north). Column B stands 8.0 um west of column A, rounded down to
the 0.432 um grid, which gives a channel of 8.336 um. One hard blockage takes
column B with its halo, the channel and the notch behind configuration B out
of placement, and the rows beside column B end at that blockage, since the
tap step had left row pieces with end caps in the channel.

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
Tags 2 and 6 face the logic directly. The ring writer's output stage sits by
the posting pins in the north half, and the lane registers follow it there.

The M5 grid keeps the core pitch of 2.976 um, with a second set of pairs
midway over each column (1.488 um). Column A has six such pairs from
69.540 um and column B five from 45.732 um. The channel keeps the core pitch
for its signal wires.

Floorplan check
---------------

``make floorplan-check`` now reads the derivative's settings and covers both
columns (order, R0 with the pins west, column B's common east edge), the
channel, the passages, what stands behind column B and at each passage, the
closed gaps in column B and an empty channel. It passes 91 items on the
placed derivative and its 60 on release 1.0. A copy of the placed DEF with
tag 2 moved 3.456 um east fails:

::

    FAIL u_tag_table.g_bank[2].u_sram.u_macro east edge at 62.944 um, column B's at 59.488
    FAIL channel of 4.880 um between the columns, at least 8 and SRAM_CHANNEL
    FAIL the gap below u_tag_table.g_bank[2].u_sram.u_macro is closed on M2 and M4 ()
    FAIL the gap below u_tag_table.g_bank[5].u_sram.u_macro is closed on M2 and M4 ()
    FLOORPLAN CHECK FAILED: 4 of 91

A flow setting under a conditional that the check cannot read stops it with
an error.

Placement and global route
--------------------------

The final trial places at 54.35% utilization. Setup at SS, with scan flops,
clock gates, 5% OCV and 30 ps of uncertainty, misses by 53.8 ps at placement
(ideal clocks, TNS -266 ps), on nine addresses of the tags behind column B.
SLVT makes up 17.1% of the cells. Global routing after the clock tree ends
with overflow and stops the flow:

::

    [INFO GRT-9038] Overflow: 17042 tracks on 15867 gcell edges, 533 edges short of tracks.
    [INFO GRT-9011] Tightest area (42.2, 61.6) (44.5, 63.8) um: 145% of what detailed routing can fill; 27.0% of the die is above 100%.
    [INFO GRT-0018] Total wirelength: 640105 um

The router's congestion report, binned by the columns' coordinates, puts
nearly all of it in the logic strip west of column B. The channel has none.

.. list-table::
   :header-rows: 1

   * - Region
     - Tracks over (horizontal, vertical)
   * - Strip west of column B
     - 882, 15,279
   * - Over column B (M5) and its halo
     - 20, 1,408
   * - South logic
     - 269, 1,139
   * - South passage beside the columns
     - 655, 225
   * - North passage beside the columns
     - 56, 17
   * - North logic
     - 90, 24
   * - Column A
     - 13, 0
   * - Channel
     - 0, 0

The strip is 39.5 um wide (from the core edge to column B's halo) and
carries every north-south net of the slice. At the platform's 25% reserve it
has about 35 vertical tracks per um, some 1,380 tracks, and 1,579 nets cross
its middle (1,658 at y = 153 um). Release 1.0 has 1,286 nets at its widest
cut over a 45 um strip with about 1,775 tracks, and closed with 24 tracks
over. The window bitmap's gathers (window and head selects for both lanes,
the requests for the grant) run between flops that fill the whole height,
and the placement leaves the last 25 um at each end empty.

Timing by class at SS, from the flow's class report at placement and from
the same report on a global route of the clock-tree database with its
overflow allowed (so the second column only indicates the detours):

.. list-table::
   :header-rows: 1

   * - Class
     - Placement: worst (ps), endpoints below 0
     - Global route: worst (ps), endpoints below 0
   * - Register to register
     - -53.8, 9 of 12,112
     - -517.0, 3,367
   * - Input ports, output ports
     - +89.8, +73.1
     - +5.4, +34.1
   * - Tags behind column B, write (window check to tag write)
     - +14.7
     - -517.0, 195 of 195
   * - Tags behind column B, address (grant and window check to tag address)
     - -53.8, 9 of 24
     - -379.3, 24 of 24
   * - Tags behind column B, read (tag data to the read register)
     - +388.0
     - -147.0, 2 of 189
   * - Tags in column B, write, address, read
     - +65.3, +61.3, +550.3
     - -183.2, -127.1, +395.9
   * - Tags at the passages, write, address, read
     - +57.7, +40.9, +379.1
     - -249.8, -171.2, -141.1
   * - Queue-state register file, in
     - +74.8
     - -208.1
   * - Head pointer to its loads
     - -41.6, 7 of 4,225
     - -509.1, 3,114
   * - Head advance, window flops, clock gates on the head
     - +98.4, +43.6, +116.5
     - +26.6, -119.0, -126.1

The worst path of the class behind column B, at placement, from the network
lane's head register to an address pin of tag 1, spends 786.9 ps in 29 cells
and 132.6 ps in wires over 481.0 um. It runs from the lane register at the
north end to the window check in the south and back:

::

    from    54.3 ps  u_ingress.nw_head[98]$_DFFE_PP_/QN      (30.1, 224.2)
    wire    11.9 ps  56.2 um  _35222_/A                      (28.7, 101.9)
    wire    19.9 ps  82.2 um  remap8617/B                    (40.3, 175.9)
    wire    11.2 ps  60.4 um  remap7700/B2                   (40.2, 153.5)
    wire    45.9 ps  27.6 um  u_tag_table.g_bank[1].u_sram.u_macro/addr_in[4]  (67.8, 153.2)

The last wire is estimated straight through column B. Routed, it leaves by
the north passage and comes back down the channel, about 90 um more, which is
where most of the 417 to 430 ps of wire delay in the class's worst paths at
global route come from. The head-pointer
path (D9) ends on the same pins and shares this tail (-41.6 ps, 495.6 um).
The worst read path, from tag 3 to lane 3's data register, crosses the
waist northwards over 161 um. The head advance keeps +98.4 ps.

Attempts
--------

**First floorplan.** With column B's gaps open the router sent the nets of
the SRAMs behind it through the 0.192 um gaps between column B's SRAMs
(tightest area 575% at (43.3, 104.9) um, between tags 6 and 2, on the write
data of configuration B and the read data of tag 3). Routing obstructions on
M1 to M4 now close each gap, but for its first 0.5 um at the pins. The gaps
cleared, and the overflow over column B then sat on the SRAMs themselves, as
part of the shortage in the strip beside it.

**Placement without timing weights.** The timing-driven global placement
buffered between its passes (6.7% more cell area), and its routability pass
then raised the target density from 0.62 to 0.71. On the legalized global
placement the global router found 44,722 tracks over with it and 6,022
without, and on the placed slice the nets across the middle fell from 1,963 to
1,579. Placed slack improved too, from -98.6 to -53.8 ps, so the derivative
places without timing weights. Both placements keep the lane registers at the
north end, about 100 um from their pins.

**SRAM clocks behind column B.** The buffer beside each SRAM clock pin is
placed 4 um west of the pin, which behind column B is the channel, and
legalization had put the one of configuration B 48 um away. It clocked that
SRAM 252 ps after the earliest register. The buffer now stands at the nearer
passage and takes its leaf from there, and the skew among SRAMs and
registers fell to 184 ps (configuration B at 310.9 ps).

Three further runs tested what might relieve the strip, and were not kept.
A placement density of 0.55, held as the cap of the routability pass, spread
the cells into longer wires (791,703 um) and missed placement by 65.9 ps.
Packing the completion and posting pins into the 62 um at each end raised
the nets across the middle to 1,822 and the overflow to 30,112 tracks. A core
at 45% (96.768 um wide, outside the plan) still ended with 6,961 tracks on
6,656 edges.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed setup (ps)
     - Nets across the middle
     - Global route overflow (tracks, edges)
     - Wire (um)
   * - First floorplan, gaps open
     - +34.7
     - 2,016
     - 54,865, 34,726
     - 621,529
   * - Gaps closed
     - -98.6
     - 1,963
     - 53,114, 34,339
     - 627,015
   * - No timing weights
     - -53.8
     - 1,579
     - 18,736, 16,951
     - 648,577
   * - SRAM clocks at the passages (final)
     - -53.8
     - 1,579
     - 17,042, 15,867
     - 640,105
   * - Density 0.55, capped (not kept)
     - -65.9
     -
     - not closed, 17,710 over 115%
     - 791,703
   * - Pins at the ends (not kept)
     - -58.2
     - 1,822
     - 30,112, 24,966
     - 667,620
   * - Core at 45% (outside the plan)
     - -26.6
     - 1,909
     - 6,961, 6,656
     - 633,792

The plan's levers do not reach this overflow. Widening the channel takes
width from the strip, and moving column B changes the passages, which carry
little. On D2, registers at the passage mouths need registers of their own
for the banks behind column B, since the paths start at the lane registers
and head pointers that every bank and the window share. SLVT and sizing are
already in the placement repair. The write register in front of the banks
behind column B, at depth 64 only, would cut the paths above at the
accepted completion and give the detour through the passage a cycle of its
own. Turning column B to face east needs a logic strip of at least 14 um of
rows between the columns (rows under 14 um get no taps), which would take
about 10 um from the strip that overflows, so we have not tried it.

Not run or not checked
----------------------

- Detailed routing, fill, the GDS and the views. The flow stops at global
  route, so there is no routed picture.
- Timing at global route is from a session that allowed the overflow, with
  its detours. It shows where the routes go, not what a routed slice meets.
- The static IR drop of the grid over column B, and every sign-off check.
- Equivalence of the placed 64-deep slice with its RTL.
- Each configuration was placed once. The runs of the placer are
  deterministic here, and their spread over seeds is unknown.

.. image:: img/cae_slice_window64_place.png
