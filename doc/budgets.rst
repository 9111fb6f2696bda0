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
