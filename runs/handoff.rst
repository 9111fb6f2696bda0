Hand-off read-back
==================

This record is of the first read-back, on the layouts of ``9dfd522`` (top)
and ``1ac2fea`` (slice). The release run's read-back, on the layout of
``f43b545``, is in the run record Release 1.0.

``make handoff`` gathered both levels' views in ``build/handoff`` from the
routed top of commit ``9dfd522`` and the routed slice of commit ``1ac2fea``,
as they stood in ``build/``, and read them back. The make include is that of
commit ``e0ec66b``. The run took 7 minutes 20 seconds on two threads, most of
it in the eight timing sessions.

Layout stages under the views
-----------------------------

The first ``make handoff`` stopped before any view was touched:

.. code-block:: text

   handoff current: the inputs of these layout stages changed, and handoff does not run the flow:
   build/cae_slice/synth.stamp, build/cae_slice/place.stamp, build/cae_slice/cts.stamp,
   build/cae_top/synth.stamp, build/cae_top/place.stamp, build/cae_top/cts.stamp.

Commit ``11b3d04`` had added an equivalence macro to the tool include, which
every one of these stamps hashes. No layout target calls the macro, so we
took the views as built (``HANDOFF_AS_BUILT=1``), and the folder lists the
six stages in ``changed_stages.txt``. Without the guard, ``views-slice`` and
``views-top`` would have run synthesis and the whole layout of both levels
again.

Timing with the hand-off SDC
----------------------------

Each level's logical netlist, SPEF and hand-off SDC, read in a fresh session
with the kit's libraries of one corner and, for the top, the slice's LEF and
Liberty view. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - Sign-off (setup SS, hold FF)
   * - ``cae_slice``, func
     - +25.1
     - +238.0
     - +30.8
     - +9.6
     - +26.9, +9.5
   * - ``cae_slice``, shift
     - +9038.8
     - +9455.7
     - +36.7
     - +12.3
     -
   * - ``cae_top``, func
     - +38.1
     - +229.3
     - +30.2
     - +8.8
     - +40.1, +8.8
   * - ``cae_top``, shift
     - +4764.0
     - +4870.5
     - +43.0
     - +13.8
     -

Every SDC read without a message. The sign-off command's own setup figures
are 1.8 ps (slice) and 2.0 ps (top) higher. We did not look into the gap.

Liberty views against the netlists
----------------------------------

Each level's slow and fast views, each as the one cell of a shell netlist,
against the functional netlist runs above, at twelve ports of the slice and
sixteen of the top. On the slice, the first comparison kept the shell's
clock ideal, and every output came out about 240 ps early at SS,
because the view counts its clock tree only with a propagated clock. With
the clock propagated, every output was still 5% early at SS and 5% late in
the hold paths:

.. list-table::
   :header-rows: 1

   * - ``post_valid`` arrival, SS (ps)
     - Late
     - Early
   * - view, ideal clock, no derate
     - 269.4
     - 273.6
   * - view, propagated clock, no derate
     - 485.0
     - 448.8
   * - view, propagated clock, SDC derate
     - 509.2
     - 426.4
   * - netlist with the hand-off SDC
     - 508.7
     - 426.6

The views' delay arcs are written without the derate, while the inputs'
required times agreed within 0.4 ps with and without it. The top's SDC derates every cell, the slices
included, so the top is timed right. The shell now takes the SDC's derate as
the top does. The outputs then agree within 0.7 ps and the inputs within
0.4 ps, but for one:

.. code-block:: text

   port               path     view  netlist    diff
   cpl_fl_data[8]      max    935.5    944.0    -8.5     (SS)
   cpl_fl_data[8]      max    970.0    974.4    -4.4     (FF)

The view is the tighter one there, by less than the 10 ps that the step
allows. The top's views agree with its netlist within 1.3 ps at all sixteen
ports, at SS and at FF. Since its netlist meets the budgets of the hand-off
SDC, so do the views at those ports:

.. code-block:: text

   port               path     view  netlist    diff
   post_data[100]      max    806.9    806.0     0.9     (SS)
   ahb_hwdata[3]       max   1099.0   1100.3    -1.3     (SS)
   post_ready          min    292.2    291.0     1.2     (SS)

Views and GDS
-------------

Both LEFs, all six Liberty views and both logical netlists have 852 signal
pins, and they agree name for name. The slice's LEF is 66.528 x 211.680 um
and the top's 177.552 x 432.000 um. The top GDS has one top cell,
``cae_top``, and 210 cells, among them ``cae_slice`` and 187 standard cells,
with every master of both physical netlists. The only empty cells are the
three SRAM placeholders. The slice's GDS has 191 cells, 176 of them standard
cells, and its bounding box is 212.736 um tall, 1.056 um more than its LEF.

Failures seen
-------------

Each part of the step failed once on a bad input:

- a copy of the top's constraints without the reason above the hold false
  path of ``rst_n``:
  ``constraints/cae_top.common.sdc:54: set_false_path has no written reason above it``,
  and with that false path moved to another port, the written SDC's line had
  no reason to match,
- the top GDS with ``cae_slice`` emptied: ``cell cae_slice is empty``, 55 top
  cells and the SRAM masters missing,
- read-back figures with a setup slack of -3.0 ps, a port moved by 20 ps, an
  unexpected message in a log and a missing figure file, each a fault of the
  summary,
- a missing clock report (``handoff: build/own/clock/missing/clock_report.txt is missing``)
  and a missing hand-off folder for the read-back step,
- the second run, whose summary still had no list of allowed messages, failed
  on the platform libraries' STA-1212.

Not read
--------

- The netlists were not timed at TT. The typical views were linked and their
  pins checked, but not compared.
- The Liberty views were not timed with the hand-off SDC itself, which names
  registers inside each level and does not apply to a view. They were
  compared with the netlists at 28 ports only, in functional mode.
- The physical netlists were read only as text, for the GDS's cell list, and
  the LEF only for its pins and size, not for pin positions.
- The GDS files had no DRC or LVS here, the tap and clock reports and the
  budgets were copied without a check, and power and IR drop were not run
  again. Those figures are the sign-off and own-check runs of the same
  layouts.
