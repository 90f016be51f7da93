Runs
====

One row for each run that decided something. Slack is at SS in mode func
unless a row says otherwise; hold is at FF. Records are the files named in
the first column.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 9 9 9 10 8 15

   * - run
     - commit
     - stage reached
     - WNS, ps
     - TNS, ps
     - hold, ps
     - overflow
     - DRC
     - area, um2
   * - 01_first_synthesis
     - cc8658a
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 22,277
   * - 02_first_placement (02)
     - before cc8658a
     - placement
     - +14.4
     - 0
     - 
     - 0
     - 
     - 23,891
   * - 02_first_placement (03)
     - before b2548db
     - placement
     - +24.5
     - 0
     - 
     - 0
     - 
     - 23,930
   * - 02_first_placement (04)
     - d6f56da
     - placement
     - +3.2
     - 0
     - 
     - 0
     - 
     - 23,882
   * - 04_first_signoff
     - before 1269ad3
     - GDS, whole sign-off
     - +10.5
     - 0
     - -5.5
     - 0
     - 0 router, 86 deck
     - 24,366
   * - 05_clock_tree_and_signoff
     - ca9bed0
     - GDS, whole sign-off
     - +41.4
     - 0
     - +12.4
     - 0
     - 0
     - 24,423
   * - 07_power_grid (ir0)
     - 60600af
     - GDS, power and IR only
     - 
     - 
     - 
     - 0
     - 0 router
     - 24,423
   * - 07_power_grid (grid1)
     - b33ea1f grid, 60600af synthesis
     - GDS, six checks
     - +42.7
     - 0
     - +11.1
     - 0
     - 0 router
     - 24,450
   * - 08_closure_signoff (full3)
     - db4b75a
     - GDS, whole sign-off
     - +45.2
     - 0
     - +9.3
     - 0
     - 0
     - 24,291
   * - 09_fix_stage_and_revision_b (routing)
     - ffa4a77
     - routing, electrical and slack
     - +39.7
     - 0
     - +13.0
     - 
     - 0 router
     - 
   * - 09_fix_stage_and_revision_b (revision B, func_eco)
     - e6b53a9
     - ECO, timing and logic
     - +27.3
     - 0
     - +12.3
     - 
     - 0 router
     - 
   * - 10_release_signoff (base)
     - 4b87cbf
     - GDS from a clean checkout, whole sign-off
     - +41.8
     - 0
     - +12.3
     - 0
     - 0
     - 24,292
   * - 10_release_signoff (revision B)
     - 4b87cbf
     - ECO, whole sign-off with --record
     - +41.1
     - 0
     - +12.3
     - 0
     - 0
     - 24,390
   * - 11_vss_drop
     - fa4e4a8
     - GDS, sign-off power, ir and slack only
     - +18.2
     - 0
     - +11.7
     - 0
     - 0 router
     - 24,206
   * - 12_release_1_1 (base)
     - 48cac1b
     - GDS with spares, whole sign-off with --record
     - +36.2
     - 0
     - +13.1
     - 0
     - 0
     - 24,180
   * - 12_release_1_1 (revision B)
     - 48cac1b
     - ECO, whole sign-off with --record
     - +35.8
     - 0
     - +13.1
     - 0
     - 0
     - 24,292
   * - 12_release_1_1 (revision C)
     - c7b12fc
     - metal-only ECO, whole sign-off with --record
     - +36.2
     - 0
     - +13.1
     - 0
     - 0
     - 24,180
   * - 12_release_1_1 (make signoff, --release)
     - 2d061e3
     - clean checkout, three revisions, whole runs with the release bars
     - +36.2, +35.8, +36.2
     - 0
     - +13.1
     - 0
     - 0
     - 24,180
   * - 13_fast_grade (first run, 833 ps)
     - effe687
     - placement; routed, sign-off --only slack
     - +14.3 placed, +4.6 sign-off
     - 0
     - +8.7
     - 0
     - 0
     - 23,847 placed
   * - 13_fast_grade (attempt 1, macro lead)
     - 0a14502
     - GDS, sign-off --only slack
     - +6.9
     - 0
     - +9.9
     - 0
     - 0
     - 
   * - 13_fast_grade (attempt 3, x4 export registers)
     - 0a14502
     - GDS, sign-off --only slack
     - +27.1
     - 0
     - +8.9
     - 0
     - 0
     - 24,368
   * - 13_fast_grade (final layout, the base's pins)
     - cf97733
     - GDS, whole sign-off with --record
     - +29.3
     - 0
     - +10.9
     - 0
     - 0
     - 24,339
   * - 13_fast_grade (make signoff, --release)
     - 9aed8e7
     - clean checkout, three revisions and the grade, whole runs with the release bars
     - +36.2, +35.8, +36.2, +29.3
     - 0
     - +13.1, +10.9
     - 0
     - 0
     - 24,180; 24,339
   * - 14_fast_revision_b (release 1.2's ECO on the grade, func_eco)
     - 9e4a6e8
     - ECO and fix stage, sign-off's extraction
     - -24.8
     - 
     - +10.1
     - 0
     - 
     - 
   * - 14_fast_revision_b (final ECO, func_eco)
     - 8940b89
     - GDS, whole sign-off with --record
     - +19.6
     - 0
     - +4.6
     - 0
     - 0
     - 24,445
   * - 14_fast_revision_b (make signoff, --release)
     - 6f34cd6
     - clean checkout, three revisions, the grade and its revision B, whole runs with the release bars
     - +36.2, +35.8, +36.2, +29.3, +19.6
     - 0
     - +13.1, +10.9, +4.6
     - 0
     - 0
     - 24,180; 24,339; 24,445
   * - 15_revision_d (func_eco)
     - 5fff24e
     - metal-only ECO on revision B, whole sign-off with --record
     - +35.8
     - 0
     - +13.1
     - 0
     - 0
     - 24,292
   * - 15_revision_d (make signoff, --release)
     - 2574c86
     - clean checkout, four revisions, the grade and its revision B, whole runs with the release bars
     - +36.2, +36.2, +35.8, +35.8, +29.3, +19.6
     - 0
     - +13.1, +10.9, +4.6
     - 0
     - 0
     - 24,180; 24,292; 24,339; 24,445
   * - 16_throughput
     - efd6070
     - RTL simulation, straight programs below and on the rate condition
     - 
     - 
     - 
     - 
     - 
     - 
