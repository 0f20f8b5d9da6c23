.. Written by scripts/integration_figures.py for release 4 (runs tile-7 and top-14, Liberty views remade by the scripts of 5660dc9) from build /var/cache/likasi/intfig5, with the sign-off reports of /var/cache/likasi/rel4, the scan chain report of /var/cache/likasi/rel4 and the Liberty views in /var/cache/likasi/views-probe/views.

.. figures status begin

In the sign-off of release 4 (runs tile-7 and top-14, Liberty views remade by the scripts of 5660dc9), the tile's verdict is SIGNOFF PASS and the top's SIGNOFF PASS. Over every mode and corner, the worst setup slack is +4.9 ps at the top (func, SS) and +91.6 ps in the tile (func, SS), and the worst hold slack is +9.2 ps at the top (func, FF) and +7.3 ps in the tile (func, FF).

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
     - 531.5
     - 24.5
     - 50
     - 502.7 / 556.0
   * - ``clk``
     - TT
     - 385.7
     - 20.0
     - 50
     - 363.4 / 405.1
   * - ``clk``
     - FF
     - 302.7
     - 19.8
     - 50
     - 277.2 / 322.5
   * - ``pclk``
     - SS
     - 148.2
     - 22.9
     - 500
     - 125.3 / 156.8
   * - ``pclk``
     - TT
     - 110.1
     - 24.9
     - 500
     - 85.1 / 117.9
   * - ``pclk``
     - FF
     - 88.8
     - 26.4
     - 500
     - 62.4 / 96.4
   * - tile ``clk``
     - SS
     - 283.9
     - 23.4
     - 50
     - 275.0 / 307.3
   * - tile ``clk``
     - TT
     - 197.1
     - 17.5
     - 50
     - 189.7 / 214.6
   * - tile ``clk``
     - FF
     - 148.2
     - 13.6
     - 50
     - 141.6 / 161.8

The rows are from the functional mode's sign-off of release 4 (runs tile-7 and top-14, Liberty views remade by the scripts of 5660dc9), and the arcs from the Liberty views that ``make views`` wrote from its databases. The top's clock skew in sign-off is 53.3 ps, and its clock pin slew at TT reaches 51.8 ps (``u_store.write_matrix[0]_reg/CLK``) against a limit of 60 ps. In the tile these are 32.3 ps and 45.7 ps. The worst port register of ``clk`` at the top at SS is ``u_staging.elem_valid[6]_reg``.

.. figures clocks end

.. figures scan begin

The top's own chains are listed in the chain report of the scan stitch of release 4 (runs tile-7 and top-14, Liberty views remade by the scripts of 5660dc9).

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

In the top's sign-off of release 4 (runs tile-7 and top-14, Liberty views remade by the scripts of 5660dc9), the worst slack of each kind over every mode and corner is as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Mode, corner
     - Path
   * - Setup at registers
     - +8.8
     - tiles_off, SS
     - ``store_data[13]`` to ``u_store.write_data[13]_reg/D``
   * - Hold at registers
     - +9.2
     - func, FF
     - ``u_mbist.g_check[3].u_misr.signature[22]_reg/QN`` to ``u_mbist.g_check[3].u_misr.signature[46]_reg/SI``
   * - Setup at outputs
     - +4.9
     - func, SS
     - ``u_staging.g_lane[2].stage_e7_data[31]_reg/QN`` to ``out_data[159]``
   * - Hold at outputs
     - +41.3
     - func, FF
     - ``u_regs.apb_pslverr_reg/QN`` to ``apb_pslverr``

The worst setup path to a register starts at the input ``store_data[13]``. The worst hold path to a register starts inside the block, so every input has at least +9.2 ps of hold slack. The inputs meet their budgets in every mode and corner. The outputs meet their budgets in every mode and corner.

.. figures ports end
