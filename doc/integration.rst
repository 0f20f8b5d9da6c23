Likasi-BMM integration notes
============================

The block ``bmm`` is delivered as a hard macro for the chip's floorplan. It contains eight hardened tiles (``bmm_tile``, instances ``u_tile0`` to ``u_tile7``) on the switched supply VDD_BMM, and the always-on top with the matrix store, the load sequencer, the lane staging and clamps, and the APB registers with the power sequencer and the memory BIST. The function, the registers and the behaviour at the ports are given in the Likasi-BMM specification and the Likasi-BMM interface.

The layout handed over is release 5 (runs tile-10 and top-20, one ``make signoff`` at commit 4c0a4aa). The sign-off status below, the Clocks table, the top's scan chains and the port slack are written by ``make integration-figures`` from its sign-off reports, scan chain report and Liberty views. Its databases were not kept, so the outline, pins, placements and keep-out boxes, which the floorplan scripts set, and the read-back of the SDC views were taken from runs tile-11 and top-22, a clean build of the same RTL, constraints and flow. Every other figure names its run.

.. include:: integration_figures.rst
   :start-after: .. figures status begin
   :end-before: .. figures status end

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Outline (um)
     - Signal routing
     - Supply
   * - ``bmm``
     - 373.72 x 234.86
     - M1 to M7
     - M8 and M9 mesh, VDD, VDD_BMM and VSS
   * - ``bmm_tile``
     - 83.43 x 83.43
     - M1 to M6
     - VDD and VSS pins, 19 M6 straps each across the tile

The outlines, the pins and the placement table were read from the final databases of runs tile-11 and top-22. The origin is the southwest corner. The top's abstract blocks every layer from M1 to M9 over the whole outline, so the chip routes nothing across the block. Supply reaches the block through the bumps over its M9 straps, whose positions and nets are given in :doc:`bump_map`. The supply pins in the abstract are only the grid's stubs at the outline.

Every signal pin is on the west or the south edge. The west edge faces the vector register file and carries the streams along the spine. The south edge carries the rest through the gaps between the south-row tiles, alternating between M3 and M7 where a group has both.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``in_valid``, ``in_data``, ``in_load``, ``in_matrix``, ``in_transpose``
     - 526
     - west
     - M4
     - y = 84.0 to 150.9, command pins at y = 117.1 to 117.8
   * - ``out_valid``, ``out_data``
     - 520
     - west
     - M6
     - y = 84.0 to 150.9
   * - ``store_valid``, ``store_matrix``, ``store_row``, ``store_data``
     - 75
     - south
     - M3 and M7
     - x = 188.0 to 191.6
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``power_request``, ``power_good``
     - 6
     - south
     - M3 and M7
     - x = 191.3 to 192.0
   * - ``apb_*``
     - 81
     - south
     - M3 and M7
     - x = 191.9 to 195.6
   * - ``scan_en``, ``test_mode``
     - 2
     - south
     - M7, M3
     - x = 1.7 and 2.0
   * - ``scan_in``, ``scan_out``
     - 142
     - south
     - M7, M3
     - x = 2.6 to 288.9, in three groups

In each half of the stream pins, the lanes of the nearest tile are outermost. The scan ports of tiles 0, 1, 4 and 5 (indices 0 to 15 and 32 to 47) enter between ``u_tile4`` and ``u_tile5``, those of tiles 2, 3, 6 and 7 (16 to 31 and 48 to 63) between ``u_tile6`` and ``u_tile7``, and the top's chains (64 to 70) in the west margin beside ``scan_en`` and ``test_mode``. The top's tiles and SRAMs are placed as follows.

.. list-table::
   :header-rows: 1

   * - Instances
     - Orientation
     - Lower left corner (um)
   * - ``u_tile0`` to ``u_tile3``
     - R0
     - x = 9.984, 103.392, 196.8, 290.208, y = 151.43
   * - ``u_tile4`` to ``u_tile7``
     - MX
     - x = 9.984, 103.392, 196.8, 290.208, y = 0
   * - ``u_store.g_sram[0]`` to ``[3]`` ``.u_sram.u_macro`` (fakeram_256x64, 16.72 x 42 um)
     - MY, R0, MY, R0
     - x = 141.858, 168.588, 198.288, 225.018, y = 96.432

Monitor keep-out
----------------

Each tile keeps an 8 x 8 um area free for the chip's process and thermal monitor. It holds no cells and no placement rows, and it has a placement blockage and obstructions on M1 to M4. The top routes over the tiles on M7 only, so M1 to M4 stay free over the keep-out at the chip level too. The south-row tiles are mirrored, so in the chip's coordinates their keep-outs lie a third of the way in from each tile's northwest corner.

.. list-table::
   :header-rows: 1

   * - Tile
     - Keep-out (um), lower left to upper right
   * - any, in tile coordinates
     - (23.81, 23.81) to (31.81, 31.81)
   * - ``u_tile0``
     - (33.794, 175.24) to (41.794, 183.24)
   * - ``u_tile1``
     - (127.202, 175.24) to (135.202, 183.24)
   * - ``u_tile2``
     - (220.61, 175.24) to (228.61, 183.24)
   * - ``u_tile3``
     - (314.018, 175.24) to (322.018, 183.24)
   * - ``u_tile4``
     - (33.794, 51.62) to (41.794, 59.62)
   * - ``u_tile5``
     - (127.202, 51.62) to (135.202, 59.62)
   * - ``u_tile6``
     - (220.61, 51.62) to (228.61, 59.62)
   * - ``u_tile7``
     - (314.018, 51.62) to (322.018, 59.62)

The boxes were read from the final databases of runs tile-11 and top-22. A query of those databases finds no cell and no placement row of either level inside them. Their GDS holds no shape inside them on M1 to M4 or on a device layer. The only shape there is an outline of each box on layer 31/0, which the stream writes for the tile's placement blockage and which is not a layer of the kit.

Clocks
------

``clk`` runs at 1.0 GHz in operation and at 100 MHz in scan shift. ``pclk`` runs at 100 MHz and is asynchronous to ``clk``. Setup uncertainty is 30 ps and hold uncertainty 10 ps. The block contains its own clock trees, and the top gates each tile's clock.

The port budgets count from the mean clock arrival at the block's own registers. The chip's clock tree must therefore be balanced to those registers, which the clock reaches one insertion delay after the ``clk`` and ``pclk`` pins. In sign-off the clock ports are driven by a BUFx2_ASAP7_75t_R. The clock tree path arcs of the Liberty views are measured in the same way, with that driver on the clock port and midway between the early and the late arrival of each register. ``min_clock_tree_path`` gives the earliest register and ``max_clock_tree_path`` the latest, and the mean insertion from sign-off lies between them. At the top, the SRAM clock pins and the registers inside the tiles are not counted. The other arcs of the views are timed without the driver, from an ideal edge at the pin. The arcs in the table are those of the rising edge.

.. include:: integration_figures.rst
   :start-after: .. figures clocks begin
   :end-before: .. figures clocks end

Resets
------

``rst_n`` resets the ``clk`` logic and ``presetn`` the APB registers. Both are active low and synchronous, and each is used directly in its own clock domain without an internal synchronizer. The chip's reset controller must drive each from a register on its own clock, asserted and deasserted synchronously, because both edges are timed as inputs with the budgets of the port table (350 ps for ``rst_n``, 4 ns for ``presetn``). Each reset is also synchronized into the other clock, where it is used only by the register handshakes.

Either reset can be applied alone, with the outcomes given in the Likasi-BMM interface, section Resets. Every port accepts a transfer in the first cycle after its own reset ends, and a transfer presented during its reset is ignored without a flag. A core reset takes the power sequencer through ISOLATE to OFF. Because CONTROL resets to 1, the sequencer then requests VDD_BMM again by itself after at least 128 cycles in OFF, and the matrices must be loaded again once the tiles are ON. The stored matrices are kept while VDD stays up. The tiles' own reset comes from the sequencer and is not a chip signal.

Power domains and isolation
---------------------------

.. list-table::
   :header-rows: 1

   * - Supply
     - UPF
     - Switching
     - Contents
   * - VDD
     - PD_TOP, supply set ``always_on``
     - always on
     - the top logic, the four SRAMs, the clamps
   * - VDD_BMM
     - PD_TILES, supply set ``tiles``
     - off-chip, by the package regulator
     - ``u_tile0`` to ``u_tile7``
   * - VSS
     - both
     - common ground
     - everything

VDD and VDD_BMM are both at 0.70 V in the UPF's port states, so no level shifters are needed, and there is no switch cell on the die. The power state table has two states, ``tiles_on`` and ``tiles_off``. The chip's UPF must supply VDD_BMM as a switched net to the bumps over the tile rows and keep VDD on whenever the block is used.

Isolation is in the block already. Each tile's 73 outputs (``result_data``, ``result_valid`` and ``scan_out``) pass through AND clamps on VDD beside the tile (``u_staging.g_lane[k].u_clamp``, 584 cells in all), which force them to 0 while ``isolate`` is high. While the tiles are off the top also holds every tile input at 0, ``rst_n`` included, and stops each tile's clock at its clock gate. The UPF strategy ``tile_outputs`` describes these clamps with clamp value 0, isolation signal ``isolate`` active high and location parent, and ``tile_inputs`` has no isolation. Implementation tools must not add isolation cells for these strategies.

Power-switch handshake
----------------------

``power_request`` (out, from a register) and ``power_good`` (in, to a two-flop synchronizer on ``clk``) form a four-phase handshake with the package regulator. Both are asynchronous at the port and bounded to 1 ns inside the block. The power sequencer in ``bmm_power`` runs on ``clk`` through these states.

.. list-table::
   :header-rows: 1

   * - State
     - Isolation
     - Tile clock
     - Tile reset
     - ``power_request``
     - Leaves when
   * - OFF
     - 1
     - off
     - 1
     - 0
     - at the end of the first cycle, from the 128th cycle in OFF on, in which POWER_ENABLE is 1 and ``power_good`` is seen low. The count starts at the first cycle in OFF outside a core reset.
   * - WAIT_GOOD
     - 1
     - off
     - 1
     - 1
     - to RESET when ``power_good`` is seen high, to OFF if POWER_ENABLE is 0
   * - RESET
     - 1
     - on
     - 1
     - 1
     - to ON after 16 cycles, to ISOLATE if ``power_good`` falls
   * - ON
     - 0
     - on
     - 0
     - 1
     - to ISOLATE if ``power_good`` falls or POWER_ENABLE is 0
   * - ISOLATE
     - 1
     - off
     - 1
     - 1
     - to OFF on the next edge

Isolation is therefore set one cycle before the request falls, and released only after 16 cycles of tile reset with the clock running. The regulator must do the following:

- Raise ``power_good`` only after ``power_request`` has risen and VDD_BMM is stable within its operating range.
- Keep ``power_good`` high while the request is high and VDD_BMM is good. A fall while the request is high is a power loss, which raises POWER_LOST and takes the tiles to OFF.
- Lower ``power_good`` after ``power_request`` has fallen. The tiles are isolated, held in reset and stopped before the request falls, so VDD_BMM may be removed at any time after that.
- Drive ``power_good`` without glitches. It is sampled through two flops, so a pulse shorter than a ``clk`` cycle may be missed, and one that is seen in RESET or ON counts as a power loss.

``power_request`` stays low for at least 128 ``clk`` cycles each time (128 ns at 1.0 GHz), and it rises again only once ``power_good`` has been seen low. The testbench's regulator model checks that low time, and that the request never rises while ``power_good`` is still high. Its power-cycle run (``test=power``) passes on the RTL and on both netlists in release 5's sign-off (run top-20), as does ``make exit-tests`` on the same build. During scan test ``test_mode`` holds ``power_request`` at 1 and isolation at 0, so VDD_BMM must be up for scan test.

Scan test
---------

Scan is full scan over 71 chains of at most 538 flops, with ``scan_en`` selecting shift and ``test_mode`` set for the whole scan test. Shift runs at 100 MHz, and the scan ports have a 3 ns budget each way in shift. Outside scan test the chip must hold ``scan_en``, ``test_mode`` and every ``scan_in`` at 0, and ``scan_out`` carries no meaning.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` index
     - Chain
     - Clock
     - Flops
   * - 8k + c (k = 0 to 7, c = 0 to 7)
     - chain c of tile k
     - ``clk``
     - 4,298 per tile, at most 538 a chain (run tile-10)

.. include:: integration_figures.rst
   :start-after: .. figures scan begin
   :end-before: .. figures scan end

``make top-check`` traces the chains again on the placed database. The scan flops (SDFHx1_ASAP7_75t_R) have only an inverted output, so each flop inverts the data that it shifts and a chain of odd length inverts from ``scan_in`` to ``scan_out``. Pattern generation must take the chain order and polarity from the netlist view. ``test_mode`` overrides the power sequencer, which holds isolation at 0, the tile clock gates open and ``power_request`` at 1, so scan test starts with the tiles powered.

Memory BIST
-----------

The March C- BIST of the four SRAMs is run over APB on a powered or unpowered tile array, since the store is on VDD.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Effect
   * - 1
     - write 0x1 to BIST_CONTROL (0x010)
     - starts the run and sets BUSY
   * - 2
     - read BIST_STATUS (0x014) until BUSY (bit 1) is 0
     - the run takes 2,564 ``clk`` cycles after the start reaches ``clk``
   * - 3
     - read BIST_STATUS
     - DONE (bit 0) is 1, and FAIL bit 4+k is 1 if SRAM k failed
   * - 4
     - read MISR_LO k (0x020 + 8k) and MISR_HI k (0x024 + 8k)
     - 0x27272041 and 0x55552755 for a fault-free SRAM
   * - 5
     - store every matrix again, then load one
     - the run leaves the SRAM contents undefined

A start waits while a load is reading the store. During the run, loads and store writes are dropped with BIST_TRAFFIC, and elements are accepted with the matrix already in the tiles. The BIST run of the testbench (``test=bist``) passes on the RTL and on both netlists in release 5's sign-off (run top-20), and ``make exit-tests`` finds a stuck bit planted in SRAM 2 on the same build.

Port budgets
------------

The budget is the part of the cycle used outside the block. It is counted from the mean clock arrival at the block's registers (a register near that mean is the reference pin in the SDC views). Every input is driven by a BUFx2_ASAP7_75t_R and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, max / min
     - Modes
   * - ``in_valid``, ``in_data``, ``in_load``, ``in_matrix``, ``in_transpose``
     - ``clk``
     - input 450 ps / 0
     - all
   * - ``out_valid``, ``out_data``
     - ``clk``
     - output 450 ps / 0
     - all
   * - ``store_valid``, ``store_matrix``, ``store_row``, ``store_data``
     - ``clk``
     - input 550 ps / 0
     - all
   * - ``rst_n``
     - ``clk``
     - input 350 ps / 0
     - all
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``presetn``
     - ``pclk``
     - input 4 ns / 0
     - all
   * - ``apb_prdata``, ``apb_pslverr``
     - ``pclk``
     - output 4 ns / 0
     - all
   * - ``apb_pready``
     - none
     - tied to 1
     -
   * - ``power_good``
     - none
     - 1 ns to the synchronizer, no hold check
     - all
   * - ``power_request``
     - none
     - 1 ns from its register, no hold check
     - all
   * - ``scan_in[69:0]``, ``scan_out[69:0]``
     - ``clk``
     - 3 ns / 0 each way
     - shift
   * - ``scan_in[70]``, ``scan_out[70]``
     - ``pclk``
     - 3 ns / 0 each way
     - shift
   * - ``scan_en``, ``test_mode``
     - none
     - static
     - held by case analysis in each mode

.. include:: integration_figures.rst
   :start-after: .. figures ports begin
   :end-before: .. figures ports end

These slacks count from the mean over the top's own registers, as sign-off does. In release 5 (runs tile-10 and top-20) the tiles' registers land +51.7 to +61.2 ps after that mean at SS, so the mean over the top's and the tiles' registers lies 21.9 ps later. Counted from that later mean, as ``make flat-timing`` does, seven endpoints fed by input ports miss setup at SS, the worst ``store_data[33]`` by 13.6 ps.

Estimates and placeholders
--------------------------

The kit's SRAM, fakeram_256x64, has a typical timing view only. It is timed with a 10% derate at every corner, and the top's sign-off derates the tile's views by the same 10%. Paths through the SRAMs, the top's Liberty views and the power and IR figures are therefore estimates. The SRAM's power in the analysis is its Liberty power at the workload plus 3.5 mW, as described in :doc:`ir`.

The kit has no layout for the SRAM, so the top's GDS contains fakeram_256x64 as an empty cell, placed four times at the positions in the placement table. The chip integrator must replace this cell with the real memory's layout, of the same outline and pins, before DRC, LVS and tape-out. DRC and LVS of the top were run with the empty cell. The top's DRC deck runs on a sample of the die's windows (183 of 912 in the sign-off of run top-22).

Hand-off views
--------------

``make views`` writes the views into build/views/bmm and build/views/bmm_tile from the final database of each level (``VIEWS_TOP_DB`` and ``VIEWS_TILE_DB``, by default the filled databases), and copies the GDS that the flow streamed from it (``VIEWS_TOP_GDS`` and ``VIEWS_TILE_GDS``). An ECO stage that follows the fill names its own database and stream in these variables. The build stops on a missing input or an empty view. None of the views is kept in the repository.

.. list-table::
   :header-rows: 1

   * - Files
     - Contents
   * - bmm.gds, bmm_tile.gds
     - layout, the top's with the tile's layout and the empty fakeram_256x64 cell
   * - bmm.lef, bmm_tile.lef
     - abstract with the outline, the pins and every used layer blocked over the whole outline
   * - bmm.v, bmm_tile.v
     - netlist without fill and tap cells. The top's instantiates ``bmm_tile`` and ``fakeram_256x64``.
   * - bmm_slow.lib, bmm_typical.lib, bmm_fast.lib and the tile's
     - timing model of the routed block at SS, TT and FF in the functional mode
   * - bmm_slow.spef, bmm_typical.spef, bmm_fast.spef and the tile's
     - parasitics extracted from the final database
   * - bmm_func.sdc, bmm_shift.sdc, bmm_tiles_off.sdc, bmm_tile_func.sdc, bmm_tile_shift.sdc
     - the constraints of each mode as read on the final database, clocks propagated
   * - bmm.upf
     - power intent of the top

Each Liberty view is written in an OpenROAD session with that corner alone, because with several corners loaded the fast view takes the slow corner's clock to output. It is timed from the level's constraints without their ``set_driving_cell``, because the model would otherwise count the clock port's driver into every arc. In run tile-11 the tile's LEF view equals the one that the tile flow wrote for the top's sign-off, and its Liberty views differ from the flow's only in the clock tree path arcs, which the flow takes from the tool (221.0 to 267.2 ps on the rising edge at SS) and the views measure at the registers (274.2 to 307.3 ps).

The kit has one set of extraction rules, so the three SPEF files of a level hold the same parasitics. The SDC views are in ps and fF, and the top's name the tile's library cell by the views' library names (``bmm_tile_slow``, ``bmm_tile_fast``). Their reference registers were chosen with the slow and fast corners loaded, as the flow reads its constraints, and sign-off chooses its own at each corner. The tile has the functional and shift modes only, and it is one power domain, so the UPF is the top's alone.

Read back on the final database of run top-22 with its SPEF views, the functional and tiles-off SDC views give the setup and hold slack of that run's sign-off within 0.4 ps at SS, and the functional view within 0.3 ps at FF. The shift view does not, because OpenSTA passes no rising edge through a clock gate whose SE is held at 1 and so leaves the gated registers untimed in shift. Sign-off times them.
