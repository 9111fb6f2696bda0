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

Release 1.0.1
=============

Release 1.0.1 is commit ``91eb185``. It changes only documents and the
testbench of release 1.0. ``make release`` ran on a clean clone of it, with
an empty home folder and ten threads, beside a rebuild of the layout and
hand-off netlists of release 1.0 (commit ``f43b545``) in another clean
clone:

.. code-block:: text

   env -i PATH=$PATH HOME=/tmp/hf101 FLOW_HOME=/opt/orfs/flow THREADS=10 make release

It took 120 minutes (14:11 to 16:11 UTC). Every step passed, the probe
build of the bench among them:

.. code-block:: text

   === slice_layout (14:11:19)
   === top_layout (14:14:59)
   === slice_signoff (14:14:59)
   === floorplan-check (14:55:26)
   === top_signoff (14:55:26)
   === xcheck (14:55:27)
   === scan-check (14:55:27)
   === cell-mix (14:56:29)
   === flat-timing (14:56:31)
   === clock-report (14:57:41)
   === idle-power (14:58:04)
   === bench-probes (15:00:00)
   signoff: every step passed

Both sign-offs ended with SIGNOFF PASS under the release bars, the lock
compared, with the pending list empty (excerpts):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 591 s
   PASS  bench        15 of 15 items passed, 1377 s
   PASS  drc          3 of 3 items passed, 1953 s
   PASS  mutants      2 of 2 items passed, 2262 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS cae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 597 s
   PASS  mutants      2 of 2 items passed, 3177 s
   PASS  drc          3 of 3 items passed, 4082 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS cae_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of both levels equal those of release 1.0 above (setup +26.9
and +38.6 ps at SS, hold +9.5 and +9.2 ps at FF, 25,062 and 13,095 cells,
power 45.78 and 186.4 mW, estimates). The bench of both levels gave
``bench_deadline_load_cycles=1207``. Mutants are unchanged: slice 28 of 30
and 19 of 20 with survivors 5, 14 and 105; top 28 of 30 and 18 of 20 with
survivors 12, 20, 92 and 94. The own checks gave the figures of release 1.0
(flat timing +24.7 ps setup and +9.1 ps hold, insertion 438.1 ps, skew
31.7 ps, cell mix 2.47% and 2.27%, idle 3.00%, scan 5,891 cycles), and the
probe build passed its 12 runs with longest timer waits of 16, 11, 4 and 16
cycles in slices 0 to 3 (limit 18). ``make handoff`` ended with
``HANDOFF READ PASSED``.

Same layout as release 1.0
--------------------------

``make digests`` wrote the SHA-256 of the final netlist, DEF and SPEF and of
the hand-off logical and physical netlists of each level, and of each GDS
with its library and structure time stamps zeroed
(``scripts/gds_digest.py``). The release 1.0 clone gave the same twelve
values:

.. code-block:: text

   3dabbc34e7549e2329cb104d120fea9488197772df1103ac970760c696a5b484  cae_slice/final/cae_slice.v
   9269a41dfc39b42c29aea1817185f555de7fc5ad03120f62b4bd450d86d0a350  cae_slice/final/cae_slice.def
   4618c852161a0d44ab14dd899d0211d0a72e32807bb50b85e221f2f819df942a  cae_slice/final/cae_slice.spef
   f50af2025cfec01b13c2d7fefe866effcd6378d33083367e6fab8205979e70a8  handoff/cae_slice/cae_slice.logical.v
   abeec45ac0a52c9d9cf16ef198efb83dcfad363df8abc1ed45e275efea1ab000  handoff/cae_slice/cae_slice.physical.v
   208a8b8203adbd101477c59801618b5efa62801997cced6cbe6486ffb6b353bf  cae_slice/final/cae_slice.gds
   bf985fe8676cd17180d31d643f6612d9fc6493ea272f4f8f62b6acb406ef7c0f  cae_top/final/cae_top.v
   3a869b753febb47044ed722129ad4901802fd62859eb7431e937892af4cb441a  cae_top/final/cae_top.def
   7c2424890dad318cf003800cb240354ba449eea9857909d9d4db1c8aea85ecfb  cae_top/final/cae_top.spef
   eac19f1c88d7ef135f0bc2aa1a615ad5404144c95fca59a717226d906904d8bd  handoff/cae_top/cae_top.logical.v
   68c4e4071d6de0e1bfb155de691c6dcd20ececd43f8d9a1bd40742b91249cf96  handoff/cae_top/cae_top.physical.v
   901b99f2c4851e482091fd69a05f30aae8290724e3dcdb234b2d44b583249e92  cae_top/final/cae_top.gds

The release 1.0 clone ran ``views-slice gds-slice`` on ten threads,
``gds-top views-top sdc-final`` on five, ``clock-report`` and ``handoff``,
the thread counts of its own release run, and not its sign-off.

Deadline bound
--------------

The directed worst-load phase of bench run ``merge`` (queue 50 of slice 2,
a forced run of 32 entries from tail slot 1 in nine writes) measured 1,207
cycles from the latest tick that can pass the deadline, against 2,247
cycles for that load and 15,091 in cycles alone (specification, Deadline
bound). Each new assertion was seen to fail once with its bound lowered
(doc/verification.rst, Probes): the timer wait at 16, the bound in cycles
alone at 386, the fixed part of the bound in writes at -169 (841 below
672) and the directed bound at 1,206. ``make model`` ran the timer-wait
models before this release (doc/model_checking.rst, Timer wait bound);
the release run does not run it.

Not run
-------

``make mutant-proofs`` and ``make model`` are not part of the release run.

Release 1.1
-----------

Release 1.1 is the 1.1 GHz speed grade, commit ``8343d38`` (section Release 1.1, final run). The first
release run, of commit ``c41a753``, stopped in the hand-off read-back; it is recorded here, and its sign-off
and own-check figures are those of the final run, whose layout is the same to the byte. ``make release`` ran
on a clean clone with an empty home folder and twelve threads:

.. code-block:: text

   env -i PATH=$PATH HOME=/tmp/hf11 FLOW_HOME=/opt/orfs/flow THREADS=12 GRADE=1100mhz make release

The clone was made at ``2d5b7f1`` and moved to ``c41a753`` before the top's sign-off began. The two commits
differ only in ``runs/signoff.csv``, whose rows for the grade's top were recorded while the run built the
layout. Every step of the sign-off and the own checks passed:

.. code-block:: text

   === slice_layout (23:09:51)
   === slice_signoff (23:11:18)
   === top_layout (23:11:18)
   === floorplan-check (23:28:52)
   === top_signoff (23:28:52)
   === xcheck (23:28:53)
   === scan-check (23:28:53)
   === cell-mix (23:29:26)
   === flat-timing (23:29:27)
   === clock-report (23:30:02)
   === idle-power (23:30:12)
   === bench-probes (23:31:00)
   signoff: every step passed

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

Both configurations ran with the release bars and the grade's locked limits, and the lock compared equal:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 205 s
   PASS  ir           2 of 2 items passed, 738 s
   PASS  drc          3 of 3 items passed, 760 s
   PASS  mutants      2 of 2 items passed, 1033 s
   PASS  clocks       10 of 10 items passed, 1048 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS cae_slice_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  slack        36 of 36 items passed, 214 s
   PASS  clocks       10 of 10 items passed, 282 s
   PASS  power        3 of 3 items passed, 313 s
   PASS  ir           2 of 2 items passed, 442 s
   PASS  mutants      2 of 2 items passed, 1482 s
   PASS  drc          3 of 3 items passed, 1700 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS cae_top_1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Mutants: slice 28 of 30 and 19 of 20, top 28 of 30 and 18 of 20, the survivors of release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Clock
     - 1.000 ns
     - 0.909 ns
   * - Slice setup and hold slack (SS, FF)
     - +26.9 ps, +9.5 ps
     - +30.1 ps, +9.0 ps
   * - Top setup and hold slack, slices as views
     - +38.6 ps, +9.2 ps
     - +7.3 ps (SS), +5.6 ps (FF)
   * - Flat timing, worst setup and hold
     - +24.7 ps (output ports), +9.1 ps
     - +12.8 ps (register to clock gate, func, SS), +6.4 ps (func, FF)
   * - Clock insertion, skew and tap spread (SS)
     - 438.1, 31.7 and 1.6 ps
     - 458.5, 31.3 and 10.1 ps
   * - H-tree branch wires
     - 122.480 to 122.496 um
     - spread 0.056 um (limit 0.1 um)
   * - Idle against full-load standard-cell power (TT)
     - 3.00%
     - 3.46% (1.391 against 40.258 mW, workload at 909 ps)
   * - Static IR drop, slice and top (estimates)
     - 0.291% and 2.17% (limits 0.5% and 2.5%)
     - 0.319% and 2.387% (limits 0.36% and 2.64%)
   * - Power, workload at TT (an estimate)
     - 186.4 mW
     - 206.2 mW
   * - Hold-buffer area, slice and top
     - 2.47% and 2.27%
     - 2.75% and 1.58%
   * - SLVT cells, slice and top
     - 0% and 0%
     - 4.77% and 11.77%
   * - Placed utilization of the slice
     - 53.87%
     - 54.00%
   * - Synthesized cells, slice and spine
     - 25,062 and 13,095
     - 25,982 and 13,164

Own checks at 909 ps: floorplan check (60 checks on the slice and 34 on the top, utilization 54.00% and
channels of 4.30 um),
four-state reset (control outputs known from cycle 7), scan shift through the eight chains of the routed top
(5,891 cycles), cell mix, flat timing in both modes at both corners, the clock report with the tap report,
idle power with the workload at 909 ps, and the twelve probe runs at 909 ps (longest timer wait 17 cycles
against 18).

Release 1.0 checksums
~~~~~~~~~~~~~~~~~~~~~

``make digests`` on a rebuild of the default configuration, each in a clean clone, gave the twelve
checksums of release 1.0 (section Release 1.0.1) at ``d725cbd``, where the grade's build first landed, at
``ccb9b7e`` and ``e3b9d75``, and at ``d78dc3d``, whose layout files are those of the release commit. The
rebuild of ``d78dc3d`` also ran ``make handoff``, which stopped in the hand-off SDC of the top; that failure
was not read at the time (section Release 1.1, final run):

.. code-block:: text

   3dabbc34...  build/cae_slice/final/cae_slice.v
   9269a41d...  build/cae_slice/final/cae_slice.def
   4618c852...  build/cae_slice/final/cae_slice.spef
   f50af202...  build/handoff/cae_slice/cae_slice.logical.v
   abeec45a...  build/handoff/cae_slice/cae_slice.physical.v
   208a8b82...  cae_slice GDS, time stamps zeroed
   bf985fe8...  build/cae_top/final/cae_top.v
   3a869b75...  build/cae_top/final/cae_top.def
   7c242489...  build/cae_top/final/cae_top.spef
   eac19f1c...  build/handoff/cae_top/cae_top.logical.v
   68c4e407...  build/handoff/cae_top/cae_top.physical.v
   901b99f2...  cae_top GDS, time stamps zeroed

Hand-off
~~~~~~~~

``make handoff`` then wrote the grade's views into ``build/handoff_1100mhz`` and read them back. The read-back
failed on one port of the slice, so ``make release`` stopped with exit 2 before ``make digests``:

.. code-block:: text

   cae_slice_func_SS.txt:     port cpl_nw_valid min 192.0 98.6
   cae_slice_view_slow.txt:   port cpl_nw_valid min 0.0 121.1
   cae_slice_func_FF.txt:     port cpl_nw_valid min 112.3 77.4
   cae_slice_view_fast.txt:   port cpl_nw_valid min 0.0 89.2
   FAULT cae_slice_view_slow: cpl_nw_valid min differs by 22.5 ps
   FAULT cae_slice_view_fast: cpl_nw_valid min differs by 11.8 ps
   HANDOFF READ FAILED

The slice's timing view and its netlist differ by more than the 10 ps tolerance on the hold side of
``cpl_nw_valid``, where both give 77 ps or more of slack. Every other port and view agreed, and the GDS and
netlists of both levels read back. The grade's checksums were not written. The cause, found afterwards, lay
between the two timers, not in the view (run record Hand-off read-back, section Read-back in the views' own
timer).

Not checked
~~~~~~~~~~~

- The grade's mutants ran only inside the sign-off command (top 28 of 30 and 18 of 20, with the survivors of
  release 1.0). No RTL patch was needed, so no mutant run of a patched copy exists.
- ``make mutant-proofs`` and ``make model`` were not run for the grade, since neither depends on the period.
- The working build's full sign-off of the top at ``d78dc3d`` ran beside the slice's and read the slice's
  report while that run had emptied its folder, so its power, ir and levels checks ended in errors. Only the
  figures of that run were recorded, and the top's power figure in a run of its own. This release run is
  the grade's sign-off.

Release 1.1, final run
----------------------

Three changes followed the first run. None touches the RTL, the constraints' content or an input of a
layout stage, so the layout stages hash the same inputs as at ``c41a753``:

- ``c576a40`` and ``eda6290``: the hand-off read-back compares views and netlists in the layout tool's
  timer, which wrote the views, and keeps the open timer's functional reads beside it (run record Hand-off
  read-back, section Read-back in the views' own timer). The tolerance stays 10 ps.
- ``064aa75``: the hand-off's SDC reasons step reads the top's grade-only block (``if {$grade ne ""}``)
  only in a grade. Since ``d78dc3d`` it had expected that block's false path in release 1.0's written SDC
  and stopped ``make handoff`` of the default configuration:
  ``handoff_reasons: write_sdc wrote nothing for constraints/cae_top.func.sdc:22``. The rebuild of the
  default configuration at ``d78dc3d`` had shown this, and it went unread, since that script went on to
  ``make digests``. The step now fails on an exception inside any other block, and on an ``else`` of the
  grade's block; both were seen to fail on copies of the constraints.
- ``8343d38``: ``make digests`` of a grade looked for ``build//final``, since the shell read
  ``$level_1100mhz`` as one name. A run of ``make release`` at ``eda6290`` from a clean clone passed the
  sign-off, the own checks and the hand-off read-back, and stopped there.

The annotated tag ``v1.1``, first set on ``c41a753``, now names ``8343d38``.

``make release`` of ``8343d38`` on a clean clone, empty home folder, twelve threads, 49 minutes:

.. code-block:: text

   env -i PATH=$PATH HOME=/tmp/hf11c FLOW_HOME=/opt/orfs/flow THREADS=12 GRADE=1100mhz make release
   ...
   SIGNOFF PASS cae_slice_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cae_top_1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: every step passed
   HANDOFF READ PASSED
   exit 0

Both sign-offs ran with the release bars and the locked limits of the grade; ``record`` passed (24 and 25
items). The sign-off figures (slice +30.1 ps setup, +9.0 ps hold; top +7.3 ps and +5.6 ps with the slices
as views; power 50.443 and 206.18 mW, estimates) and every own check's figures (flat timing +12.8 ps setup
and +6.4 ps hold, insertion 458.5 ps, skew 31.3 ps, tap spread 10.1 ps, branch wires 0.056 um, idle 3.46%,
SLVT 4.77% and 11.77%, hold buffers 2.75% and 1.58%, probe wait 17 cycles) equal those of the first run in
the table above.

Hand-off read-back of the grade, worst slack in ps and a few ports (view, netlist, difference):

.. code-block:: text

   cae_slice_func_SS           21.2      28.0
   cae_slice_func_FF          188.2       9.4
   cae_top_func_SS             11.9      22.2
   cae_top_func_FF            157.2       6.2
   cae_slice_func_SS_open      22.7      28.1
   cae_top_func_FF_open       160.8       6.2
   cpl_nw_valid        min    122.6    122.0     0.6    (slice, SS)
   cpl_nw_valid        min     90.0     89.5     0.5    (slice, FF)
   HANDOFF READ PASSED

The largest difference between a view and its netlist was 1.2 ps. Beside it, the open timer's slack at the
compared ports was up to 35.5 ps higher than the layout tool's and at most 0.2 ps lower (listed, not
judged).

The grade's checksums (``build/digests_1100mhz.txt``), equal to those of the same files from the first
run's clean clone of ``c41a753`` and from the run of ``eda6290``:

.. code-block:: text

   5c80b920794d0a73668cf9633a7998febbc86dc3fff77f00d966565bc63157ea  cae_slice_1100mhz/final/cae_slice.v
   ddbc0f6c77c0c3c2582aabc67a84102361708f926bfc01304013f1e08c251da8  cae_slice_1100mhz/final/cae_slice.def
   e0b09e7a7069a9c0edcf9f8eb4245870c6d743128bdeebe38d80c3c5df4ea9dd  cae_slice_1100mhz/final/cae_slice.spef
   7ef2d385c238c4692d891ccd6f82374db4b416cc704583239d78b31669da30fd  handoff_1100mhz/cae_slice/cae_slice.logical.v
   8c2d301346a871d6232732c35759405a6cd5724ab9dea968eb53966b27ceeba4  handoff_1100mhz/cae_slice/cae_slice.physical.v
   9a61861f383f54b3cc5083502d311946ab7aed26487a7fd351b0d8cd5de2302d  cae_slice_1100mhz/final/cae_slice.gds
   ec0c28d78d4af87f3fec78e07880143022eca1df213838c7a87011cf81093235  cae_top_1100mhz/final/cae_top.v
   ccb06cba0ec9d1e6a48ec6e228ea7f430f5497f2970006693f50b3d0283a4e1e  cae_top_1100mhz/final/cae_top.def
   c9a52715d7ce14868140e3b31db8468f6df03f5327b80102911cd5006cec3366  cae_top_1100mhz/final/cae_top.spef
   60598d3aff49ab70215f7fc105b02150872ae149e0bf8e598728de7e1bd83bd9  handoff_1100mhz/cae_top/cae_top.logical.v
   9592e43512379038104814809fa3ab96a258229c1bf5c89182f2905d29702a60  handoff_1100mhz/cae_top/cae_top.physical.v
   28e5bf716a94266796399dd60d474273114d3087fbe172f3fc1bf56e03489ee0  cae_top_1100mhz/final/cae_top.gds

Release 1.0 at the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of ``8343d38`` rebuilt the default configuration (``views-slice gds-slice`` on ten threads,
``gds-top views-top sdc-final`` on five, then ``clock-report``, ``handoff`` and ``digests``), as the release
1.0 clone did. ``make digests`` gave the twelve checksums of release 1.0 (section Release 1.0.1), and the
hand-off passed with the changed read-back, the largest difference between a view and its netlist 0.9 ps:

.. code-block:: text

   cae_slice_func_SS           23.1      30.7
   cae_top_func_SS             24.8      32.9
   cae_top_func_FF            230.6       9.1
   cae_top_func_SS_open        35.9      32.9
   HANDOFF READ PASSED

A clean clone of ``eda6290``, moved to ``064aa75`` for its hand-off, gave the same.

Not checked in the final run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The open timer's port slacks are listed, not judged; at the top's outputs they are up to 35.5 ps higher
  than the layout tool's, which times the reference pin's clock on the capturing side.
- The open timer reads neither the shift mode nor the views; the views are compared only in the layout
  tool's timer.
- The items under Not checked of the first run hold.

Release 1.2
===========

Release 1.2 is the window-64 derivative, commit ``aa860fa``. It builds with
``WINDOW_DEPTH=64`` on the wide slice (Window-64 slice, the outline at 52%)
and its top, closed class by class with no ECO (Window-64 derivative,
closure on the wide slice).

First run
---------

``make release`` of ``a036ab3`` on a clean clone, empty home folder, eight
threads, 80 minutes, passed every step: both sign-offs under the release
bars, every own check, the hand-off with its read-back and the checksums.
The sign-off script then stopped on its own count of steps, which still
expected release 1.0's twelve where the derivative runs fourteen:

.. code-block:: text

   SIGNOFF PASS cae_slice_window64: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cae_top_window64: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: 14 of 12 steps left a status
   HANDOFF READ PASSED
   make: *** [Makefile:530: release] Error 1

``aa860fa`` counts the steps from the configuration's own checks. It
changes nothing that the layout, the sign-off or the own checks read.

Final run
---------

``make release`` of ``aa860fa`` on a clean clone, empty home folder, eight
threads, 78 minutes:

.. code-block:: text

   env -i PATH=$PATH HOME=/tmp/hf12 FLOW_HOME=/opt/orfs/flow THREADS=8 WINDOW_DEPTH=64 make release
   ...
   SIGNOFF PASS cae_slice_window64: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cae_top_window64: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: every step passed
   HANDOFF READ PASSED
   exit 0

Both sign-offs ran with the release bars and the derivative's locked
limits, outline goals included, and ``record`` matched the rows of
``runs/signoff.csv`` (24 and 25 items). The lock check does not apply in a
clone outside the project's folder; it passes in the project's checkout and
in CI. The final DEF and netlist of both levels equal those of the working
build that the run records describe.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup, hold (sign-off's timer; the top with the slices as views)
     - +32.1 ps (SS), +10.7 ps (FF)
     - +37.4 ps (SS), +10.2 ps (FF)
   * - Die, against the goal
     - 21,855.5 um2 (at most 21,950)
     - 108,428.5 um2 (at most 112,350)
   * - Static IR drop (an estimate)
     - 0.369% (at most 0.5%)
     - 1.474% (at most 2.5%)
   * - Power, workload at TT (an estimate)
     - 76.98 mW
     - 311.3 mW
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 99.2%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Coalescing-off latency at 64
     - 13 cycles
     - 13 cycles

The mutant survivors are those of the first full pass (slice 6, 9, 14, 26
and 107, top 12, 20 and 93), analysed in the verification notes. No RTL
changed, so no new survivor needed analysis.

Own checks (the sign-off script's steps, all passed):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``floorplan-check``
     - slice 90 items, top 34 items; 53.68% placed, channels 4.30 um
   * - ``flat-timing``
     - every class, mode and corner; setup +26.1 ps (register to register,
       func, SS), hold +10.8 ps (FF)
   * - ``clock-report``
     - insertion 469.8 ps, skew 41.8 ps (SS) and 32.4 ps (FF), taps within
       1.4 ps, branch wires 122.480 to 122.496 um; spine registers at a
       mean of 450.1 ps against 445.3 to 446.8 ps in the slices
   * - ``idle-power``
     - 3.82% (1.540 against 40.347 mW of standard cells, TT)
   * - ``cell-mix``
     - hold buffers 1.53% (slice) and 2.68% (top) of the cell area; SLVT
       18.54% and 4.61% of the cells
   * - ``scan-check``
     - every chain of the placed and routed slice and of the top shifted
   * - ``xcheck``
     - reset from an unknown state, control outputs known from cycle 7
   * - ``bench-probes``
     - 12 runs; longest timer wait 18 cycles, once, against 18
   * - ``equivalence-slice``, ``equivalence-slice-routed``
     - placed and routed slice equivalent to the RTL at 64

Hand-off read-back, worst slack in ps with the hand-off SDC:

.. code-block:: text

   cae_slice_func_SS           26.1      28.3
   cae_slice_func_FF          252.4      10.9
   cae_top_func_SS             33.7      23.3
   cae_top_func_FF            217.9      10.8
   fl_valid            max   1042.4   1047.5    -5.1    (top view against netlist, SS)
   HANDOFF READ PASSED

The largest difference between a view and its netlist was 5.1 ps, at the
top's ``fl_valid``, against the tolerance of 10 ps.

The derivative's checksums (``build/digests_window64.txt``):

.. code-block:: text

   b2fe00b0bf46bab73916304027a268e2650a7eb53560d470e86a15b1ee8fe231  cae_slice_window64/final/cae_slice.v
   3e3aa5c3242143c4b92d5633c98d0b4cedcd0720fbfd0875db79964731f3a9f4  cae_slice_window64/final/cae_slice.def
   6c4bcbfc196c1f0fd9e13df80a1d3921bcc5fd93ad958168d95f8fdee9ed1a96  cae_slice_window64/final/cae_slice.spef
   fb000df7f6e3252445257e0ad0bc73e6a6160d6fe9fe83adbe252f05f1f329a6  handoff_window64/cae_slice/cae_slice.logical.v
   91382d052552db3287118e82d2d6ed102b6b91eb99d4e2cc19a6a9c4829b9ea2  handoff_window64/cae_slice/cae_slice.physical.v
   a3eb951ddbf39ed8992d6e0547fd7abbd3f6118f26416ae234100c6609c80c10  cae_slice_window64/final/cae_slice.gds
   91ddab123b4b7a7ff010d67799b474c831ef629b1fa28cc5e1ab0ee2ecfdbfba  cae_top_window64/final/cae_top.v
   08eebdd2f16117b9cb99694d95c72bf01809927f48cd293e7beeddc9102b30e6  cae_top_window64/final/cae_top.def
   903ae813e269fad0b46c39daed3324d3ad6892bb3e00e9dd0fc7f244523fe033  cae_top_window64/final/cae_top.spef
   e3878c7212d57f65006cf8de797a8d7203c9af90d77e2d04db1ab6546222fdd7  handoff_window64/cae_top/cae_top.logical.v
   f6d8c9124ed0ef92de755f8532a1ba83a44bb83209cc7bd55e60bb6cafabd3c1  handoff_window64/cae_top/cae_top.physical.v
   723485b5076b73c5ed6c53963f8f4b81ef9bffdd78d7bcff6b52e6a345cb337f  cae_top_window64/final/cae_top.gds

Releases 1.0 and 1.1 at the release commit
-------------------------------------------

Clean clones of ``a036ab3``, whose flow, constraints, RTL and make files
equal those of ``aa860fa``, rebuilt the default configuration and
``GRADE=1100mhz`` (``views-slice gds-slice``, ``gds-top views-top
sdc-final``, ``clock-report``, ``handoff``, ``digests``, three threads).
Both gave all twelve checksums of their releases (sections Release 1.0.1
and Release 1.1, final run). Rebuilds of ``ef63abe`` and ``b12c4ef`` gave
the same.

Not checked
-----------

- Arrangements 2 and 3 of the outline search were not run.
- The slice's constraints load its outputs with 10 fF, less than the top
  gives them.
- Power and IR drop rest on the typical-only SRAM models and are estimates.
- The open items of releases 1.1 and 1.0.1 hold.
