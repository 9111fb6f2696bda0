Mended RTL: every configuration laid out and signed off again
=============================================================

Two RTL defects shared by every configuration were mended: a reset pulse of
one or two clock edges left a slice whose clock was stopped out of reset
(``e5d6159``, spine), and a disable on the edge of a grant of its queue lost
the head's advance (``1d4bf9b``, window flops). The bench gained a test for
each (``1100aeb``, ``doc/verification.rst``, sections Reset pulse and
Disable against grant), each seen to fail on the RTL before the mends at
windows 32, 16 and 64. Both levels of all four configurations were then laid
out again from the RTL and signed off, with every own check. No earlier ECO
script or patch lies outside the flow: the only steps after routing are the
flow's own stages (``flow/cae_top/route/post_drt.tcl``), which every build
runs.

Runs
----

Each run was ``RECORD=1 THREADS=8 make signoff`` (with ``GRADE`` or
``WINDOW_DEPTH`` as the configuration asks) on an emptied build folder of a
clone in the project's folder, with an empty ``HOME``, so that both sign-off
runs renewed their rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Configuration
     - Commit
     - Result
   * - default (release 1.0's)
     - ``700ba28``
     - SIGNOFF PASS at both levels, every own check passed (06:51 to 08:29 UTC); first runs at ``dd16c76`` failed (section Closure changes)
   * - ``GRADE=1100mhz``
     - ``dd16c76``
     - SIGNOFF PASS at both levels, every own check passed (05:31 to 07:01 UTC)
   * - ``WINDOW_DEPTH=64``
     - ``dd16c76``
     - SIGNOFF PASS at both levels, every own check passed (05:31 to 07:20 UTC)
   * - ``WINDOW_DEPTH=16``
     - ``dd16c76``
     - slice FAIL on its record row alone (its pending row had nothing left to
       cover), then, with the pending list removed, SIGNOFF PASS at both levels
       and every own check passed (06:14 to 07:20 UTC)

Commits after ``dd16c76`` change, for these three, only the top's
``flow/cae_top/route/post_drt.tcl`` and ``detail.mk``: the sizing round's new
condition and the default configuration's ECO settings, neither of which
applies to them (``ECO_SIZING_BELOW`` is unset for them, the grade keeps its
margin and the derivatives run no ECO).
Their layouts were built again at ``700ba28`` (grade, window 64) and
``7dbb81c`` (window 16), which redid the top's detailed route and later
stages, since that file feeds them. The netlists, DEF, SPEF and GDS (time
stamps zeroed) of both levels were equal to those of the runs above in all
three.

Closure changes
---------------

Two misses of the first runs of the default configuration, at ``dd16c76``,
changed its flow; the other configurations met at the first run.

- The slice's ``electrical`` check failed ``port_buffers`` on ``post_ready``:
  the setup repair had taken out the input's buffer, so the port met logic.
  The default configuration now puts the input buffers back and holds them,
  as the grade and the derivatives already did (``eac6ae8``).
- The top missed setup by 17.9 ps at sign-off (13.5 ps in the flow), from
  ``post_ready`` to the post merge's credit count, 4 endpoints. The repair
  at global route had left +3.7 ps, and the reroute of the congested spine
  after it read -33.0 ps. With the grade's setup ECO on the routed top at a
  margin of 20 ps, threshold swaps reached +8.0 ps in the flow and the
  sizing round +20.0 ps; sign-off's slack check then read +17.5 ps, but flat
  timing read ``post_data[72]`` 0.1 ps short, behind a mux driving the long
  wire to the north edge. At 40 ps the sizing round routed 317 nets again,
  and the flow read +27.5 ps, the slack check +29.5 and +6.8 ps, flat timing
  +26.2 ps, taps within 8.3 ps and branch wires within 0.056 um (``700ba28``).

Sign-off figures
----------------

Slack at SS (setup) or FF (hold), with the 5% derate and 30 ps (setup) or
8 ps (hold) of uncertainty. Power and IR drop rest on the typical-only SRAM
models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - default
     - grade (909 ps)
     - window 64
     - window 16
   * - Slice setup, hold
     - +34.0, +5.8 ps
     - +31.3, +9.1 ps
     - +47.2, +9.4 ps
     - +28.4, +9.3 ps
   * - Top setup, hold (slices as views)
     - +29.5, +6.8 ps
     - +24.7, +2.3 ps
     - +32.3, +4.4 ps
     - +42.4, +7.3 ps
   * - Slice die
     - 66.528 x 211.680 um
     - 66.528 x 211.680 um
     - 103.248 x 211.680 um
     - 66.528 x 166.320 um
   * - Top die
     - 177.552 x 432.000 um
     - 177.552 x 432.000 um
     - 250.992 x 432.000 um
     - 177.552 x 341.280 um
   * - Cells synthesized, slice and spine
     - 25,054 and 12,594
     - 25,564 and 13,092
     - 32,537 and 13,087
     - 24,809 and 13,103
   * - Static IR, slice and top
     - 0.291% and 2.167%
     - 0.319% and 2.390%
     - 0.369% and 1.476%
     - 0.291% and 1.247%
   * - Power, workload at TT, slice and top
     - 45.8 and 187.0 mW
     - 50.5 and 206.4 mW
     - 77.1 and 312.0 mW
     - 30.3 and 124.8 mW
   * - Router markers, DRC
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Coverage, slice lines and branches; top
     - 100%, 100%; 100%, 99.2%
     - 100%, 100%; 100%, 99.2%
     - 100%, 100%; 100%, 99.2%
     - 100%, 100%; 100%, 99.3%
   * - Mutants caught, slice; top (all and control)
     - 28 and 19; 28 and 19
     - 28 and 19; 28 and 19
     - 27 and 19; 28 and 19
     - 28 and 19; 28 and 18
   * - Rate, latency (bench)
     - 2000, 32000 per kcycle; 13 cycles
     - the same
     - the same
     - the same

Own checks
----------

Every own check passed in each run.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Check
     - default
     - grade
     - window 64
     - window 16
   * - ``flat-timing``, setup and hold
     - +26.2, +9.0 ps
     - +12.1, +1.0 ps
     - +27.5, +3.8 ps
     - +27.1, +8.0 ps
   * - ``clock-report``: insertion, skew SS/FF, taps SS, branch wires
     - 478.7, 58.0/31.3, 8.3 ps; 0.056 um
     - 453.3, 35.0/32.1, 11.6 ps; 0.056 um
     - 479.6, 46.7/28.3, 1.9 ps; 0.016 um
     - 412.3, 35.5/26.7, 1.4 ps; 0.016 um
   * - ``idle-power``
     - 2.79%
     - 3.64%
     - 3.87%
     - 3.35%
   * - ``cell-mix``: hold buffers slice/top, SLVT slice/top
     - 2.81%/3.64%, 0%/0%
     - 2.25%/3.49%, 6.76%/11.13%
     - 1.52%/3.86%, 19.44%/9.72%
     - 2.03%/3.31%, 3.01%/6.78%
   * - ``floorplan-check``: placed utilization
     - 54.11%
     - 53.81%
     - 53.69%
     - 53.93%
   * - ``bench-probes``: longest timer wait (limit 18)
     - 17
     - 17
     - 18
     - 17 (second read at most 2)
   * - ``xcheck``, ``scan-check``
     - pass, pass
     - pass, pass
     - pass, pass
     - pass, pass
   * - ``equivalence-slice``, ``equivalence-slice-routed``
     - not run in this configuration
     - not run in this configuration
     - equivalent, both
     - equivalent, both

Checksums
---------

Checksums of the final netlists, DEF, SPEF and GDS (time stamps zeroed) and
of the hand-off netlists of both levels, from ``make digests``.

Default (make handoff digests on the layout of 700ba28)::

    f38453fbb68fbc107ffdcc729040ef80afbf6a25c7cca8c36c43bad270995a8c  build/cae_slice/final/cae_slice.v
    5102fc4ea7a1f63acb59a8b114b36ae9fd51800cabe82274f615b25bb8ba20d6  build/cae_slice/final/cae_slice.def
    90bdbbc2ddaef4de8947f06fd36884f983d6b64d8640eab3309d096ca0f1449f  build/cae_slice/final/cae_slice.spef
    85a78469470b10d2068f2b4c2d0fa9cb811066c0ea66d0f79335ab82d5d70211  build/handoff/cae_slice/cae_slice.logical.v
    9978e7562d4875f5e96dbc070e28a67e42137868c8c474298155ef0d0039b1c2  build/handoff/cae_slice/cae_slice.physical.v
    eabec1dd086148363de9df2b881623483a3a74b7d2f2392e992a1fb157f0ff7f  build/cae_slice/final/cae_slice.gds
    f14db80a4a972cc86c74f75ea21b1cb78c6785d1edc97eb2d1f6465cbafc8bc6  build/cae_top/final/cae_top.v
    4412572c1690ea32c1862fc859f73e1b536c01deb74cd80d3dacc2fb98056027  build/cae_top/final/cae_top.def
    b252cdc007578dffe3296e7aa755c40586154c7982f374b845b5f20533aeaa5c  build/cae_top/final/cae_top.spef
    0b5340b8aa6d2f66bfc6941eb86e4131beec8985e8e6bbd7148820a7ea300f4b  build/handoff/cae_top/cae_top.logical.v
    60c32edcda7bcd8e4bd70fc7c45e8d6ccf7072ac89d5d78d37e77c18dbb0a3b9  build/handoff/cae_top/cae_top.physical.v
    78eccf8d29667cff1569eccefb4084683c54f7cc15e7c1d8a58bf193d5493267  build/cae_top/final/cae_top.gds

Grade (release run of 700ba28)::

    4c1a4458afbb936a15b08a746828252dc8eca708a1cd9ecefa2aacd036a5f09d  build/cae_slice_1100mhz/final/cae_slice.v
    a24c2a4d92dbccff617cca8832a4c5b2ab0aa50d4c6894936e20e838c6d464dd  build/cae_slice_1100mhz/final/cae_slice.def
    e4c2189f8d2deb662d0d3c0aed0eb6fe0304f76b9682c27da6c3f5ab579d6de4  build/cae_slice_1100mhz/final/cae_slice.spef
    9a373e1479d35d2f4dac000822558e58f48bc40b5c725f599e25d68ea1040d25  build/handoff_1100mhz/cae_slice/cae_slice.logical.v
    b82cd02bc67432352d20cef40845c733ecc806d29d9f8652daf31669a5a53e3e  build/handoff_1100mhz/cae_slice/cae_slice.physical.v
    db081f6d4e7deba2799d56b8f5bcbd788fed7d0bd45676bf7c15a8d908d9f035  build/cae_slice_1100mhz/final/cae_slice.gds
    c4391af7c5b37a74d58d7ccbbb07778833d2c5d302f9f5b6e64eb4c3fb2ae93f  build/cae_top_1100mhz/final/cae_top.v
    567275e680564de5a5fa93f93fba14c6bbfa0e8f57fd9e9d8ecffc75f1137cb8  build/cae_top_1100mhz/final/cae_top.def
    f9da1b22d142ecb821f40f3a99c458b30a840b3ed9d900d22d0a501acb7753a8  build/cae_top_1100mhz/final/cae_top.spef
    8622ad11870748929fc1c2ae3672cfd7e47c371a8aff62890df098e488cedba6  build/handoff_1100mhz/cae_top/cae_top.logical.v
    9b25f7cd0110decd05fc7fe4ae281bccfbff17b4f24c13ed62d44f0a8699f3e8  build/handoff_1100mhz/cae_top/cae_top.physical.v
    746eaaaa93f82acf69fd61dd749d26b85e76c71114abc43850c494537f6b124c  build/cae_top_1100mhz/final/cae_top.gds

Window 64 (release run of 700ba28)::

    2d4108b5773998c02dd7a8f84721e148f5031c46080587ff7ac25dfb27d319ad  build/cae_slice_window64/final/cae_slice.v
    f23875f1faf1def351ac800bdce70dbc970f6292f1bf2a5fb5e14e2c2aa9f094  build/cae_slice_window64/final/cae_slice.def
    f2a04dc7eba634f1112073deba112c342f5b4eed051aa7f8a65931c8f8028986  build/cae_slice_window64/final/cae_slice.spef
    8647f46377cd7b02e9eb1069ead06073328bf1d92a4dbecc682507a914dc451f  build/handoff_window64/cae_slice/cae_slice.logical.v
    1bffb04d9b1fa5a2f30565f7ea88950f759c833c05d11a548af2e555aa93a72d  build/handoff_window64/cae_slice/cae_slice.physical.v
    94039d51f56f6a9def93823f53cb39e463aa1149a1299d0acf0321416e6553fb  build/cae_slice_window64/final/cae_slice.gds
    3cf028e7c9e22d1d8c3721f57259f184b6583daaa31b16b4b60687661b06832b  build/cae_top_window64/final/cae_top.v
    920e2405d368437cac29e6e6edab357141423cdf19f304c435b58e7d74eb2086  build/cae_top_window64/final/cae_top.def
    8a536dbb55bd8c4b8135f95b8bd27c97c5861e4453dee771d4afd6540b4f69c0  build/cae_top_window64/final/cae_top.spef
    75c7997533d8949f9a0f2531b2d5046540932a7c451bcbf2f1034c220b12d22f  build/handoff_window64/cae_top/cae_top.logical.v
    c0f7684c6185f7610c6cacd278b38c76bdf1ce06f545018e966b284ddf55477c  build/handoff_window64/cae_top/cae_top.physical.v
    ebfb1a6e6e80f80d33418321e8ded63bcc308cea035045f18e00b772976b9a24  build/cae_top_window64/final/cae_top.gds

Mutant survivors
----------------

Slices: 5 and 14 (6, 9 and 14 at 64) and the control mutant 105 (106 in the
derivatives), which inverts ``control_enable`` in the logic of ``tail_low``
only; the init's reload sets the tail to slot 0 before any write, so no pin
shows it. Tops: 12 and 20 (13 and 20 at 16), a clock inverted into a clock
gate or a register file, and 93 (94 at 16), the re-raise register loaded in
every cycle; at 16 also 95, which only holds the kept credit longer. All are
those of earlier runs (``doc/verification.rst``). The bench of ``eecc282``
killed top survivors 3, 21 and 104 of the window-16 first pass in the
sign-off's own check.

What was not run
----------------

- The sign-off command's release bars (``--release``) were run for the grade
  and window 64 only: ``RELEASE=1 make release`` at ``700ba28`` gave SIGNOFF
  PASS at both levels of each, with every record row matched, every own
  check, and the hand-off views with their read-back passed. The default
  configuration (no time was left for its release run) and window 16 were
  not run under the release bars; ``make handoff digests`` passed on the
  default configuration's signed-off layout. No release was tagged.
- The flat hold of the grade (+1.0 ps) and of window 64 (+3.8 ps), and the
  tops' hold at sign-off (grade +2.3 ps, window 64 +4.4 ps), are met with
  less margin than the releases had (release 1.1: +6.4 and +5.6 ps; release
  1.2: +10.8 and +10.2 ps). No hold margin beyond the flow's was added.

.. image:: img/cae_top_route.png
   :width: 30%

.. image:: img/cae_top_1100mhz_route.png
   :width: 30%

.. image:: img/cae_top_window64_route.png
   :width: 36%

.. image:: img/cae_top_window16_route.png
   :width: 30%

.. image:: img/cae_slice_window16_route.png
   :width: 15%
