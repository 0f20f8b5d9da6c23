release-4: runs tile-7 and top-14, one make signoff from a clean checkout
========================================================================

Commands: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 180a1a3 with build/ empty and linked to a folder outside the checkout. It built the tile to GDS (8 threads, 62 minutes), ran the tile's sign-off beside the top's flow, built the top to GDS (route and ECO at 8 threads, 92 minutes, 39 of them in the ECO), ran the top's sign-off and then the team's own checks. The tile's ``--record`` run ended SIGNOFF PASS. The top's ended SIGNOFF FAIL on one item alone, a pending row for electrical that no longer had a miss under it. Commit 953fbe6 removed that row and changed nothing else the build reads, and ``signoff run --release`` then ran at each level on the same build. ``make views`` ran on the same build afterwards (7 minutes).

Changes from release 3
----------------------

- The ECO's slew repair before its reroute works at a margin of 20 instead of 10, so that the reroute of every signal net cannot lift a net over the limit again (run top-eco-6).
- The ECO runs at 8 threads, as the detailed route does.

.. code-block:: text

   [INFO RSZ-0038] Inserted 55 buffers in 49 nets.
   590 endpoints padded within 10 ps of hold, 0 of them still short, 0 left for lack of setup, 22 without a setup path
   22 endpoints padded within 10 ps of hold, 0 of them still short, 0 left for lack of setup, 0 without a setup path
   42 buffers on scan input paths within 20 ps of hold
   711 new, moved or resized cells and 1383 changed nets
   routing violations 0

The tile's databases match run tile-6's figures (setup +91.6 ps at SS, hold +7.3 ps at FF), and the top's global route gave the same slack as release 3's (``worst slack max -1.23``, ``worst slack min 3.67``). Its detailed route did not: before the ECO, setup read -4.3 ps at SS against +1.1 in release 3.

Sign-off
--------

.. image:: pictures/top-14-routed.png
   :width: 600

The routed top drawn from its GDS, M2 to M7, as in the release-1 record.

.. code-block:: text

   SIGNOFF PASS bmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL bmm (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail pending/*: nothing fails under the pending row bmm:electrical: remove the row

and, after the row was removed:

.. code-block:: text

   SIGNOFF PASS bmm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bmm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-13 (release 3)
     - top-14
   * - SS setup WNS (ps)
     - +12.1, +12.8 with the tiles off
     - +4.9, +5.2 with the tiles off
   * - hold WNS at FF (ps)
     - +2.0 func and shift, +0.5 with the tiles off
     - +9.2 in every mode
   * - hold WNS at SS and TT (ps)
     - +15.9 and +16.0
     - +18.6 (+18.4 with the tiles off) and +17.1
   * - clock pin slew at TT (ps, limit 60)
     - 50.8
     - 51.8
   * - port register skew at SS (ps, limit 50)
     - 24.0
     - 24.5
   * - data slew at SS (ps, limit 320)
     - 323.3, 1 pin
     - 287.0 (``output5106/A``)
   * - IR drop VDD / VDD_BMM / VSS (limit 2.1%)
     - 1.31% / 0.99% / 1.09%
     - 1.30% / 0.99% / 1.08%
   * - placed cells (sign-off's count)
     - 17,231
     - 17,267
   * - power at the workload
     - 81.8 mW
     - 81.8 mW

Own checks
----------

``make fourstate``, ``make exit-tests`` (12 of 12 on RTL and both netlists), the scan flush of both levels (8 and 71 chains over 1,092 shift cycles) and ``make top-check`` (13 of 13) pass. ``make flat-timing`` fails at SS in the functional mode on one endpoint, and passes in shift and at FF:

.. code-block:: text

   flat timing of bmm, mode func, corner SS: FAIL
   clk mean arrival 546.7 ps over the registers of top and tiles, which port budgets count from
   setup  from_inputs         -8.7         -8.7          1        741
   hold   all                  7.3          0.0          0      76570   (func, FF)

The path runs from ``store_data[13]`` through the input buffer and the ECO's hold buffer (``pad_hold_func_47710542``, HB2xp67, 134 ps at SS) to ``u_store.write_data[13]_reg``. Flat timing counts the port budgets from the mean over the top's and the tiles' registers, 546.7 ps at SS, which is 15.2 ps later than the top's own mean of 531.5 ps that sign-off uses, because the tile registers land late (below). The ECO chose the hold buffer against the top's mean with 10 ps of setup margin, so the same input loses 15.2 ps in flat timing. In release 3 flat timing met setup by 7.9 ps.

``make targets`` fails 1 of 8: the tiles' registers land +41.5 to +54.2 ps from the top's register mean at SS against 50 (tiles 0, 1, 4 and 5 over) and +18.4 to +24.6 ps at FF. Summed over the levels at 1.25 times the workload, VDD is 1.62%, VDD_BMM 1.46% and VSS 1.54%.

The top's Liberty views from ``make views`` give ``clk`` a ``min_clock_tree_path`` above its ``max_clock_tree_path`` at every corner. The cause was not found. The integration notes say so and point to the sign-off's mean insertion instead.

Not run on this build: DRC beyond the sign-off deck's sample of windows.
