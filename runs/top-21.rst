top-21: repeaters on every branch net of the top's clock, tile branch included
==============================================================================

Commands: commit ec3ac50 (branch clock-branches, three commits after run top-19's) in a separate build folder holding copies of run tile-8's tile and run top-15's placed top, as in run top-19. ``make build/bmm/13_eco.odb`` from the clock tree stage (route and ECO at 8 threads), then the top's GDS, ``signoff run signoff/bmm.toml`` without ``--record`` against run tile-8's own sign-off, ``make targets`` and ``make flat-timing``. OpenSTA sessions on the routed database gave the arrival figures below, read as in run top-19.

Changes from run top-19
-----------------------

- The branch rule covers the tile branch too: its two long spans read 79 ps of slew at SS on estimates.
- The alignment of tiles and registers takes its heads from the root net as the repeaters leave it. A repeater on the root net had put ``clkbuf_0_clk`` behind it, and the first delay stage stopped with ODB-1200 (load pin not on the net).
- The root net's slow loads each get their own repeater. Grouped within 40 um, the repeaters toward the register tree and toward the tile branch shared one in the second round, and the alignment then delayed a part of the register tree alone (SS register arrivals up to 1,027 ps at the tree stage).

.. code-block:: text

   branch round 0: 58 repeaters
   branch round 1: 26 repeaters
   branch round 2: 6 repeaters
   branch round 3: 2 repeaters
   registers 571.6 ps, tile registers 632.6 ps at SS
   registers 594.8 ps, tile registers 623.7 ps at SS
   registers 616.4 ps, tile registers 623.7 ps at SS
   2 delay buffers ahead of the register tree or the tile branch

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-19
     - top-21
   * - tree stage, register arrivals at SS / FF (ps, min to max)
     - 585.6 to 633.5 / 274.8 to 309.9
     - 595.9 to 638.5 / 278.3 to 308.9
   * - repair stage, setup / hold (ps)
     - +12.6 / +14.4
     - +15.6 / +14.0
   * - global route, setup / hold (ps)
     - -3.6 / +7.7
     - +5.3 / -16.4
   * - routed, before the ECO: SS setup / FF hold / hold TNS (ps)
     - -2.0 / -2.4 / -5.2
     - -5.6 / -11.5 / -57.3
   * - ECO hold padding
     - 49 endpoints, 0 short, 0 left
     - 184 endpoints, 0 short, 0 left
   * - after the ECO: SS setup / FF hold func, shift (ps)
     - +0.2 / +4.6, +4.6
     - -3.9 / +3.4, +1.1
   * - routed, store write registers from the register mean, SS / FF (ps)
     - +20.0 / +22.8
     - +25.8 / +25.5
   * - routed, tiles (pin and late arc) from the register mean, SS / FF (ps)
     - +44.8 / +63.5
     - +24.6 / +42.2

The routed figures of run top-21 are read on its detailed route before the ECO, those of run top-19 after it. The setup miss after the ECO is again a store write data input (``u_store.write_data[22]_reg``, -8.2 ps in an OpenSTA session on the ECO's database, which reads the tiles' views and SRAM derates the same way but not every setting of the ECO's own report).

Sign-off (without ``--record``):

.. code-block:: text

   FAIL  slack        52 of 54 items passed
           fail setup/func/SS: -0.005732 ns (at least 0), store_data[22] to u_store.write_data[22]_reg/D; 1 of 7905 endpoints miss
           fail setup/tiles_off/SS: -0.006488 ns (at least 0), store_data[22] to u_store.write_data[22]_reg/D; 1 of 4456 endpoints miss
   FAIL  record       18 of 19 items passed
           fail excepted_endpoints: 453, recorded as 451 (within 0.02)
   SIGNOFF FAIL bmm (not signed off): 28 passed; failed: slack, record

Hold +2.9 ps, port register skew 49.3 ps at worst over the modes, clock pin slew 51.9 ps, 17,054 placed cells, power 82.3 mW. ``make targets`` fails the tile window at SS, +36.7 to +68.6 ps (tile 1 worst), and passes it at FF, +13.7 to +35.9 ps; the tiles now spread 32 ps among themselves. ``make flat-timing`` fails setup at SS by 30.7 ps on seven endpoints fed by input ports (flat mean 585.9 ps, 18.2 ps after the top's own 567.7 ps) and meets hold (+7.8 ps at FF); run top-19 gave -43.8 ps and +22.4 ps.

Decision
--------

With the tile branch repaired as well, the routed tiles moved 20 ps closer to the register mean at both corners, but the store's write registers stayed about 25 ps after it at both corners, and the store's inputs still miss setup at SS after the ECO pads their hold. The repeaters shorten the wire-bound stages but do not balance the store's branch at FF, since the balance pass still judges SS alone. Neither branch is merged: main keeps the clock tree stage of release 5, which passed sign-off on its own tile (run top-20). A balance that weighs both corners at the store's gate is the next step and is not done.
