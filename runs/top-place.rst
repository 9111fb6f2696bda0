Top placement
=============

These runs synthesized the spine with the four slices as macros (LEF and a
slow timing view of the placed slice), and placed the top on its floorplan:
the four slices in R0, MY, MX and R180 around a 40.2 um spine, on a die of
177.552 x 427.680 um, with 4.32 um channels between the slices of a side.

First run
---------

The spine synthesized to 11,840 cells with 3,446 registers. Placement missed
setup at 46 endpoints:

::

    worst slack max -66.39
    worst slack min 20.12
    tns max -1618.88

    slack     depth  startpoint       endpoint
    -66.4     14     ahb_haddr[13]    u_ahb.hrdata_q[9]$_DFFE_PP_/D
    -66.1     14     ahb_haddr[13]    u_ahb.hrdata_q[11]$_DFFE_PP_/D

Five causes stood behind them:

- The AHB slave decoded the address phase straight from ``ahb_haddr``, after
  its 400 ps input budget, into the read data register (36 endpoints).
- The answers of the four slices met in a four-way select across about
  400 um before the read data register (-29 ps, 20 levels).
- The request registers and the reset register of the spine drove the north
  slices' pins, and inside the slice the reset fanned out to every flop
  (-40 ps).
- ``post_ready`` reached wide selects of the output buffer.
- The router drove each lane through the read select of its buffer (487 ps
  outside the slice against a 450 ps budget, still met).

The fix in the RTL registered the address phase and gave every AHB access
one wait state, captured each slice's answer in a spine register, registered
the ``cfg_`` inputs and ``rst_n`` on entry to the slice (with a matching
stage in the spine, so both levels still leave reset on the same edge), kept
``post_ready`` to the output buffer's control registers, and drove the lanes
from the head register of each routing buffer.

Second run
----------

::

    worst slack max 32.58
    worst slack min 16.72
    tns max 0.00

    slack     depth  startpoint                   endpoint
    32.6      7      u_slice_nw/post_urgent       u_slice_nw/post_ready
    47.8      10     u_post_merge.read_pointer    post_data[107]

The worst path is now the merge's accept, from a slice's registered urgent
flag through the ranking to every slice's ``post_ready``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Spine cells (synthesized)
     - 11,840
     - 13,082
   * - Spine registers
     - 3,446
     - 3,586
   * - Worst setup slack (ps)
     - -66.4
     - +32.6
   * - TNS (ps)
     - -1,618.9
     - 0
   * - Worst hold slack, ideal clocks (ps)
     - +20.1
     - +16.7

The floorplan check passed 34 items on the placed top, among them the slice
orientations, the channels of 4.32 um and eight spine chains of 430 or 431
flops. The slices' timing views came from the placed slice with ideal
clocks, so this timing leaves out the slices' clock trees. Not run: the
H-tree, the spine's tree, routing, flat timing and every sign-off layout
check.

Third run
---------

The slice was then routed, its SRAM column stood apart (a slice of
66.528 x 211.680 um) and its timing views written from the routed layout,
one corner a session. The top placed on those views, on a die of
177.552 x 432.000 um:

::

    worst slack max 50.21
    worst slack min 17.66
    tns max 0.00

    slack     depth  startpoint                   endpoint
    50.2      11     u_post_merge.read_pointer    post_data[225]

The worst path is now the output buffer's read select into ``post_data``.
The floorplan check passed its 34 items again, with spine chains of 448 and
449 flops.

.. image:: img/cae_top_place.png
