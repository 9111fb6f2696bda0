Slice clock tree and routing
============================

These runs took the placed ``cae_slice`` (RTL commit 90be18a, 25,062
synthesized cells) through the clock tree, global and detailed routing, fill,
the final report with extraction, the GDS and the hand-off views
(``make route-slice gds-slice views-slice``), and then through the whole
sign-off. The stages after placement run from a copy of the placed database in
``build/cae_slice/route``, and each saves its database, so a change reruns
only the stages from the one it touches. On eight threads the clock tree,
global route and detailed route took 15, 15 and 13 s, and the final report
with the GDS about half a minute, in under 1.1 GB.

Clock tree
----------

The tree is built from ``clk`` with the clock gates in it, bounded at 30 ps of
skew, with LVT buffers and the clock wires estimated on M5. The SRAM clock
pins are taken off the clock net before the tree and get a buffer each after
it. The SDC is then read again against the built tree, so that the port
budgets count from the mean register arrival, and setup and then hold are
repaired with a hold margin of 10 ps.

Three problems came up on the way:

- With the SRAM clock pins hung on the nearest ungated leaf, the two north
  tag SRAMs shared one leaf 42 and 56 um away. The 25 fF of each pin and the
  wire made that leaf 140 ps late (433.6 ps at the SRAM against 240.9 at the
  registers), and hold repair added 1,879 buffers, against SRAM inputs that
  ask 50 ps of hold. Each SRAM now gets a buffer of its own beside its
  pin, fed from the tree two buffers above the nearest ungated leaf. The SRAMs
  then see 197 to 207 ps at SS (late side), a little ahead of the 200 to
  225 ps of the registers.
- On the first placement, RVT clock buffers gave an insertion of 272 to
  293 ps and LVT buffers 186 to 211 ps. On the final placement the LVT tree
  gives 200 to 225 ps, which leaves the top about 370 ps of its 595 ps.
- Freeing ``scan_en`` in the flow's SDC, so that the shift paths get hold
  repair, also timed the scan enable at 1 GHz with its 200 ps functional
  budget. The placement had left it a chain of twelve buffers, which read
  -636.4 ps before repair. Its setup is now false in the flow's SDC
  (sign-off times it in shift mode at 10 ns), and the worst slack before
  repair became +3.5 ps.

After repair the tree has 647 buffers in five to seven levels, 25 ps of skew
among the registers by its own estimate and 62 ps by the timer over all
corners and derates. The clock gates are reached about 110 ps before the last
register, so the skew that includes the gates' clock pins reads 140 ps.
In the slow view the slice's clock tree path is 160 to 212 ps from ``clk``
to the registers.

Global route
------------

Global routing ends with 22 to 37 gcell edges one track over the capacity
that the platform's 25% derating leaves, all of them with free tracks in
full, depending on the run. Detailed routing found no violation there.

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Edges over
   * - M2
     - 24.2%
     - 0
   * - M3
     - 46.7%
     - 25
   * - M4
     - 42.9%
     - 3
   * - M5
     - 35.9%
     - 9

The congestion report puts 30 of the 34 marked places at x = 35 to 49 um,
y = 123 to 126 um, where the SRAM column steps from the narrow configuration
SRAM A (6.08 um) to tag SRAM 1 (16.72 um). We traced the 334 nets that cross
those edges. Most are the read data of tag SRAMs 2 and 3 (at y = 4 to 57 um)
on their way to the data stage of the ring writer, whose 252 flops stand at
y = 145 to 175 um beside the posting pins, and the write data that fans out
to all four tag SRAMs. Every wire from the notch beside the narrow SRAMs to
the north has to turn west around the corner of tag SRAM 1, so the corner is
the mouth of the notch.

Taking the non-default rule off all but the tree's root raised the count to
30, and 380 fewer hold buffers on the SRAM inputs (the SRAMs clocked earlier)
left it at 22 to 37, so neither the tree nor the hold buffers cause it. Every
line of the ring takes one entry from each tag bank, so all 252 bits are
needed at the data stage and the RTL offers no cut. The cure is in the
floorplan: a soft placement blockage in the mouth of the notch, or the narrow
SRAMs at the south end of the column, which puts tag SRAMs 2 and 3 about
39 um nearer the posting pins and takes the step out of the middle. We left
the routing adjustment as the platform sets it.

Detailed route
--------------

Detailed routing leaves eight violations, all where one SRAM stands on
another:

.. list-table::
   :header-rows: 1

   * - Place (um)
     - Layer
     - Violations
     - Between
   * - 48.82, 43.10
     - M4
     - 1 spacing, 2 shorts
     - ``_05131_`` (``rd_out[0]`` of tag SRAM 2), tag SRAM 3, VSS
   * - 48.82, 166.37
     - M4
     - 1 spacing
     - ``_05003_`` (``rd_out[0]`` of tag SRAM 0), tag SRAM 1
   * - 59.56, 85.10
     - M4
     - 1 spacing
     - ``_04957_`` (``rd_out[0]`` of configuration SRAM B), tag SRAM 2
   * - 59.60, 88.33
     - M2
     - 1 spacing
     - ``_04957_``, the obstruction of configuration SRAM B
   * - 59.72, 96.30
     - M4
     - 1 spacing
     - configuration SRAM B, the register file
   * - 59.62, 124.34
     - M4
     - 1 spacing
     - configuration SRAM A, tag SRAM 1

The SRAM column is 207.2 um tall in a core of 207.36 um, so the SRAMs are
stacked with no gap (tag 3 and 2, tag 2 and configuration B, the register
file and configuration A, tag 1 and 0) or with one of 32 nm (configuration B
and the register file, configuration A and tag 1). Each SRAM's lowest pin,
``rd_out[0]``, lies 48 nm above its edge, between its own ground rail and the
obstruction of the SRAM below, and the router can reach it only by breaking
spacing or shorting the rail (``_05131_``, tag SRAM 2). The two 32 nm gaps
between the SRAMs' M4 obstructions break spacing by themselves. Neither the
order of the nets nor vias within the pins changed this. The cure is a gap of
about 0.2 um between the SRAMs, which needs a die 2.16 um taller, in the
floorplan.

The short would stop the extraction of the final report, so that extraction
now keeps its result despite such faults. Sign-off counts the short in
routing and lvs.

Timing
------

The flow's final report, with the SPEF read for each corner:

::

    slow max: clk  30.8
    slow min: clk  34.2
    fast max: clk 249.2
    fast min: clk  10.1

Sign-off's slack, by mode and corner (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +36.1
     - +33.3
   * - func
     - FF
     - +251.5
     - +9.3
   * - func
     - TT
     - +189.7
     - +19.7
   * - shift
     - SS
     - +2,751.0
     - +33.3
   * - shift
     - FF
     - +2,834.6
     - +9.3
   * - shift
     - TT
     - +2,812.1
     - +19.7

No path fails, so TNS is 0 everywhere. The worst setup path runs from
``cpl_nw_data[53]`` through the window check's chain of eight OR gates to
``u_ingress.nw_head[78]``. The worst hold paths are scan hops from one flop's
QN to the next SI, which the 10 ps margin holds at +9.3 ps at FF.

Area
----

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - Logic and repair
     - 28,313
     - 4,243.6
   * - Hold buffers
     - 820
     - 64.9
   * - Clock buffers
     - 655
     - 86.2
   * - Taps
     - 1,987
     - 57.9
   * - SRAMs
     - 7
     - 3,047.3
   * - Fill
     - 38,616
     - 5,371.3

The die is 66.96 x 209.52 um and the core 56.376 x 207.36 um. Cells, taps
and SRAMs fill 64.2% of the core by sign-off's count, and 16,452 cells (23%)
are LVT.

Before and after
----------------

The first column is the first tree, on the first placement, with RVT buffers
and the SRAM clock pins on the nearest leaf. The second is the final run.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Final
   * - Clock buffers
     - 761 RVT
     - 647 LVT
   * - Register insertion at SS (ps)
     - 272 to 293
     - 200 to 225
   * - Latest SRAM clock at SS (ps)
     - 433.6
     - 207.2
   * - Hold buffers after the tree
     - 1,879
     - 463
   * - Hold buffers at the end
     - not routed
     - 820 (64.9 um2)
   * - Sign-off setup, SS (ps)
     - not routed
     - +36.1
   * - Sign-off hold, FF (ps)
     - not routed
     - +9.3

Sign-off
--------

The whole run (``signoff run signoff/cae_slice.toml -j 8``) took 48 minutes,
most of it in the audit of the port paths for the clocks, sdc, constrained and
exceptions checks (40 minutes a mode with the routed tree, against under three
on the placement). A mutation run of the top ran beside it.

::

    PASS  slack        36 of 36 items passed, 412 s
    PASS  clocks       10 of 10 items passed, 2893 s
    FAIL  routing      4 of 8 items passed, 1433 s
            fail rules/Short/M4: 2 in .../routing/violations.txt: VSS and _05131_ at 48.877 43.164 um, ...
    FAIL  lvs          6 of 7 items passed, 370 s
            fail shorts: 1 shorts: VSS to _05131_
    FAIL  ir           0 of 2 items passed, 1597 s
            fail drop/VDD: 0.52543 % (at most 0.5), 3.68 mV at u_queue_state.u_regfile.u_macro (62.656, 104.88)
            fail drop/VSS: 0.56143 % (at most 0.5), 3.93 mV at u_queue_state.u_regfile.u_macro (62.656, 104.112)
    SIGNOFF FAIL cae_slice (not signed off): 21 passed; failed: bench, mutants, structure, routing, ir, lvs, record;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or cause
   * - slack, electrical, parasitics, corners
     - pass
     - setup +36.1 ps at SS, hold +9.3 ps at FF
   * - clocks
     - pass
     - latency 205 ps at SS, skew 29.7 ps, clock slew 29.2 ps, port skew 16.6 ps
   * - sdc, constrained, exceptions, crossings
     - pass
     -
   * - equiv, rtl, gatesim, coverage, size
     - pass
     - ``scan_en`` held at 0; lines 100%, branches 99.6%
   * - placement, grid, macros, drc
     - pass
     - DRC on 36 of 154 windows
   * - power
     - pass
     - 45.75 mW, of which 43.0 mW in the SRAMs
   * - structure
     - fail, then pass
     - 8 unread completion bits; listed under ``[[allow]]`` with their reason, and the check alone then passed
   * - routing
     - fail
     - 6 markers and one short at the stacked SRAMs (detailed route above)
   * - lvs
     - fail
     - the same short, VSS to ``_05131_``
   * - ir
     - fail
     - 0.525% (VDD) and 0.561% (VSS) against 0.5%, at the register file in the middle of the column
   * - mutants
     - fail
     - 70% and 60% caught, against 85% and 70%
   * - bench
     - fail
     - the pending row for ``test=random,seed=3`` no longer fails and has to go
   * - record
     - error
     - ``runs/signoff.csv`` has no row for the slice yet

The drop is in the grid, which the floorplan draws: the register file takes
its supply through its M4 rails under two M5 strap pairs, 3.9 mV below the
pins. A finer M5 pitch or wider straps over the SRAM column would cure it. The
mutants, the bench row and the record are not matters of the layout.

The lockup latches at the chain ends and the unread bits of the completion
lanes (status bit 0, the slice bits 65:64 and the error bit 71, which the
spine drops) are listed under ``[[allow]]`` in ``signoff/cae_slice.toml``.

Not checked
-----------

- The top is not yet placed on these views, so the flat timing of both levels,
  the 10 ps hold margin against it and the top's share of the clock targets
  are open.
- The whole sign-off ran before the ``[[allow]]`` of the unread inputs was
  added; only structure was run again.
- Global routing still ends over the derated capacity at the mouth of the
  notch, and detailed routing at the stacked SRAMs, until the floorplan
  changes.

.. image:: img/cae_slice_route.png
