top-eco-1: an ECO that routes only what changed
===============================================

Commands: ``make top-eco TOP_ROUTE_THREADS=4`` on a copy of run top-5's routed database, with make told that everything upstream is current (``-o``), three times as the stage was fixed (commit 007d191 for the last). The tile's stage ran as ``make tile-eco tile-gds TILE_THREADS=4`` on a copy of run tile-2's routed database. Stage times at the top: extraction 8 seconds, repair and legalization 3 minutes, pin access 1 minute 20 seconds, 15 to 17 minutes for each of the router's first two iterations and 3 to 5 minutes for each later one, at 4 threads. The tile's stage took 82 seconds, and its fill and stream 33.

Cause
-----

The ECO stage of run top-4 failed for two reasons. The first is that ``extract_parasitics`` rewrites every net's wire. On run top-5's routed database all 19,247 routed nets came back with fewer shapes (``_00001_`` went from 127 shapes to 25), because the router's patches and extensions are dropped. A detailed route that starts from these wires finds violations all along them. The first trial of this run kept every wire that the repair had not touched and reached 894,859 violations after iteration 0, and the router then crashed:

.. code-block:: text

   Completing 100% with 894859 violations.
   Error: checkConnectivity break, net apb_paddr[10]
   make: *** [flow/top/top.mk:113: build/bmm/13_eco.odb] Error 139

The second is that the routed database keeps the guides of every net (19,247 of 19,274 nets have both guides and wires), and ``detailed_route`` routes every net that has a guide, beside the wires that it already has. With the clock nets' guides left in place on the tile, track assignment took up 13,509 vertical and 9,955 horizontal wires. With guides on the 25 changed nets alone it took up 81 and 62. Both were present in run top-4's first trial, which kept the routed wires and reached 761,729 violations.

Run top-4 then removed every signal wire and routed the whole top again. Its last table, after iteration 8, is mostly M2 shorts and end-of-line keep-outs on M2 to M4:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     36      0     19      0      3      0
   EOL                 30      0     25      0     20      0      2      0      2
   Metal Spacing       35      0     37      0     24      0      1      0      4
   Short              258     15     46      1     89      1      3      0      2
   eolKeepOut         126      0     94      0    141      0     12      0      6

That run was stopped before the router wrote its DRC report, and it was not run again here, so the place of those violations is not known. Its repair had added 822 hold buffers, most of them on the SRAM write data, whose pins face each other across the 10 um channels between the SRAM pairs on M4. The layers fit that, but it is not shown.

Fix
---

``flow/top/extract.tcl`` extracts the routed database in a session of its own, and the ECO reads that SPEF at both corners. After repair and legalization, the wires go only on nets whose pins changed or whose cells moved or were resized (1,585 nets here), ``global_route -end_incremental`` gives those nets new guides, and every net that kept its wires loses its guides, so that ``detailed_route`` leaves it alone. The kept guides are saved in the session. When the router stops with DRT-1231, the net on the named pin loses its wires, gets its guides back, and the route runs again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_staging.g_lane\[1\].stage_e6_data\[46\]_reg/SI does not have access point
   [ERROR DRT-1231] Pin u_store.write_data\[14\]_reg/SE does not have access point

On run top-5's database the repair inserted 52 slew buffers and resized one cell, swapped the threshold voltage of 8 cells for setup and inserted 744 hold buffers for 471 endpoints. Shift-mode hold repair found nothing to repair. The first attempt of the route reached 3,507 violations after iteration 0 and 558 after iteration 1, against 12,514 and 3,376 for the full reroute of run top-4, and then stopped with DRT-1231 on the two pins above. Both are on nets that kept their wires. The second attempt, with those two nets routed again, reached 4,066 after iteration 0, 1,137 after iteration 1, then 977, 861 and 842, and was stopped in iteration 5. The scan-enable net on the second pin has 35 pins, and routing it again doubled the count after iteration 1. From iteration 2 on, the M1 and M2 counts hardly moved, so this route had stalled much as the full reroute did. The table after iteration 4:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     10      0      2      0    147      0
   EOL                  0      9      1      0      1      0      0      0      7
   Metal Spacing       84    253      4      0      2      0      0      0      7
   Short                0    217     11      0      5      0      1      0      1
   eolKeepOut           0     45      3      0      8      0      0      0     24

The router was stopped before it wrote its DRC report, so the place of these violations is not known either. The 84 M1 spacing violations stood unchanged from iteration 1 on, on a layer that no signal wire uses, which suggests cell pins that the router cannot reach where their cells stand.
The stage has therefore not been shown to converge on the top, and no ECO database, fill, GDS or sign-off of the top exists from it.

The antenna check runs after the route and would repair and route again until clean. ASAP7 has no antenna rules, so it found 0 violations. The stage writes ``13_eco.odb``, which the fill reads, and then extracts it again for the figures below. The tile's stage is the same script at its own level. On run tile-2's database it found nothing to repair (setup +88.5 ps at SS, hold +1.7 ps at FF), rerouted no net, and left the wiring exactly as it was. The SPEF extracted from its ECO database is identical to the routed one apart from the date line.

Figures
-------

The ECO's own figures are from its extraction of run top-5's routed database, with both corners in one session. No figures after the ECO exist, because its route did not finish.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off of run top-5
     - ECO's extraction, before
     - ECO's extraction, after
   * - SS setup WNS (ps)
     - -33.7 (lane 7 inputs)
     - -2.9 (lane 7 inputs)
     - not reached
   * - SS hold WNS (ps)
     - -34.1
     - -34.1
     - not reached
   * - FF setup WNS (ps)
     - +165.0
     - +164.8
     - not reached
   * - FF hold WNS (ps)
     - -31.1 (202 endpoints)
     - -31.1
     - not reached
   * - hold TNS (ps)
     - not reported
     - -1,409.1
     - not reached
   * - data pins over the 320 ps slew limit
     - 18 at SS
     - 18
     - not reached
   * - routing violations
     - 0
     - 0
     - 842 after iteration 4, stalled

Hold agrees with sign-off to the tenth of a picosecond, but setup at lane 7's inputs reads 30.8 ps better in the ECO. A session with the slow corner alone on the same SPEF also gave -2.9 ps at ``u_staging.g_lane[7].lane_data[35]_reg/D``, so the difference lies in the parasitics of the long input nets and not in the two corners. A setup margin of 10 ps therefore leaves those endpoints failing at sign-off.

Not run or not met
------------------

- The top's ECO did not reach 0 violations before it was stopped, so ``make top-fill top-gds`` and ``signoff run signoff/bmm.toml --only routing,slack,electrical`` were not run on it, and no figure after the ECO exists for the top.
- Each DRT-1231 costs a whole new detailed route (about 35 minutes at 4 threads here), and the pins that it names are found only in the router's later iterations.
- Shift-mode hold (-51.6 ps at the scan inputs in sign-off) found nothing to repair in the ECO's session, which was not explained.
- The lane 7 setup miss is not seen by the ECO's extraction (see above).
- The stall of run top-4's full reroute was not run again, so its place is not known.
- The tile's fill and stream were made from its ECO database. The tile's sign-off was not run again.
