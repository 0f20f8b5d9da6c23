top-8: the top laid out on the rebuilt tile
===========================================

Commands: ``make top-gds`` from synthesis with ``TOP_BUILD`` set to a folder of its own, on the views of run tile-3 (commit 00c4cb2), then ``signoff run signoff/bmm.toml --record``, ``make flat-timing``, ``make targets``, ``make fourstate``, ``make scan-sim-tile scan-sim-top``, ``make top-check`` and ``make exit-tests`` on the run's files. Stage times: detailed route 26 minutes at 8 threads (0 violations). This is the top as the checkout builds it.

Changes from run top-7: repeaters every 100 um on long nets at the repair stage and at global route, hold repair at global route in func and in shift with the clock network held in place while the new buffers are legalized, and clock leaves sized to 55 ps at SS in groups within 20 um.

Sign-off
--------

.. image:: pictures/top-8-place.png
   :width: 600

The placed top: tiles in blue, SRAMs in orange, lane stages coloured by pipeline stage.

``SIGNOFF FAIL bmm (not signed off): 25 passed; failed: ir; open: slack, clocks, electrical``. ``ir`` failed only on its pending row, under which nothing failed any more (``nothing fails under the pending row bmm:ir: remove the row``), and the row is now removed. The run wrote the top's row of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-7
     - top-8
   * - IR drop VDD / VDD_BMM / VSS (limit 2.1%)
     - 1.30% / 0.99% / 1.02%
     - 1.26% / 0.99% / 1.04%
   * - SS setup WNS (ps)
     - -45.0 (8 endpoints)
     - -44.9 from lane 7's inputs (26 endpoints), -16.4 to lane 7's outputs (4)
   * - hold WNS func (ps)
     - -50.2 SS, -45.7 FF (145 endpoints)
     - -14.4 SS, -5.4 TT, -22.1 FF (74 endpoints, scan links)
   * - hold WNS shift (ps)
     - -60.4
     - -58.3 (scan inputs)
   * - port register skew at SS (ps, limit 50)
     - 47.4
     - 55.6, 32 of 1,193 registers
   * - clock pin slew at TT (ps, limit 60)
     - 84.8, 14 pins
     - 84.9, 9 pins
   * - data slew over 320 ps at SS
     - 50 pins, worst 475 ps
     - 12 pins, worst 337 ps
   * - macros (tile LEF)
     - failed, tile rebuilt after the layout
     - pass
   * - placed cells, hold buffers at repair and at global route
     - 14,915, 1,291 and none
     - 16,768, 2,091 and 101
   * - power at the workload
     - 81.2 mW
     - 82.3 mW

Repeaters on long nets took the slew misses from 50 to 12 pins and the worst from 475 to 337 ps, and hold repair at global route took the worst FF hold from -45.7 to -22.1 ps. Port register skew came out 8 ps worse than in run top-7 on the same clock flow, with the BIST done flag and other centre port registers about 56 ps late, because the leaf padding is judged on placement estimates and the centre's clock nets route longer than estimated. The broadcast registers' leaf still gives 85 ps of slew at TT. Setup from lane 7's inputs is unchanged: the far lanes' E1 stays beside its tile.

Own checks
----------

``make targets`` passes, ``make fourstate``, ``make scan-sim-tile``, ``make scan-sim-top`` and ``make top-check`` pass, and ``make exit-tests`` passes 12 of 12 steps. The first ``make top-check`` of this run read the filled tile database and failed its utilization check (100% of the core); ``make signoff`` now checks the placed tile, as CI does.

``make flat-timing`` fails. At SS setup misses by 35.7 ps from the inputs and 25.7 ps to the outputs, and hold by 14.4 ps. At FF hold misses by 22.1 ps (67 endpoints) and by 9.4 ps out of the tiles (23 endpoints). In shift hold misses by 65.6 ps from the scan inputs. Hold into the tiles is +46.8 ps at SS and +8.3 ps at FF, and inside them +8.0 ps at FF.

Not run: the ECO stage (it did not converge on run top-7 in an hour), ``signoff run --release``.
