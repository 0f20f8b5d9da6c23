top-7: the structured clock tree routed
=======================================

Commands: ``make top-route`` from run top-6's placement without the band (commit b8ec049), fill and GDS at commit 7ae6a5b, then ``signoff run signoff/bmm.toml --record``, ``make flat-timing``, ``make targets`` and ``make exit-tests`` on the run's files. Stage times: clock tree 67 seconds, repair 44 seconds, global route 2 minutes 48 seconds, detailed route 33 minutes at 8 threads (0 violations). The sign-off ran on the rebuilt tile of run tile-3, whose views differ from the ones this top was laid out with.

Sign-off
--------

.. image:: pictures/top-7-place.png
   :width: 600

The placed top: tiles in blue, SRAMs in orange, lane stages coloured by pipeline stage.

``SIGNOFF FAIL bmm (not signed off): 24 passed; failed: macros, ir; open: slack, clocks, electrical``. ``macros`` failed because the tile's LEF had changed since the top was laid out (``lef/bmm_tile: 8 differences from the LEF that the layout was made with``), and ``ir`` because its pending row no longer had anything under it (``nothing fails under the pending row bmm:ir: remove the row``). Run top-8 lays the top out on the new tile.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-5
     - top-7
   * - IR drop VDD / VDD_BMM / VSS (limit 2.1%)
     - 2.29% / 1.19% / 2.35%
     - 1.30% / 0.99% / 1.02%
   * - SS setup WNS (ps)
     - -35.0
     - -45.0 from lane 7's inputs, -41.3 to lane 6's outputs (8 endpoints)
   * - hold WNS (ps)
     - -34.1 SS, -31.1 FF, -51.6 shift
     - -50.2 SS (store write inputs), -45.7 FF (145 endpoints, broadcast registers), -60.4 shift (scan inputs)
   * - port register skew at SS (ps, limit 50)
     - 109.3
     - 47.4
   * - clock pin slew at TT (ps, limit 60)
     - 156, 68 pins
     - 84.8, 14 pins (the broadcast registers' leaf)
   * - data slew over 320 ps at SS
     - 18 pins
     - 50 pins, worst 475 ps at lane 3's E1 inputs
   * - placed cells, hold buffers at the repair stage
     - 17,708, 3,474
     - 14,915, 1,291
   * - power at the workload
     - 82.1 mW
     - 81.2 mW

The clock structure met port register skew for the first time, and the grid of run top-ir-1 held on a new placement. What remained was the long port nets of the far lanes (setup and slew) and hold after routing, where the broadcast registers' clock arrived up to 60 ps later than the tree's estimate and their leaf left 85 ps of slew at TT.

Own checks
----------

``make targets``: 8 passed, 0 failed. The tile registers land -2.8 to +18.8 ps from the top's register mean at SS and -18.4 to -6.5 ps at FF. Summed over the levels at 1.25 times the workload, VDD is 1.63%, VDD_BMM 1.47% and VSS 1.46%.

``make flat-timing`` fails. Hold into the tiles is +34.3 ps at SS and +14.0 ps at FF (it was -18.1 ps at FF in run top-5) and inside them +8.0 ps at FF. Hold misses by 73.0 ps at SS and 58.5 ps at FF from the inputs, by 15.2 ps at FF out of the tiles and by 83.2 ps in shift, and setup by 62.0 ps to the outputs.

``make exit-tests``: 12 of 12 steps passed on RTL, the synthesized and the final netlists.

Fix
---

Run top-8 puts repeaters every 100 um on long nets, repairs hold at global route in func and shift with the clock network held in place while the buffers are legalized, and sizes clock leaves to 55 ps at SS in groups within 20 um.
