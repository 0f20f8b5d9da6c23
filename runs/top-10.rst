top-10: the release top after the ECO, filled, streamed and signed off
=====================================================================

Commands: the ECO database of run top-eco-2 (``make top-eco TOP_ROUTE_THREADS=4`` at commit 0463621 on a copy of run top-9's routed top) was put in place of the routed database in a copy of the release build, and ``make top-gds`` filled and streamed it, with make told that the database was new (``-o`` and ``-W`` on ``13_route.odb``). Then ``signoff run signoff/bmm.toml``, ``signoff run signoff/bmm.toml --record``, ``make flat-timing``, ``make targets``, ``make exit-tests``, ``make fourstate``, ``make top-check`` and ``make scan-sim-top`` ran on those files. The tile is run tile-4's.

This is what the chain now builds: fill reads the ECO's database, and the ECO runs at 4 threads (``TOP_ECO_THREADS``), as here. A clean ``make signoff`` with the ECO in the chain has not been run, and release 1.0 stays run top-9.

Sign-off
--------

.. image:: pictures/top-10-routed.png
   :width: 600

The top after the ECO, M2 to M7 drawn from its GDS as in the release record. The ECO added 160 hold buffers and 6 slew buffers and routed every net again, so the picture differs from run top-9's only in detail.

.. code-block:: text

   SIGNOFF FAIL bmm (not signed off): 27 passed; failed: record; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults

``record`` failed because hold moved by more than 2% of the period from the recorded -37.6 ps (``hold_slack_ns: -0.000565, recorded as -0.037637``). The recording run that followed wrote the new figures to runs/signoff.csv. The misses left:

.. code-block:: text

   fail setup/func/SS: -0.007239 ns (at least 0), store_data[6] to u_store.write_data[6]_reg/D; 2 of 7905 endpoints miss
   fail hold/shift/FF: -0.000565 ns (at least 0), scan_in[57] to u_tile7/scan_in[1]; 1 of 7943 endpoints miss
   fail setup/tiles_off/SS: -0.008257 ns (at least 0), store_data[6] to u_store.write_data[6]_reg/D; 2 of 4456 endpoints miss
   fail slew/func/TT: 63.49 ps (at most 60), u_store.write_row[1]_reg/CLK; 11 of 3231 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - top-9
     - top-10
   * - SS setup WNS (ps)
     - -12.2 (2 endpoints), -14.4 with the tiles off
     - -7.2 (2 endpoints), -8.3 with the tiles off
   * - hold WNS func (ps)
     - +30.4 SS, +10.1 TT, -12.3 FF (13 endpoints)
     - +30.9 SS, +17.8 TT, +5.6 FF
   * - hold WNS shift (ps)
     - -37.6 SS, -31.7 TT, -30.0 FF (20 endpoints)
     - +21.3 SS, +8.9 TT, -0.6 FF (1 endpoint)
   * - clock pin slew at TT (ps, limit 60)
     - 62.8, 1 pin
     - 63.5, 11 pins (store registers)
   * - port register skew at SS (ps, limit 50)
     - 38.0
     - 37.8
   * - data slew at SS (ps, limit 320)
     - 309
     - 286
   * - IR drop VDD / VDD_BMM / VSS (limit 2.1%)
     - 1.29% / 0.99% / 1.18%
     - 1.37% / 0.99% / 1.18%
   * - placed cells (sign-off's count)
     - 16,510
     - 16,674
   * - power at the workload
     - 81.6 mW
     - 81.7 mW

The ECO repaired hold on extracted wires in every mode: func hold now passes at every corner, and shift hold misses by 0.6 ps on one tile scan input. Setup at store_data improved from -12.2 to -7.2 ps with threshold voltage swaps, but the write data window of the release record still holds (the write clock early at SS and late at FF against the budgets' reference). The ECO reroutes every signal net along its guides, and the clock wires moved with them, so 11 clock pins of the store's registers now exceed 60 ps at TT.

Own checks
----------

``make flat-timing`` fails on setup alone: -33.4 ps at SS from store_data into the write data registers (18 endpoints). Hold is met everywhere, +0.6 ps at FF at the worst in func and in shift, and +7.2 ps inside the tiles at FF. ``make targets`` fails 1 of 8 as in run top-9 (tile registers +52.6 to +62.2 ps from the top's mean at SS), since the ECO leaves the clock tree's cells as they were. VDD summed at 1.25 times the workload is 1.72%.

``make exit-tests`` passes 12 of 12 steps on the final netlist, and ``make fourstate``, ``make top-check`` (13 of 13) and the top's scan flush (71 chains over 1,092 shift cycles) pass. The scan flush of the tile was not run again, since the tile is run tile-4's.

Not run: ``make views`` and DRC beyond the sign-off deck's sample on this database, and a clean ``make signoff`` with the ECO in the chain.
