Window-64 derivative: closure on the wide slice
===============================================

The first full pass left misses in five classes (Window-64 derivative run
record, first full pass). This record takes them one at a time on the wide
slice (Window-64 slice run record, outline at 52%) and its top
(runs/window64-top-wide.rst), with the repeater plan of the spine
(runs/window64-repeaters.rst). Every run used the RTL of ``c14c7f9``. The
layout of both levels at ``b12c4ef`` is the one signed off below. It was
built with ``make gds-slice views-slice`` at eight threads and ``make
gds-top views-top sdc-final`` at four, each in about two minutes, and the
slice rebuilt bit-equal at five threads in another folder.

Slew at the writer's fold
-------------------------

In the first pass three slice pins on the writer's fold of the tag read data
(``u_ring_writer.data_tags[231]/D`` at 0.380 ns, limit 0.32) missed. The
data of the tags behind column B came round the column to the fold. On the
wide slice the fold partners share an end channel (0 and 4 north, 3 and 7
south) and the other pairs stand side by side, so each lane's two banks meet
within one band. The slice's sign-off at ``ee627fa`` found no slew miss and
asked for the two pending rows to go:

::

    FAIL  electrical   13 of 15 items passed, 881 s
            fail pending/slew/func/SS: nothing fails under the pending row cae_slice_window64:electrical:slew/func/SS: remove the row

The top's posting bus (two pins at 0.326 ns in the first pass) runs 113 um
on the 432 um top, as in release 1.0, and carries the repeater plan. It has
no slew miss either.

Slew at the slices' configuration read data
-------------------------------------------

The first top on the wide slice with the repeater plan read 48 pins over
0.32 ns, all on ``cfg_rdata[10]`` to ``cfg_rdata[15]`` of the four slices,
up to 0.48 ns at the slice pin and at the repeater or repair buffer it
drives:

::

    repeater6184/A                          0.320000    0.481889   -0.161889 (VIOLATED)
    u_slice_ne/cfg_rdata[11]                0.320000    0.481889   -0.161889 (VIOLATED)
    u_slice_se/cfg_rdata[11]                0.320000    0.481205   -0.161205 (VIOLATED)

The fault was inside the slice. Global placement had pulled 264 port
buffers toward the logic behind them. The buffer of ``cfg_rdata[11]``, a
BUFx3, stood at (66.0, 129.1) um, 157 um from its pin at (0.0, 37.7) um in
the south end band, so the pin hung on the slice's own long wire. The
slice's sign-off loads each output with 10 fF and passed. The top's
repeaters and repair buffers load it more. From ``85b269a`` the slice moves
every port buffer farther than 10 um from its pin beside the pin ahead of
the repair at placement (``flow/common/port_places.tcl``, derivative only),
and the repair then buffers the net behind it. The routed top then had no
slew miss in the flow's timing.

Input buffers
-------------

``fl_valid`` met logic without a buffer in the first pass. Reading each
stage's database showed that global placement had given it a buffer
(``rebuffer1113``, BUFx3) and that the setup repair at placement removed it
(``repair_timing -setup``, buffer removal, ``RSZ-0059 Removed 2515
buffers``). The 1.1 GHz grade's fix puts input buffers back at placement and
after the clock tree (``PORT_BUFFER_CELL``). Tried on a copy of the first
pass, the repair at global route removed the buffer put back
(``RSZ-0059 Removed 1720 buffers``). The derivative therefore also holds
every input buffer from later repair (``PORT_BUFFER_HOLD``, ``46dcd14``), at
both levels. On the slice this also gave ``scan_en`` a buffer of its own,
where it had fanned out to two. Every input of both levels keeps its buffer
from placement through routing, and the top's partial sign-off found no
port without one.

Hold inside the slice
---------------------

The slice keeps 10 ps of hold at FF for the top's flat timing
(``HOLD_SLACK_MARGIN = 10``). The first pass reached only 0.4 ps in the
flow. On the wide slice the margin holds:

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold at FF (ps)
   * - Global route, ``5_1_grt_classes.rpt``
     - +10.1
   * - Routed, flow's timing (``6_final_slack.rpt``)
     - +10.9
   * - Slice sign-off at ``b12c4ef``
     - +10.7

Setup at the top
----------------

The first pass missed by -65.3 ps at the spine, -57.0 ps at the outputs
and -1.1 ps at the slices' clock pins. Three changes removed the cause:

- The wide slice brings the top back to release 1.0's 432 um height, so the
  completion lanes and the posting bus are as long as in release 1.0.
- The spine's long buses carry the repeater plan (``ef63abe``): 2,219 buses
  and 3,990 BUFx12f repeaters on the final top, found by query, with their
  nets held from the repair (runs/window64-repeaters.rst). The tie net of the
  slices' tied inputs had also drawn four repeaters, and from ``b12c4ef`` the
  plan skips nets driven by a tie cell.
- The spine's tree balances to the slices' mean register arrival measured on
  the routed slice (``4a88a3b``). The clock report of the final build gives
  the spine's registers a mean arrival of 450.1 ps at SS against 445.3 to
  446.8 ps for the four slices', where the first pass had them 48 ps after.

The minimum period at the slices' clock pins comes from the slice view's
own worst path, which is now +26.1 ps.

.. list-table:: Top at global route (``5_1_grt_classes.rpt``), setup at SS and hold at FF
   :header-rows: 1

   * - Class
     - Setup (ps)
     - Hold (ps)
   * - Spine register to register
     - +115.5
     - +11.9
   * - Output ports
     - +22.5
     - +73.4
   * - Input ports
     - +17.3
     - +20.2
   * - Into the slices' pins
     - +45.9
     - +61.3
   * - Out of the slices' pins
     - +17.3
     - +60.1

The routed top reads +31.4 ps of setup at SS and +10.8 ps of hold at FF in
the flow's timing.

End-channel tags and head pointer
---------------------------------

The four tags of the end channels are one class (Window-64 slice run record,
outline at 52%). With the port and hold changes above, the slice's classes
at global route read:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup (ps)
     - Hold (ps)
   * - End-channel tags: write, address, read
     - +15.0, +34.8, +342.9
     - +44.4, +38.5, +182.0
   * - Tags facing the logic: write, address, read
     - +13.8, +58.3, +517.7
     - +39.3, +48.2, +173.8
   * - Head pointer from the head (D9), advance into the head
     - +22.6, +119.5
     - +11.3, +11.3
   * - Window flops, clock gates from the head
     - +30.7, +36.2
     - +15.4, +198.5

No lever was needed: the registers at the channel mouth, SLVT and sizing
were left to the flow's repair. No write register was made in front of any
bank.

ECO
---

None was needed. Both levels meet every timing, slew and port check after
routing, so no violation was left for a scripted ECO on the routed
database, and the H-tree and tap nets were not rerouted after the flow's
own detailed route.

What was not checked
--------------------

- The slice's outputs are still loaded with 10 fF in its own constraints.
  The port-buffer move removes the long wire, not the mismatch.
- The repeater plan cannot hold its nets to M4 to M7, since the router has
  no layer range for single nets. The router placed them.
