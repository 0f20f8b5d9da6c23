Likasi-BMM static IR drop
=========================

The unit has three rails. VDD feeds the top logic, the four SRAMs and the clamps from bumps over the spine, VDD_BMM feeds the eight tiles from bumps over the tile rows, and VSS is common and has bumps over both. The bump map of run top-5 has 32 bumps: 12 VDD (four of them over the SRAM row), 8 VDD_BMM and 12 VSS, of which 8 are over the tile rows. The top's M8 and M9 mesh carries each rail from its bumps, and M7 straps over the tiles feed the tiles' M6 supply pins. The drop inside a tile adds to the drop of the top's grid at that tile's pins.

The specification limits static drop to 3% of each rail at 1.25 times the peak workload. The team's split of that limit at the workload itself is 0.3% inside the tile and 2.1% at the top, as derived in the Likasi-BMM specification, section Power grid and bumps. At 0.70 V, 3% is 21 mV.

Figures
-------

The figures below are the state before the change to the top's grid that is in progress, and they will be replaced when it lands. The top's are from the sign-off of run top-5 (flow at commit dd7d748, sign-off at commit 0eeda50). The tile's are from the sign-off of run tile-2's database (flow at commit 55bc870, sign-off at commit e164f29). The sums are from ``make targets`` on the same files.

.. list-table::
   :header-rows: 1

   * - Rail
     - Level
     - Drop (%)
     - Drop (mV)
     - Limit (%)
     - Worst point (um), or the sum
     - Run
   * - VDD
     - top
     - 2.29 (misses)
     - 16.0
     - 2.1
     - port buffer ``wire5674`` at (188.19, 1.08)
     - top-5
   * - VDD_BMM
     - top
     - 1.19
     - 8.32
     - 2.1
     - ``u_tile7`` at (331.92, 42.28)
     - top-5
   * - VSS
     - top
     - 2.35 (misses)
     - 16.5
     - 2.1
     - SRAM 2 (``u_store.g_sram[2].u_sram.u_macro``) at (206.65, 117.22)
     - top-5
   * - VDD (VDD_BMM at the top)
     - tile
     - 0.18
     - 1.27
     - 0.3
     - ``_34175_`` at (51.49, 0.81) in tile coordinates
     - tile-2
   * - VSS
     - tile
     - 0.14
     - 1.00
     - 0.3
     - ``_36217_`` at (81.89, 1.62) in tile coordinates
     - tile-2
   * - VDD
     - top, at 1.25 x the workload
     - 2.86
     - 20.0
     - 3
     - the top's, since the tiles draw nothing from VDD, 2.291 x 1.25
     - top-5
   * - VDD_BMM
     - top and tile, at 1.25 x the workload
     - 1.71
     - 12.0
     - 3
     - the top's and the tile's, (1.189 + 0.181) x 1.25
     - top-5, tile-2
   * - VSS
     - top and tile, at 1.25 x the workload
     - 3.12 (misses)
     - 21.8
     - 3
     - the top's and the tile's, (2.353 + 0.143) x 1.25
     - top-5, tile-2

VDD is worst at the port buffers in the strip along the south edge of the centre channel, which draw their current through the channel's few VDD straps from the spine. VSS is worst beside SRAM 2 at the middle of the spine, where every bump over the SRAM row is VDD. The tile's worst points lie in its lowest rows, along the south edge that carries its pins. The sums add each level's worst drop wherever it lies, so they bound the drop at any one point. VSS misses the sum by 0.12 points and the top's share by 0.25 points, and VDD misses the top's share by 0.19 points. Each miss is listed in the sign-off pending list.

Power in the analysis
---------------------

The drop is computed at the power of the workload run of the testbench (``test=workload``, 1,372 to 3,381 ns), in which all lanes stream random elements against a random half-dense matrix while the store is written. The analysis is static at the typical corner, with the bumps modelled as ideal sources at points on the M9 straps under each pad (54 points for VDD, 24 for VDD_BMM and 42 for VSS). The tile is analysed alone with its M6 pins as ideal sources, and each tile counts at the top with its own run's 4.52 mW. Glitch power is not counted, because the activity comes from a run without cell delays.

.. list-table::
   :header-rows: 1

   * - Item
     - Power (mW)
   * - whole unit at the workload
     - 82.13
   * - VDD (top logic, SRAMs, clamps)
     - 45.9
   * - VDD_BMM (8 tiles x 4.52)
     - 36.2
   * - each SRAM, Liberty power at the workload
     - 2.850 to 2.855
   * - each SRAM, added by the sign-off configuration
     - 3.5
   * - each SRAM in the analysis
     - 6.350 to 6.355

The kit's SRAM view has typical power only, so every SRAM figure is an estimate. The sign-off configuration adds the specified 3.5 mW to each SRAM's own Liberty power rather than replacing it, so the analysis carries 6.35 mW for each SRAM against the specification's 3.5 mW (25.4 mW for the four against 14 mW). The VDD and VSS drops at the top are therefore pessimistic by the share of that 11.4 mW. These SRAM figures were read from the power report (``instances.tsv``) and from the instance powers that sign-off passed to its IR solver.
