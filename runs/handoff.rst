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

Read-back in the views' own timer
---------------------------------

The release run of commit ``c41a753`` (run record Release 1.1) stopped in the
read-back of the grade: at the slice's input ``cpl_nw_valid`` the slow view
required the data 121.1 ps after the clock for hold, and the netlist 98.6 ps,
22.5 ps apart (11.8 ps at FF) against the 10 ps tolerance. Every other
compared port agreed within 2.1 ps.

Cause
~~~~~

The views are written by the layout tool's timer and the read-back ran in
the open timer. Both were given the grade's hand-off files of that run
(``build/handoff_1100mhz``), in sessions of their own:

- The hold path is the same in both: ``cpl_nw_valid``, its input buffer, an
  AND2x6 with a fanout of 18, then OA331x1 ``_35693_`` into the D pin of
  ``u_ingress.nw_head_valid``. The AND2x6 drives both A1 and B1 of the
  OA331x1.
- The falling edge through OA331x1 took 56.0 ps in the open timer and
  41.5 ps in the layout tool's, whose delay calculation models
  multiple-input switching: with A1 and B1 falling together, both pull-up
  stacks of the gate's first stage turn on at once.
- The layout tool's timer reading the same netlist required 122.0 ps at the
  port, 0.9 ps from the view's 121.1 ps. The view was right for the timer
  that wrote it, and the difference lay between the timers, not in the view.

The open timer's path at SS, from the hand-off netlist (excerpt):

.. code-block:: text

   193.6 v cpl_nw_valid (in)
   230.7 v input325/Y (BUFx4_ASAP7_75t_R)
   278.8 v _32071_/Y (AND2x6_ASAP7_75t_R)
   342.3 v _35693_/Y (OA331x1_ASAP7_75t_R)
   342.4 v u_ingress.nw_head_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
   249.0   data required time
    93.4   slack (MET)

The two timers also differ on ports with a delay from a reference pin: the
layout tool's times the reference pin's clock path on the capturing side
(early for setup, late for hold) with reconvergence credit, and the open
timer on the other side. At ``post_valid`` (slice, SS, setup) the reference
pin's clock, with uncertainty and reconvergence credit, came at 1076.8 ps in
the layout tool's timer and at 1111.2 ps in the open timer, so the required
time was 551.8 ps and 586.2 ps, 34.2 ps apart, on the same arrival of
501.7 ps.

Change
~~~~~~

Commit ``eda6290`` (with the tool include of ``c576a40``) runs every
read-back session in the layout tool's timer, so that view and netlist are
compared in the timer that wrote the view. The open timer still reads each
level's netlist in functional mode at SS and FF; its slack must not be
negative, and its slack at the compared ports is listed beside the layout
tool's without a judgement. The tolerance stays 10 ps. Port figures now
carry their direction, since the layout tool's timer gives an input port's
arrival after its driving cell, where the open timer gave the external
delay alone.

The changed read-back on the same hand-off files of ``c41a753`` (2 minutes on
two threads) passed:

.. code-block:: text

   cae_slice_func_SS           21.2      28.0
   cae_slice_func_FF          188.2       9.4
   cae_top_func_SS             11.9      22.2
   cae_top_func_FF            157.2       6.2
   cae_slice_func_SS_open      22.7      28.1
   cae_top_func_FF_open       160.8       6.2
   cpl_nw_valid        min    122.6    122.0     0.6      (view, netlist, difference; slice, SS)
   cpl_nw_valid        min     90.0     89.5     0.5      (slice, FF)
   cpl_nw_valid        min     71.4     93.4   -22.0  over the tolerance   (slack, layout tool's and open timer's)
   post_valid          max     50.1     84.3   -34.2  over the tolerance
   HANDOFF READ PASSED

The largest difference between view and netlist was then 1.2 ps in either
level. Beside it, the open timer's slack at the compared ports was up to
35.5 ps higher than the layout tool's (top outputs, SS) and at most 0.2 ps
lower; 48 of the 112 listed figures differ by more than 10 ps.

Failures seen
~~~~~~~~~~~~~

On copies of the figures of that read-back:

- the slice's slow view with the hold requirement of ``cpl_nw_valid`` moved
  by 15 ps: ``FAULT cae_slice_view_slow: cpl_nw_valid min differs by 15.6 ps``,
- the open timer's FF figures of the slice without ``rst_n max``:
  ``FAULT cae_slice_func_FF_open: no figure for rst_n max``,
- a port line without its direction and slack: ``unparsed line 'port x max input 1.0'``,
- and, before the directions were written, the first run of the changed
  read-back took every input for an output and failed on 48 ports.

Not read
~~~~~~~~

- The open timer no longer reads the shift mode, the views or the typical
  corner. Its shift-mode slack had differed from the layout tool's by up to
  2 ns at the slice (a lockup latch to ``scan_out`` in one, a reset path in
  the other), with 2.6 ns or more to spare in both.
- The list of the two timers' port slacks is not judged. Where the open
  timer's slack is the higher, it is the more optimistic of the two.
