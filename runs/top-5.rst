top-5: the last row below the tiles kept empty
==============================================

Commands: ``make top-gds`` from the scan swap of run top-4 with ``TOP_BUILD`` set to a folder of its own (commit dd7d748), then ``signoff run signoff/bmm.toml --record`` (commit 0eeda50), ``make flat-timing`` and ``make targets`` on the run's final files. Stage times: clock tree 4 minutes, repair 54 seconds, global route 3 minutes 18 seconds, detailed route 31 minutes at 8 threads (0 violations). This is the top as the checkout builds it.

Cause and fix
-------------

In run top-4 the row from 150.12 to 150.39 um below each north tile held cells, with its VSS rail above the end of the M5 straps at 149.87 um, so that rail was fed along M2 and VSS dropped 9.40%. ``tapcell -halo_width_y 1.3`` had not cut the row. ``flow/top/macros.py`` now gives the tiles a placement halo of 1.3 um along the spine, and ``flow/top/lanes.py`` holds the lane cells at the tile edges 1.3 um away. Nothing else changed, but the placement moved, and with it the clock tree and the repair.

Sign-off
--------

.. image:: pictures/top-5-place.png
   :width: 600

The placed top: tiles in blue, SRAMs in orange, lane stages coloured by pipeline stage.


``SIGNOFF OPEN bmm (not signed off): 25 passed; open: ir, slack, clocks, electrical``. Every failing check is on the pending list. The run wrote the top's row of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-4
     - top-5
   * - IR drop VDD / VDD_BMM / VSS (limit 2.1%)
     - 2.04% / 1.19% / 9.40%
     - 2.29% / 1.19% / 2.35%
   * - SS setup WNS (ps)
     - -51.7, 36 endpoints
     - -35.0, 14 endpoints (lane 7 inputs)
   * - hold WNS func (ps)
     - +14.8 SS, -16.8 FF, -6.6 TT
     - -34.1 SS (tile 3's ``result_valid``), -31.1 FF (202 endpoints, SRAM write data), -20.0 TT
   * - hold WNS shift (ps)
     - -53.5
     - -51.6 (scan inputs)
   * - port register skew at SS (ps, limit 50)
     - 64.1
     - 109.3, 11 of 1,193 registers
   * - clock pin slew at TT (ps, limit 60)
     - 106, 49 pins
     - 156, 68 pins
   * - data slew over 320 ps at SS
     - 30 pins
     - 18 pins
   * - routing violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - power at the workload
     - 81.8 mW
     - 82.1 mW

VSS now fails by 0.25 points beside SRAM 2 (16.5 mV), and VDD by 0.19 points at the port buffers of the south centre channel (16 mV at ``wire5674``). The clock figures are worse than in run top-4: the hand-balanced leaves moved with the placement, and lane 3's stage A valid register arrives 109 ps after the register mean at SS. The ECO stage was not run.

Own checks
----------

``make targets`` on this run's files: SLVT 0%, each SRAM at 6.35 mW in the IR solver. IR summed over the levels at 1.25 times the workload is VDD 2.86%, VDD_BMM 1.71% and VSS 3.12%, so VSS misses 3% by 0.12 points. The tile clock pins plus the tile's mean insertion land +12.7 to +59.7 ps from the top's register mean at SS, outside the 50 ps window at tile 5, and +3.3 to +40.2 ps at FF.

``make flat-timing`` on this run's files: setup -34.5 ps at SS from lane 7's inputs (14 endpoints), inside the tiles +88.5 ps; hold into the tiles +12.7 ps at SS and -18.1 ps at FF (255 endpoints in tiles 0, 1, 4 and 5, against -4.9 ps and 48 endpoints in run top-4), inside the tiles +1.7 ps at FF, and -51.8 ps from the scan inputs in shift. The check fails.
