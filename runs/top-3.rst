top-3: first detailed route, fill, GDS and full sign-off of the top
===================================================================

Commands: ``make top-route top-fill top-gds`` on the global route of run top-2 (commit 30745ee), with the routed tile views of run tile-2, then ``signoff run signoff/bmm.toml`` (commit 4818de2) and ``make flat-timing``. Detailed routing took 54 minutes at 8 threads and 14.6 GB. The whole sign-off run took 16 minutes. This run decided the fixes of run top-4.

Routing
-------

The router converged from 8,415 violations after iteration 0 to 943 after iteration 1 and 8 after iteration 3, and ended with 2 in iteration 64:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:clk net:VSS
       bbox = (191.6250, 0.2530) - (191.6280, 0.2870) on Layer M3
   violation type: Short
       srcs: net:VSS net:power_request
       bbox = (191.5350, 0.2530) - (191.5380, 0.2870) on Layer M3

Both pins stand on M3 under the via stack that joins the lowest M2 rail to an M5 strap, and the stack's M3 pad sits 13 nm above the pin. The same pads gave the deck's three M3.S.6 markers at (189.47, 0.25), (193.79, 0.25) and (98.75, 0.25), and LVS saw the short. ``flow/top/pins.py`` now keeps M3 pins out of the strap columns (a VDD and VSS pair 0.312 um wide from 1.44 um, every 2.16 um, with 0.08 um clearance). The first fill stopped with ``[ERROR DPL-0050] No fillers found for LVTN.``, because only the RVT fillers were listed, and ``flow/top/fill.tcl`` now lists both.

Sign-off
--------

``SIGNOFF FAIL bmm (not signed off): 18 passed; failed: equiv, rtl, structure, crossings, ir, drc, lvs, electrical, record; open: routing, slack, clocks``. Bench, gatesim (every run from four starts on the synthesized and final netlists), coverage, mutants, placement, grid, power, parasitics, corners, sdc, constrained, exceptions, macros and levels passed.

.. list-table::
   :header-rows: 1

   * - Check
     - What failed
     - Cause
     - Fix in run top-4
   * - structure
     - ``apb_pready`` constant, 27 ``apb_pwdata`` bits unread
     - by design, not listed
     - ``[[allow]]`` entries with reasons
   * - equiv, rtl
     - 3,230 registers' next states differ
     - scan muxes, with no ``[[inserted]]`` entry for the top
     - ``[[inserted]]`` scan entry; the RTL's duplicate ``u_sequencer.transpose`` removed
   * - crossings
     - 286 crossings not listed
     - no ``[[crossing]]`` entries; BIST_BUSY synchronized from the OR of two flops
     - entries for every crossing; BIST busy held in a flop of its own
   * - ir
     - VDD 5.43%, VSS 11.51% (limit 2.1%)
     - VDD: logic in the south centre channel (0.66 mW) fed through one M7 strap from the spine; VSS: the last row's rail beyond the M5 straps
     - channels kept nearly empty, core M7 straps at half pitch, rows 1.3 um short of the tiles
   * - routing, lvs, drc
     - the short and spacing above, three M3.S.6
     - pins under via stacks
     - pins clear of the strap columns
   * - electrical
     - clock pin slew up to 254 ps at TT (limit 60), 38 data pins over 320 ps at SS
     - leaf delay buffers driving 31 spread sinks; ICGx1 driving each tile pin
     - eight sinks a delay buffer, ICGx4 tile gates, ECO repair after routing
   * - slack
     - output setup -47.6 ps (``out_data``), hold -21.9 ps at SS (``in_valid[2]``), -11.6 ps at FF (``store_row``), -55.8 ps at TT (tile inputs), shift hold -54.1 ps (``scan_in``)
     - late port registers, the slow tile view used as typical, no hold repair in shift
     - tile typical view, shift hold repair, ECO stage
   * - clocks
     - port register skew 53.8 ps at SS (limit 50), 3 of 1,192 registers
     - leaf imbalance
     - clustered delay buffers
   * - record
     - no row for the top in runs/signoff.csv
     - not yet signed off
     - none yet

The VSS drop sat along the spine's north edge, worst at its east end (80.6 mV at x = 362.6 um), and the VDD drop ran down the south centre channel from 11 mV at its mouth to 38 mV at the pins. The last row below the north tiles ended at 150.39 um with a VSS rail there, while the M5 VSS straps stopped at 149.87 um at the tiles' 1.0 um grid halo, so that rail was fed along M2 from the channels. The south centre channel held the store write registers, their clock gate and its tree, and 88 repair buffers, all fed through one VDD M7 strap 80 um long.

Flat timing
-----------

``make flat-timing`` on this run's final files (both netlists, each level's SPEF) gave setup +88.5 ps inside the tiles at SS and hold +1.7 ps inside them at FF, equal to the tile's own sign-off. Hold into the tiles missed by 21.9 ps at SS (131 endpoints) and 12.8 ps at FF (136 endpoints). The worst path runs from lane 7's stage B flop, clocked at 292.0 ps at FF, into a tile flop clocked at 347.6 ps, against a data path of 53 ps. The tile pins were reached at 189 ps and the tile's own tree added 158 ps, 45 ps later than the top's register mean, because the register tree had been balanced to the middle of the tile's clock tree path arcs. Run top-4 balances it to their late end. Port paths in flat timing count from the mean over every register, the tiles' included, and are not comparable with the top's own sign-off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (top-2)
     - Routed and extracted (top-3)
   * - SS setup WNS (ps)
     - -44.6
     - -47.6 (output), reg to reg met
   * - hold WNS (ps)
     - -8.5 at FF
     - -21.9 at SS, -11.6 at FF, -55.8 at TT
   * - Routing violations
     - not routed
     - 2
   * - DRC markers judged
     - not run
     - 3 (M3.S.6)
   * - IR drop VDD, VDD_BMM, VSS
     - not run
     - 5.43%, within 2.1%, 11.51%
   * - Power at the workload
     - not run
     - 80.4 mW
   * - Instances
     - 23,806
     - 23,806 and 832,325 fillers

Not run: the ECO stage, which did not exist yet. The deck ran on 183 of the die's 912 windows, as signoff draws them.
