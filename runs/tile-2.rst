tile-2: clock tree, routing and first full sign-off of the tile
===============================================================

Commands: ``make tile`` at commit 55bc870, 8 threads, from the placed database of tile-1, then ``signoff run signoff/bmm_tile.toml``. Detailed routing takes 2,730 seconds, and every other stage under four minutes.

Clock tree
----------

The first tree (BUFx16f root, BUFx4 to BUFx12f below) had 890 buffers, insertion delay 263 to 349 ps at SS, 85.7 ps of skew and -4.6 ps of hold at SS. The tree builder stopped each gated net at 15 sinks (``[INFO CTS-0032] Stop criterion found. Max number of sinks is 15.``), and every row gate drives 64 flops spread over 55 x 76 um. Most of the skew is the 5% OCV derate on about 300 ps of unshared tree, since the mean latencies of the gate groups lie within 296 to 320 ps. A BUFx12f root with BUFx4 and BUFx8 below and 30 and 60 um clusters gave 80.1 ps of skew and -0.9 ps of hold at SS, and was kept. A BUFx8 root made the tree 40 ps slower.

Repair and routing
------------------

After the tree, 25 endpoints were below 0 ps of hold at FF and 1,984 below 10 ps. The worst are scan links (QN to SI) between flops of different row gates. A 15 ps hold margin inserted 3,765 buffers (``[INFO RSZ-0032] Inserted 3765 hold buffers.``, 6.9% more area), and a margin of 8 ps inserted 1,139 (2.1%, 60% utilization), which was kept.

Global routing had no overflow on any layer (M2 48%, M3 51%, M4 18%, M5 12%, M6 2%). The incremental reroute after repair moved the clock's layer assignment and shifted gate-group latencies by up to 15 ps, so FF hold read -4.0 ps after it whatever margin was given before. Detailed routing cleared its violations in seven iterations (5,627 after the first, then 615, 372, 12, 2, 2 and 0), and on the extracted parasitics FF hold came back to +1.7 ps.

A hold ECO on the routed database (102 buffers at an 8 ps margin, 216 nets rerouted) stopped 30 minutes into detailed routing with ``[ERROR DRT-1231] Pin _36894_/SI does not have access point``, and was taken out of the flow. The GDS comes from the routed database without it.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS WNS (ps)
     - SS hold (ps)
     - FF WNS (ps)
     - FF hold (ps)
     - Note
   * - placed, ideal clock
     - +147.6
     -
     -
     -
     - 23,611 instances
   * - clock tree
     - +115.7
     - -0.9
     -
     -
     - 890 buffers, skew 80 ps
   * - repair after the tree
     - +119.6
     - +8.7
     - +524.8
     - +5.2
     - 1,139 hold buffers
   * - global route
     - +88.2
     - +21.0
     - +502.0
     - -4.0
     - overflow 0
   * - routed, extracted
     - +88.5
     - +17.0
     - +495.5
     - +1.7
     - 0 routing violations

Sign-off
--------

The first full run failed equiv and rtl, because scan is added after synthesis (``fail registers: 4298 of 4298 registers' next states differ from the synthesised netlist``). ``[[inserted]]`` now holds ``scan_en`` at 0 for these comparisons and names the scan ports, and both pass. The next run gave SIGNOFF OPEN with record as the only open item. A run with ``--record`` wrote the figures to ``runs/signoff.csv``, and the run after it ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Sign-off figures: setup slack +88.5 ps (func, SS), hold slack +1.7 ps (FF, scan link from a row 24 flop to a row 25 flop), clock latency 290 ps at SS and 151 ps at FF, clock skew 32 ps, port skew 22 ps, clock slew 40.9 ps, power 4.52 mW at the workload, static IR drop 0.18% against the tile's share of 0.3%, no DRC beyond the 13,211 markers in rule classes that stock blocks break too, 60.4% utilization and 4,063.6 um2 of cells.

.. image:: pictures/tile-2-routed.png
   :width: 400

The picture is drawn from the GDS by ``scripts/gds_picture.py``, with the cells shown as outlines.

Open: the hold margin of +1.7 ps is thin, and flat timing at the top can read hold inside a block some picoseconds worse. Ordering the chains by clock gate would shorten the scan links that set it. The DRC deck ran on 36 of the die's 81 windows.
