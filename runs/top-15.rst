top-15 and tile-8: a clean build of 2371756, stopped at the top's detailed route
================================================================================

Commands: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 2371756 with build/ empty and linked to a folder outside the checkout. The tile was built to GDS (8 threads) and its sign-off ran beside the top's flow. The top was stopped by hand in its detailed route, 115 minutes into the run, after its global route had missed setup by 163.8 ps at SS. No top sign-off, own check or release run followed. Two trial ECOs (runs top-eco-8 and top-eco-9) ran on the same machine at the same time.

Tile
----

The tile ended SIGNOFF PASS under ``--record`` (27 checks passed), with setup +89.2 ps at SS and hold +7.8 ps at FF (release 4: +91.6 ps and +7.3 ps). Its databases match release 4's bit for bit up to the clock tree stage. The repair stage then mirrored one instance fewer:

.. code-block:: text

   [INFO DPL-0020] Mirrored 12753 instances          release 4
   [INFO DPL-0020] Mirrored 12752 instances          this run
   [INFO DPL-0022] HPWL after           108349.9 u   release 4
   [INFO DPL-0022] HPWL after           108348.9 u   this run

From there on, every tile database and view differs from release 4's. The cause of the difference in ``optimize_mirroring`` at the same thread count was not found.

Top
---

The top's floorplan, pins and lanes match release 4's. Its global placement reads the tile's timing views and differs from release 4's from that stage on. The clock tree stage aligned the tiles as before (``registers 577.6 ps, tile registers 579.7 ps at SS``), and the repair stage passed at +10.0 ps setup and +14.4 ps hold on placement estimates. The global route stage then ended far short:

.. code-block:: text

   worst slack max -163.77          release 4: -1.23
   worst slack min -6.87            release 4: 3.67

   350.0  997.5 ^ input external delay
   191.8 1222.0 ^ hold10354/Y (HB4xp67_ASAP7_75t_R)          9.3 fF, 223.5 ps slew
    54.9 1276.9 ^ wire1052/Y (BUFx12f_ASAP7_75t_L)
    35.6 1614.1 ^ _10382_/Y (NOR2x1_ASAP7_75t_L)
  -160.9   slack (VIOLATED)    u_staging.elem_valid[7]_reg/D

The stage's hold repair on global routing put an HB4xp67 on ``rst_n`` ahead of the repeater that drives the reset across the die. It drives the whole net and adds 192 ps at SS to the reset paths of the clk domain. The paths to ``u_staging.elem_valid[7]_reg`` and ``u_power.count[6]_reg`` were read in full and start at ``rst_n``. The other eight of the ten worst endpoints are valid and counter registers of the same kind, whose paths were not read. ``repair_timing -hold`` ran with a setup margin of 5 ps, judged the buffer before the net ahead of it had a global route again, and reported setup met. The ECO repairs setup by threshold voltage swaps alone and cannot recover this, so the run was stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 4 (top-14)
     - top-15
   * - hold buffers at the repair stage
     - 1,842
     - 843
   * - setup / hold at the repair stage (ps)
     - +16.3 / +6.2
     - +10.0 / +14.4
   * - setup / hold at global route (ps)
     - -1.2 / +3.7
     - -163.8 / -6.9

Not run: the top's detailed route, ECO, fill, GDS and sign-off, the own checks and ``make views``. The hold repair of the global route stage was not changed.
