Slice floorplan and column grid
===============================

The routed slice of ``slice-route.rst`` failed three sign-off checks because of
its floorplan and power grid: routing and lvs at the stacked SRAMs, and ir at
the register file in the middle of the column. Global routing also ended over
the derated capacity at the mouth of the notch. These runs took the same
netlist (RTL commit 90be18a) through ``make place-slice route-slice gds-slice
views-slice picture-slice-route`` with a new floorplan and grid, and then
through the sign-off checks of the layout (placement, macros, grid, routing,
lvs, ir, power and slack).

Causes and fixes
----------------

**Stacked SRAMs.** The column was 207.2 um tall in a core of 207.36 um, so the
SRAMs stood on each other or 32 nm apart. Each SRAM's lowest pin,
``rd_out[0]``, lies 48 nm above its edge, and the router treats the
obstruction of the SRAM below as wide metal, which needs 72 nm on M4. The
SRAMs now stand at least 0.192 um apart: 72 nm from each obstruction around
one free 24 nm track gives 168 nm, and four M4 tracks is the next whole
number. Above the 11.2 um SRAMs, which are not a whole number of tracks tall,
the gap is 0.224 um. The six gaps make the column 208.416 um tall, so the core
grows to 209.52 um, one step of the 2.16 um die grid. The width follows from
the utilization, which stays at 52% at the floorplan (51.83% after rounding).

**Overflow at the notch.** Every line of the ring takes one entry from each
tag bank, so all 252 tag read bits go to the ring writer's data stage in the
north half. With the narrow SRAMs in the middle of the column, the read data
of tag banks 2 and 3 left the SRAMs south of the notch and had to turn west
around the corner of tag SRAM 1. The column now holds the four tag SRAMs
together at the north end and the narrow SRAMs at the south end (tag 0 to 3,
configuration A, queue state, configuration B). Tag SRAMs 2 and 3 move about
40 um north, and the step of the column lies beside the configuration pins.
A trial with the old order and an 8 x 14 um soft placement blockage in the
mouth of each notch ended with 44 edges over and 357,082 um of wire, so we
kept the new order without blockages.

**IR drop.** The SRAMs take their supply through their own M4 rails, and the
register file's rails (1.536 um apart) lay under only two M5 strap pairs at
the core's 2.976 um pitch. A second set of pairs now stands midway between
the core's over the column (six pairs from x = 48.7 um), which halves the M5
pitch there to 1.488 um and leaves 1.176 um between pairs. The supply pins
stay on M5.

Results
-------

Global routing now ends with 17 edges one track over the derated capacity,
each with free tracks in full, none of them at the column. They lie near the
west pins (x = 0.6 to 9.1 um) and in the logic at x = 22 to 35 um,
y = 125 to 149 um:

::

    [INFO GRT-9038] Overflow: 17 tracks on 17 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (29.6, 124.3) (31.9, 126.5) um: 108% of what detailed routing can fill; 0.7% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-1
     - slice-floorplan-1
   * - Die (um)
     - 66.960 x 209.520
     - 66.528 x 211.680
   * - Core (um)
     - 64.800 x 207.360
     - 64.368 x 209.520
   * - Gap between SRAMs (um)
     - 0 or 0.032
     - 0.192 or 0.224
   * - Global route, edges over (M3, M4, M5)
     - 37 (25, 3, 9), 22 to 37 over runs
     - 17 (8, 6, 3)
   * - Global route wire length (um)
     - 332,501
     - 314,862
   * - Detailed route violations
     - 8
     - 0
   * - Sign-off routing markers and shorts
     - 6 and 1
     - 0 and 0
   * - IR drop, VDD
     - 0.525% (3.68 mV)
     - 0.291% (2.04 mV)
   * - IR drop, VSS
     - 0.561% (3.93 mV)
     - 0.289% (2.02 mV)
   * - Sign-off setup, SS (ps)
     - +36.1
     - +25.5
   * - Sign-off hold, FF (ps)
     - +9.3
     - +9.7
   * - Hold buffers
     - 820 (64.9 um2)
     - 1,075 (88.2 um2)
   * - Clock buffers
     - 655 (86.2 um2)
     - 716 (97.3 um2)
   * - Power, TT (mW)
     - 45.75
     - 45.79

The worst drop is still at the register file, now at (62.2, 21.1) um in the
south of the column. The worst setup path is the same as before, from
``cpl_nw_data[54]`` into ``u_ingress.nw_head[78]``. It lost 10.6 ps with the
new placement, and TNS stays 0 at every corner. The flow's final report reads
+19.6 ps (setup) and +33.7 ps (hold) at the slow corner and +214.6 and +10.7 ps
at the fast one. Placement reached 53.76% (41.7 ps of setup slack with ideal
clocks), and sign-off counts 64.5% with the tree and repair buffers.

Sign-off
--------

``signoff run signoff/cae_slice.toml --only placement,macros,grid,routing,lvs,ir,power,slack -j 8``
took 16 minutes. Routing, lvs and ir then failed only on their pending rows,
which had nothing under them any more. With those rows removed, the three
checks were run again (``--only routing,lvs,ir``):

::

    PASS  placement    4 of 4 items passed, 28 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  macros       15 of 15 items passed, 53 s
    PASS  slack        36 of 36 items passed, 368 s
    PASS  power        3 of 3 items passed, 659 s
    PASS  lvs          7 of 7 items passed, 153 s
    PASS  routing      6 of 6 items passed, 387 s
    PASS  ir           2 of 2 items passed, 784 s

    drop/VDD: 0.291 % (at most 0.5), 2.04 mV at u_queue_state.u_regfile.u_macro (62.224, 21.072)
    drop/VSS: 0.289 % (at most 0.5), 2.02 mV at u_queue_state.u_regfile.u_macro (62.224, 20.304)

The placed slice is equivalent to its RTL (``make equivalence-slice``), and
the floorplan check passes with its new items on the gaps and M4 tracks, also
from a clean copy of the tree, which gave the same placed DEF. The gap item
fails on the layout of ``slice-route-1`` (``0.000 um below the SRAM above it,
at least 0.192``).

Not checked
-----------

- The rest of the sign-off (clocks, sdc, drc, bench, mutants and the others)
  was not run on this layout. Clocks, drc and the port audits take most of
  the 48 minutes of a whole run.
- The top is not yet placed with the taller slice. Its die and the north
  slices' pin heights in ``doc/budgets.rst`` still come from the earlier
  slice, and the budgets, rounded to 50 ps, are not expected to move.
- The soft-blockage trial ran once, and the spread of global routing between
  runs (22 to 37 edges on the old floorplan) is larger than one run shows.

.. image:: img/cae_slice_route.png

Whole sign-off on the fixed layout
----------------------------------

One whole run of the sign-off command on this layout, with ``--record``
(the figures are in ``runs/signoff.csv``):

::

    PASS  placement, grid, design, macros, size, structure, equiv, crossings,
          lvs, electrical, parasitics, corners, slack, coverage, bench, rtl,
          routing, drc, gatesim, power, ir, exceptions, clocks, constrained, sdc
    FAIL  mutants      fail pending/all: nothing fails under the pending row
                       cae_slice:mutants:all: remove the row
    FAIL  record       fail pending/run: nothing fails under the pending row
                       cae_slice:record:run: remove the row
    SIGNOFF FAIL cae_slice (not signed off): 26 passed; failed: mutants, record

The two failures are pending rows that no longer had a failure under them:
the mutants check caught 27 of 30 and 17 of 20 in this run, and the run
itself wrote the record. Both rows are now removed, so the pending list is
empty. A clean run that gives SIGNOFF PASS has not been made, so the slice is
not signed off yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / FF / TT (ps)
     - +25.5 / +225.8 / +181.8
   * - Hold slack, func SS / FF / TT (ps)
     - +32.9 / +9.7 / +19.8
   * - Clock latency and skew at SS (ps)
     - 195.4, 26.4
   * - Clock slew (ps)
     - 26.8
   * - Router violations
     - 0
   * - IR drop (worst rail)
     - 0.291% (2.04 mV), an estimate on the typical-only SRAM power
   * - Power, workload (mW)
     - 45.79, of which 43.01 in the SRAMs (an estimate)
   * - Die
     - 66.528 x 211.680 um
