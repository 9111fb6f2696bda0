Slice port budgets
==================

The slice is closed on its own, so each of its ports needs a budget: the part of the 1000 ps cycle that is
spent outside the slice, between a register of the spine and the slice's pin. The slice SDC applies these
budgets as input and output delays against the mean clock arrival at the registers, and the slice keeps the
rest of the cycle, less the 30 ps of setup uncertainty. We derive them from the top's floorplan and check
them against the placed top.

Floorplan figures
-----------------

The placed top gives these figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 177.552 x 427.680 um
   * - Slice
     - 66.528 x 209.520 um
   * - Spine strip
     - 40.176 um, x = 68.688 to 108.864 um
   * - Channel between the slices of a side
     - 4.32 um
   * - Die centre (merge and clock root)
     - x = 88.8 um, y = 213.8 um

The routed slice is 66.528 x 211.680 um, 2.16 um taller than the slice in the placed top above,
because its SRAMs now stand apart. In the slice as drawn, the pin groups on the west edge lie at these heights:

.. list-table::
   :header-rows: 1

   * - Group
     - From (um)
     - To (um)
   * - scan
     - 2.0
     - 8.4
   * - cfg
     - 9.4
     - 39.0
   * - ts
     - 40.0
     - 46.0
   * - completion
     - 47.0
     - 102.5
   * - rst_n
     - 103.5
     - 103.8
   * - clk
     - 105.8
     - 105.8
   * - idle
     - 107.8
     - 108.0
   * - post
     - 109.0
     - 206.7
   * - irq (post_irq, post_vector)
     - 207.7
     - 209.7

The north slices are mirrored north to south, so their completion pins lie 324 to 379 um from the south
edge and their configuration pins 387 to 416 um. The spine's input registers, the slice router, the AHB
slave and the timestamp stand at the south end of the spine, next to their pins, so the completion and
configuration lanes of the north slices run about 400 um. The posting pins of every slice face the die
centre, where the merge register and the clock root stand. The far end of a posting group is 104 um from the
centre along the edge and 20 um across the spine.

Delay figures
-------------

We take these figures at the slow corner with the 5% derate:

- buffered wire on M6 and M7: 0.55 ps/um. On the placed top, cfg_addr crossed 400 um to u_slice_ne in
  207 ps through four BUFx4f.
- clock to output of a spine register: 80 ps, and 130 ps for a register that drives a wide select.
- setup of a spine register: 40 ps.
- one level of spine logic: 50 to 60 ps.

Each budget is the sum along the path outside the slice, rounded up to 50 ps. For an input it runs from the
spine register's clock to the slice's pin. For an output it runs from the pin to the capturing register's
setup, including the logic on the way.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Spine end
     - Distance (um)
     - Outside path (ps)
     - Budget (ps)
     - Placed top (ps)
   * - cpl_fl_valid, cpl_fl_data, cpl_nw_valid, cpl_nw_data
     - in
     - head register of the router's two-entry buffer
     - 400
     - 80 + 220 = 300
     - 450
     - 
   * - cpl_fl_ready, cpl_nw_ready
     - out
     - router buffer pointers
     - 400
     - 220 + 80 + 40 = 340
     - 350
     - 
   * - cfg_slice, cfg_valid, cfg_write, cfg_addr, cfg_wdata
     - in
     - AHB slave request registers
     - 400
     - 80 + 220 = 300
     - 350
     - 322
   * - cfg_done, cfg_error, cfg_rdata
     - out
     - the AHB slave's capture register for this slice
     - 400
     - 220 + 40 = 260
     - 400
     - 
   * - ts_value
     - in
     - timestamp register
     - 400
     - 80 + 220 = 300
     - 300
     - 
   * - rst_n
     - in
     - the spine's distribution register for this slice; the slice registers it on entry
     - 400
     - 80 + 220 = 300
     - 400
     - 
   * - post_valid, post_addr, post_data, post_mask, post_urgent, post_irq, post_vector
     - out
     - merge register at the die centre
     - 130
     - 70 + 100 + 170 + 40 = 380
     - 550
     - 480
   * - post_ready
     - in
     - merge accept, from the four slices' post_valid and post_urgent
     - 130
     - 290 + 130 + 70 = 490
     - 500
     - 492
   * - idle
     - out
     - wake_control enable register at the clock root
     - 130
     - 70 + 100 + 40 = 210
     - 300
     - 

The last column is the measured outside delay on the worst slice after the top's placement, where we took it.
Three rows need a comment:

- The lanes come from the head register of each routing buffer. The first placement, when they still
  passed the buffer's read select, showed 487 ps, and the register took the path down to about 260 ps of
  slack at the slice pins.
- The 580 merge bits spread over about 200 um of the spine, so each posting output passes a buffer chain
  before the select. We budget 550 ps, which covers the placed figure, because the slice's own output path is
  short (235 ps from clk to post_data).
- post_ready is combinational through the merge from all four slices' post_valid, so its budget includes the
  clock to output of another slice (290 ps). The slice has 440 ps left for it and used 425 ps at placement.

Scan ports
----------

The scan ports carry data only in shift mode. Top chain k enters u_slice_sw from the spine's lockup latch and
runs from slice to slice. Each lockup latch launches on the falling edge, and the hops between slices of a side
are about 400 um long, so a hop cannot be timed within half a functional cycle. In functional mode the slice
and the top therefore check only hold on the scan paths, and shift mode times their setup at 10 ns:

.. list-table::
   :header-rows: 1

   * - Ports
     - Functional budget (ps)
     - Shift budget (ps)
     - Shift derivation
   * - scan_in
     - 700
     - 6000
     - 5000 (falling edge) + 160 latch to pin + 220 wire, rounded up
   * - scan_out
     - 250
     - 2000
     - 220 wire + 200 to the next slice's first flop, with margin
   * - scan_en
     - 200 (held low)
     - 2000
     - pin at the south edge to the slice, through the spine's buffer tree

1.1 GHz speed grade
-------------------

At 909 ps every boundary path loses 91 ps, and the port delays of the top do not shrink. The loss is taken
once per path and split between the slice and the spine, so that the slice does not lose 91 ps at both ends
of the ``post_ready`` loop (from one slice's ``post_valid`` and ``post_urgent`` through the merge into another
slice). The budgets of the grade are in ``constraints/grade.tcl`` and in the grade's slice configuration.

We split the 91 ps in proportion to the slack that each side had against the release 1.0 budget. The
spine's slack is the budget less the measured outside delay. For ``post_*``, ``post_ready`` and the
configuration inputs we take the outside delays of the placed release 1.0 top (480, 492 and 322 ps), and for
the other groups the outside path of the derivation above. The slice's slack is its share of the flat slack
through the worst pin of the group, measured on the routed release 1.0 chip by ``make flat-budgets`` (func,
SS). The spine's share is subtracted from the budget, which is then rounded to 5 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - 1.0 budget (ps)
     - Spine slack (ps)
     - Slice slack (ps)
     - Spine share (ps)
     - Slice share (ps)
     - 1.1 GHz budget (ps)
   * - cpl lanes in
     - 450
     - 150
     - 138.3
     - 47.3
     - 43.7
     - 405
   * - cpl_fl_ready, cpl_nw_ready
     - 350
     - 10
     - 351.1
     - 2.5
     - 88.5
     - 345
   * - cfg inputs
     - 350
     - 28
     - 421.0
     - 5.7
     - 85.3
     - 345
   * - cfg_done, cfg_error, cfg_rdata
     - 400
     - 140
     - 334.6
     - 26.8
     - 64.2
     - 375
   * - ts_value
     - 300
     - 0
     - 462.6
     - 0
     - 91
     - 300
   * - rst_n
     - 400
     - 100
     - 355.8
     - 20.0
     - 71.0
     - 380
   * - post outputs
     - 550
     - 70
     - 206.5
     - 23.0
     - 68.0
     - 525
   * - post_ready
     - 500
     - 8
     - 92.5
     - 7.2
     - 83.8
     - 495
   * - idle
     - 300
     - 90
     - 356.3
     - 18.4
     - 72.6
     - 280

The scan budgets do not change, since shift runs at 10 ns in both grades.

Note that the routed release 1.0 top spends more than the budget outside the slice on every group: the top's
repair works against the slice's timing view, which shows the slice's real input and output delays, and uses
the time that the slice leaves. ``make flat-budgets`` on the routed release 1.0 chip gave these outside delays
and flat slacks (worst pin of each group, func, SS):

.. code-block:: text

   group          slice       pin                         budget  outside     flat    spine    slice
   lane_in        u_slice_ne  cpl_fl_data[69]                450    519.3     69.0    -69.3    138.3
   lane_out       u_slice_nw  cpl_nw_ready                   350    587.3    113.9   -237.3    351.1
   cfg_in         u_slice_se  cfg_wdata[21]                  350    656.5    114.4   -306.5    421.0
   cfg_out        u_slice_ne  cfg_rdata[27]                  400    639.3     95.3   -239.3    334.6
   ts_in          u_slice_ne  ts_value[12]                   300    591.1    171.5   -291.1    462.6
   rst_in         u_slice_nw  rst_n                          400    216.6    539.2    183.4    355.8
   post_out       u_slice_se  post_urgent                    550    720.7     35.8   -170.7    206.5
   post_ready_in  u_slice_nw  post_ready                     500    556.7     35.8    -56.7     92.5
   idle_out       u_slice_sw  idle                           300    417.5    238.9   -117.5    356.3

The budget is therefore what the slice closes against, and flat timing is what the spine closes against. The
slice's slack in this listing is the flat slack plus the outside delay less the budget, which is the slack of
the slice's own timing against that budget.

Window-64 derivative
--------------------

The window-64 derivative (release 1.2) runs at 1.0 GHz with the ports, port delays and slice budgets of release
1.0. It has no budgets of its own. Its slice and top read release 1.0's SDC, and ``constraints/grade.tcl`` holds
budgets only for release 1.0 and the 1.1 GHz grade. The derivative is built with no grade, so it takes release
1.0's. Its sign-off configurations give the same port budgets as release 1.0's and differ only in the cell
ceiling and the area goals.

The deeper window only makes the slice wider. The routed derivative has these figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 250.992 x 432.000 um
   * - Slice
     - 103.248 x 211.680 um
   * - Spine strip
     - 40.176 um, x = 105.408 to 145.584 um
   * - Channel between the slices of a side
     - 4.296 um, as on the routed release 1.0 top
   * - Die centre (merge and clock root)
     - x = 125.496 um, y = 216.000 um

The slice has release 1.0's height, and its pins stand on the same edge in the same groups, order and regions,
with ``clk`` 105.852 um up the edge. The added width holds the SRAMs on the outer side of the slice (Fallow-CAE
integration notes, section Window-64 derivative). The spine keeps its width and the slices keep their heights
in the die, so every distance in the derivation above holds. The completion and configuration lanes of the
north slices still run about 400 um, and the posting pins still face the die centre 20 um across the spine.

We measured the budgets on the derivative's routed chip with ``make flat-budgets`` (``WINDOW_DEPTH=64``, flow at
commit ``e439556``, func, SS). The outside delay and the slacks at the worst pin of each group, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst pin
     - Budget
     - Outside delay
     - Flat slack
     - Slice's slack
   * - cpl lanes in
     - ``u_slice_ne/cpl_nw_data[54]``
     - 450
     - 428.5
     - 130.5
     - 109.0
   * - cpl_fl_ready, cpl_nw_ready
     - ``u_slice_nw/cpl_nw_ready``
     - 350
     - 536.2
     - 70.3
     - 256.5
   * - cfg inputs
     - ``u_slice_se/cfg_wdata[15]``
     - 350
     - 371.7
     - 127.4
     - 149.1
   * - cfg_done, cfg_error, cfg_rdata
     - ``u_slice_sw/cfg_done``
     - 400
     - 359.6
     - 173.3
     - 132.8
   * - ts_value
     - ``u_slice_ne/ts_value[8]``
     - 300
     - 374.8
     - 126.2
     - 201.0
   * - rst_n
     - ``u_slice_ne/rst_n``
     - 400
     - 218.1
     - 495.4
     - 313.5
   * - post outputs
     - ``u_slice_sw/post_urgent``
     - 550
     - 652.9
     - 49.6
     - 152.5
   * - post_ready
     - ``u_slice_se/post_ready``
     - 500
     - 577.5
     - 61.6
     - 139.2
   * - idle
     - ``u_slice_nw/idle``
     - 300
     - 292.0
     - 320.2
     - 312.2

Every group meets in flat timing. The posting loop stands closest, as on release 1.0, with the posting outputs
at +49.6 ps and ``post_ready`` at +61.6 ps. Against its budgets the slice keeps at least 109.0 ps, at the lane
inputs. As on release 1.0, the top spends more than the budget outside the slice on five groups (by up to
186.2 ps, at the lane outputs), and the slice's slack covers it. The outside delay is lower than on the routed
release 1.0 chip in seven of the nine groups. It is higher at ``post_ready`` by 20.8 ps and at ``rst_n`` by 1.5 ps.

We therefore keep release 1.0's budgets for the derivative, and none of them is tight. The scan budgets are
release 1.0's too. The report times functional mode only, so they were not measured here.
