Runs
====

Each row is one run of the flow that decided something. Setup figures are at
the SS corner with 5% OCV and the specified uncertainty, hold at FF. Before
the clock tree is built, clocks are ideal and hold is not judged. "Router" is
the detailed router's marker count; DRC and LVS are the sign-off command's.
Records of the runs that changed the design are beside this table; the
first full pass is in ``first_full_pass.rst`` and the closure at the locked
outlines in ``closure_at_outlines.rst``, the release 1.1 ECO in
``release_1_1_eco.rst``, the release 2.0 speed grade in
``release_2_0_grade.rst``, the release 2.1 spare groups in
``release_2_1_spare.rst`` and the release 2.2 metal-only change in
``release_2_2_metal.rst``, and release 4.0 in ``release_4_0_power.rst``. Short excerpts of the sign-off reports are in
``excerpts/``; those of the last clean run of all thirteen configurations
(signoff-clean-11, commit b619c79) are in ``excerpts/signoff_clean_11.txt``,
those of the clean run of the nine configurations of release 2.2 (commit
2ddb087) in ``excerpts/metal_signoff.txt``, and the metal-only
stage's own lines in ``excerpts/metal_stage.txt``. Those of the release 2.1
clean run (commit a74a7b8) are in ``excerpts/spare_signoff.txt`` and
``excerpts/spare_stage.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - lane-place-1
     - db7dc16
     - rxbuf_lane
     - placement
     - +76.3 (real paths; -651.5 with scan_out)
     - 0 (real paths)
     - not run
     - not routed
     - not routed
     - 1,537.5 cells, 2,974.8 core
     - `First placement`_
   * - top-place-1
     - 9f54255
     - rxbuf
     - placement
     - -351.8 (real paths)
     - -3,157
     - not run
     - not routed
     - not routed
     - 58,712 design
     - top_placement_closure.rst
   * - top-place-base
     - 9f54255, new lane views
     - rxbuf
     - placement
     - -58.0
     - -285.4
     - not run
     - not routed
     - not routed
     - 58,712 design
     - top_placement_closure.rst
   * - top-place-11
     - 79090da
     - rxbuf
     - placement
     - +47.5 (real paths; -112.9 at scan_out[8])
     - 0 (real paths)
     - not run
     - not routed
     - not routed
     - 58,833 design
     - top_placement_closure.rst
   * - lane-place-2
     - 8c73800
     - rxbuf_lane
     - placement
     - +54.5
     - 0
     - not run
     - not routed
     - not routed
     - 1,535 design, 51.6% of the core
     - `Scan chain ends and reset endpoints`_
   * - top-place-12
     - 8c73800
     - rxbuf
     - placement and trunk
     - +84.3
     - 0
     - not run
     - not routed
     - not routed
     - 58,835 design, 51.5% counted as the top's utilization
     - `Scan chain ends and reset endpoints`_
   * - lane-route-1
     - 4b5e8c1
     - rxbuf_lane
     - detailed routing, stopped
     - +54.5 (placement)
     - 0
     - not judged
     - 4,203 tracks on 3,297 edges
     - 959 router markers when stopped
     - 1,577 cells
     - `First full pass`_
   * - lane-route-2
     - ab6ca87
     - rxbuf_lane
     - routing
     - +67.8 (placement)
     - 0
     - not judged
     - 17 tracks on 17 edges
     - 14 router markers (pins against straps)
     - 1,579 cells
     - `First full pass`_
   * - lane-signoff-1
     - ab6ca87
     - rxbuf_lane
     - full sign-off
     - +124.7
     - 0
     - +7.2
     - 17 tracks on 17 edges
     - 0 router, DRC passed
     - 1,577 cells, 53.0%
     - `First full pass`_
   * - top-cts-1
     - 2c465b4 (before)
     - rxbuf
     - clock tree
     - +73.8 after repair (-155.2 before)
     - 0
     - +10.3
     - not routed
     - not routed
     - 59,282 design
     - `First full pass`_
   * - top-cts-6
     - 2c465b4
     - rxbuf
     - clock tree
     - +48.9
     - 0
     - +10.2
     - not routed
     - not routed
     - 59,197 design
     - `First full pass`_
   * - top-route-1
     - 2c465b4
     - rxbuf
     - GDS, stopped at extraction
     - +45.7 (global route)
     - 0
     - +10.2 (global route)
     - 217 tracks on 193 edges, M6
     - 6,847 router markers, 5,089 M5 shorts at the lane edges
     - not extracted
     - `First full pass`_
   * - top-route-5
     - a101f55
     - rxbuf
     - full sign-off (top-signoff-1)
     - +49.6
     - 0
     - -3.5 (shift mode)
     - 137 tracks
     - 0 router; DRC 361 markers (M6.W.2, V7.M7.EN.1)
     - 59,404 design
     - `First full pass`_
   * - top-route-6
     - ca908dd
     - rxbuf
     - full sign-off (top-signoff-2)
     - +61.7
     - 0
     - +10.1
     - 171 tracks
     - 0 router, DRC passed, LVS 2 shorts into lanes
     - 52.2% counted as the top's utilization
     - `First full pass`_
   * - lane-final-5
     - 84edf50
     - rxbuf_lane
     - full sign-off (lane-signoff-5), OPEN
     - +143.7
     - 0
     - +8.1
     - 7 tracks on 7 edges
     - 0 router, DRC and LVS passed
     - 1,645 cells, 55.6%
     - `First full pass`_
   * - top-route-8
     - 84edf50
     - rxbuf
     - full sign-off (top-signoff-3)
     - +49.1
     - 0
     - +7.1
     - 169 tracks on 162 edges
     - 0 router, DRC and LVS passed
     - 52.2% counted as the top's utilization
     - `First full pass`_
   * - lane-route-6
     - 32032b9 with 62 rows
     - rxbuf_lane
     - GDS
     - +154.3 (router)
     - 0
     - +8.7 (router)
     - 4 tracks on 4 edges
     - 0 router
     - 58.6% placed
     - `Closure at the locked outlines`_
   * - lane-route-7
     - b0955c4 with 62 rows
     - rxbuf_lane
     - GDS and partial sign-off (9 checks passed)
     - +136.8
     - 0
     - +6.4
     - 4 tracks
     - 0 router
     - 58.35%
     - `Closure at the locked outlines`_
   * - top-route-9
     - b0955c4 with 515 rows
     - rxbuf
     - GDS and partial sign-off (8 checks passed)
     - +35.7
     - 0
     - +9.0
     - 173 tracks
     - 0 router
     - 102,899 die
     - `Closure at the locked outlines`_
   * - top-place-13
     - placement regions in global placement
     - rxbuf
     - global route, stopped
     - -329 after the tree
     - not judged
     - not judged
     - 87,035 tracks
     - not routed
     - HPWL 1.33 m (0.58 m before)
     - `Closure at the locked outlines`_
   * - top-place-14
     - regions made after global placement
     - rxbuf
     - placement, stopped
     - -1,023
     - not judged
     - not judged
     - not routed
     - not routed
     - HPWL +256% in legalization
     - `Closure at the locked outlines`_
   * - top-route-10
     - cd26cac
     - rxbuf
     - GDS and own reports
     - +39.8 (router); flat +50.8
     - 0
     - +7.1 (router); flat +7.6
     - 177 tracks
     - 0 router
     - B3 max insertion 526.1 ps
     - `Closure at the locked outlines`_
   * - lane-route-8
     - 0dc9b43 (clean checkout)
     - rxbuf_lane
     - full sign-off, stopped at FAIL
     - +154 (router)
     - 0
     - not judged
     - 3 tracks
     - 0 router; electrical failed: cal_enable without a port buffer
     - 58.5%
     - `Closure at the locked outlines`_
   * - lane-route-9
     - f43fb92; sign-off on a clean checkout of 327644e
     - rxbuf_lane
     - full sign-off (lane-signoff-6), PASS
     - +154.9
     - 0
     - +4.8 (shift FF), +8.8 (func FF)
     - 5 tracks
     - 0 router, DRC and LVS passed
     - 8,455 cells synthesized, 10,563 placed, 58.54%
     - `Closure at the locked outlines`_
   * - top-route-11
     - f43fb92; sign-off on a clean checkout of 327644e
     - rxbuf
     - full sign-off (top-signoff-4), PASS
     - +46.2; flat +45.5
     - 0
     - +2.8 (func FF); flat +7.1
     - 219 tracks
     - 0 router, DRC and LVS passed
     - 22,542 cells placed, 51.94% counted as the top's utilization
     - `Closure at the locked outlines`_
   * - lane-release-1
     - 0303d40 (release 1.0), clean checkout
     - rxbuf_lane
     - release sign-off, PASS
     - +154.9
     - 0
     - +4.8
     - 5 tracks
     - 0 router, DRC and LVS passed
     - 58.54%
     - `Closure at the locked outlines`_
   * - top-release-1
     - 0303d40 (release 1.0), clean checkout
     - rxbuf
     - release sign-off, PASS
     - +46.2
     - 0
     - +2.8
     - 219 tracks
     - 0 router, DRC and LVS passed
     - 51.94% counted as the top's utilization
     - `Closure at the locked outlines`_
   * - lane-eco-1
     - 29f4a8d (the stage's script), 7622595 (its rules)
     - rxbuf_lane_eco
     - ECO on lane-route-9 to GDS
     - +146.5 (flow, SS)
     - 0
     - +35.3 (flow, SS)
     - none
     - 0 router
     - 21 cells added, 6 removed
     - `Release 1.1 ECO`_
   * - top-eco-1
     - 29f4a8d (the stage's script), 7622595 (its rules)
     - rxbuf_eco
     - ECO on top-route-11 to GDS
     - +33.4 (flow, SS)
     - 0
     - +27.7 (flow, SS)
     - none
     - 0 router
     - 17 cells added, 9 removed
     - `Release 1.1 ECO`_
   * - lane-eco-check-1
     - 5fa3eb4 with the ECO stage not yet committed
     - rxbuf_lane_eco
     - sign-off without the bench, frozen could not read the .odb start
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.1 ECO`_
   * - lane-eco-check-2
     - 7622595 with the DEF as frozen start
     - rxbuf_lane_eco
     - sign-off without the bench, frozen failed on the removed gates
     - +154.9
     - 0
     - +4.8
     - 
     - DRC and LVS passed
     - 
     - `Release 1.1 ECO`_
   * - top-eco-check-1
     - 7622595 with the DEF as frozen start
     - rxbuf_eco
     - sign-off without the bench, frozen failed on the removed gates
     - +46.2
     - 0
     - +2.9
     - 
     - 
     - 
     - `Release 1.1 ECO`_
   * - view-check-1
     - 9cf65fd
     - both, 1.1
     - view check at the table ends, 60 findings on fft_* (7.3 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.1 ECO`_
   * - view-check-2
     - 6a6e3c5
     - both, 1.1
     - view check with the corrected top views, PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.1 ECO`_
   * - lane-signoff-7
     - 33256ee, clean checkout, empty build
     - rxbuf_lane
     - full sign-off of the rebuilt 1.0 lane, PASS
     - +154.9
     - 0
     - +4.8 (shift FF)
     - 
     - 0 router, DRC and LVS passed
     - 10,563 placed, 58.54%
     - `Release 1.1 ECO`_
   * - top-signoff-5
     - 33256ee, clean checkout, empty build
     - rxbuf
     - full sign-off of the rebuilt 1.0 top, PASS
     - +46.2
     - 0
     - +2.8 (func FF)
     - 
     - 0 router, DRC and LVS passed
     - 22,542 placed
     - `Release 1.1 ECO`_
   * - lane-eco-signoff-1
     - 33256ee, clean checkout, empty build
     - rxbuf_lane_eco
     - full sign-off of the ECO'd lane, PASS
     - +154.9
     - 0
     - +4.8 (shift FF)
     - 
     - 0 router, DRC and LVS passed
     - 10,578 placed, 58.59%; 21 added, 6 removed
     - `Release 1.1 ECO`_
   * - top-eco-signoff-1
     - 33256ee, clean checkout, empty build
     - rxbuf_eco
     - full sign-off of the ECO'd top, PASS
     - +46.2; flat +45.5
     - 0
     - +2.9 (func FF); flat +7.1
     - 
     - 0 router, DRC and LVS passed
     - 22,550 placed, 51.94%; 17 added, 9 removed
     - `Release 1.1 ECO`_
   * - lane-release-2
     - 89691ee (release 1.1), clean checkout
     - rxbuf_lane
     - release sign-off, PASS (28 passed)
     - +154.9
     - 0
     - +4.8
     - 
     - 0 router, DRC and LVS passed
     - 
     - `Release 1.1 ECO`_
   * - lane-eco-release-1
     - 89691ee (release 1.1), clean checkout
     - rxbuf_lane_eco
     - release sign-off, PASS (29 passed)
     - +154.9
     - 0
     - +4.8
     - 
     - 0 router, DRC and LVS passed
     - 
     - `Release 1.1 ECO`_
   * - top-release-2
     - 89691ee (release 1.1), clean checkout
     - rxbuf
     - release sign-off, PASS (30 passed)
     - +46.2
     - 0
     - +2.8
     - 
     - 0 router, DRC and LVS passed
     - 
     - `Release 1.1 ECO`_
   * - top-eco-release-1
     - 89691ee (release 1.1), clean checkout
     - rxbuf_eco
     - release sign-off, PASS (31 passed)
     - +46.2
     - 0
     - +2.9
     - 
     - 0 router, DRC and LVS passed
     - 
     - `Release 1.1 ECO`_
   * - grade-start
     - 80dfa88's constraints with the 1.1 lane budgets
     - both, 1.1 layouts
     - sign-off timing and flat timing at 833.3 ps
     - top -58.5, lane +50.3, flat -59.2
     - top -366.2 (19 endpoints), flat -491.3
     - top +2.9, lane +4.8
     - 
     - 
     - 
     - `Release 2.0`_
   * - grade-eco-1
     - before 80dfa88, margin 10 ps
     - rxbuf_1200mhz
     - timing ECO on top-eco-1 to GDS
     - +12.1 (flow), +6.6 (sign-off timing, top-grade-signoff-1)
     - 0
     - +4.6 (sign-off)
     - 
     - 0 router
     - 123 resizes, 161 hold buffers
     - `Release 2.0`_
   * - grade-eco-2
     - before 80dfa88, margin 25 ps
     - rxbuf_1200mhz
     - timing ECO to GDS
     - +26.8 (top view), flat +5.2
     - 0
     - 
     - 
     - 0 router
     - 
     - `Release 2.0`_: reports read the ECO's fast extraction first; split failed on cal
   * - grade-eco-3
     - e48c1db, margin 50 ps
     - rxbuf_1200mhz
     - timing ECO to GDS; sign-off stopped at IR (top-grade-signoff-2)
     - +39.3 (flow), +34.9 (top view), flat +14.4
     - 0
     - flat +9.6
     - 
     - 0 router
     - registers resized, 12 clock nets rerouted
     - `Release 2.0`_
   * - grade-eco-4
     - before a95f44a
     - rxbuf_1200mhz
     - timing ECO to GDS, clock cells locked
     - +31.9 (flow), +30.1 (top view), flat +9.6
     - 0
     - flat +9.6
     - 
     - 0 router
     - split failed on cal by 1.6 ps
     - `Release 2.0`_
   * - grade-eco-5
     - a95f44a
     - rxbuf_1200mhz
     - timing ECO to GDS, clock cells locked, lane checks derated in the flow
     - +40.2 (flow), +44.3 (top view), flat +31.1
     - 0
     - flat +9.4
     - 
     - 0 router
     - 422 cells of another master, 164 added; util 51.95%
     - `Release 2.0`_
   * - lane-grade-signoff-1
     - 80dfa88 and later, local
     - rxbuf_lane_1200mhz
     - full sign-off, PASS (28 passed)
     - +10.2
     - 0
     - +4.8
     - 
     - 0 router, DRC and LVS passed
     - 58.59%
     - `Release 2.0`_
   * - top-grade-signoff-3
     - 8a9dd67, local
     - rxbuf_1200mhz
     - full sign-off of grade-eco-5, PASS (30 passed)
     - +44.3
     - 0
     - +4.9
     - 
     - 0 router, DRC and LVS passed
     - 51.95%
     - `Release 2.0`_
   * - grade-probes-1
     - e8a3c3c, local
     - both, 2.0
     - every own-check probe of release 2.0, 37 failed as planted
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 2.0`_
   * - signoff-clean-1
     - 8a9dd67, clean checkout
     - all six
     - make -j2 signoff --record, every configuration PASS, every own check passed (41.6 min)
     - 
     - 
     - 
     - 
     - 
     - 
     - the 1.1 top's power read 106.5 mW: its levels check took the 2.0 lane's run; fixed in 4ce8049
   * - lane-signoff-8
     - fb538ae, clean checkout
     - rxbuf_lane
     - full sign-off, PASS (27 passed)
     - +154.9
     - 0
     - +4.8
     - 
     - 0 router, DRC and LVS passed
     - 
     - release 1.0 rebuilt bit for bit
   * - top-signoff-6
     - fb538ae, clean checkout
     - rxbuf
     - full sign-off, PASS (29 passed)
     - +46.2
     - 0
     - +2.8
     - 
     - 0 router, DRC and LVS passed
     - 
     - release 1.0 rebuilt bit for bit
   * - lane-eco-signoff-2
     - fb538ae, clean checkout
     - rxbuf_lane_eco
     - full sign-off, PASS (28 passed)
     - +154.9
     - 0
     - +4.8
     - 
     - 0 router, DRC and LVS passed
     - 
     - release 1.1 rebuilt bit for bit
   * - top-eco-signoff-2
     - fb538ae, clean checkout
     - rxbuf_eco
     - full sign-off, PASS (30 passed)
     - +46.2
     - 0
     - +2.9
     - 
     - 0 router, DRC and LVS passed
     - 
     - release 1.1 rebuilt bit for bit, 105.3 mW
   * - lane-grade-signoff-2
     - fb538ae, clean checkout
     - rxbuf_lane_1200mhz
     - full sign-off, PASS (28 passed)
     - +10.2
     - 0
     - +4.8
     - 
     - 0 router, DRC and LVS passed
     - 58.59%
     - `Release 2.0`_
   * - top-grade-signoff-4
     - fb538ae, clean checkout
     - rxbuf_1200mhz
     - full sign-off, PASS (30 passed)
     - +44.3
     - 0
     - +4.9
     - 
     - 0 router, DRC and LVS passed
     - 51.95%
     - `Release 2.0`_
   * - signoff-clean-2
     - fb538ae, clean checkout
     - all six
     - make -j2 signoff --record, every configuration PASS, every own check of the three releases passed (38.8 min)
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 2.0`_
   * - lane-grade-release-1
     - 468ea32 (release 2.0), clean checkout
     - rxbuf_lane_1200mhz
     - release sign-off, PASS (29 passed)
     - +10.2
     - 0
     - +4.8
     - 
     - 0 router, DRC and LVS passed
     - 
     - `Release 2.0`_
   * - top-grade-release-1
     - 468ea32 (release 2.0), clean checkout
     - rxbuf_1200mhz
     - release sign-off, PASS (31 passed)
     - +44.3
     - 0
     - +4.9
     - 
     - 0 router, DRC and LVS passed
     - 
     - `Release 2.0`_
   * - spare-lane-1
     - 7cec85d
     - rxbuf_lane
     - spare stage on the 2.0 lane: 6 groups, every register within 16.42 um; 28 signal nets taken up
     - -10.3 (stage, flow derates)
     - 0
     - +8.9
     - 0
     - 0 router
     - 1,659.1 cells, 2,837.5 core
     - `Release 2.1`_
   * - lane-spare-lt-1
     - 7cec85d
     - rxbuf_lane_spare
     - sign-off --only logic,timing on spare-lane-1, PARTIAL (14 passed, none failed)
     - +10.0
     - 0
     - +4.8
     - 
     - 
     - 
     - `Release 2.1`_
   * - lane-spare-signoff-1
     - 7cec85d
     - rxbuf_lane_spare
     - full sign-off of spare-lane-1, FAIL (28 passed; record: no row yet)
     - +10.0
     - 0
     - +4.8
     - 
     - 0 router, DRC and LVS passed
     - 
     - `Release 2.1`_
   * - spare-top-1
     - uncommitted
     - rxbuf
     - spare stage, stopped: ODB-0373 on a clock net that the grade's ECO marked do-not-touch; 23 groups at 27.5 um
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 2.1`_
   * - spare-top-2
     - uncommitted
     - rxbuf
     - 30 groups at 22.5 um; pairs of groups 3 to 5 um apart and a flop 22.47 um from its leaf's nearest register
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 2.1`_
   * - spare-top-3
     - 7cec85d
     - rxbuf
     - 30 groups, every register within 22.41 um, flops within 11.95 um of a register
     - +43.1 (stage)
     - 0
     - +5.4 (stage)
     - 0
     - 0 router
     - 2,634.2 cells
     - `Release 2.1`_
   * - top-spare-lt-1
     - 7cec85d
     - rxbuf_spare
     - sign-off --only logic,timing on spare-top-3, PARTIAL (14 passed, none failed)
     - +46.4
     - 0
     - +4.9
     - 
     - 
     - 
     - `Release 2.1`_
   * - top-spare-signoff-1
     - 7cec85d
     - rxbuf_spare
     - full sign-off of spare-top-3, FAIL (29 passed; levels and record: the lane had no recorded run); flat L3 enable 52.6 ps (2.0: 57.4)
     - +46.4
     - 0
     - +4.9
     - 
     - 0 router, DRC and LVS passed
     - 
     - `Release 2.1`_
   * - spare-top-4
     - 8e5205f
     - rxbuf
     - leaves launching the least-slack enables avoided; L3 enable 57.5 ps, B3 61.9 ps
     - +43.1 (stage)
     - 0
     - +5.4 (stage)
     - 0
     - 0 router
     - 2,634.2 cells
     - `Release 2.1`_
   * - signoff-clean-3
     - ddf1ff5, clean checkout
     - all eight
     - make -j2 signoff --record, every configuration PASS; region tables of 1.0, 1.1 and 2.0 stopped on an empty --latency-reference (57.6 min)
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 2.1`_
   * - signoff-clean-4
     - a74a7b8, clean checkout
     - all eight
     - make -j2 signoff --record, every configuration PASS (the 1.0, 1.1 and 2.0 ones as lane-signoff-9, top-signoff-7, lane-eco-signoff-3, top-eco-signoff-3, lane-grade-signoff-3, top-grade-signoff-5, with their earlier figures), every own check of the four releases passed (68.3 min)
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 2.1`_
   * - lane-spare-signoff-2
     - a74a7b8, clean checkout
     - rxbuf_lane_spare
     - full sign-off of spare-lane-1 in signoff-clean-4, PASS (28 passed)
     - +10.0
     - 0
     - +4.8
     - 
     - 0 router, DRC and LVS passed
     - 1,660.8 cells, 58.85%
     - `Release 2.1`_
   * - top-spare-signoff-2
     - a74a7b8, clean checkout
     - rxbuf_spare
     - full sign-off of spare-top-4 in signoff-clean-4, PASS (30 passed)
     - +46.4
     - 0
     - +4.9
     - 
     - 0 router, DRC and LVS passed
     - 2,637.6 cells
     - `Release 2.1`_
   * - lane-spare-release-1
     - 5501bc9 (release 2.1), clean checkout
     - rxbuf_lane_spare
     - release sign-off, PASS (29 passed)
     - +10.0
     - 0
     - +4.8
     - 
     - 0 router, DRC and LVS passed
     - 
     - `Release 2.1`_
   * - top-spare-release-1
     - 5501bc9 (release 2.1), clean checkout
     - rxbuf_spare
     - release sign-off, PASS (31 passed)
     - +46.4
     - 0
     - +4.9
     - 
     - 0 router, DRC and LVS passed
     - 
     - `Release 2.1`_
   * - metal-top-1
     - f26f5b1
     - rxbuf
     - metal-only stage on the 2.1 top: 7 spare cells, 18 changed nets; the router took up 2 other signal nets; read_holding[6] 160.6 ps at SS (221.7)
     - +36.5 (stage)
     - 0
     - +4.8 (stage)
     - 
     - 0 router
     - 2,634.2 cells
     - `Release 2.2`_
   * - metal-lt-1
     - f26f5b1
     - rxbuf_metal
     - logic and timing of metal-top-1, FAIL on frozen's list alone (13 except names match no change); equiv and rtl 6 of 6
     - +47.1
     - 0
     - +4.9
     - 
     - 
     - 
     - `Release 2.2`_
   * - metal-layout-1
     - f26f5b1
     - rxbuf_metal
     - logic and layout groups of metal-top-1, every check passed (IR 1.23%)
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 2.2`_
   * - metal-top-2
     - 00e4913
     - rxbuf
     - other nets held as special during the route: 0 other nets changed; read_holding[6] 156.4 ps at SS
     - +33.7 (stage)
     - 0
     - +5.0 (stage)
     - 
     - 0 router
     - 2,634.2 cells
     - `Release 2.2`_
   * - metal-lt-2
     - 00e4913
     - rxbuf_metal
     - logic and timing of metal-top-2, every check passed; frozen 8 changes, all listed, 18 nets rerouted
     - +47.0
     - 0
     - +4.9
     - 
     - 
     - 
     - `Release 2.2`_
   * - mask-compare-1
     - 00e4913
     - rxbuf
     - 2.1 against 2.2 GDS, merged geometry per layer: M1 and below identical, 12 masks V1 to M7; probes as expected
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 2.2`_
   * - metal-signoff-1
     - 0e85050
     - rxbuf_metal
     - full sign-off of metal-top-2 with the 2.2 bench, every check passed but record (no row yet)
     - +47.0
     - 0
     - +4.9
     - 
     - 0 router, DRC and LVS passed
     - 2,637.6 cells
     - `Release 2.2`_
   * - signoff-clean-5
     - 2ddb087, clean checkout
     - all nine
     - make -j2 signoff --record, every configuration PASS (the 1.0 to 2.1 ones as lane-signoff-10, top-signoff-8, lane-eco-signoff-4, top-eco-signoff-4, lane-grade-signoff-4, top-grade-signoff-6, lane-spare-signoff-3, top-spare-signoff-3, with their earlier figures), every own check of the five releases passed; netlists and DEFs of 1.1 to 2.1 byte for byte as rebuilt at ec8aa21 (83.4 min)
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 2.2`_
   * - top-metal-signoff-1
     - 2ddb087, clean checkout
     - rxbuf_metal
     - full sign-off of metal-top-2 in signoff-clean-5, PASS (30 passed)
     - +47.0
     - 0
     - +4.9
     - 
     - 0 router, DRC and LVS passed
     - 2,637.6 cells
     - `Release 2.2`_
   * - ci-2.2
     - 2ddb087, fresh clone
     - CI
     - .ci/run with an empty HOME, passed in 985 s beside signoff-clean-5
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 2.2`_
   * - top-metal-release-1
     - fcbb189 (release 2.2), clean checkout
     - rxbuf_metal
     - release sign-off, PASS (31 passed)
     - +47.0
     - 0
     - +4.9
     - 
     - 0 router, DRC and LVS passed
     - 
     - `Release 2.2`_
   * - ci-2.2-quiet
     - 41d07a7, fresh clone
     - CI
     - .ci/run with an empty HOME, passed in 563 s on a quiet machine
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 2.2`_
   * - short-synth-1
     - 81463ee
     - rxbuf (3.0)
     - synthesis of the 2.2 source at 833.3 ps: 9,977 cells, 2,007 flops
     - -46.8 (synthesis estimate)
     - 
     - 
     - 
     - 
     - 
     - `Release 3.0`_
   * - short-layout-1
     - 60ff734
     - rxbuf (3.0)
     - first stacked layout to the finished top; 3 of 6 plain channels blocked at first (fixed before judging); upper lanes off the row grid
     - +4.8 (stage); placement -49.4 (demod_prb[0])
     - 0
     - +24.9 (stage, SS)
     - 249 over the adjusted M6 capacity, none short
     - 0 router
     - 
     - `Release 3.0`_
   * - short-timing-1
     - 60ff734
     - rxbuf (3.0)
     - sign-off --only timing on short-layout-1 without spares
     - +17.9
     - 0
     - +6.8
     - 
     - 
     - 
     - `Release 3.0`_
   * - short-layout-2
     - 9f45b7f
     - rxbuf (3.0)
     - upper row on the 2.16 um grid; path classes at placement and global route
     - +11.6 (stage)
     - 0
     - +29.4 (stage, SS)
     - 211 over the adjusted M6 capacity, none short
     - 0 router
     - 
     - `Release 3.0`_
   * - short-timing-2
     - 9f45b7f
     - rxbuf (3.0)
     - sign-off --only timing on short-layout-2 without spares
     - +27.9
     - 0
     - +6.5
     - 
     - 
     - 
     - `Release 3.0`_
   * - lane-short-signoff-1
     - 8a8b2a0
     - rxbuf_lane_short
     - the 2.1 lane against the stack's budgets, PASS (28 passed)
     - +10.0
     - 0
     - +4.8
     - 
     - 0 router, DRC and LVS passed
     - 1,660.8 cells
     - `Release 3.0`_
   * - short-spare-1
     - 7a02320
     - rxbuf (3.0)
     - spare stage on short-layout-2: 32 groups, 21.31 um reach, 52.05%
     - +13.0 (stage)
     - 0
     - +8.0 (stage)
     - 
     - 0 router
     - 
     - `Release 3.0`_
   * - short-signoff-1
     - 7a02320
     - rxbuf_short
     - full sign-off of short-spare-1, PASS (31 passed); flat timing of shift later found -29.8 ps at FF
     - +27.9
     - 0
     - +6.5
     - 
     - 0 router, DRC and LVS passed
     - 2,610.7 cells
     - `Release 3.0`_
   * - short-layout-3 to -9
     - between 3e77840 and b6ecc69
     - rxbuf (3.0)
     - lane clock pins matched for shift in seven ways; flat hold at FF in shift -7.4, -18.7, -17.2, -2.3, -12.4, -2.0, -0.5 (see the record)
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 3.0`_
   * - short-layout-10
     - b6ecc69
     - rxbuf (3.0)
     - fe_clk two root stages, ring_clk two root stages and per-lane stages; spare stage 32 groups, 21.12 um, 52.01%; flat +38.7 / +9.2, shift +4.3 at FF
     - +46.4 (sign-off, without the full run)
     - 0
     - +1.8
     - 197 over the adjusted M6 capacity, none short
     - 0 router
     - 
     - `Release 3.0`_
   * - floorplan-check-3.0
     - 7ecde29
     - rxbuf (3.0)
     - floorplan check passed; six planted faults failed as expected, the 401 um outline among them
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 3.0`_
   * - ci-3.0-1
     - 7ecde29 with later uncommitted files, fresh clone
     - CI
     - .ci/run with an empty HOME and the early sign-off of the 3.0 top, passed in 761 s on a loaded machine
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 3.0`_
   * - lane-short-frozen-2
     - 1969e59 with a copy of the configuration
     - rxbuf_lane_short
     - sign-off 1.6d --only frozen with the 2.1 lane itself as start and nothing excepted: refused again ("frozen.start is the final layout itself"); the configuration keeps the comparison with the 2.0 lane
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 3.0`_
   * - shift-probe-1
     - 354f286
     - rxbuf 1.0 to 2.2
     - make shift-probe: flat timing in shift of the five earlier releases; all miss hold, -59.0 to -63.7 ps at FF and -10.9 to -21.4 ps at SS, at the lanes' ring-node synchronizers
     - 
     - 
     - -63.7 (1.0, FF shift)
     - 
     - 
     - 
     - `Release 3.0`_
   * - signoff-clean-6
     - b6ecc69, clean checkout; resumed at 888c4f0
     - all eleven
     - make -j2 signoff --record: after 58 min, with CI beside it, the out-of-memory killer stopped rxbuf_short's sign-off (seven configurations had passed); a second pass met the missing 2.2 top in rxbuf_short's frozen check (fixed in 888c4f0); the rest ran at 888c4f0 in the same build folder: every configuration PASS, every own check of six releases passed (76 min more). Not one uninterrupted run
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 3.0`_
   * - lane-short-signoff-2
     - 888c4f0, build of signoff-clean-6
     - rxbuf_lane_short
     - full sign-off of the 2.1 lane against the stack's budgets, PASS (28 passed)
     - +10.0
     - 0
     - +4.8
     - 
     - 0 router, DRC and LVS passed
     - 
     - `Release 3.0`_
   * - top-short-signoff-1
     - 888c4f0, build of signoff-clean-6
     - rxbuf_short
     - full sign-off of short-layout-10 with its spare stage, PASS (31 passed); 18 of 18 faults caught
     - +46.4
     - 0
     - +1.8 (shift +6.8)
     - 
     - 0 router, DRC and LVS passed
     - 
     - `Release 3.0`_
   * - ci-3.0-1b
     - b6ecc69, fresh clone
     - CI
     - .ci/run with an empty HOME, passed in 1,259 s beside signoff-clean-6 (load about 30 on 15 cores)
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 3.0`_
   * - lane-short-release-1
     - b720b39, checkout with the build of signoff-clean-6
     - rxbuf_lane_short
     - release sign-off, PASS (29 passed); made again on the lane GDS that make handoff merged anew, PASS (29 passed)
     - +10.0
     - 0
     - +4.8
     - 
     - 
     - 
     - `Release 3.0`_
   * - top-short-release-1
     - b720b39, checkout with the build of signoff-clean-6
     - rxbuf_short
     - release sign-off, FAIL on levels and record: make handoff in that checkout had merged the lane's GDS again, and the GDS carries its write time
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 3.0`_
   * - top-short-release-2
     - b720b39, same build
     - rxbuf_short
     - release sign-off again: levels and record passed (31 items), faults failed inside sign-off (FileNotFoundError); the fault copies' logs show the disk full (No space left on device), so the fault benches wrote no report
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 3.0`_
   * - ci-3.0-2
     - 1969e59, as landed
     - CI
     - the CI service's run of .ci/run on the landed commit: passed in 652 s
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 3.0`_
   * - signoff-clean-7
     - 1969e59, clean checkout
     - all eleven
     - make -j2 signoff --record: nine configurations passed; then the 2.2 and 3.0 tops' sign-offs ran side by side, their fault benches' compilers overran the 47 GB, and the out-of-memory killer stopped both (make exit 2 after 80.4 min). Commit bbf4c7c makes the 3.0 top's sign-off wait for the 2.2 top's
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 3.0`_
   * - signoff-clean-8
     - bbf4c7c, clean checkout
     - all eleven
     - make -j2 signoff --record, uninterrupted: every configuration PASS (the nine of 2.2 with their earlier figures), every own check of the six releases passed; DEFs and netlists of 1.0 to 2.2 equal the a13b86b rebuild (23 files), the 3.0 top's DEFs and netlist equal those of signoff-clean-6; runs/signoff.csv unchanged (102.5 min, 6,152 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 3.0`_
   * - lane-short-signoff-3
     - bbf4c7c, in signoff-clean-8
     - rxbuf_lane_short
     - full sign-off, PASS (28 passed)
     - +10.0
     - 0
     - +4.8
     - 
     - 0 router, DRC and LVS passed
     - 1,660.8 cells
     - `Release 3.0`_
   * - top-short-signoff-2
     - bbf4c7c, in signoff-clean-8
     - rxbuf_short
     - full sign-off, PASS (31 passed); 18 of 18 faults caught
     - +46.4
     - 0
     - +1.8 (shift +6.8)
     - 
     - 0 router, DRC and LVS passed
     - 
     - `Release 3.0`_
   * - lane-short-release-2
     - bbf4c7c, build of signoff-clean-8
     - rxbuf_lane_short
     - release sign-off before make handoff, PASS (29 passed, 185 s)
     - +10.0
     - 0
     - +4.8
     - 
     - 
     - 
     - `Release 3.0`_
   * - top-short-release-3
     - bbf4c7c, build of signoff-clean-8
     - rxbuf_short
     - release sign-off before make handoff, PASS (32 passed: levels, faults 18 of 18, frozen, record among them; 1,167 s); make handoff then gathered 22 files with a manifest naming bbf4c7c, every GDS unchanged
     - +46.4
     - 0
     - +1.8
     - 
     - 
     - 
     - `Release 3.0`_
   * - ci-3.0-3
     - 97bdf1b, fresh clone
     - CI
     - .ci/run with an empty HOME and an empty build folder on a quiet machine, passed in 716 s
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 3.0`_
   * - lane-power-route-1
     - e237d58 and the RTL before its patch
     - rxbuf_lane_power
     - routed in 58 rows
     - 
     - 
     - 
     - 0
     - 0 router
     - 1,430.9 cells, 53.9%
     - `Release 4.0`_
   * - lane-power-cts-1
     - 953d6db
     - rxbuf_lane_power
     - clock tree with the local gates taken off and their subtrees built apart: gated leaves 84 to 178 ps after the region's others
     - -24.3
     - -122.0
     - -96.0
     - 
     - 
     - 
     - `Release 4.0`_
   * - lane-power-cts-3
     - 953d6db
     - rxbuf_lane_power
     - clock tree through both gates after placing each local gate at its pins' centre: every gated group within 3 ps of its region
     - +5.2
     - 0
     - +10.0
     - 
     - 
     - 
     - `Release 4.0`_
   * - lane-power-route-2
     - 953d6db
     - rxbuf_lane_power
     - routed in 54 rows
     - +8.4 (router estimate)
     - 0
     - +23.9
     - 0
     - 0 router
     - 1,447.7 cells, 58.58%
     - `Release 4.0`_
   * - lane-power-signoff-1
     - ff62f8b
     - rxbuf_lane_power
     - full sign-off, FAIL: hold in shift at FF from cal_next_capture
     - +11.4
     - 0
     - -2.1
     - 
     - DRC and LVS passed
     - 1,458.6 cells
     - `Release 4.0`_
   * - top-power-cts-4
     - 428ce74 before its clock changes
     - rxbuf_power
     - clock tree with local gates moved along their groups' trees; SRAM and read tag gates -53 to +59 ps of their groups
     - +6.4
     - 0
     - 
     - 
     - 
     - 
     - `Release 4.0`_
   * - top-power-signoff-1
     - 20b7ee0
     - rxbuf_power
     - full sign-off, FAIL in constrained: 88 write data registers of the spare header bits unconstrained; faults 23 of 23
     - +76.1
     - 0
     - +5.4
     - 
     - DRC and LVS passed
     - 2,801.5 cells
     - `Release 4.0`_
   * - top-power-signoff-2
     - 3ecff01, lane laid out again
     - rxbuf_power
     - full sign-off, FAIL in levels: the lane's GDS had no run of its own
     - +76.1
     - 0
     - +5.4
     - 
     - 
     - 
     - `Release 4.0`_
   * - flat-power-1
     - layouts before 428ce74
     - rxbuf_power
     - flat timing and region table: shift hold at FF -38.5 ps at the ring-node synchronizers; lane gate-to-leaf 147.4 ps (133.4 in 2.2), bank groups 217 to 248 ps (155 to 162), insertion 605.3 ps, skew 105.8 ps
     - +14.7
     - 0
     - -38.5 (shift)
     - 
     - 
     - 
     - `Release 4.0`_
   * - lane-power-signoff-4
     - 428ce74
     - rxbuf_lane_power
     - full sign-off, PASS (28 passed)
     - +17.0
     - 0
     - +3.1
     - 
     - DRC and LVS passed
     - 1,443.3 cells
     - `Release 4.0`_
   * - top-power-signoff-5
     - 428ce74
     - rxbuf_power
     - full sign-off, PASS (31 passed; faults 23 of 23; 1,142 s, largest process 13.5 GB)
     - +28.3
     - 0
     - +1.3
     - 
     - DRC and LVS passed
     - 3,089.8 cells
     - `Release 4.0`_
   * - flat-power-2
     - 428ce74
     - rxbuf_power
     - flat timing: hold at FF -6.5 ps on the grant port, in shift -17.4 ps at SS and -36.5 ps at FF at the FIFO read pointer synchronizer; ring-node synchronizers -1.8 ps
     - +27.6
     - 0
     - -36.5 (shift)
     - 
     - 
     - 
     - `Release 4.0`_
   * - lane-power-signoff-5
     - 0af5197
     - rxbuf_lane_power
     - full sign-off, FAIL: hold in shift at FF -3.1 ps on rd_pair0_data[61]
     - 
     - 
     - -3.1
     - 
     - 
     - 
     - `Release 4.0`_
   * - lane-power-spare-9
     - 25f0a5f (15 ps input guard)
     - rxbuf_lane_power
     - spare stage stopped: extraction found two nets touching after the groups' nets were routed
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 4.0`_
   * - lane-power-signoff-9
     - a75f8c2
     - rxbuf_lane_power
     - full sign-off of the 56-row lane, PASS (28 passed)
     - +0.4
     - 0
     - +10.4
     - 
     - DRC and LVS passed
     - 1,475.5 cells, 57.90% with spares
     - `Release 4.0`_
   * - top-power-signoff-11
     - a75f8c2
     - rxbuf_power
     - full sign-off, PASS (31 passed; faults 23 of 23; 1,313 s, largest process 12.2 GB)
     - +32.7
     - 0
     - +5.7
     - 
     - DRC and LVS passed
     - 2,754.6 cells, 51.51%
     - `Release 4.0`_
   * - reports-power-12
     - a75f8c2
     - rxbuf_power
     - flat timing met in both modes at SS and FF; region table misses gate-to-leaf latency (lanes 152.2 ps, bank groups 181.5 to 225.3 ps) and skew (106.7 ps at SS)
     - +27.9
     - 0
     - +5.5
     - 
     - 
     - 
     - `Release 4.0`_
   * - power-power-12
     - a75f8c2
     - rxbuf_power
     - power table: standard cells 9.85 mW (57.0% of 2.2), block 12.27 mW (19.1%)
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 4.0`_
   * - handoff-power-1
     - cde71e4
     - both levels
     - make handoff of release 4.0: 22 files with a manifest naming cde71e4 and a clean work tree; hand-off constraints alike in 8 cases within 0.1 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 4.0`_
   * - lane-power-release-1
     - a75f8c2 layouts, after cde71e4
     - rxbuf_lane_power
     - release sign-off, PASS (29 passed)
     - +0.4
     - 0
     - +10.4
     - 
     - 
     - 
     - `Release 4.0`_
   * - top-power-release-1
     - a75f8c2 layouts, after cde71e4
     - rxbuf_power
     - release sign-off, PASS (32 passed: levels, faults 23 of 23, frozen and record among them)
     - +32.7
     - 0
     - +5.7
     - 
     - 
     - 
     - `Release 4.0`_
   * - ci-4.0-1
     - fbe1d2b, fresh clone
     - CI
     - .ci/run with an empty HOME and an empty build folder, beside the 4.0 layout and sign-off runs, passed in 893 s
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 4.0`_
   * - lane-power-signoff-11
     - d507ff9
     - rxbuf_lane_power
     - full sign-off, PASS (29 passed; IR 0.75%, 1.677 mW, port registers 24.3 ps from their mean)
     - +2.6
     - 0
     - +10.5
     - 
     - DRC and LVS passed
     - 58.08% with spares
     - `Release 4.0`_
   * - top-power-signoff-13
     - d507ff9
     - rxbuf_power
     - full sign-off, FAIL clocks: port register u_grant_input.prb_start_q[2] 51.3 ps from the mean at SS (limit 41.7 ps); fault run not ended
     - +70.0
     - 0
     - +9.2
     - 
     - DRC and LVS passed
     - 
     - `Release 4.0`_
   * - reports-power-13
     - d507ff9
     - rxbuf_power
     - flat timing met in both modes; region table misses insertion 616.0 ps and skew 146.1 ps at SS and gate-to-leaf latency (bank groups 203.5 to 241.8 ps)
     - +28.0
     - 0
     - +4.2
     - 
     - 
     - 52.08%
     - `Release 4.0`_
   * - checks-power-6
     - d507ff9
     - both levels
     - scan, reset, lane gate, views, hand-off constraints, spare check, local gate edges and check-expand-6 passed; crossing split fails as listed
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 4.0`_
   * - floorplan-power-13
     - d507ff9
     - rxbuf_power
     - 4.0 floorplan check 38 of 38, its 12 probes failing as planned
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 4.0`_
   * - signoff-clean-9
     - 4e1102c, fresh checkout
     - all
     - make -j2 signoff --record: 11 configurations PASS (1.0 to 2.2 and the 4.0 lane); ended by signal 9 in the 3.0 top's sign-off after 12,762 s, no verdict for the 3.0 and 4.0 tops
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 4.0`_
   * - ci-4.0-2
     - d507ff9, fresh clone
     - CI
     - .ci/run with an empty HOME beside the clean run and sign-off runs, passed in 2,531 s
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 4.0`_
   * - top-power-tree-1
     - working tree after 6497e6e
     - rxbuf_power
     - clock tree stage only: pads up to each group's other leaves put the bank groups at 595 to 616 ps against a target of 542.8 ps (estimate)
     - +14.8
     - 0
     - +10.0
     - 
     - 
     - 
     - `Release 4.0`_
   * - top-power-tree-2
     - working tree after 6497e6e
     - rxbuf_power
     - routed; flat timing misses hold at FF by 3.9 ps on five grant inputs; region table: insertion 579.6 ps, skew 94.6 ps, bank groups 187.0 to 225.0 ps
     - +63.1 (flat)
     - 0
     - -3.9 (flat)
     - 
     - 
     - 
     - `Release 4.0`_
   * - top-power-tree-3
     - working tree after 6497e6e
     - rxbuf_power
     - routed, grant hold margin 30 ps; flat met; insertion 578.8 ps, skew 100.0 ps, bank group 2 227.6 ps
     - +36.5 (flat)
     - 0
     - +11.7 (flat)
     - 
     - 
     - 
     - `Release 4.0`_
   * - top-power-tree-4
     - 67e3988
     - rxbuf_power
     - routed, bank-group gates sized; flat met in both modes; region table within every limit: insertion 538.6 ps, skew 69.8 ps at SS, bank groups 155.9 to 172.4 ps
     - +21.8 (flat)
     - 0
     - +10.1 (flat)
     - 
     - 
     - 51.60%
     - `Release 4.0`_
   * - top-power-signoff-14
     - 67e3988 layouts, working build
     - rxbuf_power
     - full sign-off: every check that ended passed (clocks, slack, DRC, LVS, IR 0.70%, mutants, coverage, goals) but levels (lane GDS merged again after its sign-off); faults stopped by the kernel for want of memory
     - +13.8
     - 0
     - +10.1
     - 
     - DRC and LVS passed
     - 
     - `Release 4.0`_
   * - signoff-clean-10
     - 67e3988, fresh checkout
     - all
     - make -j2 signoff --record, not run to its end: SIGNOFF PASS for the six lanes and the 1.0, 1.1 and 2.0 tops (4,623 s and 10,978 s in two parts); the kernel stopped the 2.1 and 2.2 tops' sign-offs for want of memory; 3.0 top and own checks not run; 1.0 to 3.0 layouts equal reference-f1b9aee
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 4.0`_
   * - top-power-faults-15
     - 67e3988 layouts, working build
     - both levels
     - lane sign-off again, PASS (29 passed); top levels passed; fault run stopped by hand when memory ran out
     - +2.6 (lane)
     - 0
     - +10.5 (lane)
     - 
     - 
     - 
     - `Release 4.0`_
   * - top-power-signoff-15
     - 67e3988, clean build
     - rxbuf_power
     - full sign-off with --record, PASS (31 passed; faults 23 of 23; port registers 10.4 ps from their mean; IR 0.70%; 4,194 s, largest process 14.2 GB)
     - +13.8
     - 0
     - +10.1
     - 
     - DRC and LVS passed
     - 
     - `Release 4.0`_
   * - reports-power-15
     - 67e3988, clean build
     - rxbuf_power
     - flat timing met in both modes; region table within its limits but the gate-to-leaf latency against release 2.2 (longer in every region but bank group 1 at SS)
     - +21.8
     - 0
     - +10.1
     - 
     - 
     - 51.60%
     - `Release 4.0`_
   * - power-power-15
     - 67e3988, clean build
     - rxbuf_power
     - power table: standard cells 9.97 mW (57.7% of 2.2), block 12.40 mW (19.3%)
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 4.0`_
   * - top-metal-signoff-clean-10
     - 67e3988, clean build
     - rxbuf_metal, rxbuf_spare
     - release 2.2 and 2.1 tops' sign-offs run again one at a time with --record, PASS (31 passed in 2,326 s; 30 passed in 1,322 s), figures unchanged
     - +47.0
     - 0
     - +4.9
     - 
     - DRC and LVS passed
     - 
     - `Release 4.0`_
   * - top-short-signoff-clean-10
     - 67e3988, clean build
     - rxbuf_short
     - release 3.0 top's sign-off run again on its own with --record, FAIL faults (1 of 18): the disk filled while the fault runs copied the project; the other 30 checks passed (1,733 s)
     - 
     - 
     - 
     - 
     - DRC and LVS passed
     - 
     - `Release 4.0`_
   * - ci-4.0-3
     - 62aef58, fresh clone
     - CI
     - .ci/run with an empty HOME and build folder, beside the clean run, passed in 3,250 s
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 4.0`_
   * - ci-4.0-4
     - b619c79, the project's CI
     - CI
     - make test failed after 922 s: the C++ compiles of the 4.0 top's bench and coverage builds stopped with errors (their logs were not kept); the working, clean and reference builds had left 1.6 GB free on the disk
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 4.0`_
   * - ci-4.0-5
     - b619c79, fresh clone
     - CI
     - .ci/run with an empty HOME and build folder and 69 GB free on the disk, beside the clean run's layouts and lane sign-offs, passed in 2,198 s
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 4.0`_
   * - signoff-clean-11
     - b619c79, clean checkout
     - all thirteen
     - make -j2 signoff --record from an empty build folder, uninterrupted, 15,756 s: every configuration PASS with runs/signoff.csv unchanged; every own check of 1.0 to 3.0 passed; of 4.0's, the region table (gate-to-leaf latency) and the crossing split failed as listed, so make exited 2; 4.0 layouts equal the working build's, 1.0 to 3.0 equal reference-f1b9aee (27 files)
     - +2.6 (4.0 lane), +13.8 (4.0 top)
     - 0
     - +10.5 (4.0 lane), +10.1 (4.0 top)
     - 
     - DRC and LVS passed
     - 
     - `Release 4.0`_

.. _First full pass: first_full_pass.rst
.. _Release 4.0: release_4_0_power.rst
.. _Release 1.1 ECO: release_1_1_eco.rst
.. _Release 2.0: release_2_0_grade.rst
.. _Release 2.1: release_2_1_spare.rst
.. _Release 2.2: release_2_2_metal.rst
.. _Release 3.0: release_3_0_short.rst
.. _Closure at the locked outlines: closure_at_outlines.rst

First placement
---------------

Both levels were first placed on the RTL of commit db7dc16 (lane) and
9f54255 (top). The lane met timing on every real path (+76.3 ps at
``u_mark_reader.re_ring_slot[0]``), but its whole report showed -651.5 ps at
``scan_out[1]``: the functional constraints timed every scan output against
all three clocks, which made cross-clock paths with no common period. Each
scan output is now timed against the clock of its chain's last flop. The top
missed by 351.8 ps; its record is ``top_placement_closure.rst``.

The lane is far smaller than planned: 8,300 cells at the first synthesis
against an estimate of 26,000. ``EXPAND_RES_PER_CYCLE`` = 6 gave 7,942 cells,
so the parameter moves size by 4% and not, as planned, most of it. It stays at
12, which is nearer the estimate and the only value that meets the 280-cycle
drain goal. The lane outline was sized from this count (169.5 x 17.55 um).

Gating share
------------

Synthesis of commit db7dc16 with the top of commit 9f54255 gave 1,410 of
8,326 ``core_clk`` flops outside a regional gate (16.9%, limit 15%). The
mark reader's RE hand-over registers were moved behind the lane gate and the
FIFO's core-side head register was dropped (commit 10c0ab2): 145 ungated
flops per lane instead of 236, 1,046 of 8,154 in all (12.8%), with no flop
added. The bench passed every run before and after. This figure is from
synthesis counts; the routed measurement is not made yet.

Scan chain ends and reset endpoints
-----------------------------------

In ``top-place-11`` the only failing endpoint was ``scan_out[8]`` (-112.9 ps):
the stitching snaked through the strip and ended the core chain at the east
end, 740 um from its pin. The stripes now alternate so that the last one runs
towards the scan output (commit 84fbe8a): the top's worst slack over all
endpoints became +84.3 ps.

The placed-design check then reported twelve unconstrained endpoints at the
top, the lanes' raw reset pins, whose views check them against the lane
clocks. Each top reset is now launched from its own clock, and still bounded
by its maximum delay (commit 8c73800); the check passes in both modes.

Trunk estimate (``top-place-12``, placement wires at M7 RC), rise early:late:

=====  ====================  ========================
tap    lane ``core_clk``     bank-group gate ``CLK``
=====  ====================  ========================
0      357.6 : 417.4 ps      348.4 : 403.3 ps
1      357.3 : 417.1 ps      348.0 : 402.9 ps
2      357.1 : 416.9 ps      347.8 : 402.7 ps
3      357.0 : 416.7 ps      347.8 : 402.7 ps
=====  ====================  ========================

The taps match within 0.6 ps. The late figure is about 60 ps over the 355 ps
that the plan budgets to the taps; with the gate (35 ps) and a subtree
(120 ps) it comes to about 572 ps against the 595 ps limit, which leaves
little for the tree builder.

Checks seen to fail
-------------------

The placed-design check failed, as it must, on a copy of the lane's
functional constraints without the read-port budgets (401 unconstrained
endpoints) and on one with a misspelt port (``skip_requets``, two unmatched
names). The floorplan check failed on a lane DEF with ``demod_data[0]`` moved
to the south edge and on a top DEF with one SRAM turned to R0 (wrong pair
orientation, a 41.8 um unblocked channel, 567 cells in a keep-out). The
ordering models failed on their planted faults (see the plan's "Ordering
model").
