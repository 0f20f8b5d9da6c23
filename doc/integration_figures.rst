.. Written by scripts/integration_figures.py for release 3 (runs tile-6 and top-13) from build build/rel3, with the sign-off reports of /var/cache/likasi/rel3, the scan chain report of /var/cache/likasi/rel3 and the Liberty views in /var/cache/likasi/wt-int/rel3/views.

.. figures status begin

In the sign-off of release 3 (runs tile-6 and top-13), the tile's verdict is SIGNOFF PASS and the top's SIGNOFF FAIL. The timing figures at the top's ports are therefore not final. Over every mode and corner, the worst setup slack is +12.1 ps at the top (func, SS) and +91.6 ps in the tile (func, SS), and the worst hold slack is +0.5 ps at the top (tiles_off, FF) and +7.3 ps in the tile (func, FF).

These items of the two sign-offs do not pass.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Item
     - Result
   * - ``bmm``
     - slack
     - ``pending/*``
     - fail: ``nothing fails under the pending row bmm:slack: remove the row``
   * - ``bmm``
     - clocks
     - ``pending/*``
     - fail: ``nothing fails under the pending row bmm:clocks: remove the row``
   * - ``bmm``
     - electrical
     - ``slew/func/SS``
     - fail: ``1 pins over; worst _08428_/A1 0.3233 ns (at most 0.32)``
   * - ``bmm``
     - electrical
     - ``slew/shift/SS``
     - fail: ``1 pins over; worst _08428_/A1 0.3233 ns (at most 0.32)``
   * - ``bmm``
     - electrical
     - ``slew/tiles_off/SS``
     - fail: ``1 pins over; worst _08428_/A1 0.3233 ns (at most 0.32)``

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
     - 532.1
     - 24.0
     - 50
     - 454.5 / 287.9
   * - ``clk``
     - TT
     - 386.3
     - 20.5
     - 50
     - 326.3 / 215.3
   * - ``clk``
     - FF
     - 303.2
     - 21.0
     - 50
     - 256.6 / 324.2
   * - ``pclk``
     - SS
     - 146.7
     - 19.8
     - 500
     - 85.1 / 122.9
   * - ``pclk``
     - TT
     - 109.3
     - 21.9
     - 500
     - 62.6 / 99.1
   * - ``pclk``
     - FF
     - 88.3
     - 23.4
     - 500
     - 49.9 / 85.8
   * - tile ``clk``
     - SS
     - 283.9
     - 23.4
     - 50
     - 221.8 / 268.8
   * - tile ``clk``
     - TT
     - 197.1
     - 17.5
     - 50
     - 156.8 / 191.7
   * - tile ``clk``
     - FF
     - 148.2
     - 13.6
     - 50
     - 119.8 / 148.8

The rows are from the functional mode's sign-off of release 3 (runs tile-6 and top-13), and the arcs from the Liberty views that ``make views`` wrote from its databases. The top's clock skew in sign-off is 53.4 ps, and its clock pin slew at TT reaches 50.8 ps (``u_store.write_matrix[0]_reg/CLK``) against a limit of 60 ps. In the tile these are 32.3 ps and 45.7 ps. The worst port register of ``clk`` at the top at SS is ``u_staging.elem_valid[6]_reg``. In the views the minimum arc exceeds the maximum for ``clk`` at SS and ``clk`` at TT. The cause has not been found, so the chip's clock tree should be balanced to the mean insertion from sign-off, not to these arcs.

.. figures clocks end

.. figures scan begin

The top's own chains are listed in the chain report of the scan stitch of release 3 (runs tile-6 and top-13).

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

In the top's sign-off of release 3 (runs tile-6 and top-13), the worst slack of each kind over every mode and corner is as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Mode, corner
     - Path
   * - Setup at registers
     - +23.5
     - tiles_off, SS
     - ``store_data[38]`` to ``u_store.write_data[38]_reg/D``
   * - Hold at registers
     - +0.5
     - tiles_off, FF
     - ``store_data[0]`` to ``u_store.write_data[0]_reg/D``
   * - Setup at outputs
     - +12.1
     - func, SS
     - ``u_staging.g_lane[2].stage_e7_data[31]_reg/QN`` to ``out_data[159]``
   * - Hold at outputs
     - +44.0
     - func, FF
     - ``u_staging.g_lane[5].stage_e7_data[3]_reg/QN`` to ``out_data[323]``

The worst setup path to a register starts at the input ``store_data[38]``. The worst hold path to a register starts at the input ``store_data[0]``. The inputs meet their budgets in every mode and corner. The outputs meet their budgets in every mode and corner.

.. figures ports end
