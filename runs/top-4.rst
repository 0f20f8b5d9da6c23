top-4: the top rebuilt with the fixes of run top-3
==================================================

Commands: ``make top-gds`` from synthesis with ``TOP_BUILD`` set to a folder of its own (commit 8fc57e3 and the RTL of 42edb99), then ``signoff run signoff/bmm.toml`` (commit e164f29), ``make flat-timing`` and ``make targets`` on the run's final files. Stage times: clock tree 3 minutes 14 seconds, repair 41 seconds, global route 2 minutes 48 seconds, detailed route 25 minutes at 8 threads (0 violations after iteration 7), fill and stream 44 seconds.

What changed
------------

Against run top-3: the RTL holds BIST busy in a flop of its own and has no duplicate transpose register, the M3 pins keep clear of the grid's via columns, the leaf delay buffers drive at most eight sinks, the tile clock gates are ICGx4, the register tree is balanced to the late end of the tile's clock tree arcs, the channels are kept nearly empty, the core grid's M7 straps are at half pitch, repair also fixes hold in the shift constraints, fill lists the LVT fillers, and the sign-off configuration lists the allowed ports, the inserted scan ports and every crossing, with a typical tile view.

Sign-off
--------

.. image:: pictures/top-4-place.png
   :width: 600

The placed top, with the channels between the tiles nearly empty.


``SIGNOFF FAIL bmm (not signed off): 24 passed; failed: routing, ir, electrical, record; open: slack, clocks``. Routing fails only because its pending row no longer matches anything. Structure, equivalence, the RTL match, crossings, LVS and DRC now pass, with bench, gatesim, coverage (99.5% of lines, 99.5% of branches), mutants (30 of 30, 19 of 20), power and levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-3
     - top-4
   * - SS setup WNS (ps)
     - -47.6 (``out_data``)
     - -51.7 (``in_data[476]`` into lane 7's E1), 36 endpoints
   * - hold WNS func (ps)
     - -21.9 SS, -11.6 FF, -55.8 TT
     - +14.8 SS, -16.8 FF, -6.6 TT (MISR shift register)
   * - hold WNS shift (ps)
     - -54.1 SS
     - -53.5 SS (``scan_in[64]``), 11 endpoints at FF
   * - port register skew at SS (ps, limit 50)
     - 53.8
     - 64.1, 6 of 1,193 registers
   * - clock pin slew at TT (ps, limit 60)
     - 254 (326 pins)
     - 106 (49 pins)
   * - data slew over 320 ps at SS
     - 38 pins
     - 30 pins (repair buffers on long port nets)
   * - IR drop VDD / VDD_BMM / VSS
     - 5.43% / 1.19% / 11.51%
     - 2.04% / 1.19% / 9.40% (limit 2.1%)
   * - routing violations, DRC, LVS
     - 2, 3, short
     - 0, 0, clean
   * - power at the workload
     - 80.4 mW
     - 81.8 mW
   * - instances without fill
     - 23,806
     - 25,231

VDD in the south centre channel now passes, with its worst point at the port buffers (14.3 mV at ``input4903``). VSS still fails at the spine's north edge, worst at its east end (65.8 mV at ``hold8403``, 371.98, 150.39 um). The row below the north tiles was not cut by the tap cell halo as expected: ``tapcell -halo_width_y 1.3`` left the row from 150.12 to 150.39 um, whose VSS rail lies above the M5 straps' end at 149.87 um, and cells are still placed in it. Run top-5 keeps cells out of that row with a 1.3 um placement halo on the tiles along the spine.

Own checks
----------

``make targets`` on this run's files: SLVT 0 of 237,944 instances, tile utilization 52.91% at the floorplan, tile clock pin plus the tile's mean insertion within +25.3 to +40.3 ps of the top's register mean at SS and +17.2 to +28.0 ps at FF, each SRAM at 6.35 mW in the IR solver. IR summed over the levels at 1.25 times the workload: VDD 2.55%, VDD_BMM 1.71%, VSS 11.93% against 3%, so VSS fails.

Flat timing
-----------

``make flat-timing`` on this run's final files, against run top-3:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - top-3
     - top-4
   * - hold into the tiles, func SS
     - -21.9 (131 endpoints)
     - +22.3
   * - hold into the tiles, func FF
     - -12.8 (136 endpoints)
     - -4.9 (48 endpoints, tiles 3, 7 and 5)
   * - hold inside the tiles, FF
     - +1.7
     - +1.7
   * - setup inside the tiles, SS
     - +88.5
     - +88.5
   * - setup from the inputs, func SS
     - -49.6
     - -49.6 (8 endpoints)
   * - hold, shift SS / FF
     - -21.9 / -15.1
     - -54.3 / -38.7 (scan inputs)

Balancing the register tree to the late end of the tile's arcs moved the tile registers from 45 ps after the top's register mean to 17 to 28 ps after it at FF, which leaves 48 tile inputs a few ps short. The check fails.

ECO
---

The scripted ECO stage (``make top-eco``) ran on this run's routed database with extracted parasitics. It found -30.6 ps of setup and -24.7 ps of hold, inserted 34 slew buffers and 822 hold buffers and resized 5 cells. Its first trial kept the routed wires and the router laid new wires over them (761,729 violations after iteration 0 on run top-3's database). The second removed every signal wire and kept the guides, and stalled at about 1,040 violations after eight iterations (12,514, 3,376, 2,810, 1,639, 1,383, 1,089, 1,060, 1,041), so it was stopped and the fill reads the routed database directly. The cause has not been found.

Not run: a sign-off of the ECO database.
