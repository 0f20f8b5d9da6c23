tile-1: first synthesis and placement of the tile
================================================

Commands: ``make tile-place tile-abstract`` at commit 2bd9201, 8 threads. A clean run takes 2 minutes 30 seconds, of which global placement is 72 seconds.

Synthesis gave 21,188 cells, 3,208 um2 and 4,298 flops, all DFFHQNx1, plus the 67 ICGx1 of the RTL, in RVT only. That is close to the estimate of 23,000 instances per tile, so ``COLUMNS_PER_CYCLE`` stays at 64. After the scan swap the cells take 3,521.8 um2, which is 51.9% of the core of an 83.43 um square tile.

The first placement reached +114.5 ps at SS with the north edge of the core left nearly empty. Two causes were found in the reports:

- ``scan_en`` is held at 0 by case analysis, which hid its 4,366 loads from ``buffer_ports`` and ``repair_design``, and the net was left with a 41 ns slew. The place stage now releases the case analysis for those two commands and sets it again afterwards, which added 99 buffers and left no electrical violation.
- A global placement density of 0.60 packed the cells south and left the north rows empty. At 0.58 the cells spread evenly, and slack at global placement went from +115 to +136 ps. Routing layers were then limited to M2 to M6 for the estimates, which gave the final figure.

Worst path after placement, from ``build/bmm_tile/reports/8_place_setup_ss.txt``::

    ^ element register/QN (SDFHx4_ASAP7_75t_R)   fanout 21
    ^ BUFx5, BUFx3, OR2x2, then six XNOR2x2_ASAP7_75t_R
      data arrival time   779 ps
      slack (MET)        +147.6 ps

The estimate in the plan was about 650 ps for this path, which leaves out the buffering of the 64-way fan-out of each element bit.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Final placement
   * - WNS at SS (ps)
     - +114.5
     - +147.6
   * - Instances
     - 23,453
     - 23,611
   * - Utilization of the core
     - 54%
     - 54.9%

.. image:: pictures/tile-1-place.png
   :width: 400

The checks of the flow were each seen to fail on a bad copy: an unstitched database (4,298 unconstrained scan inputs, FLW-0012), an SDC query for a missing port (FLW-0011), one cell's VDD cut (FLW-0014), ``check_placement`` on the global placement (DPL-0033), and a forked chain and a 500-flop limit for the chain trace.

Not run here: the clock tree, hold, routing, IR drop and every sign-off check other than the early one. The abstract views come from this placed database with ideal clocks and carry no insertion delay, so figures at the top that rest on them are estimates.
