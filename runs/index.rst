Runs
====

Each run is named by level and number. Timing is at the SS corner with 5% OCV derates and 30 ps setup uncertainty. Before the clock tree the clocks are ideal. Hold is at FF. Area is the standard-cell area from the stage's own report.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Instances
     - Record
   * - tile-1
     - 2bd9201
     - placement
     - +147.6
     - 0
     - not run
     - not run
     - not run
     - 3,721
     - 23,611
     - :doc:`tile-1`
   * - top-1
     - 23aa657
     - placement
     - +3.7
     - 0
     - +2.7 (ideal clocks)
     - 0 (trial global route)
     - not run
     - 2,060 (logic cells)
     - 20,318
     - :doc:`top-1`
   * - tile-2
     - 55bc870
     - sign-off (GDS)
     - +88.5
     - 0
     - +1.7
     - 0
     - 0
     - 4,064
     - 25,472 and 1,118 taps
     - :doc:`tile-2`
   * - top-2
     - 30745ee
     - global route
     - -44.6
     - -336
     - -8.5
     - 0
     - not run
     - 2,401 (logic cells)
     - 23,806
     - :doc:`top-2`
   * - top-3
     - 4818de2
     - sign-off (GDS)
     - -47.6
     - -131
     - -21.9 (SS), -11.6 (FF)
     - 0
     - 2 routing, 3 deck
     - 2,401 (logic cells)
     - 23,806
     - :doc:`top-3`
   * - top-4
     - 8fc57e3
     - sign-off (GDS)
     - -51.7
     - -653
     - -16.8 (FF), -53.5 (shift)
     - 0
     - 0
     - 2,517 (logic cells)
     - 25,231
     - :doc:`top-4`
   * - top-5
     - dd7d748
     - sign-off (GDS)
     - -35.0
     - -246
     - -31.1 (FF), -51.6 (shift)
     - 0
     - 0
     - 2,563 (logic cells)
     - 25,908
     - :doc:`top-5`
   * - tile-3
     - 3c0bb3e
     - sign-off (GDS)
     - +88.6
     - 0
     - +8.0 (FF), +16.3 (SS), +17.9 (TT)
     - 0
     - 0
     - 4,121
     - 26,262 and 1,118 taps
     - :doc:`tile-3`
   * - tile-4
     - 635409b
     - sign-off (GDS), release
     - +90.7
     - 0
     - +7.2 (FF), +15.2 (SS), +17.8 (TT)
     - 0
     - 0
     - 4,121
     - 26,264 and 1,118 taps
     - :doc:`release-1`
   * - tile-5
     - 11fabce to 13ad31f
     - sign-off (GDS), run tile-4 built again
     - +90.7
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 4,121
     - 26,264
     - :doc:`release-2`
   * - top-eco-1
     - 007d191
     - ECO detailed route, stalled at 842 violations
     - -2.9 (ECO's extraction, before)
     - -2.9
     - -31.1 (FF, before)
     - not run
     - 842 routing
     - not reported
     - 26,714
     - :doc:`top-eco-1`
   * - top-eco-2
     - 0463621
     - ECO detailed route, 0 violations
     - -5.7 (ECO's extraction, after)
     - -5.7
     - +6.3 (FF), -6.1 (shift FF)
     - not run
     - 0
     - not reported
     - not reported
     - :doc:`top-eco-2`
   * - top-eco-3
     - 11fabce
     - ECO detailed route, 0 violations
     - -67.0 (ECO's extraction, after)
     - -234.6
     - -0.2 (FF), -6.4 (shift FF)
     - not run
     - 0
     - not reported
     - not reported
     - :doc:`top-eco-3`
   * - top-eco-4
     - 13ad31f and a trial step
     - ECO detailed route, 0 violations
     - -98.0 (ECO's extraction, after)
     - -313.5
     - +9.9 (FF), +8.3 (shift FF)
     - not run
     - 0
     - not reported
     - not reported
     - :doc:`top-eco-4`
   * - top-6
     - 3821bf2 to b8ec049
     - repair, two runs to global route
     - +5.8 to -77.7 (placement)
     - 0 to -292 (placement)
     - +14.9 (repair stage)
     - 451 to 5,717 (trial global route)
     - not run
     - not reported
     - not reported
     - :doc:`top-6`
   * - top-7
     - b8ec049, 7ae6a5b
     - sign-off (GDS)
     - -45.0
     - -102.5
     - -45.7 (FF), -60.4 (shift)
     - 0
     - 0
     - 2,425 (logic cells)
     - 14,915
     - :doc:`top-7`
   * - top-8
     - 00c4cb2
     - sign-off (GDS)
     - -44.9
     - -295.9
     - -22.1 (FF), -58.3 (shift)
     - 0
     - 0
     - 2,759 (logic cells)
     - 16,768
     - :doc:`top-8`
   * - top-9
     - 635409b
     - sign-off (GDS), release
     - -12.2
     - -18.7
     - -12.3 (FF), -37.6 (shift)
     - 0
     - 0
     - 2,635 (logic cells)
     - 16,510 and 8,198 taps
     - :doc:`release-1`
   * - top-10
     - 0463621 (ECO), 635409b (flow)
     - sign-off (GDS) after the ECO
     - -7.2
     - -7.3
     - +5.6 (FF), -0.6 (shift)
     - 0
     - 0
     - 2,647 (logic cells)
     - 16,674
     - :doc:`top-10`
   * - top-11
     - 11fabce to 13ad31f
     - sign-off (GDS) after the ECO
     - -12.0
     - -19.8
     - +0.5 (FF), -0.1 (FF, tiles off), +0.5 (shift)
     - 0
     - 0
     - 2,650 (logic cells)
     - 16,713
     - :doc:`release-2`
   * - tile-6
     - 668486e
     - sign-off (GDS), release
     - +91.6
     - 0
     - +7.3
     - 0
     - 0
     - 4,121
     - 26,264 and 1,118 taps
     - :doc:`release-3`
   * - top-12
     - fd1b185 (to detailed route), 857905d (ECO)
     - detailed route (ECO stopped with DRT-0222)
     - -81.8 (routed, before the ECO)
     - -3,986.7
     - -12.9 (FF, global route)
     - 0
     - 0
     - not reported
     - not reported
     - :doc:`top-12`
   * - top-eco-5
     - b338bd7 (ECO) on top-13's routed top
     - ECO, detailed route
     - -66.8 (ECO report)
     - -496.9
     - +3.1 (FF), -5.5 (shift)
     - not reported
     - 0
     - not reported
     - not reported
     - :doc:`top-eco-5`
   * - top-13
     - 9f58a68 (to detailed route), 86060a1 (ECO on)
     - sign-off (GDS), release
     - +12.1
     - 0
     - +2.0 (FF), +0.5 (FF, tiles off)
     - 0
     - 0
     - 2,693 (logic cells)
     - 17,231
     - :doc:`release-3`
   * - top-eco-6
     - 180a1a3 (ECO) on top-13's routed top
     - ECO, detailed route
     - +10.9 (ECO report)
     - 0
     - +2.3 (FF), -6.2 (shift, ECO report)
     - not reported
     - 0
     - not reported
     - not reported
     - :doc:`top-eco-6`
   * - tile-7
     - 180a1a3
     - sign-off (GDS), release
     - +91.6
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 4,121
     - 26,264 (taps aside)
     - :doc:`release-4`
   * - top-14
     - 180a1a3 (pending row removed at 953fbe6)
     - sign-off (GDS), release
     - +4.9
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 2,696 (logic cells)
     - 17,267
     - :doc:`release-4`
   * - top-eco-7
     - 953fbe6 and an uncommitted margin change (ECO) on top-14's routed top
     - ECO, detailed route
     - +8.6 (ECO report)
     - 0
     - +9.5 (FF), +3.2 (shift, ECO report)
     - not reported
     - 0
     - not reported
     - not reported
     - :doc:`top-eco-7`
   * - top-eco-8
     - 2371756 (ECO) on top-14's routed top
     - ECO, detailed route
     - +12.0 (ECO report), -4.7 (flat)
     - 0
     - +7.1 (FF), +5.2 (shift, ECO report), -1.9 (flat, into the tiles)
     - not reported
     - 0
     - not reported
     - not reported
     - :doc:`top-eco-8`
   * - tile-8
     - 2371756
     - sign-off (GDS), record
     - +89.2
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 4,121
     - not reported
     - :doc:`top-15`
   * - top-15
     - 2371756
     - global route (stopped in detailed route)
     - -163.8
     - not reported
     - -6.9 (FF)
     - not reported
     - not run
     - not reported
     - not reported
     - :doc:`top-15`
   * - top-eco-9
     - 2371756 and an uncommitted reroute change (ECO) on top-14's routed top
     - ECO, detailed route
     - +13.2 (ECO report), -4.7 (flat)
     - 0
     - +6.2 (FF, ECO report), -2.6 (flat, into the tiles)
     - not reported
     - 0
     - not reported
     - not reported
     - :doc:`top-eco-9`
   * - top-16
     - e538c0e from global route, on top-15's repair database
     - ECO, GDS (sign-off not run)
     - +0.1 (ECO report)
     - 0
     - -2.1 (FF), -14.0 (shift, ECO report)
     - not reported
     - 0
     - not reported
     - not reported
     - :doc:`top-16`
   * - top-eco-10
     - 80bba34 (ECO) on top-16's routed top
     - ECO, stopped in detailed route
     - not reported
     - not reported
     - 17 store data endpoints without a hold buffer (ECO log)
     - not reported
     - not reported
     - not reported
     - not reported
     - :doc:`top-eco-10`
   * - tile-9
     - 57ef9f9
     - sign-off (GDS), record
     - +91.6
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 4,121
     - not reported
     - :doc:`top-17`
   * - top-17
     - 57ef9f9 (branch tile-lead), from global route 25ef6d2
     - ECO, stopped in detailed route
     - -45.5 (routed), +23.3 (ECO report)
     - -1,871.8 (routed)
     - 40 endpoints short after padding (ECO log)
     - not reported
     - not reported
     - not reported
     - not reported
     - :doc:`top-17`
   * - top-18
     - 0113534 from global route, on release 4's repair database
     - sign-off (GDS), record
     - +8.6
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 2,695 (sign-off's cell area)
     - not reported
     - :doc:`top-18`
   * - top-19
     - 3e7ea20 (branch store-clock) from the tree stage, on top-15's placed top
     - sign-off (GDS)
     - +0.2 (ECO report), -0.9 (sign-off, tiles off)
     - -0.9 (sign-off)
     - +2.7 (FF)
     - 0
     - 0
     - not reported
     - 17,382
     - :doc:`top-19`
   * - tile-10
     - 4c0a4aa
     - sign-off (GDS), record, release
     - +90.7
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 4,121
     - 26,264 (taps aside)
     - :doc:`release-5`
   * - top-20
     - 4c0a4aa
     - sign-off (GDS), record, release
     - +11.4
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 2,647 (sign-off's cell area)
     - 16,660
     - :doc:`release-5`
   * - top-21
     - ec3ac50 (branch clock-branches) from the tree stage, on top-15's placed top
     - sign-off (GDS)
     - -3.9 (ECO report), -6.5 (sign-off, tiles off)
     - -6.5 (sign-off)
     - +2.9 (FF)
     - 0
     - 0
     - not reported
     - 17,054
     - :doc:`top-21`
   * - tile-11
     - 46aa73d (release 5's design)
     - sign-off (GDS), record
     - +88.6
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 4,121
     - 26,262 (taps aside)
     - :doc:`top-22`
   * - top-22
     - 46aa73d (release 5's design)
     - sign-off (GDS), record
     - -7.4 (sign-off), -7.8 with the tiles off
     - -14.4 (sign-off, 2 endpoints)
     - +7.2 (FF)
     - 0
     - 0
     - 2,666 (sign-off's cell area)
     - 16,882
     - :doc:`top-22`
   * - top-eco-11
     - 922ad9c, ECO on run top-22's routed top
     - sign-off (GDS)
     - +12.3 (sign-off)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - not reported
     - 16,882
     - :doc:`top-eco-11`
   * - tile-12
     - f9f1271
     - sign-off (GDS)
     - +93.3
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 4,121
     - 26,262 (taps aside)
     - :doc:`top-23`
   * - top-23
     - f9f1271
     - sign-off (GDS)
     - -54.8 (sign-off)
     - -1,204 (sign-off, 97 endpoints)
     - +6.5 (FF)
     - 0
     - 0
     - 2,782 (sign-off's cell area)
     - 18,129
     - :doc:`top-23`
   * - top-24
     - 751edeb, from run top-23's repaired top
     - sign-off (GDS)
     - +16.0 (sign-off)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 2,702 (sign-off's cell area)
     - 17,165
     - :doc:`top-24`
