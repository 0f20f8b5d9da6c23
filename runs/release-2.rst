release-2: runs tile-5 and top-11, both levels from a clean checkout with the ECO in the chain
=============================================================================================

Commands: ``make signoff`` on a clean clone of commit 11fabce, with build/ empty and linked to a folder outside the checkout, at the make files' own thread counts (8 for the tile, 4 for the top's stages and its ECO, 8 for its detailed route). Before the top's ECO stage began, the clone was brought to commit 13ad31f, which changes only ``flow/top/eco.tcl``, a file that no earlier stage of either level reads. Every result in the build therefore comes from the files of 13ad31f. By the stages' own timers the tile took 64 minutes to GDS and the top 107 minutes, of which the ECO took 64 and the detailed route 31. Then, on the same build, ``signoff run signoff/bmm_tile.toml --release``, ``signoff run signoff/bmm.toml --record``, which wrote the top's rows of runs/signoff.csv, and ``make views``.

The tile's databases are identical to run tile-4's up to the global route (compared byte for byte), and its sign-off figures equal the committed record, so run tile-5 is run tile-4 built again. The top's routed database before the ECO is run top-9's, since the stages before the ECO did not change except for the hold repair sequence of the repair and global-route stages, now one procedure, whose repair database was compared byte for byte with run top-9's.

Changes from run top-10
-----------------------

- The ECO pads the scan input paths to 20 ps of hold at their endpoints (35 buffers), since a margin of 10 ps left them 0.6 ps short after the reroute.
- A clock leaf over 55 ps at TT is sized up before the reroute, and a BUFx16f leaf that stays over hands its slow pins to a second driver (two leaves sized up, one pclk pin moved).
- A step that takes back hold buffers from SS setup paths where every corner's hold allows found nothing to take back, because the ECO's estimate saw no setup miss.
- Delay stages that align the tiles' clocks after routing were tried in run top-eco-3 and are not in the chain.

Sign-off
--------

.. image:: pictures/top-11-routed.png
   :width: 600

The routed top drawn from its GDS, M2 to M7, as in the release-1 record.

.. code-block:: text

   SIGNOFF PASS bmm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bmm (not signed off): 28 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults

The first line is the tile's ``--release`` run and the second the top's run inside ``make signoff``. The top's recording run then passed 27 checks with slack and clocks open, and its release run that followed ended as below, since a release counts an open item as failed. Its record check passed.

.. code-block:: text

   SIGNOFF FAIL bmm (not signed off): 28 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults

The top's misses:

.. code-block:: text

   fail setup/func/SS: -0.011954 ns (at least 0), store_data[32] to u_store.write_data[32]_reg/D; 4 of 7905 endpoints miss
   fail setup/tiles_off/SS: -0.014395 ns (at least 0), store_data[32] to u_store.write_data[32]_reg/D; 4 of 4456 endpoints miss
   fail hold/tiles_off/FF: -5.5e-05 ns (at least 0), store_data[28] to u_store.write_data[28]_reg/D; 1 of 4432 endpoints miss
   fail slew/func/TT: 62.377 ps (at most 60), u_store.write_row[2]_reg/CLK; 7 of 3231 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - top-10
     - top-11
   * - SS setup WNS (ps)
     - -7.2 (2 endpoints), -8.3 with the tiles off
     - -12.0 (4 endpoints), -14.4 with the tiles off
   * - hold WNS func (ps)
     - +30.9 SS, +17.8 TT, +5.6 FF
     - +31.2 SS, +17.8 TT, +0.5 FF; -0.1 FF with the tiles off (1 endpoint)
   * - hold WNS shift (ps)
     - +21.3 SS, +8.9 TT, -0.6 FF (1 endpoint)
     - +31.2 SS, +17.8 TT, +0.5 FF
   * - clock pin slew at TT (ps, limit 60)
     - 63.5, 11 pins
     - 62.4, 7 pins (store registers)
   * - port register skew at SS (ps, limit 50)
     - 37.8
     - 38.2
   * - data slew at SS (ps, limit 320)
     - 286
     - 287
   * - IR drop VDD / VDD_BMM / VSS (limit 2.1%)
     - 1.37% / 0.99% / 1.18%
     - 1.39% / 0.99% / 1.18%
   * - placed cells (sign-off's count)
     - 16,674
     - 16,713
   * - power at the workload
     - 81.7 mW
     - 81.7 mW

Shift hold now passes at every corner. The store's write data inputs still miss setup at SS. Their hold buffers come from the ECO's hold rounds, which judge each new buffer on a net without parasitics, and on these long nets the routed buffers give more delay than estimated (run top-eco-3 reads the same effect at a larger scale). The store's leaf was sized up to BUFx16f, which took the worst clock pin from 63.5 to 62.4 ps, and the reroute still leaves 7 of its pins over 60 ps.

Own checks
----------

``make flat-timing`` fails on setup alone: -38.4 ps at SS from store_data (24 endpoints). Hold is met in func and shift, +1.5 ps at FF at the worst and +7.2 ps inside the tiles. ``make targets`` fails 1 of 8, the tiles' registers at +50.9 to +62.1 ps from the top's mean at SS (+27.7 to +35.6 ps at FF). VDD summed at 1.25 times the workload is 1.74%. ``make fourstate``, ``make exit-tests`` (12 of 12), the scan flush of both levels (8 and 71 chains over 1,092 shift cycles) and ``make top-check`` (13 of 13) pass.

Not run on this build: ``make views``, and DRC beyond the sign-off deck's sample of windows.
