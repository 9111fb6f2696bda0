Window-16 derivative: first full pass
=====================================

This run took both levels of the window-16 derivative from the committed
scripts to GDS, views, both sign-off runs and every own check, with
``WINDOW_DEPTH=16 THREADS=8 make signoff`` on a clean clone of ``3b2cfa9``
in the project's folder (so that the lock compares) and an empty ``HOME``.
It ran from 18:48 to 19:59 UTC (71 minutes). The slice's layout steps had
been built by the same clone at ``cfc6ae3``, whose slice inputs equal those
of ``3b2cfa9``, so make found nothing to redo for the slice; the top was
laid out again from its changed stages.

The RTL is that of ``c05d446`` (25,327 cells and 4,996 registers a slice in
the sign-off's synthesis, 13,115 cells in the spine), the slice floorplan
outline A (runs/window16-outline.rst, runs/window16-slice.rst) and the top's
scripts those of ``d969e17`` (runs/window16-top.rst). Each miss stands in
``signoff/pending``.

.. image:: img/cae_top_window16_route.png
   :width: 45%

.. image:: img/cae_slice_window16_route.png
   :width: 20%

Sign-off of the slice
---------------------

``signoff run signoff/cae_slice_window16.toml`` passed 27 checks and failed
only the record, after 25 minutes::

    PASS  slack        36 of 36 items passed, 506 s
    PASS  ir           2 of 2 items passed, 815 s
    PASS  coverage     3 of 3 items passed, 945 s
    PASS  drc          3 of 3 items passed, 1292 s
    PASS  mutants      2 of 2 items passed, 1473 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cae_slice_window16: run once with --record, and commit it
    SIGNOFF FAIL cae_slice_window16 (not signed off): 27 passed; failed: record; ...

Sign-off of the top
-------------------

``signoff run signoff/cae_top_window16.toml`` passed 28 checks and failed
levels, because the slice's run says FAIL on its record row, and its own
record, after 47 minutes (most of it DRC on 126 of 630 windows)::

    PASS  bench        15 of 15 items passed, 640 s
    PASS  ir           2 of 2 items passed, 720 s
    PASS  drc          3 of 3 items passed, 2734 s
    PASS  mutants      2 of 2 items passed, 2788 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail cae_slice: build/signoff/cae_slice_window16/report.json says FAIL
    SIGNOFF FAIL cae_top_window16 (not signed off): 28 passed; failed: levels, record; ...

With the pending rows of this commit the same items read OPEN.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup, hold (sign-off's timer)
     - +31.2 ps (SS), +9.0 ps (FF)
     - +41.4 ps (SS), +9.0 ps (FF)
   * - Die
     - 66.528 x 168.480 um, 11,208.6 um2
     - 177.552 x 345.600 um, 61,362.0 um2
   * - Static IR drop (an estimate)
     - 0.291% (limit 0.5%)
     - 1.092% (limit 2.5%)
   * - Power, workload at TT (an estimate)
     - 30.3 mW, 27.7 mW of it in the SRAMs
     - 124.6 mW
   * - Router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Coverage, lines and branches
     - 100% and 100%
     - 100% and 99.3%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 26 of 30, 17 of 20
   * - Rate, latency, directed deadline load (bench)
     - 2000 and 32000 per kcycle, 13 cycles, 675 cycles
     - the same

Own checks
----------

Every own check passed in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``floorplan-check``
     - slice 59 checks, utilization 53.54% placed; top 34 checks, channels 4.30 um
   * - ``xcheck``
     - control outputs known from cycle 7
   * - ``scan-check``
     - 8 chains shifted, every bit returned
   * - ``cell-mix``
     - hold buffers 2.11% (slice) and 3.03% (top) of the cell area, SLVT 3.75% and 6.53% of the cells
   * - ``flat-timing``
     - +23.7 ps setup (output ports, func, SS), +9.2 ps hold (FF, inside a slice)
   * - ``clock-report``
     - insertion 415.2 ps, skew 37.3 ps (SS) and 28.5 ps (FF), taps within 0.5 ps, branch wires 100.912 to 100.928 um
   * - ``idle-power``
     - 3.20% (1.002 against 31.346 mW, TT)
   * - ``bench-probes``
     - 12 runs; longest timer wait 12 cycles (limit 18), longest wait for a second read 2 cycles (one slip)
   * - ``equivalence-slice``, ``equivalence-slice-routed``
     - equivalent, both

Mutant survivors
----------------

The slice kept survivors 5, 14 and 106, which are those of release 1.0's
runs (``doc/verification.rst``). The top kept 3, 13, 20, 21, 94, 95 and 104.
Of these 21 (one queue's coalescing flag stuck at 0 in the kept credit's
mask) and 95 (``data_long`` stuck at 1 in the kept credit) are in the
two-bank writer. 95 only keeps the credit longer, which changes no posted
entry. 21 lets one queue's long write pass the mask, which the directed
phases do not reach on that slice and queue. Neither has a better test
yet.

What was not run
----------------

- Outline B went only to global route (runs/window16-outline.rst).
- The hand-off views and their read-back were not built at 16.
- The flat hold of +9.2 ps inside a slice and the slice's +9.0 ps are
  under the 10 ps that the slice keeps for the top's flat timing; closure
  follows in the next pass.
- The deadline figures that the bench asserts in this run are those before
  ``c05d446`` changed the kept credit (18,523 cycles); the measured
  directed load (675 cycles) lies below both the old and the new bound.
