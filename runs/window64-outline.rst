Window-64 slice: the outline at 52%
===================================

The first full pass could not route the slice at the plan's taller outline
at 52%, and was built at 41.5% instead (Window-64 slice run record). Three
arrangements were to be tried in order, and the first one to route at 52%
with placed setup within about 5% of the period ends the search. The first
one, the wide slice, was taken, so the other two were not run.

Every figure below comes from the RTL of commit ``c14c7f9`` (32,746 cells,
5,918 registers) with the slice scripts of ``ee627fa``, built with
``WINDOW_DEPTH=64`` by ``make place-slice``, then the clock tree and global
route, and ``make gds-slice views-slice``. ``da8cd78`` rebuilt it from an
empty folder with bit-equal netlist and DEF.

Arrangement 1: the wide slice
-----------------------------

The slice keeps release 1.0's height (die 211.68 um, core 209.52 um), with
column A on the east edge in release 1.0's stack of seven SRAMs: tags 0 and
1, configuration A, the queue-state register file, configuration B, tags 2
and 3. The other four tags stand in two back-to-back pairs at the ends, in
the band of column A's end tag. The western tag of each pair (5 north, 6
south) is in R0 and faces the logic. The eastern one (4 north, 7 south) is
in MY and faces the end channel, which it shares with column A's end tag
(0 north, 3 south). Each channel thus holds two fold partners of the writer,
whose write data and write row are already one net for every bank.

Derivation before placement:

- Nets across the middle. The first pass counted about 1,460 nets across the
  slice's middle. The open middle runs from the pins to column A's halo,
  81.86 um, which carries 2,076 nets at release 1.0's 0.7245 nets a track and
  35 vertical tracks a micron on M3 and M5.
- End channels. The floorplan script counts the signal nets on the pins of
  each channel's two tags, 212 north and 214 south, which need 8.360 and
  8.439 um at the same ratio. With 20% margin, rounded up to the 0.432 um
  grid, and the MY tag's origin on the grid, both channels are 10.496 um.
  Each end band, channel included, is a hard placement blockage from the
  pair's halo (x = 38.880 um) to the core's east edge.
- Detour. A channel tag's pins span its 42 um height, so its farthest pin
  lies about 44 um up the channel from the mouth. Release 1.0 had no such
  detour, and the first pass's tags behind column B had up to 90 um.

Synthesized area and the SRAMs at 52% give a core of 101.088 x 209.520 um
(52.01% at the floorplan) and a die of 103.248 x 211.680 um, 21,855.5 um2
against the goal of 21,950 um2.

.. figure:: img/cae_slice_window64_place.png
   :width: 40%

   Placed wide slice (pins on the west edge at the left).

Results
-------

The placed crossing profile (``placed_crossings.rpt``) peaks at y = 96.1 um,
in the open middle:

::

    Open from 1.080 um to column A's halo at 82.944 um, middle at 105.840 um; capacity 25.36 nets a micron
    End channel north: 215 nets of u_tag_table.g_bank[0].u_sram.u_macro and u_tag_table.g_bank[4].u_sram.u_macro, 10.496 um wide, carries 266 at the ratio
    End channel south: 214 nets of u_tag_table.g_bank[3].u_sram.u_macro and u_tag_table.g_bank[7].u_sram.u_macro, 10.496 um wide, carries 266 at the ratio
      y    41.1 um   791 nets, open  37.80 um, carries   959
      y    96.1 um  1990 nets, open  81.86 um, carries  2076
    Widest cut: 1990 nets at 96.1 um

Global route after the clock tree ended with 537 tracks over the adjusted
capacity on 299 edges and none short of tracks. The repair at global route
raised this to 961 tracks on 837 edges, still none short. Detailed routing
ended with no marker. ``scripts/congestion_regions.py`` bins the markers of
the congestion reports by region of the floorplan:

.. list-table:: Tracks over the adjusted capacity by region (markers of the congestion report)
   :header-rows: 1

   * - Region
     - After global route
     - After the repair at global route
   * - End channels, north and south
     - 0, 0
     - 0, 0
   * - Open middle, west of column A
     - 57
     - 545
   * - South end pair and halo
     - 478
     - 326
   * - South end band, logic west of the pair
     - 1
     - 9
   * - North end band and pair
     - 0
     - 0

The south pair's figure is one row of gcells along the die's south edge,
below the pair, where the router runs nets from the south logic east under
the tags. It stays within the reserve, and detailed routing clears it.

Before and after, against the first pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan's taller outline, 52%
     - First pass, 41.5%
     - Wide slice, 52%
   * - Slice die (um)
     - 85.968 x 254.880
     - 107.136 x 254.880
     - 103.248 x 211.680
   * - Utilization at floorplan, placed
     - 52.01%, 54.35%
     - 41.52%, 43%
     - 52.01%, 54.1%
   * - Nets across the middle, widest cut
     - 1,462, 1,536
     - 1,472, 1,751
     - 1,641, 1,990
   * - Open width at the widest cut (um)
     - 39.5
     - 60.7
     - 81.9
   * - Global route over the adjusted capacity (tracks), edges short
     - 17,042, 533
     - 1,118, 0
     - 537, 0
   * - Placed setup, register to register (ps)
     - -53.8
     - -17.9
     - +42.4
   * - Tags behind column B or in the end channels, placed and global route (ps)
     - -53.8, not routed
     - -17.9, -167.9
     - +42.4, +32.6
   * - Head pointer to its loads (D9), placed and global route (ps)
     - -41.6, not routed
     - +5.5, -164.8
     - +49.5, +44.1
   * - Routed, setup SS and hold FF in the flow's timing (ps)
     - not routed
     - -1.1, +0.4
     - +41.9, +10.3

Timing by class at global route (``5_1_grt_classes.rpt``, setup at SS and
hold at FF, scan flops, clock gates, 5% OCV and 30 ps of uncertainty in):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup placed (ps)
     - Setup global route (ps)
     - Hold global route (ps)
   * - Register to register
     - +42.4
     - +32.6
     - +10.7
   * - Input ports, output ports
     - +129.3, +127.0
     - +58.1, +85.7
     - +14.6, +40.8
   * - End-channel tags (0, 3, 4, 7): write, address, read
     - +42.4, +102.2, +367.9
     - +32.6, +55.7, +254.7
     - +37.4, +40.7, +202.1
   * - Tags facing the logic (1, 2, 5, 6): write, address, read
     - +87.1, +97.9, +498.0
     - +32.8, +58.1, +459.6
     - +28.3, +44.2, +180.9
   * - Queue-state register file in, out
     - +126.9, +647.4
     - +77.1, +611.4
     - +15.5, +173.1
   * - Head pointer from the head, advance into the head
     - +49.5, +99.3
     - +44.1, +98.8
     - +10.7, +10.7
   * - Window flops, clock gates from the head
     - +83.3, +153.4
     - +35.2, +48.0
     - +15.6, +191.3

The worst path at global route runs from a network lane's head register to
a write data pin of tag 0, through the end channel:

::

    slack 32.6 ps, u_ingress.nw_head[84]$_DFFE_PP_/QN to u_tag_table.g_bank[0].u_sram.u_macro/wd_in[41]

The routed slice's final timing in the flow (``6_final_slack.rpt``):

::

    slow max: clk    41.9
    slow min: clk    28.6
    fast max: clk   242.3
    fast min: clk    10.3

Later changes to the slice
--------------------------

Two fixes from closure changed the placement after these runs, not the
arrangement. From ``46dcd14`` the derivative puts back the input buffers
that repair removes and holds them, and from ``85b269a`` every port buffer
farther than 10 um from its pin moves beside it ahead of the repair at
placement (264 of them had been pulled toward their logic). The routed slice
of ``85b269a``, rebuilt bit-equal at 5 and 8 threads, reads in the flow's
timing:

::

    slow max: clk    26.1
    slow min: clk    28.3
    fast max: clk   251.8
    fast min: clk    10.9

The pictures in ``runs/img`` are of that build.

Arrangements 2 and 3
--------------------

Not run. The wide slice met both conditions, so the taller outline with
column B's tags at the ends and the split of the per-queue state by queue
half were not tried, and the repeated spine bus that arrangement 2 needed
first was not required for the choice.

What was not checked
--------------------

- The crossing profile counts a net across a latitude from its pins' span,
  not from its route.
- The end-channel class levers (registers at the channel mouth, SLVT,
  sizing) were not needed at this stage, and no write register was made.
