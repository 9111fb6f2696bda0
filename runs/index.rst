Runs
====

One row per run that decided something. Slack is the worst at SS with the
5% derate and 30 ps (setup) or 8 ps (hold) of uncertainty. Before the clock
tree the clocks are ideal, so the hold figure there is only a guide. Overflow
and DRC are counted once a run reaches routing. Area is the placed
standard-cell area with the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice-place-1
     - cae_slice
     - 96e210a
     - detailed placement
     - +29.2
     - 0
     - -1.7
     - not routed
     - not routed
     - 6,479 (synthesized)
     - slice-place.rst
   * - top-place-1
     - cae_top
     - 96e210a
     - detailed placement
     - -66.4
     - -1,618.9
     - +20.1
     - not routed
     - not routed
     - 30,338 (synthesized, slices as views)
     - top-place.rst
   * - slice-place-2
     - cae_slice
     - 358c766
     - detailed placement
     - +52.9
     - 0
     - -6.0
     - not routed
     - not routed
     - 7,349
     - slice-place.rst
   * - top-place-2
     - cae_top
     - 358c766
     - detailed placement
     - +32.6
     - 0
     - +16.7
     - not routed
     - not routed
     - 30,770 (synthesized, slices as views)
     - top-place.rst
   * - slice-route-1
     - cae_slice
     - 90be18a
     - GDS and views
     - +36.1
     - 0
     - +9.3 (FF)
     - 22 to 37 edges, with free tracks
     - 8 (6 at sign-off)
     - 7,442
     - slice-route.rst
   * - slice-floorplan-1
     - cae_slice
     - 90be18a
     - GDS and views
     - +25.5
     - 0
     - +9.7 (FF)
     - 17 edges, with free tracks
     - 0
     - 7,505
     - slice-floorplan.rst
   * - top-place-3
     - cae_top
     - 90be18a
     - detailed placement, on the routed slice's views
     - +50.2
     - 0
     - +17.7
     - not routed
     - not routed
     - 31,629 (synthesized, slices as views)
     - top-place.rst
   * - top-route-1
     - cae_top
     - 90be18a
     - GDS
     - -25.1
     - (-611.9 at global route)
     - +9.7 (FF)
     - 1,656 edges, with free tracks
     - 0
     - not measured
     - top-route.rst
   * - slice-route-2
     - cae_slice
     - 90be18a
     - GDS and views, handshake pins at the centre end
     - +23.3
     - 0
     - +9.6 (FF)
     - with free tracks
     - 0, after rerouting one marker
     - 7,529
     - top-route.rst
   * - top-route-2
     - cae_top
     - 90be18a
     - GDS
     - +26.0
     - 0
     - +10.9 (FF)
     - 902 edges, with free tracks
     - 0
     - 4,028 (spine cells)
     - top-route.rst
   * - top-route-3
     - cae_top
     - b66920f
     - GDS, spine clock gates
     - +37.2
     - 0
     - +8.8 (FF)
     - 150 edges, with free tracks
     - 0
     - 4,090 (spine cells)
     - top-route.rst
   * - top-signoff-1
     - cae_top
     - b66920f
     - whole sign-off, FAIL (structure, equiv, rtl, ir, levels)
     - +46.1
     - 0
     - +8.5 (FF)
     - with free tracks
     - 0
     - 4,090 (spine cells)
     - top-signoff.rst
   * - slice-signoff-2
     - cae_slice
     - b66920f
     - whole sign-off, PASS
     - +26.9
     - 0
     - +9.5 (FF)
     - with free tracks
     - 0
     - 7,529
     - top-signoff.rst
   * - top-route-4, top-signoff-2
     - cae_top
     - b66920f
     - GDS and whole sign-off, PASS
     - +40.1
     - 0
     - +8.8 (FF)
     - 412 edges, with free tracks
     - 0
     - 4,128 (spine cells)
     - top-route.rst, top-signoff.rst
   * - top-route-5
     - cae_top
     - b66920f
     - GDS, branch wires laid by the script (3592e37)
     - +28.1 (flow)
     - 0
     - +9.1 (FF, flow)
     - with free tracks
     - 0
     - 4,109 (spine cells)
     - top-route.rst
   * - release-1.0
     - both
     - b66920f
     - clean rebuild of f43b545, whole sign-off with the release bars, PASS at both levels
     - slice +26.9, top +38.6
     - 0
     - slice +9.5, top +9.2 (FF)
     - with free tracks
     - 0
     - 4,481 (slice), 4,109 (spine cells)
     - release.rst
   * - release-1.0.1
     - both
     - b66920f
     - clean rebuild of 91eb185 (documents and testbench only), whole sign-off with the release bars, PASS at both levels, checksums equal to release 1.0
     - slice +26.9, top +38.6
     - 0
     - slice +9.5, top +9.2 (FF)
     - with free tracks
     - 0
     - 4,481 (slice), 4,109 (spine cells)
     - release.rst
   * - grade-trial
     - both, 909 ps
     - b66920f
     - routed with release 1.0's settings (commit d725cbd), flat timing
     - -64.3 (placed: +13.2)
     - -6,043.0 (554 endpoints)
     - +25.0 (FF)
     - not read
     - not read
     - slice placed at 54.57% utilization
     - grade-place.rst
   * - grade-attempt-6
     - both, 909 ps
     - b66920f
     - routed with SLVT, the grade's budgets, threshold recovery and branch guards (commit ccb9b7e), flat timing; the top was synthesized against an older slice view, and a clean rebuild of this commit missed by 66 ps
     - +6.7
     - 0
     - +8.0 (FF)
     - not read
     - top: the Corner_Spacing marker of attempt 5 cleared
     - slice placed at 54.00% utilization
     - grade-place.rst
   * - grade-clean-7d-7e
     - both, 909 ps
     - b66920f
     - clean rebuild with the tree's skew bounded to 15 ps, recovery at 25 ps, and (7e) the setup ECO after routing
     - +14.2 (7d), +10.8 (7e)
     - 0
     - +8.7 (7d), +9.1 (7e) (FF)
     - not read
     - not read
     - unchanged
     - grade-place.rst
   * - release-1.1
     - both, 909 ps
     - b66920f
     - clean clone of c41a753, whole sign-off of the grade with the release bars, PASS at both levels, own checks passed, hand-off read-back failed on cpl_nw_valid
     - slice +30.1, top +7.3 (views), flat +12.8
     - 0
     - slice +9.0, top +5.6, flat +6.4 (FF)
     - not read
     - 0
     - slice 54.00% placed utilization
     - release.rst
   * - handoff-timers
     - both, 909 ps
     - b66920f
     - read-back of the views of c41a753 in the timer that wrote them, passed (view against netlist within 1.2 ps); cause of the first run's fault: the timers' delay calculations differ
     - slice +21.2, top +11.9 (read-back)
     - 0
     - slice +9.4, top +6.2 (FF)
     - not read
     - not read
     - unchanged
     - handoff.rst
   * - release-1.1-final
     - both, 909 ps
     - b66920f
     - clean clone of 8343d38, make release of the grade passed: SIGNOFF PASS at both levels, own checks, hand-off read-back, checksums equal to the first run's; release 1.0 checksums and hand-off at 8343d38
     - slice +30.1, top +7.3 (views), flat +12.8
     - 0
     - slice +9.0, top +5.6, flat +6.4 (FF)
     - not read
     - 0
     - slice 54.00% placed utilization
     - release.rst
   * - window64-slice-trial
     - cae_slice, window 64
     - c14c7f9
     - global route at the plan's outline (52%, strip of 39.5 um west of column B): did not close, 17,042 tracks of overflow in the strip; placed timing from the classes of path
     - -53.8 (placed)
     - -266
     - not read
     - 17,042 tracks
     - not routed
     - 52.01% at the floorplan, 54.35% placed
     - window64-slice.rst
   * - window64-slice-route
     - cae_slice, window 64
     - c14c7f9
     - strip of 60.2 um sized from the nets that cross it (41.5%), routed to GDS and views
     - -1.1 (flow, SS)
     - -1.5
     - +0.4 (flow, FF)
     - 0
     - 0
     - 41.52% at the floorplan, 45% routed
     - window64-slice.rst
   * - window64-top
     - cae_top, window 64
     - c14c7f9
     - outline from the slices, H-tree for the taller die, grid and bump sites over the SRAM columns, placement trial with static IR (1.54%), routed to GDS and views
     - -88.2 (flow, SS)
     - not read
     - +10.7 (flow, FF)
     - 0 after detailed route
     - 0
     - die 258.768 x 518.400 um
     - window64-top.rst
   * - window64-first-pass
     - both, window 64
     - c14c7f9
     - empty build of 121bf6c, make signoff of both derivative configurations at bc8cf75: slice FAIL (electrical, record), top FAIL (slack, electrical, levels, record), own checks passed but flat timing
     - slice +14.9, top -65.3 (views), flat -88.2
     - flat -12,878.7
     - slice +1.2, top +6.7, flat +8.6 (FF)
     - 0
     - 0
     - slice 48.5% (sign-off's count)
     - window64-signoff.rst
   * - window64-top-wide
     - cae_top, window 64
     - c14c7f9
     - the wide slice of ee627fa held as built; H-tree at release 1.0's places, grid and bump sites over every SRAM group, static IR of the placed top (1.50%), spine balanced to the slices' measured mean register arrival, routed to GDS; flat timing and clock report passed
     - +15.4 (global route), +35.9 (flow), flat +36.3
     - 0
     - +10.3 (global route), +9.9 (flow, FF), flat +9.9
     - 5,261 tracks, no edge short; 0 after detailed route
     - 0
     - die 250.992 x 432.000 um
     - window64-top-wide.rst
   * - window64-outline
     - cae_slice, window 64
     - c14c7f9
     - the wide slice at 52% (arrangement 1 of 3, taken): release 1.0's height, column A of seven SRAMs, back-to-back end pairs across end channels of 10.496 um; placed, global route, routed to GDS and views
     - +42.4 (placed), +32.6 (global route), +41.9 (flow)
     - 0
     - +10.7 (global route), +10.3 (flow, FF)
     - 537 tracks, no edge short; 0 after detailed route
     - 0
     - die 103.248 x 211.680 um, 52.01% (54.1% placed)
     - window64-outline.rst
   * - window64-repeaters
     - cae_top, window 64
     - c14c7f9
     - repeater plan for the spine's long buses (BUFx12f LVT every 120 um) tried on the first-pass top from its global placement to detailed route
     - +10.6 (global route), -16.7 (flow)
     - 0
     - +11.6 (global route), +2.1 (flow, FF)
     - 1,978 edges over, none short; 0 after detailed route
     - 0
     - die 258.768 x 518.400 um
     - window64-repeaters.rst
   * - window64-closure
     - both, window 64
     - c14c7f9
     - closure by class on the wide slice: port buffers put back and held, port buffers beside their pins, repeaters off tie nets; layout of b12c4ef routed to GDS and views, both signed off, every own check passed; no ECO
     - slice +32.1, top +37.4 (views), flat +26.1
     - 0
     - slice +10.7, top +10.2, flat +10.8 (FF)
     - 0 after detailed route
     - 0
     - slice 21,855.5 um2, top 108,428.5 um2
     - window64-closure.rst
   * - release-1.2
     - both, window 64
     - c14c7f9
     - WINDOW_DEPTH=64 make release on clean clones of a036ab3 (stopped on the script's step count only) and of aa860fa: SIGNOFF PASS of both derivative configurations under the release bars, every own check, hand-off read back, checksums; releases 1.0 and 1.1 rebuilt to their checksums
     - slice +32.1, top +37.4 (views), flat +26.1
     - 0
     - slice +10.7, top +10.2, flat +10.8 (FF)
     - 0
     - 0
     - slice 21,855.5 um2, top 108,428.5 um2
     - release.rst
   * - window16-outline-A
     - cae_slice, window 16
     - c05d446
     - global route of outline A (66.528 x 168.480 um, release 1.0's width), taken at both levels
     - +53.0 (placed)
     - 0
     - not read
     - 36 tracks over the adjusted capacity, none short
     - not routed
     - 52.08% at the floorplan
     - window16-outline.rst
   * - window16-outline-B
     - cae_slice, window 16
     - c05d446
     - global route of outline B (53.568 x 211.680 um, release 1.0's height)
     - +60.7 (placed)
     - 0
     - not read
     - 9 tracks over the adjusted capacity, none short
     - not routed
     - 52% at the floorplan
     - window16-outline.rst
   * - window16-top-A
     - cae_top, window 16
     - c05d446
     - global route of the top of outline A (177.552 x 345.600 um), H-tree, repeaters, IR
     - +36.6 (global route)
     - 0
     - +11.3 (FF)
     - 4,053 tracks over the adjusted capacity, none short
     - not routed
     - 61,362 um2 die
     - window16-top.rst
   * - window16-first-pass
     - both levels, window 16
     - c05d446
     - first full pass, ``WINDOW_DEPTH=16 make signoff`` on a clean clone of 3b2cfa9: both sign-offs fail only on record rows (top also levels), every own check passes
     - slice +31.2, top +41.4, flat +23.7
     - 0
     - slice +9.0, top +9.0, flat +9.2 (FF)
     - 0
     - 0
     - slice 53.54% placed utilization
     - window16-first-pass.rst
   * - mended-rtl
     - both levels, all four configurations
     - 1d4bf9b
     - ``RECORD=1 THREADS=8 make signoff`` on emptied builds (default at 700ba28, the others at dd16c76): SIGNOFF PASS at every level, every own check passes; grade and window 64 also pass ``RELEASE=1 make release`` at 700ba28
     - slices +28.4 to +47.2, tops +24.7 to +42.4, flat +12.1 to +27.5
     - 0
     - slices +5.8 to +9.4, tops +2.3 to +7.3, flat +1.0 to +9.0 (FF)
     - 0
     - 0
     - utilization 53.69% to 54.11% placed
     - mended-rtl.rst
