Window-64 derivative: first full pass
=====================================

This run took both levels of the window-64 derivative from an empty build
folder to GDS, views, both sign-off runs and every own check. It ran on a
clean clone with an empty ``HOME``, in two steps:

- layout of commit ``121bf6c``: ``make views-slice gds-slice`` and then
  ``make gds-top views-top sdc-final``, both with ``WINDOW_DEPTH=64`` and six
  threads (slice 04:38 to 04:46, top to 04:49 UTC);
- ``WINDOW_DEPTH=64 THREADS=8 make signoff`` on the same clone, moved to
  commit ``bc8cf75``, whose only change is the top sign-off's power sources
  (below). Its layout steps found nothing to do, so the layout is that of
  ``121bf6c``.

The RTL is that of ``c14c7f9`` (32,746 cells and 5,918 registers a slice by
synthesis), the slice floorplan that of ``63f5e5b`` with the logic strip of
60.2 um (runs/window64-slice.rst), and the top's scripts those of ``fb466c1``
(runs/window64-top.rst). The final DEFs of both levels equal those of the
working builds in these records. A dirty result was expected. Each miss
stands in ``signoff/pending`` with its figure.

Sign-off of the slice
---------------------

``signoff run signoff/cae_slice_window64.toml`` failed two checks of 27 that
apply, after 37 minutes::

    FAIL  electrical   11 of 13 items passed, 705 s
            fail slew/func/SS: 3 pins over; worst u_ring_writer.data_tags[231]$_DFF_P_/D 0.3797 ns (at most 0.32), ...
    PASS  slack        36 of 36 items passed, 706 s
    PASS  ir           2 of 2 items passed, 1098 s
    PASS  mutants      2 of 2 items passed, 2226 s
    SIGNOFF FAIL cae_slice_window64 (not signed off): 25 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The record check failed because ``runs/signoff.csv`` has no row for the
derivative yet. The lock check does not apply in a clone outside the
project's folder. It passes in the project's own checkout and in CI.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
   * - Setup, hold (sign-off's timer)
     - +14.9 ps (SS), +1.2 ps (FF)
   * - Die
     - 107.136 x 254.880 um, 27,306.8 um2
   * - Utilization (sign-off's count)
     - 48.5%
   * - Cells, registers
     - 32,735 logic cells (synthesis, SRAMs left out), 40,646 placed, 5,918 registers
   * - Static IR drop (an estimate)
     - 0.37% (limit 0.5%)
   * - Power, workload at TT (an estimate)
     - 77.4 mW, of which 73.6 mW in the SRAMs
   * - Router markers, DRC, LVS
     - 0, 0, clean
   * - Coverage, lines and branches
     - 100% and 100%
   * - Mutants caught, all and control
     - 26 of 30 and 19 of 20

Sign-off of the top
-------------------

``signoff run signoff/cae_top_window64.toml`` took the slice as its views.

It failed four checks of 29 that apply, after 64 minutes, most of them in
DRC::

    FAIL  electrical   10 of 13 items passed, 403 s
            fail slew/func/SS: 2 pins over; worst rebuffer24347/A 0.3256 ns (at most 0.32), u_slice_se/post_data[416] 0.3256 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: fl_valid
    FAIL  slack        33 of 36 items passed, 404 s
            fail setup/func/SS: -0.065257 ns (at least 0), u_nw_ingress.read_pointer$_DFFE_PP_/QN to u_router.g_slice[3].nw_head[41]$_DFFE_PP_/D; 81 of 8064 endpoints miss, by 1.839 ns in all
            fail output_setup/func/SS: -0.057041 ns (at least 0), u_post_merge.entry_1[211]$_DFF_P_/QN to post_data[195]; 101 of 623 endpoints miss, by 1.366 ns in all
            fail min_period/func/SS: -0.001098 ns (at least 0), u_slice_ne/clk; 4 of 4 endpoints miss, by 0.004392 ns in all
    PASS  ir           2 of 2 items passed, 941 s
    PASS  drc          3 of 3 items passed, 3853 s
            note: the deck ran on 271 of the die's 1352 windows; --seed draws others
    FAIL  levels       0 of 1 items passed, 0 s
            fail cae_slice: build/signoff/cae_slice_window64/report.json says FAIL
    SIGNOFF FAIL cae_top_window64 (not signed off): 25 passed; failed: slack, electrical, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
   * - Setup, hold (slices as views)
     - -65.3 ps (SS), +6.7 ps (FF)
   * - Die
     - 258.768 x 518.400 um, 134,145.3 um2
   * - Cells
     - 12,564 in the spine by synthesis, 143,456 in both levels
   * - Static IR drop (an estimate)
     - 1.53% on VDD, 1.03% on VSS (limit 2.5%)
   * - Power, workload at TT (an estimate)
     - 313.5 mW, each slice at the 77.4 mW of its own run
   * - Clock latency, skew, port skew
     - 484.1 ps, 37.3 ps, 17.6 ps (the top's own registers)
   * - Router markers, DRC, LVS
     - 0, 0 in the 271 windows drawn, clean
   * - Coverage, lines and branches
     - 100% and 99.2%
   * - Mutants caught, all and control
     - 28 of 30 and 19 of 20

The setup misses lie on the spine's long paths, which the taller die
stretches (runs/window64-top.rst). The minimum period at the slices' clock
pins comes from the slice view's own worst path, -1.1 ps in the layout
tool's timing of the routed slice, where the slice's sign-off reads
+14.9 ps. The levels check fails because the slice's run failed.

The power sources are those of ``scripts/bumps.py`` on the derivative's own
top and slice DEFs, with pad columns over the slices' SRAM columns (73 VDD
and 60 VSS pads). The sign-off of ``121bf6c`` would have read release 1.0's
bump sites, which lie on another outline, so the configuration took the new
sources before the run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``make floorplan-check``
     - pass
     - slice 92 checks (both columns, passages, channel, strip), top 34
   * - ``make xcheck``
     - pass
     - reset from an unknown start at 64
   * - ``make scan-check``
     - pass
     - eight chains of the placed and routed slice (1,609 cycles) and top (6,947 cycles)
   * - ``make cell-mix``
     - pass
     - hold buffers: slice 2.11%, top 5.09% of the cell area; SLVT: slice 16.29%, top 23.38% of the cells (routed)
   * - ``make flat-timing``
     - fail
     - func SS: -88.2 ps setup, 536 of 59,971 endpoints failing; hold +8.6 ps (FF); shift passes at both corners
   * - ``make clock-report``
     - pass
     - insertion 530.8 ps (SS), skew 77.8 ps (SS) and 30.2 ps (FF), tap spread 1.3 ps (SS)
   * - ``make idle-power``
     - pass
     - 3.59% (1.635 against the full-load window, TT)
   * - ``make bench-probes``
     - pass
     - twelve runs at 64, timer wait at most 18 cycles

Flat timing fails on the spine's long paths, which the derivative's taller
die stretches: the worst runs from the network ingress's read pointer to the
router's head register of a north slice (-88.2 ps), and 311 of the failing
endpoints are ``post_data`` outputs. The top's record gives the cause.
Inside the slices flat timing reads -1.1 ps, where the slice's own sign-off
reads +14.9 ps. The two timers differ there.

Depth check and equivalence
---------------------------

``make equivalence-slice WINDOW_DEPTH=64`` on the same build proved the
placed 64-deep slice equal to the RTL read with ``CAE_WINDOW_DEPTH=64`` (the
checker's verdict: equivalent, exit 0).

The bench's depth check was seen to fail on both mismatched builds, the bench
at 64 around a 32-deep slice netlist and the bench at 32 around a slice
synthesized at 64 (verification note, Window depth)::

    ERROR at 0: the design has 16 tag SRAMs, a window of 64 needs 32, so its slices are not 64 deep
    ERROR at 0: the design has 32 tag SRAMs, a window of 32 needs 16, so its slices are not 32 deep

Releases 1.0 and 1.1
--------------------

Rebuilds on clean clones of ``aac8e33`` (release 1.0) and ``28551c8`` (the
1.1 GHz grade), once the derivative's build changes had landed, and again of
``7288986`` after every layout change of these runs, gave all twelve
checksums of each release (``make digests`` against the releases' own), and
the hand-off read-back passed.

What failed or was not run
--------------------------

- Setup of the top at SS, in its sign-off and in flat timing, and the slew
  limit at both levels (``signoff/pending``).
- The slice's outline is not the plan's: the plan's 52% does not route
  (runs/window64-slice.rst).
- The record check of both levels: no rows are recorded for a dirty pass.
- ``make handoff`` and ``make digests`` were not run for the derivative.
