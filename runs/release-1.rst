release-1: runs tile-4 and top-9, both levels from a clean checkout
==================================================================

Commands: ``make signoff SIGNOFF_FLAGS="--release --record"`` on a clean clone of commit 635409b, with build/ empty and linked to a folder outside the checkout, at the make files' own thread counts (8 for the tile, 4 for the top's stages and 8 for its detailed route). Both levels were built from synthesis to GDS in this one command. By the stages' own timers the tile took 57 minutes to GDS and the top 35 minutes (its detailed route 27 minutes, 0 violations).

Both sign-off runs in the command stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, because ``--record`` and ``--release`` cannot go in one run. ``make signoff`` now passes one of them, and ``make record`` and ``make release`` run them apart. On the same build, the sign-off then ran as follows:

- tile: ``signoff run signoff/bmm_tile.toml --release``, whose record check compared the tile's figures with runs/signoff.csv as committed and passed (18 of 18), so the tile's record was not written again;
- top: ``signoff run signoff/bmm.toml --record``, which wrote the top's rows of runs/signoff.csv, then ``signoff run signoff/bmm.toml --release``;
- ``make flat-timing`` and ``make targets`` again, since the first time they had found no sign-off output to read. ``make fourstate``, ``make exit-tests``, ``make scan-sim-tile scan-sim-top`` and ``make top-check`` ran inside ``make signoff``;
- ``make views``.

Later commits change only documents, run records, the ``record`` and ``release`` targets and an option of ``scripts/gds_picture.py``, and no RTL, constraint or flow script, so a checkout of them builds the same databases.

Changes from run top-8
----------------------

- The far lanes' E1 and E7 data flops (lanes 3 and 7, 256 flops) are held west of the SRAM row, level with their pins (``placed 256 far lane flops west of the sram row``).
- A clock leaf whose driver lies across an SRAM from its registers gets a new driver among them (``6 leaf drivers upsized, 29 leaf drivers added, 11 leaves across an SRAM given new drivers``).
- The global-route repair runs inside an incremental global route, with a second hold round.
- The flop swap, extraction, fill, stream and synthesis mapping scripts are shared between the levels.

Sign-off
--------

.. image:: pictures/top-9-routed.png
   :width: 600

The routed top drawn from its GDS with M2 to M7 shown and the M8 and M9 mesh left out (``scripts/gds_picture.py`` with ``-rd layers=20:4060c0,30:c04040,40:40a040,50:d08020,60:8040c0,70:20a0a0``). The tiles show their M7 supply straps, and the SRAMs are empty cells, so their place in the spine shows as gaps in the wiring.

.. code-block:: text

   SIGNOFF PASS bmm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL bmm (not signed off): 26 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL bmm (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The second line is the top's recording run and the third its release run, where an open item counts as failed. ``electrical`` failed only on its pending row (``nothing fails under the pending row bmm:electrical: remove the row``), which is now removed. The top's remaining misses:

.. code-block:: text

   fail setup/func/SS: -0.012152 ns (at least 0), store_data[63] to u_store.write_data[63]_reg/D; 2 of 7905 endpoints miss
   fail hold/func/FF: -0.012294 ns (at least 0), store_data[57] to u_store.write_data[57]_reg/D; 13 of 7881 endpoints miss
   fail hold/shift/SS: -0.037637 ns (at least 0), scan_in[64] to u_staging.g_lane[4].lane_data[2]_reg/SI; 1 of 7943 endpoints miss
   fail hold/shift/FF: -0.030034 ns (at least 0), scan_in[64] to u_staging.g_lane[4].lane_data[2]_reg/SI; 20 of 7943 endpoints miss
   fail slew/func/TT: 62.805 ps (at most 60), u_regs.apb_pslverr_reg/CLK; 1 of 3231 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - top-8
     - top-9
   * - SS setup WNS (ps)
     - -44.9 from lane 7's inputs (26 endpoints), -16.4 to lane 7's outputs
     - -12.2 from store_data (2 endpoints); outputs +37.9
   * - hold WNS func (ps)
     - -14.4 SS, -5.4 TT, -22.1 FF (74 endpoints)
     - +30.4 SS, +10.1 TT, -12.3 FF (13 endpoints, store_data)
   * - hold WNS shift (ps)
     - -58.3 (scan inputs)
     - -37.6 SS, -31.7 TT, -30.0 FF (scan_in[64])
   * - port register skew at SS (ps, limit 50)
     - 55.6, 32 of 1,193 registers
     - 38.0, none over
   * - clock pin slew at TT (ps, limit 60)
     - 84.9, 9 pins
     - 62.8, 1 pin (pclk)
   * - data slew at SS (ps, limit 320)
     - 337, 12 pins over
     - 309, none over
   * - IR drop VDD / VDD_BMM / VSS (limit 2.1%)
     - 1.26% / 0.99% / 1.04%
     - 1.29% / 0.99% / 1.18%
   * - wire length (um)
     - 390,409
     - 378,649
   * - power at the workload
     - 82.3 mW
     - 81.6 mW

Holding the far lanes' flops took lane 7's port paths out of the worst list: the worst input and output paths are now the store's write data and lane 6's outputs (+37.9 ps). With the new leaf drivers the broadcast registers are off the clock slew list, and port register skew fell from 55.6 to 38.0 ps. The one pin still over 60 ps is in the APB clock domain. The misses left are at ports. store_data misses setup at SS on 2 bits and hold at FF on 13 bits, so the write data window is tight at both ends, and the first flop of the shift chain behind scan_in[64] misses hold in shift at every corner. At global route, after its repair, estimated wires gave -8.7 ps of setup and -5.0 ps of hold in func, so the repair there did not close them either, and on extracted wires nothing is repaired until the ECO stage is in the chain.

The store_data paths have a 550 ps maximum and a 0 ps minimum input delay, counted from a reference register that sign-off picks at each corner. In this run that is lane 1's E3 register at 573.6 ps at SS, 40 ps after the top's register mean, and lane 4's E1 register at 280.8 ps at FF, 22 ps before it. The store's gated write clock reaches ``write_data`` at 509.7 ps at SS and 358.6 ps at FF, so 64 ps before the reference at SS and 78 ps after it at FF. The path must then take at least about 87 ps at FF and at most about 310 ps at SS. Hold repair met the FF bound with HB4xp67 delay cells, which take 41 ps at FF and 106 to 111 ps at SS, and the two of them on store_data[63] take 217 ps at SS. Why the SS reference lies 40 ps after the mean was not traced. The tiles' registers, which land 54 to 62 ps after the mean at SS, are one candidate.

The tile's figures equal those of run tile-3 within the record's 2%: setup +90.7 ps at SS, hold +7.2 ps at FF (+8.0 in tile-3), IR drop 0.18% VDD and 0.15% VSS.

Cells of the routed top (``13_route.odb``, by instance name and master):

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
   * - logic from synthesis, as resized
     - 8,919
   * - repair buffers and repeaters
     - 3,672
   * - hold buffers
     - 2,011
   * - port buffers
     - 1,217
   * - clock buffers, gates and pads
     - 690
   * - tie cells
     - 1
   * - taps
     - 8,198
   * - tiles and SRAMs
     - 12

The repair stage inserted 1,863 hold buffers and global route 1 more. That is fewer than the 2,091 and 101 of run top-8, but still one for each 4.4 logic cells. Where they sit was not counted.

Mutants
-------

The tile's release run catches 29 of 30 mutants and 19 of 20 in control, and the top's 30 of 30 and 19 of 20. At a release the tile is judged through the top bench alone. A separate ``signoff run signoff/bmm_tile.toml --only bench,mutants`` at commit b64edfc, on the same draw, caught all 30 and 20, with 24 (row 60's write also lands on row 61) caught by the tile bench's ``rows`` run and 96 (the array's element valid register without its reset) by its ``resets`` run. With each of the two planted, all seven top bench runs pass. A monitor on tile 0's ports during those runs, kept out of the repository, saw 72 writes of row 60, each followed by row 61 with no element between, and 23 ends of reset, none with an element in the last reset cycle, so the top gave the tile no input that shows either fault.

Own checks
----------

``make exit-tests`` passes 12 of 12 steps, with the stuck bit reported in SRAM 2 only on RTL and both netlists. ``make fourstate``, both scan flushes (8 chains of the tile, 71 of the top) and ``make top-check`` (13 of 13) pass.

``make flat-timing`` fails. At SS setup misses by 39.8 ps from store_data to the write data registers (14 endpoints), about 27 ps more than in the top's sign-off, because flat timing counts the budgets from the mean over the top's and the tiles' registers (556.7 ps against 533.6 ps). At FF hold misses by 5.5 ps on one path from lane 1's E3 into tile 1. In shift hold misses by 19.0 ps at SS and 15.3 ps at FF from scan_in[64]. Hold inside the tiles is +7.2 ps at FF and into the tiles +17.6 ps at SS.

``make targets`` fails 1 of 8:

.. code-block:: text

   FAIL    tile clk pin + tile insertion at SS  top register mean +/- 50 ps  worst +62.1 ps at u_tile1/clk (311.3 + 284.5 against 533.6); all +53.6 to +62.1 ps
   pass    tile clk pin + tile insertion at FF  top register mean +/- 50 ps  worst +35.6 ps at u_tile1/clk (189.6 + 148.6 against 302.6); all +29.9 to +35.6 ps

The clock tree stage put three stages ahead of the register tree and stopped with the tiles 9.8 ps late on placement estimates (``registers 571.4 ps, tile registers 581.2 ps at SS``). After routing the top's registers arrive at 533.6 ps, 38 ps earlier than estimated, and the tile pins about 15 ps later. A second alignment at global route would not help as the estimates stand: the stage's clock report puts the register mean at 613.7 ps at SS on global-route estimates, 80 ps after the extracted figure, and the tile pins at 350.1 to 369.9 ps against about 311 ps extracted. The alignment needs either extracted wires, in an ECO stage, or estimates corrected for the difference between the leaf nets on the low layers and the tile branch on the high ones. Summed over the levels at 1.25 times the workload, VDD is 1.62%, VDD_BMM 1.46% and VSS 1.66%, against 3%.

``make views`` built every view of both levels.

Not run or not met
------------------

- The top's ECO stage is not in its chain, so nothing is repaired on extracted wires.
- A top trial on the tile's stub views, run beside this one to try the changed scripts early, stopped in the clock tree stage (``can't read "delay"``), because the stub Liberty has no clock tree path arcs to align against. Its clock tree and later stages were run only after arcs were added by hand to the trial's copy of the stub, which is not part of the flow.
