top-2: clock tree and global route of the top on the routed tile
=================================================================

Commands: ``make top-cts top-repair top-groute`` with the tile views of run tile-2 (routed, one Liberty view per corner), 4 threads. Stage times: clock tree 2 minutes 37 seconds, repair 35 seconds, global route with its repair 2 minutes 54 seconds. Detailed routing was started and stopped, and no routed top, GDS or sign-off run of the top exists yet.

Clock plan
----------

Each tile's flops are clocked through the tile's own tree, 250 ps at SS after its ``clk`` pin. To keep the tile boundary free of hold buffers (DR-7), the top's tree must reach each tile pin earlier than the top's own flops by that insertion delay. The stock tree builder put the 50 clock gates on its macro tree (``[INFO CTS-0011] Clock net "clk" for macros has 50 sinks.``), balanced the register tree to the tiles' pins plus insertion with 130 delay buffers, and left the gated registers 280 ps ahead of their enables, at -585.5 ps of WNS and -224.8 ps of hold at FF.

The tree is now built in ``flow/top/cts.tcl`` in three parts. The SRAM clock pins and the eight tile clock gates are taken off the net first. The tile branch is built by hand from a root at the spine centre, through a west and an east BUFx12f, to one BUFx8 for each tile column. The register tree is built with ``-no_insertion_delay``, and BUFx4 stages ahead of its root delay it until the tile pin plus the tile's insertion meets the register mean. Ungated registers and the SRAM clock pins are then moved behind BUFx4 stages on each leaf until they are within 20 ps of the gated mean.

.. list-table::
   :header-rows: 1

   * - Tree
     - SS WNS (ps)
     - FF hold (ps)
     - Register latency at SS (ps)
     - Tile pin plus insertion at SS (ps)
   * - stock, with the tiles' insertion
     - -585.5
     - -224.8
     - 732 to 918
     - balanced by the tool
   * - tile branch by hand
     - -451.9
     - -120.5
     - 498 to 759
     - 606 to 694
   * - ungated leaves delayed
     - -448.6
     - -83.4
     - 605 to 714
     - 606 to 694
   * - middle level in the tile branch
     - -118.6
     - -82.5
     - 600 to 709
     - 657 to 661

Before the middle level, the column buffers drove spans of about 120 um from one BUFx12f, and the tile pins moved from 400 to 473-532 ps at SS once global routing gave real wires.

Repair and global route
-----------------------

Repair after the tree with a setup margin of 80 ps inserted 2,860 hold buffers and left -23.9 ps of setup (``rst_n`` into ``u_power``) and +14.4 ps of hold on placement estimates, at 70% of the core. The first global route had no overflow (M2 28%, M4 20%, M6 18%), with -123.0 ps of setup on the global-route parasitics at lane 7's ``in_data`` inputs. The 5% OCV derates on about 650 ps of register latency cost about 65 ps on every port path, and the lane 7 input nets were buffered for placement estimates only (BUFx3 on 31 fF spans). A repair on the global-route parasitics followed by a second global route gave the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route, no repair
     - Global route with repair
   * - SS WNS (ps)
     - -123.0
     - -44.6
   * - SS TNS (ps)
     - -1,582
     - -336
   * - FF hold WNS (ps)
     - -1.2
     - -8.5
   * - Overflow
     - 0
     - 0
   * - Instances
     - 23,737
     - 23,806

The worst paths after the repair are lane 3's ``lane_data`` input register (-44.6 ps), the E1 clock gate's enable (-34.1 ps), ``out_data[451]`` (-33.3 ps) and ``rst_n`` into the pclk reset synchronizer (-39.3 ps). The ``rst_n`` bound is written in ``constraints/bmm.sdc`` as 1,000 ps plus 1.05 times the mean clk register arrival, because the input delay of ``rst_n`` rides on the late-derated arrival of its reference register.

The first detailed route, on the database before the repair, had 6,654 violations after iteration 0 (``[INFO DRT-0199]   Number of violations = 6654.``), about 15 minutes an iteration at 4 threads, and was stopped at 2,460 violations in iteration 1 once the repaired database replaced its input.

Open: detailed routing, fill, GDS and the sign-off of the top; the port paths of the far lanes, whose margin the large clock latency eats through OCV; hold at the tile inputs on extracted parasitics; flat timing across the hierarchy.
