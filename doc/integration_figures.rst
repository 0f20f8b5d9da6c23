.. Written by scripts/integration_figures.py for release 5 (runs tile-10 and top-20) from build /var/cache/likasi/rel7, with the sign-off reports of /var/cache/likasi/rel7, the scan chain report of /var/cache/likasi/rel7 and the Liberty views in /var/cache/likasi/rel7/views.

.. figures status begin

In the sign-off of release 5 (runs tile-10 and top-20), the tile's verdict is SIGNOFF PASS and the top's SIGNOFF PASS. Over every mode and corner, the worst setup slack is +11.4 ps at the top (func, SS) and +90.7 ps in the tile (func, SS), and the worst hold slack is +5.5 ps at the top (func, FF) and +7.2 ps in the tile (func, FF).

Every item of both sign-offs passes.

.. figures status end

.. figures clocks begin

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion at the registers (ps)
     - Worst port register from the mean (ps)
     - Limit (ps)
     - Rising clock tree path arcs in the views, min / max (ps)
   * - ``clk``
     - SS
     - 533.9
     - 39.1
     - 50
     - 505.5 / 587.0
   * - ``clk``
     - TT
     - 387.5
     - 37.0
     - 50
     - 360.2 / 428.5
   * - ``clk``
     - FF
     - 302.8
     - 38.3
     - 50
     - 276.7 / 341.1
   * - ``pclk``
     - SS
     - 141.6
     - 28.0
     - 500
     - 113.7 / 148.1
   * - ``pclk``
     - TT
     - 103.6
     - 26.5
     - 500
     - 77.1 / 109.7
   * - ``pclk``
     - FF
     - 82.5
     - 25.7
     - 500
     - 56.7 / 88.5
   * - tile ``clk``
     - SS
     - 284.5
     - 23.4
     - 50
     - 275.1 / 307.9
   * - tile ``clk``
     - TT
     - 197.6
     - 17.4
     - 50
     - 190.2 / 215.0
   * - tile ``clk``
     - FF
     - 148.6
     - 13.5
     - 50
     - 142.0 / 162.1

The rows are from the functional mode's sign-off of release 5 (runs tile-10 and top-20), and the arcs from the Liberty views that ``make views`` wrote from its databases. The top's clock skew in sign-off is 81.5 ps, and its clock pin slew at TT reaches 54.3 ps (``u_regs.u_status_sync.first_stage[4]_reg/CLK``) against a limit of 60 ps. In the tile these are 32.8 ps and 45.1 ps. The worst port register of ``clk`` at the top at SS is ``u_staging.g_lane[2].lane_data[1]_reg``.

.. figures clocks end

.. figures scan begin

The top's own chains are listed in the chain report of the scan stitch of release 5 (runs tile-10 and top-20).

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` index
     - Chain
     - Clock
     - Flops
   * - 64 to 68
     - top
     - ``clk``
     - 524 each
   * - 69
     - top
     - ``clk``
     - 525
   * - 70
     - top
     - ``pclk``
     - 86

.. figures scan end

.. figures ports begin

In the top's sign-off of release 5 (runs tile-10 and top-20), the worst slack of each kind over every mode and corner is as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Mode, corner
     - Path
   * - Setup at registers
     - +11.4
     - func, SS
     - ``store_data[33]`` to ``u_store.write_data[33]_reg/D``
   * - Hold at registers
     - +5.5
     - func, FF
     - ``store_data[39]`` to ``u_store.write_data[39]_reg/D``
   * - Setup at outputs
     - +37.5
     - tiles_off, SS
     - ``u_staging.g_lane[6].stage_e7_data[54]_reg/QN`` to ``out_data[438]``
   * - Hold at outputs
     - +35.5
     - tiles_off, FF
     - ``u_staging.g_lane[1].stage_e7_data[4]_reg/QN`` to ``out_data[68]``

The worst setup path to a register starts at the input ``store_data[33]``. The worst hold path to a register starts at the input ``store_data[39]``. The inputs meet their budgets in every mode and corner. The outputs meet their budgets in every mode and corner.

.. figures ports end
