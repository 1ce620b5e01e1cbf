Runs
====

One row for each run that reached a stage. Timing is at SS with the functional
SDC (5% derates, 10% on the SRAMs, 25 ps setup uncertainty); clocks are ideal
until the clock tree is built, so hold is not judged before then. Area is the
placed standard-cell area (design area), macros excluded.

.. list-table::
   :header-rows: 1

   * - date
     - level
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 2026-12-20
     - rex_slice
     - 56758d4
     - synthesis, ENGINES 3 to 6
     -
     -
     -
     -
     -
     -
     - ENGINES from the first synthesis
   * - 2026-12-20
     - rex_slice
     - 56758d4
     - placement
     - -4.4
     - -15.7
     - not judged
     - no route
     -
     - 23,446
     - First placement of the slice
   * - 2026-12-20
     - rex_slice
     - 93e51bf
     - placement
     - +3.3
     - 0
     - not judged
     - no route
     -
     - 23,621
     - First placement of the slice
   * - 2026-12-20
     - chemung_rex
     - before bafdbd2
     - placement
     - -269.2
     - -3,199
     - not judged
     - no route
     -
     - 31,633 cells
     - First placement of the top
   * - 2026-12-20
     - rex_slice
     - 0557d78
     - placement (clean checkout, ``make ci``)
     - +3.3
     - 0
     - not judged
     - no route
     -
     - 23,621
     - First placement of the slice
   * - 2026-12-20
     - chemung_rex
     - 24536b4
     - placement
     - -92.4
     - -3,965
     - not judged
     - no route
     -
     - 8.9% SLVT
     - First placement of the top
   * - 2026-12-20
     - chemung_rex
     - 8088658 with chains stitched
     - placement
     - -91.8
     - -10,348
     - not judged
     - no route
     -
     - 345,166 with the slices
     - First placement of the top
   * - 2026-12-20
     - chemung_rex
     - 5bf62a3 files, scratch folder, slice views of 0557d78
     - placement, compact east region
     - -81.4
     - -2,587
     - not judged
     - no route
     -
     - 344,656 with the slices
     - First placement of the top
   * - 2026-12-20
     - chemung_rex
     - 5bf62a3 files, scratch folder, slice views of 0557d78
     - placement, test ports buffered
     - -13.1
     - -50.8
     - not judged
     - no route
     -
     - 344,851 with the slices, 7.7% SLVT
     - First placement of the top
   * - 2026-12-20
     - rex_slice
     - 5bf62a3
     - placement, chains stitched
     - +4.4
     - 0
     - not judged
     - no route
     -
     - 24,009
     - First clock tree and global route of the slice
   * - 2026-12-20
     - rex_slice
     - 5bf62a3
     - clock tree
     - -45.9
     - -1,925
     - -62.1
     - no route
     -
     - 25,474
     - First clock tree and global route of the slice
   * - 2026-12-21
     - rex_slice
     - 5bf62a3
     - global route, stopped in hold repair
     - -286.6 after setup repair
     - -9,593
     - not finished
     - 0
     -
     - not recorded
     - First clock tree and global route of the slice
   * - 2026-12-21
     - rex_slice
     - RTL of 9b1bb95, flow of 15bdb84
     - placement, chains stitched
     - +3.5
     - 0
     - not judged
     - no route
     -
     - 23,964
     - Slice clock tree, global route and detailed route
   * - 2026-12-21
     - rex_slice
     - 15bdb84 files
     - clock tree, chains reordered
     - -2.4
     - -4.7
     - -34.0
     - no route
     -
     - 25,411
     - Slice clock tree, global route and detailed route
   * - 2026-12-21
     - rex_slice
     - 15bdb84 files, router not resistance aware
     - global route, crashed in legalization after hold repair
     - -183.3 after setup repair
     - not recorded
     - +15.0 before the crash
     - 0
     -
     - not recorded
     - Slice clock tree, global route and detailed route
   * - 2026-12-21
     - rex_slice
     - 15bdb84
     - global route
     - -772.3
     - -5,387
     - +2.2
     - 0 (38.3%)
     -
     - 25,637
     - Slice clock tree, global route and detailed route
   * - 2026-12-21
     - chemung_rex
     - 15bdb84, slice views of its clock tree
     - placement
     - -151.0
     - -80,696
     - not judged
     - no route
     -
     - 346,532 with the slices
     - Top placement and designed clock tree
   * - 2026-12-21
     - chemung_rex
     - 15bdb84, slice views of its clock tree
     - clock tree, trunk
     - -295.4
     - -158,486
     - -0.4
     - no route
     -
     - 347,756 with the slices, 10.6% SLVT
     - Top placement and designed clock tree
   * - 2026-12-21
     - rex_slice
     - d44bbfb
     - detailed route, first pass at 90% when the session ended
     -
     -
     -
     -
     - 36,419 in the first pass
     -
     - Slice clock tree, global route and detailed route
   * - 2026-12-21
     - chemung_rex
     - d44bbfb, slice views of its clock tree
     - global route, in its overflow iterations when the session ended
     -
     -
     -
     - not finished
     -
     -
     - Top placement and designed clock tree
   * - 2026-12-21
     - rex_slice
     - f6dbde9 on the clock tree database of 15bdb84
     - global route, tree-stage hold buffers replaced by delay cells
     - -32.3
     - -104.8
     - +3.2
     - 0 (37.7%)
     -
     - 25,158
     - Slice global route again, detailed route, repair, hand-off and sign-off
   * - 2026-12-21
     - rex_slice
     - f6dbde9, fill placed ahead of routing
     - detailed route at 8 threads, stopped in its second pass
     -
     -
     -
     -
     - 53,679 after the first pass (85 minutes)
     -
     - Slice global route again, detailed route, repair, hand-off and sign-off
   * - 2026-12-21
     - chemung_rex
     - 15bdb84, east region 20.7 um
     - global route, stopped in overflow pass 9 of 50 after 33 minutes
     -
     -
     -
     - not finished
     -
     -
     - Top: wider east region, trunk balanced after its repair, global route
   * - 2026-12-21
     - chemung_rex
     - 2d94df9, east region 41.5 um
     - placement
     - -5.1
     - -5.1
     - not judged
     - no route
     -
     - 344,752 with the slices
     - Top: wider east region, trunk balanced after its repair, global route
   * - 2026-12-21
     - chemung_rex
     - 2d94df9 but clock wires buffered after the balance
     - clock tree, trial
     - -545.3
     - -494,517
     - -615.9
     - no route
     -
     -
     - Top: wider east region, trunk balanced after its repair, global route
   * - 2026-12-21
     - chemung_rex
     - 2d94df9
     - clock tree
     - -91.8
     - -4,232
     - -58.3
     - no route
     -
     - 345,724 with the slices, 8.1% SLVT
     - Top: wider east region, trunk balanced after its repair, global route
   * - 2026-12-21
     - rex_slice
     - this commit, M2 0.55, M3 0.45, M4 to M6 0.2
     - global route again from the clock tree database of 15bdb84
     - -9.5
     - -17.2
     - -1.3
     - 0 (43.4%)
     -
     - 25,165
     - Slice global route again, detailed route, repair, hand-off and sign-off
   * - 2026-12-21
     - rex_slice
     - 6ee4f96, fill after routing
     - detailed route at 12 threads, stopped at the start of its second pass
     -
     -
     -
     -
     - 53,635 after the first pass (58:40)
     -
     - Slice global route again, detailed route, repair, hand-off and sign-off
   * - 2026-12-21
     - rex_slice
     - ce71826
     - detailed route at 13 threads, stopped in its first pass at the landing
     -
     -
     -
     -
     - 19,535 at 60% of the first pass, against 23,726
     -
     - Slice global route again, detailed route, repair, hand-off and sign-off
   * - 2026-12-21
     - rex_slice
     - trial RTL of 5829867, 16 to 64 packet slots (not landed)
     - synthesis and bench
     -
     -
     -
     -
     -
     - 10,317 to 12,656 (synthesis)
     - Packet slots, trial
   * - 2026-12-21
     - rex_slice
     - 3a0d807
     - detailed route, first pass only (``ROUTE_END_ITER=0``), fill, extraction and GDS, no post-route repair
     - -47.5
     - -1,184
     - -7.6
     -
     - 44,255 (router)
     - 25,165
     - Slice global route again, detailed route, repair, hand-off and sign-off
   * - 2026-12-21
     - chemung_rex
     - 2d94df9
     - global route, stopped in overflow pass 29 of 50 after 2 hours; a short route of its database overflowed by 33,116 at the spine's east end
     -
     -
     -
     - 33,116
     -
     -
     - Top: wider east region, trunk balanced after its repair, global route
   * - 2026-12-21
     - chemung_rex
     - 7147f76, east region 41.5 x 196 um, density 0.4
     - placement
     - +8.6
     - 0
     - not judged
     -
     -
     -
     -
   * - 2026-12-21
     - chemung_rex
     - 7147f76
     - clock tree, bands on their own trunk
     - -50.4
     - -2,211
     - -63.9
     -
     -
     -
     - Top: wider east region, trunk balanced after its repair, global route
   * - 2026-12-21
     - chemung_rex
     - 7147f76
     - short global route (3 overflow passes) of that database
     -
     -
     -
     - 113,415
     -
     -
     - Top: wider east region, trunk balanced after its repair, global route
   * - 2026-12-21
     - chemung_rex
     - east region 82.9 x 112 um, density 0.3 (this version's files)
     - placement
     - +11.6
     - 0
     - not judged
     -
     -
     -
     - Top: wider east region, trunk balanced after its repair, global route
   * - 2026-12-21
     - chemung_rex
     - the same files
     - clock tree
     - -64.1
     - -1,305
     - -2.9
     -
     -
     -
     - Top: wider east region, trunk balanced after its repair, global route
   * - 2026-12-21
     - chemung_rex
     - the same files
     - short global route (3 overflow passes) of that database
     -
     -
     -
     - 19,570
     -
     -
     - Top: wider east region, trunk balanced after its repair, global route
   * - 2026-12-21
     - chemung_rex
     - 9fbd6f4
     - placement, collector's gates in the east region
     - +3.3
     - 0
     - not judged
     -
     -
     - 344,675
     - Top: collector gates in the east region, first route
   * - 2026-12-21
     - chemung_rex
     - 9fbd6f4
     - clock tree
     - -103.6
     - -4,713
     - -84.8
     -
     -
     - 345,691
     - Top: collector gates in the east region, first route
   * - 2026-12-21
     - chemung_rex
     - 9fbd6f4
     - global route
     - -231.6
     - -21,609
     - -30.2
     - 0
     -
     - 345,821
     - Top: collector gates in the east region, first route
   * - 2026-12-21
     - chemung_rex
     - c15ab6d
     - detailed route, first pass (a full route was stopped at pass 1)
     -
     -
     -
     -
     - 17,316 router violations
     -
     - Top: collector gates in the east region, first route
   * - 2026-12-21
     - chemung_rex
     - c15ab6d
     - post-route extraction, flow SDC
     - -255.0
     -
     - -59.8
     -
     -
     -
     - Top: collector gates in the east region, first route
   * - 2026-12-21
     - rex_slice
     - f40e461 to c15ab6d
     - route rounds from the first pass, four openings tried, none finished
     -
     -
     -
     -
     -
     -
     - Top: collector gates in the east region, first route
   * - 2026-12-21
     - chemung_rex
     - 96cd6b9
     - signoff run (routing and drc still running at landing)
     - -255.0
     - -23,600
     - -54.1
     -
     -
     -
     - Top: collector gates in the east region, first route
   * - 2026-12-22
     - rex_slice
     - e48b925
     - placement
     - +9.4
     - 0
     - not judged
     - no route
     -
     - 23,966 (55.9% with macros and taps)
     - Slice at 56% with a clean route, top on the slice's tree-stage views
   * - 2026-12-22
     - rex_slice
     - df1e989
     - clock tree
     - +5.1
     - 0
     - +10.8
     - no route
     -
     -
     - Slice at 56% with a clean route, top on the slice's tree-stage views
   * - 2026-12-22
     - rex_slice
     - df1e989
     - global route
     - -1.6
     - -1.6
     - +2.0
     - 0
     -
     -
     - Slice at 56% with a clean route, top on the slice's tree-stage views
   * - 2026-12-22
     - rex_slice
     - df1e989
     - detailed route, stepped, passes 0 and 3 to 8 (89 min at 12 threads)
     -
     -
     -
     -
     - 0 router violations
     -
     - Slice at 56% with a clean route, top on the slice's tree-stage views
   * - 2026-12-22
     - rex_slice
     - e432b80
     - post-route extraction, flow SDC (repair tries failed)
     - -60.6
     -
     - -6.0
     -
     -
     -
     - Slice at 56% with a clean route, top on the slice's tree-stage views
   * - 2026-12-22
     - chemung_rex
     - b7313e0
     - placement
     - +10.0
     - 0
     - not judged
     - no route
     -
     -
     - Slice at 56% with a clean route, top on the slice's tree-stage views
   * - 2026-12-22
     - chemung_rex
     - b7313e0
     - clock tree
     - -141.5
     - -12,813
     - -17.1
     - no route
     -
     -
     - Slice at 56% with a clean route, top on the slice's tree-stage views
   * - 2026-12-22
     - chemung_rex
     - b7313e0
     - global route
     - -150.8
     - -13,608
     - -30.2
     - 0
     -
     -
     - Slice at 56% with a clean route, top on the slice's tree-stage views
   * - 2026-12-22
     - chemung_rex
     - b7313e0, e432b80 flow
     - detailed route, killed for memory in its second pass
     -
     -
     -
     -
     - 15,801 after the first pass
     -
     - Slice at 56% with a clean route, top on the slice's tree-stage views
   * - 2026-12-22
     - chemung_rex
     - b7313e0, 7f0df95 flow
     - detailed route cut after the first pass, extraction, flow SDC
     - -113.7
     - -12,444
     - -34.5
     -
     - 15,801 router violations
     -
     - Slice at 56% with a clean route, top on the slice's tree-stage views
   * - 2026-12-22
     - rex_slice
     - 7f0df95
     - signoff run on the clean route (SIGNOFF FAIL: slack, clocks, electrical; routing, drc and lvs clean)
     - -60.6
     - -2,171
     - -6.0
     -
     - 0
     -
     - Slice at 56% with a clean route, top on the slice's tree-stage views
   * - 2026-12-22
     - chemung_rex
     - 4032ecf
     - placement, routed slice's views
     - -12.0
     - -40
     - not judged
     - no route
     -
     -
     - Top on the routed slice's views: reset fix, scan reorder fault, sign-off
   * - 2026-12-22
     - chemung_rex
     - 4032ecf
     - clock tree
     - -88.6
     - -24,271
     - -31.8
     - no route
     -
     -
     - Top on the routed slice's views: reset fix, scan reorder fault, sign-off
   * - 2026-12-22
     - chemung_rex
     - 4032ecf
     - global route
     - -78.0
     - -4,442
     - -7.2
     - 0
     -
     -
     - Top on the routed slice's views: reset fix, scan reorder fault, sign-off
   * - 2026-12-22
     - chemung_rex
     - 4032ecf
     - detailed route (0 violations after pass 22), extraction, flow SDC
     - -65.0
     - -8,056
     - -35.5
     -
     - 0
     -
     - Top on the routed slice's views: reset fix, scan reorder fault, sign-off
   * - 2026-12-22
     - chemung_rex
     - 4032ecf
     - signoff run (SIGNOFF FAIL: equiv, rtl, gatesim, power, ir on the scan reorder fault; levels; slack, clocks, electrical open)
     - -65.0
     - -4,538
     - -88.0 (shift SS)
     -
     - 0
     -
     - Top on the routed slice's views: reset fix, scan reorder fault, sign-off
   * - 2026-12-22
     - chemung_rex
     - 3f38fc7
     - clock tree, reorder fixed
     - -88.6
     - -24,271
     - -31.8
     - no route
     -
     -
     - Top on the routed slice's views: reset fix, scan reorder fault, sign-off
   * - 2026-12-22
     - chemung_rex
     - 3f38fc7
     - global route
     - -78.8
     - -4,480
     - -7.2
     - 0
     -
     -
     - Top on the routed slice's views: reset fix, scan reorder fault, sign-off
   * - 2026-12-22
     - chemung_rex
     - 3f38fc7
     - detailed route (5 violations after pass 25), extraction, flow SDC
     - -74.6
     - -7,268
     - -37.8
     -
     - 5
     -
     - Top on the routed slice's views: reset fix, scan reorder fault, sign-off
   * - 2026-12-22
     - chemung_rex
     - 3f38fc7
     - signoff run B, every check but routing, drc, lvs and mutants (SIGNOFF PARTIAL)
     - -63.9
     - -3,888
     - -89.1 (shift SS)
     -
     - not run
     -
     - Top on the routed slice's views: reset fix, scan reorder fault, sign-off
   * - 2026-12-23
     - chemung_rex
     - e8ce5e1
     - route round r1 from the second route (passes 0, 3 to 25)
     -
     -
     -
     -
     - 5
     -
     - Top: route repair at a port, threshold swaps after routing, full sign-off
   * - 2026-12-23
     - chemung_rex
     - 3e373a7
     - route repair (1 port moved), threshold swaps, extraction, flow SDC
     - -15.6
     - -221
     - -38.7
     -
     - 0
     -
     - Top: route repair at a port, threshold swaps after routing, full sign-off
   * - 2026-12-23
     - rex_slice
     - layout of 7f0df95, RTL of 4032ecf
     - signoff run --record (SIGNOFF OPEN: slack, clocks, electrical)
     - -60.6
     - -2,171
     - -6.0
     -
     - 0
     -
     - Top: route repair at a port, threshold swaps after routing, full sign-off
   * - 2026-12-23
     - chemung_rex
     - 3e373a7
     - signoff run C --record (SIGNOFF FAIL: ir, stale routing row; slack, clocks, electrical, levels open)
     - -4.1
     - -5.6
     - -88.8 (shift SS)
     -
     - 0
     -
     - Top: route repair at a port, threshold swaps after routing, full sign-off
   * - 2026-12-23
     - rex_slice
     - f0063c4 (layout of 7f0df95)
     - threshold swaps after routing, signoff run --record (SIGNOFF OPEN: slack, clocks, electrical)
     - -34.7
     - -681
     - -6.0
     -
     - 0
     -
     - Slice threshold swaps, top run D and the first wire-length limit
   * - 2026-12-23
     - chemung_rex
     - f0063c4 (run D)
     - placement
     - -105.6
     - -6,317
     - not judged
     - no route
     -
     -
     - Slice threshold swaps, top run D and the first wire-length limit
   * - 2026-12-23
     - chemung_rex
     - f0063c4 (run D)
     - clock tree
     - -232.4
     - -54,309
     - -32.3
     - no route
     -
     -
     - Slice threshold swaps, top run D and the first wire-length limit
   * - 2026-12-23
     - chemung_rex
     - f0063c4 (run D)
     - global route
     - -188.5
     - -11,423
     - -16.1
     - 0
     -
     -
     - Slice threshold swaps, top run D and the first wire-length limit
   * - 2026-12-23
     - chemung_rex
     - f0063c4 (run D)
     - detailed route (0 after pass 23), threshold swaps, flow SDC
     - -263.7
     - -11,018
     - -10.1
     -
     - 0
     -
     - Slice threshold swaps, top run D and the first wire-length limit
   * - 2026-12-23
     - chemung_rex
     - f0063c4 (run D)
     - signoff run --only slack,clocks,electrical,power,ir (FAIL: slack; ir passes at 1.54%)
     - -263.7
     - -11,770
     - -57.9 (shift SS)
     -
     -
     -
     - Slice threshold swaps, top run D and the first wire-length limit
   * - 2026-12-23
     - chemung_rex
     - ffc44e0 (run E)
     - placement
     - -105.6
     - -6,317
     - not judged
     - no route
     -
     -
     - Slice threshold swaps, top run D and the first wire-length limit
   * - 2026-12-23
     - chemung_rex
     - ffc44e0 (run E)
     - clock tree
     - -232.4
     - -54,341
     - -32.5
     - no route
     -
     -
     - Slice threshold swaps, top run D and the first wire-length limit
   * - 2026-12-23
     - chemung_rex
     - ffc44e0 (run E)
     - global route
     - -180.9
     - -25,345
     - -16.1
     - 0
     -
     -
     - Slice threshold swaps, top run D and the first wire-length limit
   * - 2026-12-23
     - chemung_rex
     - ffc44e0 (run E)
     - detailed route (0 after pass 23, 8 threads), threshold swaps, flow SDC
     - -134.4
     - -7,380
     - -7.3
     -
     - 0
     -
     - Top clock trees along the spine (runs E to H)
   * - 2026-12-23
     - chemung_rex
     - run G (spine trees)
     - clock tree
     - -201.2
     - -56,482
     - -36.6
     - no route
     -
     -
     - Top clock trees along the spine (runs E to H)
   * - 2026-12-23
     - chemung_rex
     - run H (this record's commit)
     - clock tree
     - -183.1
     - -44,257
     - -29.5
     - no route
     -
     -
     - Top clock trees along the spine (runs E to H)
   * - 2026-12-23
     - chemung_rex
     - run H (this record's commit)
     - global route
     - -168.1
     - -13,004
     - -3.7
     - 0
     -
     -
     - Top clock trees along the spine (runs E to H)
   * - 2026-12-23
     - chemung_rex
     - run H (this record's commit)
     - detailed route (0 after pass 21, 8 threads), threshold swaps, flow SDC
     - -128.2
     - -7,503
     - -7.7
     -
     - 0
     -
     - Top clock trees along the spine (runs E to H)
   * - 2026-12-23
     - chemung_rex
     - run H (this record's commit)
     - signoff run --only slack,clocks,electrical,power,ir (FAIL: two empty pending rows; slack and electrical open)
     - -130.4
     - -7,781
     - -49.8 (shift SS)
     -
     -
     -
     - Top clock trees along the spine (runs E to H)
   * - 2026-12-23
     - chemung_rex
     - run H2 (run H, hold repair on router parasitics)
     - global route
     - -158.4
     - -11,332
     - -10.2
     - 0
     -
     -
     - Top clock trees along the spine (runs E to H)
   * - 2026-12-23
     - rex_slice
     - 54ec562 (rebuild)
     - clock tree (8 threads)
     - +5.1
     - 0
     - +10.8
     -
     -
     -
     - Rebuild on a new machine (run I)
   * - 2026-12-23
     - rex_slice
     - 54ec562 (rebuild)
     - global route (8 threads)
     - -1.6
     - -1.6
     - +2.0
     - 0
     -
     -
     - Rebuild on a new machine (run I)
   * - 2026-12-23
     - rex_slice
     - 54ec562 (rebuild)
     - detailed route (0 after pass 8, 12 threads), threshold swaps, flow SDC
     - -34.7
     - -681
     - -6.0
     -
     - 0
     -
     - Rebuild on a new machine (run I)
   * - 2026-12-23
     - rex_slice
     - 54ec562 (rebuild)
     - signoff run --only slack,clocks,electrical (OPEN: the same three pending rows and figures)
     - -34.7
     - -681
     - -6.0
     -
     -
     -
     - Rebuild on a new machine (run I)
   * - 2026-12-23
     - chemung_rex
     - 54ec562 (run I, slice tree-stage views to fill)
     - placement (4 threads)
     - -119.0
     - -504
     - not judged
     -
     -
     -
     - Rebuild on a new machine (run I)
   * - 2026-12-23
     - chemung_rex
     - 54ec562 (run I)
     - clock tree (4 threads)
     - -306.9
     - -24,776
     - -29.1
     -
     -
     -
     - Rebuild on a new machine (run I)
   * - 2026-12-23
     - chemung_rex
     - 54ec562 (run I)
     - global route (4 threads)
     - -174.6
     - -14,120
     - -14.7
     - 0
     -
     - 351,830
     - Rebuild on a new machine (run I)
   * - 2026-12-24
     - chemung_rex
     - 54ec562 (run I)
     - detailed route (0 after pass 23, 14 threads), threshold swaps, flow SDC
     - -138.7
     - -7,191
     - -13.4
     -
     - 0
     -
     - Rebuild on a new machine (run I)
   * - 2026-12-24
     - chemung_rex
     - 54ec562 (run I)
     - signoff run --only slack,clocks,electrical, input budgets from a reference register (FAIL: the clock slew pending row has nothing under it; slack and electrical open)
     - -150.3
     - -8,961
     - -59.1 (shift SS)
     -
     -
     -
     - Rebuild on a new machine (run I)
   * - 2026-12-24
     - chemung_rex
     - run I, SDC of this record's commit
     - signoff run --only slack,sdc, input budgets from the mean arrival (OPEN: slack; sdc passes)
     - -80.5
     - -3,121
     - -13.4
     -
     -
     -
     - Rebuild on a new machine (run I)
   * - 2026-12-24
     - chemung_rex
     - 54ec562 (run I, slice of this rebuild)
     - flat timing (scripts/flat_timing.py, reference-register SDC); into the slices -93.9 ps; budgets one set a mode, not adopted
     - -124.8
     - -31,177
     - -25.9
     -
     -
     -
     - Rebuild on a new machine (run I)
   * - 2026-12-24
     - rex_slice
     - a0bd824
     - clock tree, repair stopped after 70 minutes; before repair -246.4 ps, 2,965 endpoints below 0 (pool clock gates)
     - -246.4
     - -185,299
     - not judged
     - no route
     -
     -
     - Slice throughput: paced retirement and a match pool (run J)
   * - 2026-12-24
     - rex_slice
     - c468336
     - clock tree up to repair, copy of the stage (78,015 cells without buffers, over the limit)
     - -307.9
     - -369,624
     - not judged
     - no route
     -
     -
     - Slice throughput: paced retirement and a match pool (run J)
   * - 2026-12-24
     - rex_slice
     - 8c61c23 (run J)
     - placement, outline 215.136 x 207.360 um
     - +0.71
     - 0
     - not judged
     - no route
     -
     -
     - Slice throughput: paced retirement and a match pool (run J)
   * - 2026-12-24
     - rex_slice
     - 8c61c23 (run J)
     - clock tree up to repair, copy of the stage; worst the engines' line clock gates
     - -256.9
     - -113,014
     - not judged
     - no route
     -
     -
     - Slice throughput: paced retirement and a match pool (run J)
   * - 2026-12-24
     - rex_slice
     - 8c61c23 (run J)
     - clock tree (3,207 s at 8 threads), after repair; slice_id into a spine lane clock gate
     - -75.2
     - -6,594
     - +13.0
     - no route
     -
     -
     - Slice throughput: paced retirement and a match pool (run J)
   * - 2026-12-24
     - rex_slice
     - 8c61c23, run J's tree (run K)
     - global route, M4 to M6 adjustment 0.2: 50 congestion passes, overflow at window bank 1's lower left corner; stage stopped
     -
     -
     -
     - 27
     -
     -
     - Slice throughput: paced retirement and a match pool (run J)
   * - 2026-12-25
     - rex_slice
     - cf6489c (run K)
     - global route, M4 to M6 adjustment 0.1 (4 threads), after setup and hold repair
     - -49.5
     - -774
     - +1.9
     - 0
     -
     - 26,236
     - Slice throughput: paced retirement and a match pool (run J)
   * - 2026-12-25
     - rex_slice
     - cf6489c (run K)
     - detailed route (12 threads, passes 1 and 2 left out), stopped at the 150-minute budget after pass 3; fill, extraction, threshold swaps and final stage on those wires
     - -32.7
     - -796
     - -3.4
     - 0
     - 14,059
     - 26,236
     - Slice throughput: paced retirement and a match pool (run J)
   * - 2026-12-25
     - rex_slice
     - cf6489c (run K)
     - signoff run --only slack,clocks,electrical on the route with 14,059 violations (PARTIAL: slack, clocks, electrical open)
     - -28.0
     - -780
     - -0.6 (FF)
     -
     - 14,059
     -
     - Slice throughput: paced retirement and a match pool (run J)
   * - 2026-12-25
     - chemung_rex
     - cf6489c (run K), slice tree-stage views of run J
     - global route (4 threads), after repair
     - -170.4
     - -6,565
     - -19.9
     - 0
     -
     -
     - Slice throughput: paced retirement and a match pool (run J)
   * - 2026-12-25
     - rex_slice
     - 00eb0ea (run L)
     - detailed route (12 threads, passes 1 and 2 left out, 240-minute budget): 0 violations after pass 8 (12,069 s); fill, extraction, threshold swaps and final stage
     - -29.5
     - -876
     - -4.0 (FF, scan link)
     - 0
     - 0
     - 26,236
     - Run L: the slice of 8c61c23 routed clean
   * - 2026-12-25
     - rex_slice
     - 00eb0ea (run L)
     - signoff run --record (FAIL on the pending routing row alone, since removed; slack, clocks and electrical open)
     - -25.1
     - -863
     - -3.2 (FF)
     -
     - 0
     -
     - Run L: the slice of 8c61c23 routed clean
   * - 2026-12-25
     - chemung_rex
     - 89f2b6b, copy of the tree and global-route stages from run K's placement, slice tree-stage views of run J
     - global route (4 threads), after repair, input budgets with the reconvergence credit
     - -29.7
     - -700
     - -21.1
     - 0
     -
     -
     - Run L: the slice of 8c61c23 routed clean
   * - 2026-12-25
     - rex_slice
     - 903b9fb (run M, first placement)
     - placement (8 threads), after repair; stopped for the timing rework of f774569
     - -121.4
     - -351,503
     - not judged
     -
     -
     - 26,312
     - Slice throughput at the first credit and at half coverage (run M)
   * - 2026-12-25
     - rex_slice
     - f774569 (run M)
     - placement (8 threads), after repair
     - +0.9
     - 0
     - not judged
     -
     -
     - 26,253
     - Slice throughput at the first credit and at half coverage (run M)
   * - 2026-12-25
     - rex_slice
     - f774569 (run M)
     - clock tree (8 threads), after setup and hold repair (10,274 hold buffers)
     - -49.9
     - -13,737
     - +13.4
     -
     -
     - 27,870
     - Slice throughput at the first credit and at half coverage (run M)
   * - 2026-12-25
     - rex_slice
     - f774569 (run M)
     - global route (8 threads), after setup and hold repair
     - -13.8
     - -86
     - -3.9
     - 0
     -
     - 27,634
     - Slice throughput at the first credit and at half coverage (run M)
   * - 2026-12-25
     - chemung_rex
     - 0315686 files, run M's tree-stage slice views
     - global route (4 threads), after repair; die 997.056 x 493.560 um
     - -45.3
     - -2,316
     - -12.6
     - 0
     -
     -
     - Slice throughput at the first credit and at half coverage (run M)
   * - 2026-12-25
     - rex_slice
     - 5dd96e7 (run N)
     - synthesis: 93,363 cells without buffers and ties, outline 226.800 x 224.640 um
     -
     -
     -
     -
     -
     -
     - Long packets and order buffering (run N)
   * - 2026-12-25
     - rex_slice
     - 5dd96e7 (run N)
     - placement (8 threads), after repair; stopped before the tree
     - -68.2
     - -179,811
     -
     -
     -
     - 28,604
     - Long packets and order buffering (run N)
   * - 2026-12-25
     - rex_slice
     - 992bf8c (run N)
     - placement (8 threads), after repair; 95,064 cells without buffers and ties, outline 227.664 x 224.640 um
     - +1.5
     - 0
     -
     -
     -
     - 28,687
     - Long packets and order buffering (run N)
   * - 2026-12-25
     - rex_slice
     - 992bf8c (run N)
     - clock tree (8 threads), after setup and hold repair (11,274 hold buffers)
     - -112.4
     - -5,226
     - +9.5
     -
     -
     - 30,500
     - Long packets and order buffering (run N)
   * - 2026-12-25
     - rex_slice
     - 992bf8c (run N)
     - global route (8 threads), after setup and hold repair
     - -119.2
     - -7,940
     - -3.4
     - 0
     -
     - 30,205
     - Long packets and order buffering (run N)
   * - 2026-12-27
     - rex_slice
     - f3203a6 (run O)
     - placement (8 threads), rebuilt on a new machine; run N repeated exactly
     - +1.5
     - 0
     -
     -
     -
     - 28,687
     - Run O: the flow from a clean checkout
   * - 2026-12-27
     - rex_slice
     - f3203a6 (run O)
     - clock tree (8 threads), after setup and hold repair (11,274 hold buffers)
     - -112.4
     - -5,226
     - +9.5
     -
     -
     - 30,500
     - Run O: the flow from a clean checkout
   * - 2026-12-27
     - rex_slice
     - f3203a6 (run O)
     - global route (8 threads), after setup and hold repair
     - -119.2
     - -7,940
     - -3.4
     - 0
     -
     - 30,205
     - Run O: the flow from a clean checkout
   * - 2026-12-27
     - rex_slice
     - 696b1ba (run O)
     - detailed route (12 threads, passes 1 and 2 left out, no time budget): 0 violations after pass 9 (8,411 s); route repair found no net
     -
     -
     -
     -
     - 0
     -
     - Run O: the flow from a clean checkout
   * - 2026-12-27
     - rex_slice
     - 696b1ba (run O)
     - post-route extraction, threshold swaps and final stage
     - -80.2
     - -2,075
     - -5.1
     -
     - 0
     - 30,205
     - Run O: the flow from a clean checkout
   * - 2026-12-27
     - rex_slice
     - 696b1ba (run O)
     - sign-off (``--record``): SIGNOFF FAIL on port skew; slack, electrical and size open
     - -62.2
     - -1,945
     - -7.1
     -
     - 0
     - 18,023 (cells, sign-off)
     - Run O: the flow from a clean checkout
   * - 2026-12-27
     - chemung_rex
     - f3203a6 (run O)
     - placement on run O's tree-stage views, 4 threads: detailed placement failed (DPL-0036), as on run N
     - -496.8
     - -152,763
     -
     -
     -
     -
     - Run O: the flow from a clean checkout
   * - 2026-12-27
     - chemung_rex
     - 89c28fe (run O)
     - placement on run O's tree-stage views, 4 threads, cells moved off the slices and the collector's reset registered
     - -376.6
     - -694
     -
     -
     -
     - 419,940 (with the slices)
     - Run O: the flow from a clean checkout
   * - 2026-12-27
     - chemung_rex
     - 89c28fe (run O)
     - placement on run O's finished slice, 4 threads
     - -352.5
     - -538
     -
     -
     -
     - 419,965 (with the slices)
     - Run O: the flow from a clean checkout
   * - 2026-12-27
     - chemung_rex
     - 89c28fe (run O)
     - clock tree, after setup and hold repair
     - -455.6
     - -5,058
     - +12.9
     -
     -
     - 421,869 (with the slices)
     - Run O: the flow from a clean checkout
   * - 2026-12-27
     - chemung_rex
     - 89c28fe (run O)
     - global route, after setup and hold repair
     - -86.2
     - -6,109
     - -21.0
     - 0
     -
     - 421,933 (with the slices)
     - Run O: the flow from a clean checkout
   * - 2026-12-27
     - rex_slice
     - 05c4224 (run P)
     - synthesis: 105,217 cells, 95,951 without buffers and ties
     -
     -
     -
     -
     -
     -
     - Run P: rows of a closed packet retire behind its scan
   * - 2026-12-27
     - rex_slice
     - 05c4224 (run P)
     - placement (8 threads)
     - -7.1
     - -7.1
     -
     -
     -
     - 28,786
     - Run P: rows of a closed packet retire behind its scan
   * - 2026-12-27
     - rex_slice
     - 05c4224 (run P)
     - clock tree (8 threads), after setup and hold repair (6,335 hold buffers)
     - -135.0
     - -2,658
     - +10.1
     -
     -
     - 30,620
     - Run P: rows of a closed packet retire behind its scan
   * - 2026-12-27
     - rex_slice
     - 05c4224 (run P)
     - global route (8 threads), after setup and hold repair
     - -105.6
     - -10,950
     - +1.4
     - 0
     -
     - 30,375
     - Run P: rows of a closed packet retire behind its scan
   * - 2026-12-27
     - rex_slice
     - 8298d0f (run P)
     - detailed route (12 threads, passes 1 and 2 left out): 0 violations after pass 11 (8,937 s); route repair found no net
     -
     -
     -
     -
     - 0
     -
     - Run P: rows of a closed packet retire behind its scan
   * - 2026-12-27
     - rex_slice
     - 8298d0f (run P)
     - post-route extraction, threshold swaps and final stage
     - -99.7
     - -3,226
     - -4.9
     -
     - 0
     - 30,375
     - Run P: rows of a closed packet retire behind its scan
   * - 2026-12-27
     - rex_slice
     - 8298d0f (run P)
     - sign-off (``--record``): SIGNOFF FAIL on the stale pending hold row (hold passes); setup, clocks, electrical and size open
     - -85.1
     - -3,109
     - +0.6
     -
     - 0
     - 18,193 (cells, sign-off)
     - Run P: rows of a closed packet retire behind its scan
   * - 2026-12-27
     - chemung_rex
     - 8298d0f (run P)
     - placement (8 threads) on run P's finished slice
     - -313.3
     - -464
     -
     -
     -
     - 420,750 (with the slices)
     - Run P: rows of a closed packet retire behind its scan
   * - 2026-12-27
     - chemung_rex
     - 8298d0f (run P)
     - clock tree (8 threads), after setup and hold repair (9,607 hold buffers)
     - -476.6
     - -5,831
     - +14.7
     -
     -
     - 422,644 (with the slices)
     - Run P: rows of a closed packet retire behind its scan
   * - 2026-12-27
     - chemung_rex
     - 8298d0f (run P)
     - global route (8 threads), after setup and hold repair
     - -80.6
     - -1,430
     - -23.0
     - 0
     -
     - 422,715 (with the slices)
     - Run P: rows of a closed packet retire behind its scan
