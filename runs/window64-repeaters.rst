Window-64 top: repeaters on the spine's long buses
==================================================

The derivative's first full pass missed setup at the top on one-cycle paths
across the spine: completion lanes from the network ingress to the north
slices' routers and on to their pins, the posting bus from the merge to the
north outputs, and the ring writers' buses from the slices to the merge
(record "Window-64 top: outline, grid and first route", section First
route). The repair had buffered those wires with BUFx2 and BUFx3 cells every
10 to 50 um, at 1.7 to 2.3 ps a micron. With coalescing off the latency is
13 cycles against a limit of 13, so no register stage may be added.

We therefore repeat the spine's long buses ourselves, once global placement
is done and before the repair sees them, with the repeated wire that the
timer finds fastest at the slow corner. The derivation is
``scripts/repeater_sweep.tcl``, the flow hook ``flow/cae_top/repeaters.tcl``,
and the trial's figures come from ``scripts/repeater_report.tcl``. Every run
used four threads.

Repeated wire
-------------

``repeater_sweep.tcl`` builds a scratch design in the layout tool with one
chain of 16 stages for each of 57 repeaters: BUFx2 to BUFx16f and INVx2 to
INVx13, each in RVT, LVT and SLVT. The stages stand on one line at a given
spacing. The wires are estimated from that placement with
``set_wire_rc -signal -layer``, which takes the layer's values from the
platform's ``setRC.tcl`` as the top's ``rc.tcl`` sources them. The session
reads the SS libraries and sets the late derate of 1.05 on cells and wires,
as the top's constraints do. Each chain is timed from the input of stage 5
to that of stage 13, where the slew has settled, and the worse of a rising
and a falling edge counts. Eight inverters make four pairs, so an inverter
chain counts every edge alike. Spacings run from 20 to 400 um in steps of
5 um.

A session times one layer, because the estimate keeps the via stack of the
first layer that a session estimates with. In one session M4's figure moved
by 1.4% when M2 was timed first.

.. code-block:: text

   for layer in M2 M3 M4 M5 M6 M7; do
     SWEEP_LAYER=$layer SWEEP_AT=120 PLATFORM_DIR=$PLATFORM SWEEP_DIR=$OUT \
     SWEEP_REPORT=$OUT/repeater_sweep_$layer.rpt \
     SWEEP_LEFS="$TECH_LEF $PLATFORM/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef" \
     SWEEP_LIBS="$PLATFORM/lib/NLDM/asap7sc7p5t_INVBUF_{RVT,LVT,SLVT}_SS_nldm_220122.lib.gz" \
     $LAYOUT -threads 4 -exit scripts/repeater_sweep.tcl
   done

``$LAYOUT`` is the layout tool of ``tools/tools.mk``. BUFx12f is the
fastest buffer on every layer in every threshold. The table gives the best
spacing and delay a micron of the best buffer and inverter of each kind,
with M2 and M3 beside the four upper layers because the router uses them too
(below):

.. list-table::
   :header-rows: 1

   * - Layer (ohm/um, fF/um)
     - BUFx12f RVT
     - BUFx12f LVT
     - BUFx12f SLVT
     - Inverters, LVT
     - Inverters, SLVT
     - BUFx12f LVT at 120 um
   * - M2 (46.2, 0.185)
     - 70 um, 0.998
     - 65 um, 0.827
     - 60 um, 0.739
     - INVx8, 45 um, 0.750
     - INVx8, 40 um, 0.666
     - 0.897
   * - M3 (36.3, 0.154)
     - 100 um, 0.814
     - 80 um, 0.674
     - 75 um, 0.603
     - INVx8, 55 um, 0.613
     - INVx8, 50 um, 0.544
     - 0.696
   * - M4 (20.3, 0.189)
     - 125 um, 0.691
     - 110 um, 0.572
     - 95 um, 0.510
     - INVx11, 65 um, 0.536
     - INVx11, 65 um, 0.474
     - 0.573
   * - M5 (19.3, 0.172)
     - 135 um, 0.642
     - 125 um, 0.533
     - 100 um, 0.475
     - INVx11, 70 um, 0.500
     - INVx11, 70 um, 0.443
     - 0.534
   * - M6 (11.9, 0.176)
     - 170 um, 0.530
     - 140 um, 0.437
     - 130 um, 0.388
     - INVx13, 95 um, 0.406
     - INVx11, 95 um, 0.362
     - 0.441
   * - M7 (12.5, 0.147)
     - 185 um, 0.491
     - 150 um, 0.406
     - 145 um, 0.361
     - INVx13, 110 um, 0.380
     - INVx11, 95 um, 0.339
     - 0.416

Delays are in ps a micron. The curves are flat near their best: 0.8 and
1.25 times the best spacing cost 1 to 4%. At its best spacing the LVT
BUFx12f leaves 63 to 85 ps of slew at the next input, against the limit of
320 ps. The closed form beside the sweep (intrinsic delay and drive
resistance fitted from the timer at 10 and 40 fF, with 0.4rc for the
distributed wire) puts the LVT BUFx12f's best spacing within 13% of the
timer's and its delay 9 to 13% lower, since it leaves out the slew that
the wire hands to the next stage. The timer's figures stand.

We take BUFx12f in LVT at 120 um:

- LVT inverters are 6 to 9% faster than LVT buffers at 55 to 75% of their
  spacing. That is twice the cells and a polarity to keep on every branch,
  which ``insert_buffer`` cannot do.
- SLVT buffers are about 11% faster, but every repeater would count against the
  top's limit of 32% SLVT cells, where the first pass stood at 23.4%. The
  repair still swaps repeaters to SLVT where a path needs it.
- The best spacing runs from 80 um on M3 to 150 um on M7, and the router
  chooses each net's layers (below). At 120 um the LVT BUFx12f is within
  3.3% of its best on every layer from M3 to M7.

Hook
----

``flow/cae_top/repeaters.tcl`` runs in the flow's resize step through
``PRE_RESIZE_TCL``, an existing hook of the flow that the project had not
used. The step loads the global-placed database (after
``POST_GLOBAL_PLACE_TCL``'s checks) and runs the hook ahead of its estimate
and ``repair_design``, so no new hook variable is needed. The hook:

- finds the buses: signal nets driven by a cell or a slice pin, seen through
  their buffers, with at most 16 loads, whose farthest load lies
  ``REPEATER_MIN_LENGTH`` or more from the driver (Manhattan, pin to pin),
  and whose driver or loads are named within three cells of logic on either
  side. A name is a register of one of ``REPEATER_UNITS``, a slice pin or an
  output port. Clock nets, scan pins and nets from input ports are left out;
- removes every buffer on those nets with ``remove_buffers``, which here are
  the timing-driven placement's repair buffers and the output ports' buffers;
- puts ceil(L / 120 um) of ``REPEATER_CELL`` on a bus of length L, the first
  beside the driver and the rest at equal steps on the straight line to the
  farthest load. Each load goes to the nearest repeater, and a load off the
  line gets a branch of its own. Each repeater stands on the nearest row and
  site, which at the top lie in the spine only, and ``insert_buffer`` inserts
  them from the far end;
- holds the repeaters' output nets with ``set_dont_touch``. Loads within
  30 um of the driver and scan inputs stay on the driver's net, which is not
  held, so that hold repair can still pad them;
- writes ``repeaters.rpt`` among the stage's reports.

It stops with an error when a setting is missing, the cell is in no library,
no bus is found, a buffer is left on a bus after the removal, or the timer
cannot find a pin. It was seen to fail on bad settings:

.. code-block:: text

   REPEATER_MIN_LENGTH=10000            [ERROR FLW-0982] repeaters: no net of 10000 um or more starts or
                                        ends in u_fl_ingress u_nw_ingress u_router u_post_merge, a slice or a port
   REPEATER_CELL=BUFx12g_ASAP7_75t_L    [ERROR FLW-0981] repeaters: BUFx12g_ASAP7_75t_L is in none of the libraries
   REPEATER_UNITS=                      [ERROR FLW-0980] repeaters: REPEATER_UNITS is not set

Two earlier versions held more. Holding the nets from the network inputs
left hold repair no place to pad ``u_nw_ingress``, and hold at global route
failed by 41.2 ps. Holding the drivers' nets, which carry the scan hops,
failed hold by 21.3 ps at the routers' scan inputs.

The repair honours the held nets, and none of them got a buffer. It still
sizes the repeaters. At global route 1,558 of the 4,811 were BUFx12f, 86
were larger (BUFx12, BUFx16f) and 3,167 smaller, on paths with slack to
spare. 2,564 were RVT, 1,070 LVT and 1,177 SLVT.

Layers
------

OpenROAD cannot keep a net to chosen layers. The global router routes every
signal net within ``set_routing_layers -signal``, and only clock nets that
reach no register take the ``-clock`` range. A non-default rule sets widths,
spacings and vias, not layers, and ``global_route``'s
``-critical_nets_percentage`` and ``-resistance_aware`` apply to all nets
alike. The router is left to choose the layers, and the spacing above holds
on any of M3 to M7.

In the trial the repeated nets' global routes lay 31.8% on M3, 24.5% on M5,
20.6% on M7, 9.3% on M4, 9.0% on M6, 4.0% on M2 and 0.8% on M1 (pin
access), by the longer side of each guide. The other nets over 50 um had
27.8% on M3. A trial that held the repeated nets to M4 to M7 with a command
of the layout tool's own cut their M3 share to 11.7%, but moved the other
long nets onto M3 (58.8%), and setup at global route came to +0.5 ps against
+10.6 ps. The plan does without it.

Trial on the first-pass top
---------------------------

We copied the first pass's global-placed top (the build of ``121bf6c``) and
its slice into a build folder of our own. From the copy of
``3_3_place_gp.odb`` we ran the flow's steps from the resize step to
detailed placement (``do-3_4_place_resized`` to ``do-3_place``), with the
hook enabled by the settings under "Enabling it", then the clock tree and
global route as the Makefile runs them (``do-4_1_cts do-4_cts``,
``do-5_1_grt``). The top's scripts are those of ``ee627fa``, unchanged for
the top since ``121bf6c``. A control run without the hook gave the first
pass's figures again exactly (-166.3 ps at global route, 36,267 cells,
23.38% SLVT), so "before" below is the first pass.

The class and bus figures come from ``repeater_report.tcl``, sourced in a
copy of the global-route hook right after its slack report, in both runs.
They are the stage's own timing at both corners, before the branch wires are
laid as special wiring.

The hook found 2,351 buses and put 4,811 repeaters on them in 0.2 s, and it
removed 4,220 buffers:

.. list-table::
   :header-rows: 1

   * - Buses
     - Count
     - Repeaters
     - Mean length (um)
     - Longest (um)
   * - Slice pins to the spine (ring writers' ``post_data``, ``post_addr``
       and ``post_vector``, ``cfg_rdata``)
     - 1,326
     - 2,612
     - 188
     - 356
   * - Spine to output ports (``post_*``, ``irq_vector``)
     - 622
     - 1,256
     - 171
     - 251
   * - Spine to slice pins (``cpl_fl_*``, ``cpl_nw_*``, ``cfg_*``,
       ``ts_value``)
     - 154
     - 429
     - 218
     - 468
   * - Within the spine (ingress to router, the routers' selects)
     - 249
     - 514
     - 174
     - 305

Setup at global route
~~~~~~~~~~~~~~~~~~~~~

Worst slack in ps and failing endpoints, slow corner for setup and fast for
hold:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - Spine register to register
     - -166.3 (139)
     - +15.6
     - +10.6
     - +11.6
   * - Register to clock gate
     - -10.8 (1)
     - +137.6
     - +75.5
     - +81.6
   * - Input ports
     - -90.3 (9)
     - +10.6
     - +22.4
     - +16.5
   * - Output ports
     - -89.9 (419)
     - +20.8
     - +84.7
     - +78.0
   * - Into the slices' pins
     - -115.9 (44)
     - +41.1
     - +85.7
     - +93.6
   * - Out of the slices' pins
     - -60.9 (14)
     - +12.6
     - +44.0
     - +39.7
   * - Whole top, worst and TNS
     - -166.3, -19,049.5
     - +10.6, 0.0
     - +10.6
     - +11.6

Every class meets at global route with the repeaters. The worst ends are now
``u_fl_ingress.valid_1`` (inputs, +10.6 ps) and
``u_post_merge.merge_q[310]`` (from a slice, +12.6 ps).

Delay a micron
~~~~~~~~~~~~~~

The report cuts the worst path of each bus into legs at its logic cells, so
that a leg runs from a logic output through buffers and wires to the next
logic input. The longest leg's delay over the straight distance it spans is
the bus's delay a micron. The whole path from the startpoint's output is
given the same way, logic included:

.. list-table::
   :header-rows: 1

   * - Path, at global route
     - Before
     - After
     - Gain (ps/um)
   * - Posting bus, ``u_post_merge.entry_1[211]`` to ``post_data[195]``,
       longest leg
     - 1.11 (133 um from the repair's ``remap10045``, 3 buffers)
     - 0.61 (206 um, 2 repeaters)
     - 0.50
   * - The same path, whole (229 um)
     - 1.88
     - 0.82
     - 1.06
   * - Completion leg, ``u_nw_ingress.read_pointer`` to
       ``u_router.g_slice[3].nw_head[41]``, longest leg
     - 2.37 (284 um, 13 buffers)
     - 0.73 (171 um, 2 repeaters)
     - 1.64
   * - Worst posting output, longest leg
     - 0.94 (207 um, 7 buffers)
     - 0.85 (138 um, 2 repeaters)
     - 0.09
   * - Worst completion into the north slices, longest leg
     - 1.65 (133 um, 5 buffers)
     - 0.81 (146 um, 2 repeaters)
     - 0.84
   * - Worst ring writer into the merge, longest leg
     - 2.84 (200 um, 15 buffers)
     - 1.39 (84 um, 2 repeaters)
     - 1.45

The plan beats the repair by 0.50 ps a micron on the posting bus and by
1.64 on the completion leg, against the 0.48 and 0.35 asked. The after
figures include the repair's sizing: the named posting path keeps +151.6 ps
and the completion path +192.1 ps, and their repeaters were made smaller.
Detours count too. One held net of ``cfg_valid`` runs 107 um between its
repeaters through the spine's congested middle (y = 270 to 370 um) and
carries 27.3 fF of wire, about one and a half times a straight wire on M5. At the final stage the
completion path's longest leg is the same ``_20514_`` to ``_20516_`` leg in
both runs, 284 um at 2.39 ps a micron before and 0.70 after.

Cells, routing and the final stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run went on beyond the brief through detailed routing and the final
report, from the same database (``do-5_2_route`` to ``do-6_report``, no
GDS):

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - With repeaters
   * - Standard cells at global route
     - 36,267
     - 26,859
   * - Buffers at global route (repeaters among them)
     - 23,533 (2,094.0 um2)
     - 14,233 (1,654.6 um2), 4,811 repeaters (792.5 um2)
   * - Hold buffers, share of the cell area
     - 2,508, 5.09%
     - 3,164, 6.93%
   * - SLVT share of the cells
     - 23.38%
     - 12.95%
   * - Global route after 30 rounds, over the adjusted capacity
     - 1,233 tracks on 1,205 edges, tightest area 143%
     - 1,978 tracks on 1,976 edges, tightest area 121%
   * - Share of the die above 100%
     - 1.5%
     - 1.1%
   * - Pins over the slew limit, saved global-route database (SS)
     - 6 (``u_slice_se/post_data[416]`` 336.6 ps)
     - 0
   * - Detailed route: markers, wire, vias
     - 0, 758,808 um, 450,681
     - 0, 724,628 um, 385,719
   * - Final stage, setup (SS) and hold (FF)
     - -88.2 ps, +10.7 ps
     - -16.7 ps, +2.1 ps

At the final stage every class meets setup but the input ports: register to
register +50.2 ps, outputs +45.6 ps, into the slices +49.4 ps, out of the
slices +62.0 ps, inputs -16.7 ps on 8 ends. The worst runs from
``fl_data[40]`` to ``u_fl_ingress.entry_1[40]`` through three repair
buffers and four hold buffers (162 ps), which the input's 550 ps outside
budget cannot carry. The hook leaves nets from input ports to the repair.
The final hold of +2.1 ps is at a scan hop into ``u_post_merge.entry_1[320]``
on a net that is not held.

Enabling it
-----------

These lines in ``flow/cae_top/config.mk``, after ``POST_DETAIL_PLACE_TCL``,
enable the hook for the derivative alone. The trial ran with exactly these:

.. code-block:: make

   # The window-64 derivative repeats the spine's long buses ahead of repair (repeaters.tcl).
   ifneq ($(WINDOW_DEPTH),)
   export PRE_RESIZE_TCL      = flow/cae_top/repeaters.tcl
   export REPEATER_CELL       = BUFx12f_ASAP7_75t_L
   export REPEATER_SPACING    = 120
   export REPEATER_MIN_LENGTH = 100
   export REPEATER_UNITS      = u_fl_ingress u_nw_ingress u_router u_post_merge
   endif

With them, make gives all five variables empty for release 1.0 and for
``GRADE=1100mhz``, and the values above for ``WINDOW_DEPTH=64``. The
Makefile hashes ``flow/cae_top/*.tcl`` into every configuration's placement
stamp, so the new file makes the next ``make place-top`` place release 1.0
and the grade again, with the hook off. The hook finds the buses by name
and length and places on the rows it finds, so the new outline of about
251 x 432 um needs no other setting. Its buses are shorter, so they get
fewer repeaters.

What failed or was not checked
------------------------------

- Input ports fail setup by 16.7 ps at the final stage. The plan leaves them
  to the repair, which pads hold at the ingress registers.
- Final hold is +2.1 ps at FF, under the flow's 10 ps margin, and hold
  buffers rose to 6.93% of the cell area (limit 10%).
- The repair's own crosstalk estimate flags 4,142 pins into or beside the
  slices where a switching neighbour could slow an edge, against 163 in the
  first pass. Sign-off sets no such limit, and it was not looked into.
- The global route has more edges over the adjusted capacity than the first
  pass, with a lower peak. Detailed routing closed without markers.
- The delays a micron at global route come from the stage's estimate of the
  global routes, not from extraction.
- Not run: GDS, views, flat timing, the sign-off command, static IR, the own
  checks, the equivalence check, the new outline, and a rebuild of release
  1.0 and the grade with the settings in place.
