tile-3: hold margin of the routed tile
======================================

Commands: ``make tile TILE_THREADS=4`` at commit 3c0bb3e, restarted from the clock tree database of tile-2 with ``-o`` on 9_cts.odb, then ``signoff run signoff/bmm_tile.toml --record -j 4``. The final reports were written again at commit 6f8cbc8. Repair takes 60 seconds, global routing with its repair 384 seconds and detailed routing 5,125 seconds on 4 threads.

Flat timing across the hierarchy reads hold inside a block 4 to 6 ps worse than the block's own sign-off, so the tile must keep 5 ps of hold at every corner and in both modes. Run tile-2 kept 1.7 ps at FF and 3.7 ps at SS.

Cause at FF
-----------

The worst endpoints of tile-2 are scan links into row 25 flops from rows 24, 26 and 27, each a bare QN to SI wire. They were above the 10 ps margin when the global-route repair ran, and below it afterwards. The repair's buffers were legalized with every cell free to move (up to 1.9 um), clock buffers and flops included, and the incremental reroute that followed took the clock nets whose pins had moved. The global-route stage of tile-2 was run again from its own repair database, with the register latencies written before and after that reroute. The 4,298 latencies moved by -6.0 to +16.3 ps at FF (911 registers by more than 3 ps) and by -3.5 to +21.2 ps at SS. The row 25 flops became about 15 ps later, and hold read::

    11_groute ff
    clk                                     -3.95

The global-route stage now locks every cell on a clock net while the buffers are legalized, so the reroute takes only the nets that the repair changed. FF hold at global route went from -4.0 to +9.0 ps with the same 691 buffers.

Cause at SS
-----------

The worst SS endpoints of tile-2 are the load inputs (``load_data[29]`` to the load register, +3.7 ps). Port delays count from the register nearest the mean clock arrival, and the SDC picks it when it is read. The flow read the SDC before any parasitics. Read so on tile-2's routed database, the SDC picks a row 25 flop whose early latency is 276 ps at SS, while sign-off reads its SPEF first and picks a row 34 flop at 263 ps, so every input looked about 13 ps safer in the flow than in sign-off. Both repair stages and the final reports now read the SDC again once the wires are estimated or extracted. The placement repair then saw SS hold at -0.5 ps before repair (against +6.0 in tile-2) and took 1,169 buffers, and the final func reports give sign-off's hold figures.

Margin at global route
----------------------

With the clock held, the repair margin only has to cover the difference between the routed estimate and extraction. Over the 1,662 endpoints of tile-2 that were within 15 ps at FF both at global route and after extraction, extracted hold differed from the global-route estimate by -0.4 ps on average (standard deviation 1.7 ps, worst -5.4 ps). The reroute of the repaired nets took another 0.6 to 1.0 ps off, so the margin went from 10 to 12 ps, which leaves 5 ps at sign-off. At FF 1,451 endpoints were below 12 ps, and the first run with that margin stopped at the 5% buffer limit::

    [INFO RSZ-0046] Found 1451 endpoints with hold violations.
    [ERROR RSZ-0060] Max buffer count reached.

The limit is now 8%, and the repair inserted all 1,451 buffers.

.. list-table::
   :header-rows: 1

   * - Global-route run
     - Change
     - Hold buffers
     - FF hold (ps)
     - SS hold (ps)
     - SS WNS (ps)
   * - tile-2
     -
     - 691
     - -4.0
     - +21.0 (reference on unloaded wires)
     - +88.2
   * - first
     - clock network locked
     - 691
     - +9.0
     - +11.3 (reference on unloaded wires)
     - +93.2
   * - second
     - SDC read again on estimated wires
     - 696
     - +9.4
     - +10.5
     - +92.0
   * - third, kept
     - margin 12 ps, limit 8%
     - 1,451
     - +11.3
     - +12.8
     - +92.0

Detailed routing cleared its violations in seven iterations (5,817, 607, 333, 17, 1, 1 and 0). Sign-off timed the routed tile as follows::

    PASS  slack        30 of 30 items passed, 130 s
    SIGNOFF PASS bmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The record check was not applicable in that run, because it wrote the figures to ``runs/signoff.csv``. The run after it, at commit 4e360da, compared them::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bmm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - tile-2
     - tile-3
   * - setup at SS, func (ps)
     - +88.5
     - +88.6
   * - setup at TT and FF, func (ps)
     - +356.7, +495.5
     - +356.1, +494.6
   * - hold at SS (ps)
     - +3.7, ``load_data[29]`` to the load register
     - +16.3, ``scan_in[5]`` to its first flop
   * - hold at TT (ps)
     - +12.2
     - +17.9
   * - hold at FF (ps)
     - +1.7, scan link from row 24 to row 25
     - +8.0, scan link from row 45 to row 36
   * - shift mode
     - hold as in func, setup +9,088.5 ps
     - hold as in func, setup +9,088.6 ps
   * - cells (hold buffers after the tree, at global route)
     - 25,472 (1,139, 691)
     - 26,262 (1,169, 1,451)
   * - cell area, utilization
     - 4,063.6 um2, 60.4%
     - 4,121.2 um2, 61.3%
   * - clock latency at SS, skew, port skew (ps)
     - 289.9, 32.1, 21.8
     - 283.5, 33.2, 23.8
   * - clock pin slew at TT (ps)
     - 40.9
     - 53.0
   * - power, IR drop
     - 4.52 mW, 0.18%
     - 4.53 mW, 0.18%

The worst FF path has no buffer, because it was above the 12 ps margin when the repair ran. Its capture flop is clocked 27 ps after the launch flop (160.7 against 133.6 ps in the final report).

Clock insertion
---------------

The top reaches the tile's ``clk`` pin early by the tile's insertion delay. Measured on the routed database with sign-off's parasitics, from ``clk`` to the 4,298 register clock pins, midway between early and late arrival:

.. list-table::
   :header-rows: 1

   * - Corner
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Earliest, latest (ps)
   * - SS, behind the SDC's BUFx2 driver
     - 274.2
     - 283.5
     - 307.3
     - 248.2, 330.2
   * - FF, behind the SDC's BUFx2 driver
     - 141.8
     - 148.1
     - 161.8
     - 129.8, 174.8
   * - SS, ideal edge at the pin
     - 231.1
     - 240.4
     - 262.7
     - 210.0, 280.5
   * - FF, ideal edge at the pin
     - 124.3
     - 130.6
     - 143.3
     - 114.0, 155.5

The means behind the driver are sign-off's clock latency. The timing views are written without the driver, so their arcs carry the lower figures, and the delay from the top's own clock slew at the pin comes on top of them.

Open: the clock pin slew rose from 40.9 to 53.0 ps at TT (``_37737_/CLK``, limit 60). That flop sits 37 um from its row 22 leaf buffer, and the leaf net's guides lie on M1 to M4, where those of tile-2 reach M5. With the clock locked the net is most likely left on its first global route, but neither that nor the other leaves has been checked. The top has not been timed against these views, and flat timing was not run. The margin of 12 ps rests on the spread seen in one routed tile. The DRC deck ran on 36 of the die's 81 windows.
