Slice placement
===============

These runs took ``cae_slice`` from the RTL through synthesis, the floorplan,
the power grid, the scan swap and stitch, and global and detailed placement
(``make place-slice``), at 1.0 GHz from the first run.

First run
---------

Synthesis gave 24,438 cells with 4,776 registers and 503 clock gates, against
the 22,000 cells of the plan. At a window depth of 32 the slice holds its
seven SRAMs, and the 28 SRAMs of the top. A depth of 16 would save the half
of the window flops but leave 20 SRAMs, and 64 would need 44 SRAMs and a
second column, so we keep 32.

The outline came from the synthesized area: 3,870 um2 of standard cells
(each flop counted at its scan twin's size) and 3,050 um2 of SRAM give a
core of 64.368 x 207.360 um at 51.8% at the floorplan. The SRAM column sets
the height (207.264 um with the pins on the M4 tracks), so the core is wider
and a little shorter than the 55 x 215 um first estimate.
Placement reached 53.97% without taps.

::

    worst slack max 29.16
    worst slack min -1.66
    tns max 0.00

The worst paths run from the window flops' tail mod 4 into the ring
writer's grant register (23 levels), from the loop's written queue into the
force flops, and from ``cfg_addr`` into the configuration read data. None
needed an RTL change at this level.

Second run
----------

The RTL changes made for the top (the ``cfg_`` inputs and ``rst_n``
registered on entry to the slice) took the input paths out of the worst
list.

::

    worst slack max 52.89
    worst slack min -5.97
    tns max 0.00

The worst path is now the window check, from the flash lane's head register
to a window flop (``u_ingress.fl_head[103]`` to ``u_window_bitmap.window[718]``).
The hold figure of -6 ps is on the write data into the configuration SRAM B
with ideal clocks, and is left to hold repair after the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Synthesized cells
     - 24,438
     - 24,964
   * - Registers
     - 4,776
     - 4,821
   * - Worst setup slack (ps)
     - +29.2
     - +52.9
   * - Worst hold slack, ideal clocks (ps)
     - -1.7
     - -6.0
   * - Placed utilization
     - 53.97%
     - 55.3% (with taps)

The floorplan check passed 53 items on the placed slice: routing layers,
pin sides by group, utilization, SRAM order, orientation and keep-outs, and
eight chains of 597 flops each ending in a lockup latch. A copy of the DEF
with one SRAM turned made it fail (``FAIL u_config_store.u_sram_a.u_macro in
R0``). Equivalence of the placed netlist with the RTL was proved with
``scan_en`` held at 0.

Not run: clock tree, routing, extraction and every sign-off layout check.

.. image:: img/cae_slice_place.png
