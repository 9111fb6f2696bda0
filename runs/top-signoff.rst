Top sign-off
============

The whole sign-off of ``cae_top`` (``signoff run signoff/cae_top.toml -j 8
--record``) reads the routed top from ``build/cae_top/final``, the slices as
their LEF, Liberty views and GDS, and the slice's own whole run for the
``levels`` check, which must say PASS on the same GDS and RTL. The slice's run
comes first.

First whole run (commit 29abf33)
--------------------------------

The run took 51 minutes on eight threads, 33 of them in the DRC deck. It
passed 24 checks and failed five:

.. code-block:: text

   FAIL  structure    3 of 6 items passed, 53 s
   PASS  slack        36 of 36 items passed, 298 s
   PASS  clocks       10 of 10 items passed, 667 s
   PASS  coverage     3 of 3 items passed, 693 s
   PASS  power        3 of 3 items passed, 708 s
   FAIL  equiv        5 of 6 items passed, 713 s
   PASS  routing      6 of 6 items passed, 830 s
   FAIL  ir           0 of 2 items passed, 951 s
   FAIL  rtl          5 of 6 items passed, 960 s
   PASS  lvs          7 of 7 items passed, 1118 s
   PASS  mutants      2 of 2 items passed, 1249 s
   PASS  drc          3 of 3 items passed, 3078 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL cae_top (not signed off): 24 passed; failed: equiv, rtl, structure, ir, levels

Its figures: setup slack +46.1 ps (func, SS), hold +8.5 ps (FF), clock
latency 403.8 ps and skew 32.5 ps over the spine's registers, 186.4 mW with
the slices at the 45.78 mW of their own run, 100% of lines and 99.2% of
branches covered, and 28 of 30 mutants (18 of 20 in control logic) caught.

What failed, and what we did:

- ``structure`` listed the spine's eight scan lockup latches, ``post_addr``
  bits 5:0, which are always zero for a 64-byte line, and three unread
  inputs (``ahb_htrans[0]``, status bit 0 of ``fl_data`` and ``nw_data``).
  Each is now under ``[[allow]]`` with its reason, and the interface states
  that the AHB slave serves SEQ as NONSEQ and BUSY as IDLE.
- ``equiv`` and ``rtl`` found ``u_slice_sw``'s eight scan inputs different
  from the synthesized netlist and the RTL, since layout moves them from the
  top's ``scan_in`` to the ends of the spine's chains. With ``scan_en`` low
  the slice reads none of them, so ``[[inserted]]`` now holds them at 0 in
  the comparison. A run of both checks alone then passed.
- ``ir`` read a drop of 9.24% (64.7 mV) on each rail against 2.5%, worst in
  the slices. Sign-off reads about 0.4 ohm a square on every layer from M5
  up, and the bumps fed 1.6 um M9 straps every 25 um: the largest segment
  currents were 26.6 mA on M9 and 11.4 mA on M8, next to the feed points. The
  grid now has 2 um straps (the layers' widest) every 3 um on M8 and M9, and
  twice the straps on M6 and M7, and each pad feeds every strap of its rail
  under it.
- ``levels`` refused the slice's passing run, because the slice's design
  files hold the spine's RTL, which the clock gates had changed since. The
  slice's whole run is repeated on the current commit before the top's.

Slice, whole run again (commit c7591f4)
---------------------------------------

The slice's run reads the spine's RTL too, since its bench runs through the
top, so it was repeated after the clock gates. The slice's layout is that of
commit ``1ac2fea``. ``SIGNOFF PASS cae_slice: 27 passed`` in 29 minutes on
seven threads: setup slack +26.9 ps (func, SS), hold +9.5 ps (FF), clock
latency 186.5 ps and skew 23.2 ps, IR drop 0.291% (TT, with the typical-only
SRAM power: an estimate), 45.78 mW of which 43.01 mW in the SRAMs (an
estimate), no router or DRC marker, 100% of lines and branches covered, and
28 of 30 mutants (19 of 20 in control logic) caught.

Second whole run (commit 9dfd522)
---------------------------------

On the widened grid, with the allowances and the held scan inputs:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  slack        36 of 36 items passed, 159 s
   PASS  coverage     3 of 3 items passed, 247 s
   PASS  rtl          6 of 6 items passed, 288 s
   PASS  clocks       10 of 10 items passed, 548 s
   PASS  power        3 of 3 items passed, 708 s
   PASS  mutants      2 of 2 items passed, 996 s
   PASS  lvs          7 of 7 items passed, 1108 s
   PASS  ir           2 of 2 items passed, 1118 s
   PASS  routing      6 of 6 items passed, 1182 s
   PASS  drc          3 of 3 items passed, 3085 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS cae_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 52 minutes on ten threads. Figures (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and corners
     - +40.1 ps (func, SS)
   * - Hold slack, worst
     - +8.8 ps (FF)
   * - Clock latency and skew over the spine's registers (SS)
     - 409.8 ps, 21.4 ps
   * - Static IR drop, worst rail (TT)
     - 2.17% (15.2 mV), limit 2.5%, an estimate: the slices count with the
       power of their own run, mostly typical-only SRAM power
   * - Power (TT, workload)
     - 186.5 mW, 183.1 mW of it in the four slices
   * - Router and DRC markers
     - 0 and 0
   * - Coverage, lines and branches
     - 100% and 99.2%
   * - Mutants caught, all and control
     - 28 of 30 and 18 of 20
   * - Cells, all levels
     - 113,295 (13,095 synthesized in the spine)

The DRC deck ran on 159 of the die's 792 windows, as the command draws them,
and 336,642 markers in 15 rules that stock blocks break too were not judged.
The slack here times the slices by their Liberty views; flat timing with the
slices' own parasitics is in ``doc/own_checks.rst`` (+35.2 ps and +8.8 ps).
The mutant survivors (12, 20, 92, 94) are written up in
``doc/verification.rst``.

Clean rebuild (commit 736118f)
------------------------------

``make signoff`` on a clean clone rebuilt both levels from the RTL to GDS and
their views on six threads and ran both sign-offs and the own checks, in 130
minutes. The slice gave ``SIGNOFF PASS cae_slice: 28 passed``, its record
check finding every figure equal to ``runs/signoff.csv``. The top passed 29
checks and failed only ``record``, with ``runs/signoff.csv has no row for
cae_top``: that commit predates the rows of the run above. Its 22 recorded
figures equal those rows, and every own check passed with the figures of
``doc/own_checks.rst``.


Fifth pass and release run (commit f43b545)
-------------------------------------------

With the branch wires laid by the script (``top-route.rst``, fifth pass), a
run of the layout checks on commit ``3592e37`` passed routing, DRC, LVS,
parasitics, slack, clocks and the rest it ran, and wrote the top's rows of
``runs/signoff.csv``. The whole run of the release, on a clean clone of
``f43b545``, then gave SIGNOFF PASS under the release bars: setup +38.6 ps
(SS), hold +9.2 ps (FF), IR drop 2.17% (an estimate), DRC and LVS clean
(``release.rst``).
