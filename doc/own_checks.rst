Own checks
==========

The sign-off command does not measure three things that the specification
and the design review ask of Fallow-CAE: that reset from an unknown start
leaves no control output unknown, that every scan chain shifts end to end,
and how much of each level is hold buffers and SLVT cells. We check them with
three make targets of our own. Each reads the flow's results as they stand
and never remakes them, so a check cannot start a placement or a route. An
input that is missing fails the check. Results go to ``build/own/``.

The figures below are from the working tree at commit ``4271aa1``, with the
placed slice and top and the routed slice that were in ``build/`` at the
time.

Reset from an unknown start
---------------------------

``make xcheck`` simulates ``cae_top`` from the RTL (``rtl/lib``,
``rtl/slice``, ``rtl/spine``) in four states, with the SRAM models of
``sim/`` and the kit's model of the clock-gating cell. The bench is
``tests/cases/reset_xcheck_tb.sv``. Every register and SRAM starts unknown,
``rst_n`` is unknown for two cycles and low for eight, and then the bench
runs:

- 300 idle cycles,
- AHB accesses to the global registers, one to an unlisted address and one
  with a 16-bit size (both refused), and the set-up of eight queues, two on
  each slice, of which four coalesce,
- 512 completions over both producers, with reads of slice and queue
  registers in between, ``post_ready`` high on 70% of the cycles and
  ``irq_ready`` on 60%,
- 300 cycles to drain after each half of the traffic.

From the edge on which ``rst_n`` rises to the end, every cycle is sampled in
its middle. The run fails when ``fl_ready``, ``nw_ready``,
``ahb_hreadyout``, ``ahb_hresp``, ``post_valid`` or ``irq_valid`` is X or Z,
or when ``post_addr``, ``post_mask`` and ``post_data`` (with ``post_valid``)
or ``irq_vector`` (with ``irq_valid``) are. It also fails when the sequence
has not ended after 4,000 cycles, and when no write, interrupt or AHB error
was seen, since such a run would show nothing. ``XCHECK_RTL_DIR`` points the
check at a copy of the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - RTL of ``4271aa1``
     - PASS: outputs known from cycle 7 (reset low from cycle 2), checked to
       cycle 2,243, with 512 completions accepted, 285 writes and 277
       interrupts posted and 2 AHB errors

We saw it fail on a copy of the RTL in ``build/own/xcheck/rtl_broken``
whose ``irq_merge`` no longer resets ``valid_q[3]``, the last entry of the
interrupt buffer (``make xcheck XCHECK_RTL_DIR=build/own/xcheck/rtl_broken``).
The unknown bit stays inside the buffer through the idle part and reaches the
port once interrupts flow::

    reset_xcheck_tb: cycle 875: unknown control output, fl_ready 1 nw_ready 1 hreadyout 1 hresp 0 post_valid 0 irq_valid x
    FATAL: tests/cases/reset_xcheck_tb.sv:121: reset_xcheck_tb: FAIL, 3126 cycles with unknown outputs

Scan shift
----------

``make scan-check`` shifts every chain of a stitched netlist with
``scan_en`` high at the shift period of 10 ns. It runs on the placed slice,
on the routed slice when ``build/cae_slice/final/cae_slice.v`` exists, and on
the placed top with the placed slice netlist in its four slice instances.
The placed netlists are written from ``3_place.odb`` by
``scripts/scan_netlist.tcl``, because the equivalence copy leaves the scan
outputs out.

The stitching cuts the scan flops of a level into eight equal groups in
placement order, so the length of chain ``k`` follows from the number ``N``
of scan flops alone: ``floor((k + 1) N / 8) - floor(k N / 8)``. Top chain
``k`` is the spine's chain ``k`` followed by chain ``k`` of each of the four
slices. ``scripts/scan_chains.py`` counts the flops of each netlist and
fails where a level does not have exactly eight lockup latches. A lockup
latch passes its flop's value in the low phase and adds no cycle. Every
stage is an ASAP7 scan flop with only ``QN``, so a chain of odd length
returns its input inverted.

The bench (``tests/cases/scan_shift_tb.sv``) feeds each ``scan_in[k]`` a one,
then as many zeros as the longest chain has flops, then 128 random bits of
its own, and shifts for twice the longest chain plus 129 cycles. Each
``scan_out[k]`` must return every bit of its stream exactly its chain's
length later. The walking one fixes the length, and the random tail catches
crossed chains and lost stages.

The simulation is at zero delay, with the kit's cell models and the timing
blocks off. The kit has models of its RVT cells only, so
``scripts/scan_cells.py`` copies them under the LVT and SLVT suffixes into
``build/own/scan/cells.v``. The SRAMs take the models of ``sim/``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Scan flops
     - Chains
     - Result
   * - placed slice
     - 4,864
     - 8 of 608
     - PASS, 737 of 737 bits on every chain, 1,345 cycles, 4 s
   * - routed slice
     - 4,864
     - 8 of 608
     - PASS, as the placed slice
   * - placed top (spine 3,586 flops, 448 or 449 a chain)
     - 23,042
     - 2,880 (2,881 for chains 3 and 7)
     - PASS, 3,010 of 3,010 bits on every chain, 5,891 cycles, 40 s

The placed top dates from before the slice's latest placement, so its slice
instances take the current placed slice netlist. Only the slice's ports
have to match for the shift.

We saw it fail on a copy of the placed slice netlist in
``build/own/scan/broken`` in which two flops of chain 4 had their ``SI``
connections swapped, which cuts a loop of flops out of the chain
(``make scan-check SCAN_SLICE_NETLIST=build/own/scan/broken/cae_slice.v``)::

    scan_shift_tb: chain 4, cycle 608: scan_out 0, expected bit 0 of the stream (1)
    scan_shift_tb: chain 4, 608 stages, 606 of 737 bits returned
    FATAL: tests/cases/scan_shift_tb.sv:79: scan_shift_tb: FAIL, 131 bits wrong

Hold buffers and SLVT share
---------------------------

``make cell-mix`` runs ``scripts/cell_mix.tcl`` in the layout tool on the
slice's placed DEF, on its routed DEF when
``build/cae_slice/final/cae_slice.def`` exists, and on the top's placed DEF
when the slice's LEF exists. It counts standard cells without taps, fillers
and decaps, and leaves macros out.

- Hold buffers are the instances named ``hold<N>``, the name that hold
  repair gives the buffers it adds (``SOURCE TIMING`` in the DEF). No other
  step of the flow uses that prefix. Their area must be at most 10% of the
  standard-cell area (``CELL_MIX_HOLD_LIMIT``).
- SLVT cells are those whose master ends in ``_SL``. They must be at most
  32% of the cells by count (``CELL_MIX_SLVT_LIMIT``).

.. list-table::
   :header-rows: 1

   * - DEF
     - Standard cells
     - Hold buffers
     - Hold-buffer area
     - SLVT
   * - placed slice
     - 28,104, 4,204.8 um2
     - 6
     - 0.6 um2, 0.01%
     - 0, 0.00%
   * - routed slice
     - 29,788, 4,394.7 um2
     - 820
     - 64.9 um2, 1.48%
     - 0, 0.00%
   * - placed top
     - 22,449, 3,233.1 um2
     - 0
     - 0.0 um2, 0.00%
     - 0, 0.00%

The six hold buffers of the placed slice come from the timing repair after
resizing (``3_4_place_resized``), which mended six hold endpoints. The flow builds both levels from RVT and LVT cells alone, so the
SLVT share is 0. Only the RVT and LVT LEFs are read, so a netlist with an
SLVT cell would stop the DEF read and fail the check.

We saw it fail with limits set below the measured figures:
``make cell-mix CELL_MIX_HOLD_LIMIT=1`` stopped at the routed slice
(``CELL MIX FAILED: hold buffers 1.48% > 1%``), and
``make cell-mix CELL_MIX_SLVT_LIMIT=-1`` at the placed slice
(``CELL MIX FAILED: SLVT cells 0.00% > -1%``).

No figure misses its limit, so these checks add no row to
``signoff/pending``.

Not checked
-----------

- The reset check runs the RTL with one seed and one traffic sequence. It
  does not look at ``ahb_hrdata`` or ``scan_out``.
- The scan check shifts only. Capture, shift timing and the routed top are
  not covered. The shift mode's timing is in the sign-off command's timing
  checks.
- The cell mix of the routed top waits for the top's route.
