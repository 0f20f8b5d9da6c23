top-eco-2: the top's ECO routed to zero violations
==================================================

Commands: ``make top-eco TOP_ROUTE_THREADS=4`` at commit 0463621, with ``-o`` for the routed database and its SPEF, on a copy of the release build's routed top (commit 635409b, routed on the tile's own views, 0 violations). The release chain does not make ``13_route.spef``, so it was extracted from the copied database with the project's own rule (``make build/bmm/13_route.spef -o build/bmm/13_route.odb``). The stage took 64 minutes, of which 61 were the detailed route at 4 threads. The tile's stage ran as ``make tile-eco TILE_THREADS=4`` on a copy of the release build's routed tile.

Cause
-----

The ECO of run top-eco-1 kept the wires of every net that it did not change and took their guides away, since the router lays a second route along any guide of a net that already has wires. A diagnostic route of that kind ran on the release database, with the router's report written after each iteration. It found a pin without access point on the scan enable net ``net5988`` after two minutes, as run top-eco-1 did, and was then routed from its placed database with that net left open and the route capped after iteration 3. It stalled at once:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
   * - Violations
     - 2,700
     - 538
     - 528
     - 501

Every violation left after iteration 3 is a metal spacing on M1 or M2 of a net that the ECO never touched. There are 290 against the supply rails on M2 and 210 against cell pins or within the net on M1, on 265 nets, and about 290 of them are on clock nets. The same 290 M2 and 210 M1 violations stood from iteration 1 on:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:VDD net:clknet_0_u_staging.g_lane\[4\].e1_clk
   	bbox = (2.8660, 88.5690) - (2.9030, 88.5960) on Layer M2
   violation type: Metal Spacing
   	srcs: net:clknet_0_u_staging.g_lane\[5\].e7_clk inst:clkpad_1626250
   	bbox = (25.3800, 90.4950) - (25.3940, 90.5130) on Layer M1

So the stall does not come from the new cells. The router judges the kept wires against the rails and pins again, and a net without guides is never routed again to clear what it finds. The constant M1 count of run top-eco-1 fits the same cause. The same held on the flow's small stock example with one hold buffer: 4 M1 violations on a kept clock net from iteration 1 to 8, and 70 violations after iteration 64, all between nets that the ECO had not changed.

Fix
---

Once any net changed, the ECO now removes the wires of every signal net and routes them all again along their guides, as the routing stage does. The guides of unchanged nets are those of the global route, and changed nets get new ones from ``global_route -end_incremental``. Routed cells stay locked while the new ones are legalized, and a threshold voltage swap counts as no change. The shared steps are in ``flow/common/eco.tcl``, and the tile's stage uses them too. On the release tile it found nothing to repair, routed nothing, and wrote a SPEF identical to the release's but for the date line.

The repair inserted 6 slew buffers, swapped the threshold voltage of 8 cells for setup, and inserted 65 hold buffers in func and 93 in shift (160 in the stage's list of new cells). The route then converged as the routing stage does (7,427, 824, 459, 12, 2, 2, 0 in the release run at 8 threads):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7584.
   [INFO DRT-0199]   Number of violations = 958.
   [INFO DRT-0199]   Number of violations = 476.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   routing violations 0

Figures
-------

From the ECO's own reports, with the slow, typical and fast corners in one session, on the routed SPEF before and on the ECO's own extraction after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - func setup WNS at SS (ps)
     - -20.3
     - -5.7
   * - func setup TNS (ps)
     - -47.9
     - -5.7
   * - func hold WNS at SS, TT, FF (ps)
     - +30.4, +16.9, -6.9
     - +30.9, +17.8, +6.3
   * - shift hold WNS at SS, TT, FF (ps), all from the scan inputs
     - -33.4, -35.4, -35.9
     - +27.2, +3.2, -6.1
   * - data pins over their slew limit at SS
     - 0
     - 0
   * - clock pin slew at TT, worst and pins over 60 ps
     - 62.8 ps, 1
     - 63.5 ps, 11
   * - routing violations
     - 0
     - 0

A session with the slow corner alone on the ECO's SPEF gives -14.4 ps at ``u_store.write_data[6]_reg/D``, against -5.7 ps in the ECO's three-corner session.

Not run or not met
------------------

- Sign-off was not run on the ECO's database, and no fill, GDS or sign-off figure exists from it.
- Shift hold at FF is still -6.1 ps, and the reroute moved the clock wires, so that 11 register clock pins exceed 60 ps at TT against 1 before.
- The diagnostic route was killed by the kernel for want of memory once, while it ran beside the fixed stage, and its repeat left the scan enable net unrouted. Whether the kept wires fail the router's check with no change at all was not tried, since the router refuses a database without guides.
- The ECO is not in the top's chain to GDS. That takes ``14_fill.odb`` reading ``13_eco.odb``, ``13_route.spef`` in the chain ahead of it, about an hour more at 4 threads, and the remaining shift hold and clock slew misses mended first.
