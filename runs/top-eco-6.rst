top-eco-6: slew repair at a margin of 20 before the ECO's reroute
================================================================

Commands: the ECO stage of commit 180a1a3 (``flow/top/eco.tcl``, 4 threads, 84 minutes) on run top-13's routed top and its extraction, in a separate build folder that held copies of that database, its SPEF, the top's libraries and the tile's views. The stage's command line was the one that ``make -n top-eco`` prints. Fill, GDS and sign-off were not run on this database. Afterwards the slew at ``_08428_/A1`` was read in an OpenROAD session at SS with the functional constraints and the ECO's own extraction.

Cause and change
----------------

In run top-13 one data pin came out of the ECO at 323.3 ps of slew at SS against 320: ``_08428_/A1``, at the end of a 21 um net from the scan flop ``u_mbist.g_check[1].u_misr.signature[16]_reg`` (SDFHx1). The ECO's ``repair_design -slew_margin 10`` ran on the extracted wires of the routed top and left that net, whose pin then read 308.8 ps, and the reroute of every signal net that follows it took the net from 16.3 to 17.2 fF of wire. Read on the same routed database before the ECO, the repair found 16 nets at a margin of 10 (11 buffers), 46 at 20 (52 buffers) and 98 at 30 (113 buffers, 9 resized). At 20 the net is among them, and the pin reads 22.2 ps after the repair, so the margin now covers what the reroute adds. The commit sets the margin to 20.

.. code-block:: text

   [INFO RSZ-0034] Found 46 slew violations.
   [INFO RSZ-0038] Inserted 52 buffers in 46 nets.
   597 endpoints padded within 10 ps of hold, 0 of them still short, 0 left for lack of setup, 23 without a setup path
   23 endpoints padded within 10 ps of hold, 0 of them still short, 0 left for lack of setup, 0 without a setup path
   42 buffers on scan input paths within 20 ps of hold
   716 new, moved or resized cells and 1391 changed nets

Result
------

Detailed routing held one violation from the 9th to the 41st optimisation iteration and ended with 0. Antenna check: 0 net and 0 pin violations. On the ECO's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure (ECO's own report)
     - top-13 (margin 10)
     - top-eco-6 (margin 20)
   * - SS setup WNS (ps)
     - +12.7
     - +10.9
   * - hold WNS func at SS / TT / FF (ps)
     - +16.7 / +16.0 / +0.8
     - +15.0 / +16.1 / +2.3
   * - hold WNS shift at FF (ps)
     - -8.2
     - -6.2
   * - data pins over the slew limit at SS
     - 1, 323.3 ps
     - none
   * - clock pin slew at TT (ps, limit 60)
     - 50.8
     - 52.0

The ECO's shift figure is from OpenSTA, which passes no rising edge through a clock gate whose SE is held at 1; in run top-13 the same stage read -8.2 ps there and sign-off read +2.0 ps of shift hold at FF. The net now runs through a buffer:

.. code-block:: text

   Driver pins
    load_slew10015/Y output (BUFx2_ASAP7_75t_R) (167, 105)
   Load pins
    _08428_/A1 input (OA22x2_ASAP7_75t_L) 0.4-0.5 (188, 106)

This run decides the change only. The release build runs the whole chain with it from a clean checkout.
