top-eco-3: the top's clock aligned to the tiles after routing
=============================================================

Commands: the ECO stage of commit 11fabce (``flow/top/eco.tcl`` with the ``TOP_*`` settings of ``make top-eco``, 4 threads) on a copy of run top-9's routed top and its extraction, the same inputs as run top-eco-2. The tile views are run tile-4's. Afterwards the ECO database was timed alone at SS and FF in ``sta``-style sessions of OpenROAD (one corner each, the functional constraints, the ECO's own extraction). The stage took 67 minutes and routed to 0 violations.

Cause
-----

The tiles' registers landed +52.6 to +62.2 ps after the top's register mean at SS in run top-10, outside the 50 ps window, because the clock tree stage balances them on placement estimates that read the register tree 38 ps late. This run added BUFx12f stages between the root buffer and the register tree, measured on the extracted wires, while each stage brought the worst tile nearer the mean at SS and FF together. The same commit also held the scan flops' SE pins at 1 in the ECO's shift hold round, to keep their data inputs out of it, padded the scan input paths to 20 ps at their endpoints, and sized up clock leaves over 55 ps at TT.

.. code-block:: text

   before alignment ss: tile registers +31.0 to +39.5 ps from the register mean
   before alignment ff: tile registers +33.6 to +39.4 ps from the register mean
   delay stage clkdelay_eco_010192 after clkdelay_26296
   delay stage clkdelay_eco_110193 after clkdelay_eco_010192
   after 2 delay stages ss: tile registers -9.1 to -0.7 ps from the register mean
   after 2 delay stages ff: tile registers +12.7 to +18.5 ps from the register mean

The estimate takes the late end of the tile's clock tree arcs, 15.3 ps before the tile's register mean at SS, so the window would have been met at both corners.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (ECO's own report, all corners in one session)
     - top-eco-2
     - top-eco-3
   * - SS setup WNS (ps)
     - -5.7
     - -67.0 (TNS -234.6)
   * - FF hold WNS func (ps)
     - +6.3
     - -0.2
   * - shift hold FF, worst and from the scan inputs (ps)
     - -6.1 and -6.1
     - -6.4 and +23.2
   * - clock pin slew at TT (ps, limit 60)
     - 63.5, 11 pins (store)
     - 68.7, 4 pins (``u_regs.apb_pslverr_reg``, pclk)

Timed alone at SS, 12 store registers miss setup, the worst by 76.6 ps:

.. code-block:: text

   u_store.write_data[6]_reg/D (SDFHx1_ASAP7_75t_R) 1490.93 1567.49  -76.56 (VIOLATED)
   u_store.write_data[3]_reg/D (SDFHx1_ASAP7_75t_R) 1494.21 1538.62  -44.41 (VIOLATED)
   u_store.write_data[14]_reg/D (SDFHx1_ASAP7_75t_R) 1486.27 1529.14  -42.87 (VIOLATED)

On ``store_data[6]`` the port's reference register now arrives 52.4 ps later than in run top-10 (627.3 ps), and the store's write clock 39.4 ps later (552.0 ps), so the window closed by 13 ps. The ECO's hold rounds also put five BUFx2 on the input (run top-10 had four). In the routed database before the ECO, this input had 130.6 ps of setup at SS and missed hold at FF by 16.0 ps; after the ECO it has 66.0 ps of hold at FF. The repair judges each new buffer on a net without parasitics, while the routed buffers drive long wires (7.8 and 9.3 fF on the last two), so it adds far more delay than it estimates. Holding the scan flops' SE at 1 did not keep their data inputs out of the shift round, which still added buffers on ``store_data[6]`` and ``store_data[3]``.

The scan input padding worked (+23.2 ps from the scan inputs at FF against -6.1 ps), and so did the larger store leaf. A BUFx16f leaf of pclk could not be sized up and rose from 62.8 to 68.7 ps at TT with the reroute.

Decision
--------

The delay stages and the SE case are not in the flow. The scan input padding and the leaf sizing stay, and a BUFx16f leaf that stays over 55 ps hands its slow pins to a second driver beside them. The over-repair of the stream inputs by the ECO's hold rounds is open. Sign-off was not run on this database.
