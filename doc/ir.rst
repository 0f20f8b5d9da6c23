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
     - 1.293%
     - none (the tiles draw nothing from VDD)
     - 1.616%
     - clock delay buffer ``clkdelay_06294`` at the south end of the centre channel (191.92, 2.16 um)
   * - VDD_BMM
     - 0.992%
     - 0.178% (the tile's VDD pins)
     - 1.462%
     - tile 7 (331.92, 42.28 um)
   * - VSS
     - 1.181%
     - 0.146%
     - 1.659%
     - repeater ``wire9760`` beside SRAM 0 (166.97, 98.01 um)

The top's figures are from the sign-off of run top-9 and the tile's from that of run tile-4 (both commit 635409b, release 1.0), and the sums from ``make targets`` on the same files. Every rail passes at both levels. Run top-5 had missed at the top with VDD 2.29% and VSS 2.35%, before the channels carried VDD on M8 and M9 and the spine bumps were split evenly between VDD and VSS (run top-ir-1).
