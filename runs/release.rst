Release 1.0
===========

Release 1.0 is commit ``f43b545``. ``make release`` ran on a clean clone of
it, with an empty home folder and ten threads:

.. code-block:: text

   env -i PATH=$PATH HOME=/tmp/hf FLOW_HOME=/opt/orfs/flow THREADS=10 make release

It rebuilt both levels from the RTL to GDS and their views, ran the whole
sign-off of both levels with the release bars (``signoff run --release``),
ran the own checks beside the top's sign-off and then built the hand-off
views. It took 109 minutes. Every step passed:

.. code-block:: text

   === slice_layout (01:43:11)
   === top_layout (01:46:22)
   === slice_signoff (01:46:22)
   === floorplan-check (02:20:50)
   === top_signoff (02:20:50)
   === xcheck (02:20:51)
   === scan-check (02:20:51)
   === cell-mix (02:21:54)
   === flat-timing (02:21:55)
   === clock-report (02:23:10)
   === idle-power (02:23:32)
   signoff: every step passed

Sign-off
--------

The slice's run took 34 minutes on five threads, the top's 70 minutes on
five, most of it in the DRC deck. Both ended with SIGNOFF PASS under the
release bars, with the pending list empty:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 161 s
   PASS  slack        36 of 36 items passed, 589 s
   PASS  routing      6 of 6 items passed, 1103 s
   PASS  power        3 of 3 items passed, 1150 s
   PASS  coverage     3 of 3 items passed, 1377 s
   PASS  ir           2 of 2 items passed, 1516 s
   PASS  clocks       10 of 10 items passed, 1737 s
   PASS  drc          3 of 3 items passed, 1784 s
   PASS  mutants      2 of 2 items passed, 2064 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  slack        36 of 36 items passed, 632 s
   PASS  coverage     3 of 3 items passed, 686 s
   PASS  power        3 of 3 items passed, 827 s
   PASS  lvs          7 of 7 items passed, 886 s
   PASS  clocks       10 of 10 items passed, 931 s
   PASS  ir           2 of 2 items passed, 1179 s
   PASS  routing      6 of 6 items passed, 1366 s
   PASS  mutants      2 of 2 items passed, 3313 s
   PASS  drc          3 of 3 items passed, 3895 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS cae_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check of each level found the run's main figures within 2%
of ``runs/signoff.csv``. The top's rows there came from a run of the
layout checks on commit ``3592e37`` (the same layout, whose DEF, netlist
and SPEF the release run rebuilt bit for bit), and its power row from the
whole run of ``9dfd522``, since a run without the slice's own sign-off
counts no slice power.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cae_slice``
     - ``cae_top``
   * - Setup slack (SS)
     - +26.9 ps
     - +38.6 ps
   * - Hold slack (FF)
     - +9.5 ps
     - +9.2 ps
   * - Clock latency and skew
     - 186.5 and 23.2 ps
     - 405.2 and 22.0 ps (spine)
   * - Port skew
     - 11.3 ps
     - 11.4 ps
   * - IR drop, worst rail (an estimate)
     - 0.291% (2.0 mV)
     - 2.17% (15.2 mV)
   * - Power, workload at TT (an estimate)
     - 45.78 mW, 43.01 in the SRAMs
     - 186.4 mW, 183.1 in the slices
   * - Cells synthesized
     - 25,062
     - 13,095 (113,295 over all levels)
   * - Cell area
     - 4,481.4 um2
     - 4,109.1 um2
   * - Die
     - 14,082.6 um2
     - 76,702.5 um2
   * - Wire
     - 255,718 um
     - 573,157 um
   * - Router markers, DRC
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 99.2%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``floorplan-check``
     - PASS, 60 checks on the slice, 34 on the top
   * - ``xcheck``
     - PASS, control outputs known from cycle 7
   * - ``scan-check``
     - PASS, 8 chains of the routed top shifted 5,891 cycles
   * - ``cell-mix``
     - PASS, hold buffers 2.47% (slice) and 2.27% (top) of the area, no SLVT
   * - ``flat-timing``
     - PASS in every class, worst setup +24.7 ps (output ports, func, SS),
       worst hold +9.1 ps (register to register, func, FF)
   * - ``clock-report``
     - PASS, insertion 438.1 ps, skew 31.7 ps, tap spread 1.6 ps at SS;
       branch wires 122.480 to 122.496 um
   * - ``idle-power``
     - PASS, 3.00%

Flat timing, func at SS, worst slack in ps:

.. code-block:: text

   func SS
   class                               setup       hold  result
   register to register                 35.2       30.7  PASS
   register to clock gate               31.2      184.6  PASS
   input ports                          44.2       32.8  PASS
   output ports                         24.7      169.2  PASS
   reset into its synchronizer         133.9        cut  PASS
   
   boundary                        u_slice_sw  u_slice_nw  u_slice_se  u_slice_ne  result
   spine to slice, setup                180.0        83.6       114.4        69.0  PASS
   spine to slice, hold                 145.6       242.0       139.2       220.9  PASS
   slice to spine, setup                 60.9        61.5        37.6        65.0  PASS
   slice to spine, hold                 135.0        95.0       131.6       121.5  PASS
   other slices to slice, setup          45.8        35.8        44.3        48.4  PASS
   other slices to slice, hold          469.0       474.7       445.6       436.5  PASS
   inside slice, setup                   31.2        31.2        31.2        31.2  PASS
   inside slice, hold                    30.7        30.7        30.7        30.7  PASS
   
   annotation: 0 without parasitics, 0 in part (limit 4): PASS
   port reference: spine mean 399.2 ps over 3594 registers, pin u_post_merge.merge_q[347]$_DFFE_PP_/CLK at 399.2 ps
   setup: 49859 endpoints, 0 outside the classes, worst 24.7 ps, TNS 0.0 ps
   hold: 49898 endpoints, 0 outside the classes, worst 30.7 ps, TNS 0.0 ps

Hand-off
--------

``make handoff`` ran last and took 9 minutes on two threads. It built
``build/handoff/cae_slice`` and ``build/handoff/cae_top`` with the GDS, LEF,
Liberty at SS, FF and TT, the logical and physical netlists, SPEF, one SDC a
mode, the tap report, the clock report and the slice budgets, and read them
back in fresh sessions (``HANDOFF READ PASSED``). The stamp guard passed,
since the layout had just been built. Worst slack with the hand-off SDC, in
ps:

.. code-block:: text

   DESIGNS WITH THEIR HAND-OFF SDC (worst slack, ps)
   run                        setup      hold
   cae_slice_func_SS           25.1      30.8
   cae_slice_func_FF          238.0       9.6
   cae_slice_shift_SS        9038.8      36.7
   cae_slice_shift_FF        9455.7      12.3
   cae_top_func_SS             35.9      32.9
   cae_top_func_FF            230.9       9.1
   cae_top_shift_SS          4766.6      43.0
   cae_top_shift_FF          4870.8      13.8

The port budgets of the hand-off SDC count from
``u_ring_writer.skid_data[406]$_DFFE_PP_/CLK`` in the slice and
``u_post_merge.entry_0[512]$_DFF_P_/CLK`` in the top. The Liberty views
agree with the netlists within 1.3 ps at the compared ports, except the
slice's ``cpl_fl_data[8]`` input, where the slow view is 8.5 ps tighter
(limit 10 ps). The top GDS has ``cae_top`` as its only top cell, holds
``cae_slice`` and 188 standard cells, and its only empty cells are the three
SRAM placeholders. Not read: the typical views were only linked and their
pins compared, the Liberty views were not timed with the hand-off SDC, and
the read-back runs no DRC or LVS of its own (sign-off's passed on the same
GDS).

Not run
-------

``make mutant-proofs`` is not part of the release run; it fails on mutants
12, 20 and 105 (``doc/verification.rst``). The TT corner is not judged by
flat timing.


Layout
------

The pictures are of this layout (the release run rebuilt the DEF of
``3592e37`` bit for bit): the routed top without M6 to M9, and the H-tree
alone.

.. image:: img/cae_top_route.png
   :width: 45%

.. image:: img/cae_top_htree.png
   :width: 45%
