top-1: first placement of the top on the tile abstract
======================================================

Commands: ``make top-place top-congestion top-bumps`` at commit 23aa657, 4 threads, with the tile views of run tile-1 (LEF and one Liberty view per corner from the placed tile, ideal clocks). A clean run takes 3 minutes to global placement and 1 minute 26 seconds more to the picture, the trial global route and the bump map.

Synthesis gave 8,837 cells, 3,230 flops and 50 clock gates. With the tile at 83.43 um the die came out at 373.72 x 234.86 um (1.59:1) with 9.984 um channels and a 68 um spine. After placement there are 20,318 instances: 12 macros, 8,200 tap and end cells, and 12,106 logic cells (3,230 scan flops, 50 clock gates, 3,289 buffers, 2,383 inverters and 3,152 other gates).

Findings that changed the flow:

- Global placement pulled each tile's last input stage and output clamps away from the tile's pin edge. ``flow/top/lanes.py`` now holds them at the pin edge during global placement and releases them afterwards. Region fences diverged in the placer (GPL-0305), so firm placement is used instead.
- The tile clock gates' VDD pins were left unconnected after global placement, which the supply check stopped. ``global_connect`` now runs after every stage that adds cells.
- An unclocked false path on the scan inputs left the first flop of each chain unconstrained. The scan inputs are now held at 0 by case analysis outside shift.

Worst path at SS, from ``build/bmm/reports/9_place_setup_ss.txt``::

    Startpoint: u_staging.g_lane[3].stage_e7_data[51]_reg
    Endpoint: out_data[243] (output port clocked by clk)
      INVx3, BUFx3, BUFx16f, BUFx2 output buffer
      data arrival time   516.3 ps
      output external delay  -450.0
      slack (MET)            3.7 ps

The output register of lane 3 was placed east of the spine's west end, so the result crosses most of the spine after E7. Once the clock tree is built its insertion delay adds to this path, so E7 and E1 must be held at the west edge like the tile-side stages. Register-to-register the worst slack is +13.1 ps (``u_staging.out_valid[2]_reg``). A trial global route on M2 to M7 had no overflow, with 27% use on M2, 19% on M4 and 18% on M6.

.. image:: pictures/top-1-place.png
   :width: 500

Early sign-off on ``build/bmm/9_place.odb`` gave SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passing. The floorplan check passed all 13 items and was seen to fail on a database with tile 5 turned R0, ``in_data[0]`` on the north edge and the layer limit raised to M8.

Not run here: the clock tree, hold with a built tree, routing, IR drop and the rest of the sign-off. The tile's timing comes from views with ideal clocks, so the figures are estimates.
