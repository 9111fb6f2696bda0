Top clock tree and routing
==========================

These runs took the placed ``cae_top`` (RTL commit 90be18a, 13,089
synthesized spine cells, the four slices as routed views) through the
scripted H-tree, the spine's clock tree, global and detailed routing, fill,
the final report with extraction and the GDS with the slice's GDS merged in
(``make gds-top``). As for the slice, each stage starts from the database of
the one before in ``build/cae_top/route``. On eight threads the whole run
from the placed top to GDS took about 3 minutes.

H-tree and the spine's tree
---------------------------

``flow/cae_top/route/htree.tcl`` builds the top's clock before the tree
builder runs:

- a trunk of three BUFx12f buffers on the spine's axis, from the ``clk`` pin
  at the south edge to the root, one row below the die centre,
- the four root gates of ``wake_control`` and a BUFx12f beside each, in the
  two rows at the centre, a 12-site gap from the axis,
- a BUFx12f at each slice's tap, at the spine's edge in the row whose edge
  meets the tap.

The die centre lies on a row edge and a site edge, so the cells of the four
branches stand as exact mirror images: south branches in the row below the
centre, north ones in the row above, west ones flipped about the axis. The
branch nets and the trunk run on M6 and M7 (``set_routing_layers -clock``)
at double width and spacing.

For the spine's tree the clock is defined at the root buffer's output, with
the root gates taken off the root net, so the tree builder makes an ordinary
tree over the spine's 3,586 registers and 73 inferred clock gates and leaves
the trunk alone. After it, the root gates join the root net again, the
functional SDC is read again, and ``clock::balance`` puts BUFx4f buffers one
at a time between the root net and the spine's tree until the spine's mean
register arrival at SS meets the slices' (tap arrival plus the slice's
clock path from its view):

.. code-block:: text

   slice registers behind the tap (slow view, latest 199.1 ps, offset -12.0 ps): 187.1 ps
   buffers  0: spine registers 256.0 ps, slice registers 411.5 ps, gap 155.5 ps
   buffers  1: spine registers 297.1 ps, slice registers 396.5 ps, gap 99.5 ps
   ...
   buffers  7: spine registers 396.0 ps, slice registers 396.7 ps, gap 0.8 ps
   last buffer added 16.5 ps

The offset comes from flat timing of the first routed top, which put the
slices' mean register arrival 12 ps below the latest path in the slice's view.
Balanced to the latest path, the first run left the spine 20 ps late at SS.

First pass (commit 3f9380d)
---------------------------

The first pass reached GDS with no router violation, but missed setup:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - TNS (ps)
     - Hold, FF (ps)
   * - clock tree, placement estimates
     - +10.6
     - 0
     - +10.1
   * - global route
     - -34.6
     - -611.9
     - +10.4
   * - final, extracted
     - -25.1
     - 
     - +9.7

The worst paths ran from one slice's ``post_urgent`` through the merge's
accept logic into another slice's ``post_ready``, in one cycle:

.. code-block:: text

   Startpoint: u_slice_sw (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_slice_nw (rising edge-triggered flip-flop clocked by clk)
    215.7  215.7   clock network delay (propagated)
    398.2  613.9 v u_slice_sw/post_urgent (cae_slice)
     42.9  656.8 v wire27941/Y (BUFx6f_ASAP7_75t_L)
     ...         (five more buffers along the spine)
     37.3  994.3 ^ max_length11619/Y (BUFx12f_ASAP7_75t_L)
      4.7  999.1 ^ u_slice_nw/post_ready (cae_slice)
   -200.2  964.5   library setup time
            -34.6   slack (VIOLATED)

In the slice the handshake pins stood in the middle of the posting group, at
y = 134 um in ``u_slice_sw`` and y = 298 um in ``u_slice_nw``, 82 um either
side of the die centre, so the loop ran about 160 um along the spine. The
slice's pin order now puts the posting handshake (``post_valid``,
``post_ready``, ``post_urgent``) and ``idle`` at the end of its edge that faces
the die centre, with the interrupt pins at the other end of the posting
group.

The mirrored slices' M4 pins also lay half a track off the grid, so global
routing found no access to them (DRT-0073 on every pin of ``u_slice_nw`` and
``u_slice_ne``). The north slices now move down to the nearest track, 24 nm,
and the channel between the slices of a side is 4.30 um.

Second pass (commit 1ac2fea)
----------------------------

With the new slice (setup +23.3 ps, hold +9.6 ps, and one V4 marker between
two tag SRAMs that the new rerouting step cleared) the top meets timing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - TNS (ps)
     - Hold, FF (ps)
   * - global route
     - +14.5
     - 0
     - +10.7
   * - final, extracted
     - +26.0
     - 0
     - +10.9

The worst setup paths are now the slices' posting outputs into the merge
register (``u_slice_se`` to ``u_post_merge.merge_q[148]``, +26.0 ps), the
output buffer to ``post_data`` (+26.4 ps) and the accept loop
(``u_slice_sw`` to ``u_slice_ne``, +27.6 ps). Detailed routing ended with no
violation, 562,788 um of wire and 370,469 vias. At global route 902 gcell
edges were over the adjusted capacity, all with free tracks.

The tap report of the final stage (``6_final_taps.rpt``):

.. code-block:: text

   slow   u_slice_sw/clk     early   181.4 ps  late   214.2 ps
   slow   u_slice_nw/clk     early   180.0 ps  late   212.8 ps
   slow   u_slice_se/clk     early   182.9 ps  late   215.9 ps
   slow   u_slice_ne/clk     early   182.5 ps  late   215.6 ps
   slow   spread of the late tap arrivals 3.1 ps
   fast   spread of the late tap arrivals 2.4 ps

The branches' cells are mirror images, but their routed wires are not: on
the first pass the east branches were 132 and 135 um long against 124 um in
the west, since the router picked its own tracks. The spread stays well
inside 20 ps.

Third pass (commit b66920f)
---------------------------

The idle-power check read 15.52% on the second pass, against 15%, because
the spine's routing buffers, merge register and output entries ran on the
free clock. With a clock gate on each of their loads in the RTL the same
flow gives:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - TNS (ps)
     - Hold, FF (ps)
   * - global route
     - +17.7
     - 0
     - +10.8
   * - final, extracted
     - +37.2
     - 0
     - +8.8

The spine's tree now takes five delay buffers, and the tap spread is 6.4 ps
at SS and 4.6 ps at FF. Detailed routing ended with no violation (566,065 um
of wire, 368,577 vias), and at global route 150 gcell edges were over the
adjusted capacity, with free tracks. The worst setup path is
``u_slice_se`` into ``u_post_merge.merge_q[79]`` (+37.2 ps). The cell mix
counts 32,347 standard cells with 1,255 hold buffers (2.34% of the cell
area), and all eight top chains shift through the routed netlists.

Fourth pass (commit 9dfd522)
----------------------------

The top's first whole sign-off read 9.2% of IR drop (``top-signoff.rst``).
The grid above M5 was widened (2 um straps every 3 um on M8 and M9, twice
the straps on M6 and M7) and the whole top rebuilt from its floorplan:
setup +32.0 ps (SS) and hold +8.8 ps (FF) at the final stage, +12.1 ps and
+11.0 ps at global route, no router violation, 412 gcell edges over the
adjusted capacity with free tracks, and a tap spread of 4.0 ps (SS) and
3.6 ps (FF). The own checks on this layout are summed up at the top of
``doc/own_checks.rst``.

Fifth pass: branch wires laid by the script (commit 3592e37)
------------------------------------------------------------

The first four passes placed the H-tree's cells as mirror images but left
the branch wires to the router, which took 122.3 um for the south-west
branch and 131.6 to 132.7 um for the others (wire lengths from the final
database). The tap arrivals then spread by 4.0 ps at SS.

``flow/cae_top/route/wires.tcl`` now lays each branch itself: the router's
own via stack at the root buffer's output and at the tap buffer's input, M6
to one M7 column 8.2 um from the root, M7 to the tap's row and M6 to the
tap. The other three branches are the south-west one mirrored about the die
centre. The track grids are not symmetric about the centre, and the router
flags a wire off its track (RightWayOnGridOnly, 32 markers on the first
try), so every mirrored via moves to the nearest tracks of its layers; no
shape lies more than 0.048 um from the exact image. Each short wire in a
stack is grown to its layer's minimum area.

What was tried and what held:

- Special wiring from before global routing. The router kept it, but the
  tap arrivals at global route then had no parasitics for the branches, and
  repair added 129 hold buffers against taps that looked early. Setup at the
  final stage fell to +0.2 ps. The wiring is now laid after repair at global
  route, whose estimate then rests on the router's own global routes of the
  branches.
- Double width on M6 and M7. The kit's width table on these layers allows
  0.032 um and then nothing below 0.16 um, so the router flagged the wider
  wires (Width Table, 12 markers), and it had written every earlier branch
  at the least width too. The clock rule now asks for double spacing only,
  and for the branches blockages over the next track on either side stand
  in for it while the router runs.
- After detailed routing the special wiring turns into the nets' ordinary
  wiring and the blockages go, so extraction annotates the branches like any
  other net. Sign-off's ``parasitics`` check passed on this layout.

.. code-block:: text

   branch             wire_um slow_late fast_late
   clk_branch_sw      122.480     220.1     138.0
   clk_branch_nw      122.496     220.9     138.6
   clk_branch_se      122.480     219.9     137.8
   clk_branch_ne      122.496     221.4     139.1
   spread of the branch wires 0.016 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass (9dfd522)
     - Fifth pass (3592e37)
   * - Branch wires
     - 122.3 to 132.7 um
     - 122.480 to 122.496 um
   * - Tap spread, late arrivals, SS and FF
     - 4.0 and 3.6 ps
     - 1.6 and 1.2 ps
   * - Setup (SS) and hold (FF), final stage of the flow
     - +32.0 and +8.8 ps
     - +28.1 and +9.1 ps
   * - Hold buffers in the top
     - 1,233
     - 1,230
   * - Router markers after detailed routing
     - 0
     - 0

The taps now arrive about 6 ps before the placement estimate with which
the spine's tree is balanced at the clock tree stage (226.7 ps late at SS),
since the laid branches run mostly on M7. The balance offset was left as it
was, because the flat clock report measures the result.

.. image:: img/cae_top_htree.png
   :width: 45%

The picture shows only the trunk, the root net, the branches and the tap
nets.

Flat timing and clock report
----------------------------

``make flat-timing clock-report`` on the second pass, with the slices flat
and each reading the slice's SPEF:

.. code-block:: text

   mode   corner    setup WNS    setup TNS     hold WNS     hold TNS   port setup    port hold annotation  result
   func   SS             28.7          0.0         30.7          0.0         -4.5         32.4       PASS  PASS
   func   FF            359.6          0.0          9.6          0.0        213.7         16.9       PASS  PASS
   shift  SS           3423.7          0.0         30.7          0.0        526.1         32.4       PASS  PASS
   shift  FF           4178.2          0.0          9.6          0.0        721.9         16.9       PASS  PASS

   figure                                   SS         FF    limit  result
   insertion, flops and latches          428.5      262.5      595  PASS
   skew, flops and latches                36.6       29.5      100  PASS
   mean arrival, spine                   409.3      239.1        -  -
   mean arrival, u_slice_sw              412.7      248.7        -  -
   tap spread                              3.1        2.4       20  PASS

On the third pass flat timing gives +35.2 ps of register-to-register setup
(func, SS) and +8.8 ps of hold (FF), the clock report an insertion of
433.4 ps, a skew of 34.0 ps and a tap spread of 6.4 ps at SS
(``doc/own_checks.rst`` has the tables).

The port paths are listed only. Flat, the slices' registers join the mean
arrival that the port budgets count from, and a slice register becomes the
reference, which costs the ``post_data`` outputs about 30 ps against the
top's own timing (+26.4 ps there). The balance is set at SS, so at FF the
spine's registers arrive 10 ps ahead of the slices'.

Cell mix and scan
-----------------

``make cell-mix`` on the second pass's final DEF: 31,582 standard cells, 245
hold buffers (0.50% of the cell area), no SLVT cell. ``make scan-check`` shifted all
eight top chains through the routed top with the routed slices in it (5,891
cycles). ``make floorplan-check`` passed its 34 checks on the placed top.

.. image:: img/cae_top_route.png
   :width: 45%

.. image:: img/cae_top_clock.png
   :width: 45%

The left picture leaves out M6 to M9 and fill, the right one shows only the
clock nets. Sign-off of the top is recorded in ``top-signoff.rst``.
