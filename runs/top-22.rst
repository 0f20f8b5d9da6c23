top-22: a clean make signoff of release 5's design on another machine, with run tile-11
=====================================================================================

Commands: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 46aa73d with build/ empty, on a machine that had replaced the one of release 5, so release 5's build folder was gone. Commit 46aa73d differs from release 5's commit 4c0a4aa in documents and run records only. The tile took 74 minutes to GDS at 8 threads and the top 78, 37 of them in its ECO. ``make views`` then ran on the same build. ``make release`` was not run, because the top's sign-off failed.

The tile mirrored 12,753 instances in its repair stage, the form of releases 4 and 5, and still differs from run tile-10: setup +88.6 ps at SS against +90.7, hold +8.0 ps at FF against +7.2. The top mirrored 6,053 instances at placement against 6,019 in run top-20, and its global route ended at setup +6.1 ps and hold +1.0 ps (run top-20: +5.5 and -5.0).

.. code-block:: text

   before func ss: setup -14.2 ps, hold -4.5 ps
   before func ff: setup 204.7 ps, hold -24.6 ps
   before tt: clock pin slew worst 78.8 ps at u_store.write_row[2]_reg/CLK, 5 pins over 60 ps
   59 endpoints padded within 10 ps of hold, 0 of them still short, 0 of them behind ports with the ordinary setup margin only, 0 left for lack of setup, 14 without a setup path
   141 new, moved or resized cells and 268 changed nets
   routing violations 0
   after func ss: setup -6.6 ps, hold 22.5 ps
   after func ff: setup 203.5 ps, hold 7.2 ps
   after tt: clock pin slew worst 49.7 ps at u_regs.u_status_sync.first_stage[0]_reg/CLK, 0 pins over 60 ps

Sign-off
--------

.. image:: pictures/top-22-routed.png
   :width: 600

The routed top drawn from its GDS, M2 to M7, as in the release-1 record.

.. code-block:: text

   SIGNOFF PASS bmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL bmm (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   fail setup/func/SS: -0.007376 ns (at least 0), store_data[47] to u_store.write_data[47]_reg/D; 2 of 7905 endpoints miss, by 0.0144 ns in all
   fail setup/tiles_off/SS: -0.007765 ns (at least 0), store_data[47] to u_store.write_data[47]_reg/D; 2 of 4449 endpoints miss, by 0.01518 ns in all

The path from ``store_data[47]`` passes two HB4xp67 hold buffers, ``hold8199`` from the repair stage and ``hold9905`` from global route (found by name in the databases of both stages), 232 ps of the 330 ps from the port to the register. Its write register's clock arrives at 505.8 ps at SS, 12.3 ps before the top's register mean of 518.1 ps, and the store's write registers arrive up to 34.1 ps after the mean at FF (``u_store.write_data[55]_reg``, 328.3 against 294.2 ps). That is the narrow window between setup at SS and hold at FF described under the store's clock in the README. The ECO's setup repair, which only swaps threshold voltages, left the miss at -6.6 ps in its own report. In run top-20 the same inputs met setup by 11.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-20 (release 5)
     - top-22
   * - SS setup WNS (ps)
     - +11.4 (``store_data[33]``)
     - -7.4 (``store_data[47]``), -7.8 with the tiles off
   * - hold WNS at FF (ps)
     - +5.5 func and shift, +5.8 with the tiles off
     - +7.2 func and shift, +9.2 with the tiles off
   * - clock pin slew at TT (ps, limit 60)
     - 54.3
     - 49.7
   * - port register skew in func (ps, limit 50)
     - 39.1 at SS
     - 35.3 at SS, 34.4 at TT, 34.1 at FF
   * - data slew at SS (ps, limit 320)
     - 282.8
     - 273.1 (``place4249/A``)
   * - IR drop VDD / VDD_BMM / VSS (limit 2.1%)
     - 1.35% / 0.99% / 1.18%
     - 1.364% / 0.992% / 1.034%
   * - placed cells (sign-off's count)
     - 16,660
     - 16,882
   * - power at the workload
     - 81.7 mW
     - 81.8 mW

The tile: setup +88.6 ps at SS, hold +8.0 ps at FF, 26,262 placed cells, IR drop 0.180% on VDD and 0.146% on VSS, mutants 30 of 30 and 20 of 20, coverage 100%. The top: mutants 30 of 30 and 19 of 20, coverage 99.5% of lines and branches.

Own checks
----------

``make fourstate`` (6,039 samples over 5,533 cycles), ``make exit-tests`` (12 of 12), the scan flush of both levels (8 and 71 chains over 1,092 shift cycles) and ``make top-check`` (13 of 13) pass. ``make flat-timing`` fails at SS in the functional mode and at FF in both modes:

.. code-block:: text

   flat timing of bmm, mode func, corner SS: FAIL
   clk mean arrival 540.7 ps over the registers of top and tiles, which port budgets count from
   setup  from_inputs        -30.7       -218.8         22        741
   flat timing of bmm, mode func, corner FF: FAIL
   hold   into_tiles          -4.4         -6.0          2       1104

The setup misses are at the store's write registers, the worst ``store_data[47]`` and ``store_data[35]`` (-30.7 and -30.4 ps), and the hold misses run from ``u_staging.elem_valid[3]_reg`` and ``[4]`` into tiles 3 and 4 (-4.4 and -1.7 ps).

``make targets`` fails 1 of 8: the tiles' registers land +41.2 to +72.0 ps from the top's register mean at SS (worst ``u_tile4``) and +15.8 to +40.1 ps at FF. Summed over the levels at 1.25 times the workload, VDD is 1.705%, VDD_BMM 1.465% and VSS 1.475%.

``make views`` wrote every view. Read back on the top's final database with its SPEF views, the functional and tiles-off SDC views gave sign-off's setup and hold slack within 0.4 ps at SS, and the functional view within 0.3 ps at FF (OpenROAD sessions, ``report_worst_slack``).

Outcome
-------

Release 5 stays the layout handed over. A clean build from release 5's inputs has thus failed at the store's write inputs, so a clean ``make signoff`` of that design does not reliably pass sign-off. The fix that followed, hold buffers of earlier stages made smaller in the top's ECO, met setup on this routed top (run top-eco-11).

Not run: ``make release``, a fix of the two endpoints, and DRC beyond the sign-off deck's sample of windows.
