IR drop
=======

The unit has three rails. VDD feeds the top logic, the four SRAMs and the clamps from bumps over the spine, VDD_BMM feeds the eight tiles from bumps over the tile rows, and VSS is common and has bumps over both. The bump map has 32 bumps: 8 VDD and 8 VSS over the spine, and 8 VDD_BMM and 8 VSS over the tile rows (see the Likasi-BMM bump map). The top's M8 and M9 mesh carries each rail from its bumps, VDD runs down the channels to the port buffers at the south edge, and M7 straps over the tiles feed the tiles' M6 supply pins. The drop inside a tile adds to the drop of the top's grid at that tile's pins.

The analysis is static, at the power of the peak workload (all lanes streaming random elements against a random half-dense matrix while the store is written), from signoff's ``ir`` check with each bump modelled as points on its M9 straps under the pad. Each SRAM counts at 6.35 mW: the kit's Liberty power at the workload, 2.85 mW, plus the 3.5 mW that the specification states and the sign-off configuration adds. That is more than the specification's 3.5 mW per SRAM, so the VDD and VSS figures are conservative, and they are estimates because the SRAM's model is typical only.

The specification's limit is 3% per rail at 1.25 times the workload, which is 2.4% at the workload, shared as 0.3% inside the tile and 2.1% at the top.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top at the workload (limit 2.1%)
     - Tile at the workload (limit 0.3%)
     - Summed at 1.25 x the workload (limit 3%)
   * - VDD
     - 1.35%
     - none (the tiles draw nothing from VDD)
     - 1.69%
   * - VDD_BMM
     - 0.99%
     - 0.18% (the tile's VDD pins)
     - 1.46%
   * - VSS
     - 1.18%
     - 0.15%
     - 1.66%

These are the figures of release 5, the layout handed over: the top's from the sign-off of run top-20, the tile's from that of run tile-10, and the sums from ``make targets`` on the same build. Its record keeps them to two decimals, and its sign-off reports were not kept, so they do not give its worst points. Every rail passes at both levels.

The worst points below are from run top-22 and run tile-11, a clean build of the same RTL, constraints and flow, whose top read VDD 1.364%, VDD_BMM 0.992% and VSS 1.034%, and whose tile read 0.180% and 0.146%.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst point at the top (run top-22)
     - Worst point in the tile (run tile-11, tile coordinates)
   * - VDD
     - clock delay buffer ``clkdelay_06295`` at the south end of the centre channel (191.92, 2.16 um), 9.55 mV
     - none
   * - VDD_BMM
     - tile 7 (331.92, 42.28 um), 6.94 mV
     - register ``_33704_`` (21.41, 1.35 um), 1.26 mV
   * - VSS
     - repeater ``wire7301`` between SRAM 0 and SRAM 1 (167.18, 100.17 um), 7.24 mV
     - clock buffer ``clkbuf_2_2_0_u_array.element_clk`` (60.70, 1.08 um), 1.02 mV
