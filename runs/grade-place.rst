1.1 GHz grade: trial and closure
================================

The grade was first built with the settings of release 1.0 at 909 ps (commit ``d725cbd``: the grade's own
build folders, release 1.0's outline and budgets, no SLVT), from synthesis to GDS at both levels, with
``make flat-timing GRADE=1100mhz`` after placement and again after routing. Each of both levels' flows takes
two to three minutes on eight threads, so every attempt below was judged at placement and then on the routed
chip, where the clock tree and the extracted wires decide the port classes.

Trial at placement
------------------

Synthesis met 909 ps by its own estimate (``25879 cells, 4864 of them registers, area 6632.7``). The placed
slice had +21.3 ps of setup slack alone, the placed top +13.2 ps. Flat timing of the placed chip (ideal
clocks, wires estimated from the placement, func, SS):

.. code-block:: text

   class                               setup       hold  result
   register to register                 21.3       40.8  PASS
   register to clock gate              107.5      115.7  PASS
   input ports                          22.2       16.1  PASS
   output ports                         13.2      180.3  PASS
   reset into its synchronizer         574.4        cut  PASS
   spine to slice, setup (worst)        58.5 (u_slice_ne)
   slice to spine, setup (worst)        59.1 (u_slice_ne)
   other slices to slice, setup         63.5 (u_slice_sw)
   inside slice, setup                  21.3
   setup: 49859 endpoints, 0 failing, 0 outside the classes, worst 13.2 ps, TNS 0.0 ps

At FF, 68 hold endpoints failed by up to 4.6 ps (TNS -154.6 ps), ahead of hold repair. The annotation check
failed, since the placed slice's estimate leaves 1,005 drivers without parasitics. Placed utilization of the
slice was 54.57% by the floorplan check (release 1.0: 53.87%).

The worst placed paths, stage by stage:

- Register to register, inside every slice: ``u_window_bitmap.tail_low[11]`` to
  ``u_ring_writer.grant_count_q[2]``, 20 LVT stages (AO332, AND3, AO331x2 with a fanout of 11, two OR5) in
  833.4 ps against 854.7 ps required.
- Input ports: ``fl_valid`` (550 ps outside) through two buffers and two AND2x4 to
  ``u_fl_ingress.valid_0``, 265.5 ps inside.
- Output ports: ``u_post_merge.read_pointer`` through the output select (AO22x2) and two buffers to
  ``post_data[455]``, 365.8 ps against 379 ps.

Trial after routing
-------------------

With the clock trees and extracted wires the top failed. The slice alone closed at +5.4 ps.

.. code-block:: text

   class                               setup       hold  result
   register to register                -32.1       28.9  FAIL
   register to clock gate                9.1      183.7  PASS
   input ports                         -64.3       25.0  FAIL
   output ports                        -48.0      169.6  FAIL
   slice to spine, setup               -32.1 (u_slice_ne), -17.0, -13.9, +9.5
   other slices to slice, setup         14.8 (u_slice_sw)
   inside slice, setup                   5.4
   setup: 49859 endpoints, 554 failing, 0 outside the classes, worst -64.3 ps, TNS -6043.0 ps

- Slice to spine: ``u_slice_ne/u_ring_writer.main_urgent`` (clock at 413.9 ps) leaves the slice at 556 ps and
  runs through 14 spine stages, four of them a chain of BUFx3 repair buffers of about 40 ps each, to
  ``u_post_merge.merge_q[242]``, whose clock arrives at 382.0 ps, 32 ps before the slice's registers.
- Input ports: ``irq_ready`` through three BUFx12f on its high fanout (83 ps) and four gates to the enable of
  ``clockgate$_6``. The gate's clock (331.8 ps) is 118 ps ahead of the port reference, and its setup is
  74.5 ps.
- Output ports: ``u_post_merge.entry_0[348]``, clocked 34 ps after the spine mean, through two buffers, the
  output select and three more buffers to ``post_data[332]``, 403 ps of data against 379 ps.

Every failing class ran through LVT and RVT cells on long spine wires, and no threshold swap was open to the
repair. The plan's first lever, SLVT on critical paths, was therefore tried first.

Attempts
--------

Each attempt went from synthesis to GDS, then flat timing at both corners, the cell mix, and the sign-off
command's slack, electrical and clock checks where the flat figures passed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change and reason
     - Flat worst setup (ps)
     - SLVT slice / top
     - Result
   * - trial
     - release 1.0 settings
     - -64.3 (554 failing)
     - 0 / 0
     - top fails in four classes
   * - 1
     - SLVT open to the repair at both levels; synthesis keeps RVT and LVT
     - -3.9 (1 failing)
     - 12.5% / 27.4%
     - one input path left, ``fl_valid`` to ``u_fl_ingress.ready_q`` through a hold buffer; the sign-off
       command failed ``port_buffers`` on ``fl_valid`` (top) and ``post_ready`` (slice), whose buffers the
       placement repair had removed
   * - 2
     - port nets held against buffer removal, budgets of the grade, 10 ps setup margin at the top
     - -54.4
     - 9.8% / 25.9%
     - rejected: the repair could no longer rebuffer high-fanout port nets (``irq_ready`` behind five
       buffers)
   * - 3
     - port buffer cells held instead of the nets
     - -208.0
     - not read
     - rejected: the held cells could not be sized, and a functional-mode ``scan_in`` path grew a chain of
       17 BUFx2
   * - 4
     - attempt 1 with the grade's budgets and the 10 ps margin at the top, no holds
     - +4.8
     - 8.0% / 31.4%
     - every class passes; the sign-off command passed slack (+16.8 ps, hold +4.9 ps), electrical and
       clocks at the top; SLVT at the top within 0.6 points of its limit
   * - 5
     - attempt 4 with threshold recovery at the top's global route (``flow/common/vt_recover.tcl``):
       SLVT cells with more than 15 ps of slack go back to LVT
     - +5.7
     - 8.0% / 8.1%
     - kept: 7,979 of 10,759 SLVT cells went back, and every class still passes

Attempt 2 held the nets of the signal ports, which closed the port-buffer fault but left the repair no way
to split the load of a port. In attempt 4 the placement repair kept the port buffers by itself, because the
budgets and the margin changed what it had to win, so no hold was needed. Attempt 5's recovery runs after the
global-route repair, where the estimate read the routed top about 30 ps slow, so 15 ps there left the swapped
paths well clear at sign-off.

Attempt 5 (commit ``3fb0f9c``), flat timing of the routed chip:

.. code-block:: text

   func SS
   class                               setup       hold  result
   register to register                 17.5       31.8  PASS
   register to clock gate               24.4      177.9  PASS
   input ports                          17.8       25.1  PASS
   output ports                          5.7      173.8  PASS
   reset into its synchronizer         116.8        cut  PASS
   spine to slice, setup                84.0        55.4        95.9        65.3  PASS
   slice to spine, setup                27.4        19.6        26.5        19.4  PASS
   other slices to slice, setup         41.5        26.2        34.8        32.2  PASS
   inside slice, setup                  17.5        17.5        17.6        17.6  PASS
   setup: 49859 endpoints, 0 failing, 0 outside the classes, worst 5.7 ps, TNS 0.0 ps
   func FF hold: 49898 endpoints, 0 failing, worst 5.3 ps

   FLAT TIMING PASSED

The budget split, checked on the same chip by ``make flat-budgets GRADE=1100mhz`` (slice slack is against
the grade's budget):

.. code-block:: text

   group          slice       pin                         budget  outside     flat    spine    slice
   lane_in        u_slice_nw  cpl_fl_data[66]                405    400.9     55.4      4.1     51.3
   post_out       u_slice_ne  post_urgent                    525    592.4     19.4    -67.4     86.8
   post_ready_in  u_slice_nw  post_ready                     495    518.7     26.2    -23.7     49.9

Area and cells beside release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Grade, attempt 5
   * - Placed utilization of the slice (floorplan check)
     - 53.87%
     - 54.00%
   * - Hold buffers, routed slice
     - 2.47% of cell area
     - 2.20% (1,175 cells)
   * - Hold buffers, routed top
     - 2.27% of cell area
     - 2.41% (1,261 cells)
   * - SLVT, routed slice / top
     - none
     - 7.99% / 8.12% of cells

Sign-off of attempt 5
---------------------

The slice's whole sign-off (``signoff run signoff/cae_slice_1100mhz.toml --record``) gave ``SIGNOFF PASS
cae_slice_1100mhz: 28 passed`` with setup +31.6 ps and hold +10.6 ps. The top's failed one routing item and
passed the other 28 checks:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 764 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: clk_branch_sw and
           inst:u_post_merge.entry_1[5]$_DFF_P_ at 86.174 215.829 um
   PASS  drc          3 of 3 items passed, 1209 s
   figures: ... setup_slack_ns=0.013813 hold_slack_ns=0.004408 ...

The flop stood against the outer side of ``clk_branch_sw_root``, whose output pin carries the branch's via
stack. The branch is special wiring while the router runs, so the router did not report the corner. Attempt 6
puts a placement blockage 0.432 um wide beside the open side of each root and tap buffer of the branches
(``htree::guard``, grade only). After it the flat timing of the routed chip still passes in every class and
mode, with worst setup +6.7 ps (input ports, func, SS) and worst hold +8.0 ps (func, FF). The recovery gave
7,166 of 9,837 SLVT cells back, and the routed top has 7.75% SLVT and 2.54% hold-buffer area.

Clean rebuild
-------------

A rebuild of attempt 6 from an empty build folder missed setup at the top (flat, func, SS):

.. code-block:: text

   register to register                 -1.5
   input ports                         -14.8
   output ports                        -66.0
   setup: 49859 endpoints, 26 failing, 0 outside the classes, worst -66.0 ps, TNS -204.6 ps

The working build had synthesized the top once, against the slice view of attempt 1, and never again: the
top's synthesis stamp covered the slice's LEF but not its timing view, which the pin budgets of attempt 4 had
changed. The sign-off results of attempts 5 and 6 above therefore came from a top netlist that the committed
files do not rebuild. The stamp now covers the view (commit ``f76057d``), and placement and routing gave the
same top at 7 and 12 threads, so thread count was not the cause.

The worst path ran from ``u_irq_merge.vector_q[10]`` at the die centre to ``irq_vector[10]`` on the north
edge, 240 um away. Its clock arrived at 422.8 ps, 32 ps after the reference register of the port budgets,
and the ``post_data`` paths were late by up to 38 ps in the same way. The tree builder had spent its 30 ps of
allowed skew on internal paths, which moved the port registers away from the mean that the port delays count
from. Four runs, each from the same clean top:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 7a
     - 25 ps setup margin in the top's repair
     - -49.5 ps in the flow's own final timing, rejected
   * - 7b
     - high synthesis effort for the grade's top
     - -272.8 ps in the flow's own final timing, rejected
   * - 7c
     - tree skew bounded to 15 ps (8 ps gave the same tree timing)
     - flat worst -1.0 ps, one input path (``post_ready`` to ``u_post_merge.may_go_q``) through LVT and RVT
       cells that the recovery had given back; output ports +16.8 ps
   * - 7d
     - 7c with the recovery keeping 25 ps
     - flat worst +14.2 ps, every class passes
   * - 7e
     - 7c with a setup ECO on the routed top: threshold swaps only, on extracted wires, to 10 ps
     - ECO from +4.0 to +10.1 ps in the flow; flat worst +10.8 ps, every class passes

The release flow takes 7c, 7d and 7e together (commit ``e3b9d75``): the skew bound in the tree builder, the
recovery at 25 ps and the ECO as the last step of detailed routing (``flow/cae_top/route/post_drt.tcl``).

A first release run of ``e3b9d75`` then failed the slice's ``port_buffers`` item on ``post_ready``, whose
buffer the placement repair had turned into an inverter, as in attempt 1. Three more changes followed, each
from a clean top:

- ``flow/common/port_buffers.tcl`` puts a buffer back on every signal input that lost its own, after the
  placement repair and after the repair at the clock tree stage (``post_ready`` in the slice, ``irq_ready``
  at the top). Outputs without a buffer are only reported, which leaves the constant ``post_addr[5:0]``.
- The new buffers moved the top's placement, and the routed top then missed by 31 ps, 9.5 ps after the
  threshold swaps. The ECO after routing now goes on where swaps leave a miss: the repair may size and
  buffer, the changed cells are legalized, and the 642 nets on moved or changed cells are routed again. It
  aims at 20 ps in the flow's timing.
- Flat timing still failed by 0.6 ps on ``scan_in[2]`` to the scan input of ``u_post_merge.entry_0[351]``,
  13 BUFx2 across the spine in functional mode, which the flow never repaired because its own SDC leaves
  scan_in's setup out. With ``scan_en`` held low the flop takes D, so the hop carries no data, as the slice's
  ``scan_in`` already states. The grade's functional SDC of the top now cuts its setup too, and shift mode
  times it.

With these (commit ``d78dc3d``) the routed chip from an empty build passes flat timing in every class and
mode, worst setup +12.8 ps (register to clock gate, func, SS) and hold +6.4 ps (func, FF). The clock report
passes with insertion 458.5 ps, skew 31.3 ps and a tap spread of 10.1 ps, which the reroute of the ECO raised
from about 2 ps. The top has 11.77% SLVT cells and 1.58% hold-buffer area.

Not tried, because no class needed them after attempt 5: useful skew, upsizing on the head-pointer fanout,
macro or pin moves, a post-route ECO and an RTL patch. The output ports keep the least slack (+5.7 ps),
from the output select of ``u_post_merge`` to ``post_data``.
