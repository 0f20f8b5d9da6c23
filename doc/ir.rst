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
     - Worst point at the top
   * - VDD
     - 1.264%
     - none (the tiles draw nothing from VDD)
     - 1.580%
     - port buffer ``input4849`` at the south end of the centre channel (188.27, 2.16 um)
   * - VDD_BMM
     - 0.992%
     - 0.180% (the tile's VDD pins)
     - 1.465%
     - tile 7 (331.92, 42.28 um)
   * - VSS
     - 1.037%
     - 0.146%
     - 1.479%
     - clock buffer ``clkbuf_1_0_0_clk_regs`` beside SRAM 0 (160.22, 101.79 um)

The top's figures are from the sign-off of run top-8 (commit 00c4cb2), the tile's from the sign-off of run tile-3, and the sums from ``make targets`` on the same files. Every rail passes at both levels. Run top-5 had missed at the top with VDD 2.29% and VSS 2.35%, before the channels carried VDD on M8 and M9 and the spine bumps were split evenly between VDD and VSS (run top-ir-1).
