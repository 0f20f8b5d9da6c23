Likasi-BMM specification
========================

Likasi-BMM is the bit-matrix multiply unit of a vector processor core. It multiplies 64-bit elements by a stationary 64 x 64 bit matrix over GF(2) at 1.0 GHz in ASAP7. Eight identical tiles (``bmm_tile``, instances ``u_tile0`` to ``u_tile7``) each hold a copy of the active matrix and serve one lane, and the unit takes eight elements and returns eight results per cycle. The tiles are on their own supply, VDD_BMM, which the package regulator switches. The top level (``bmm``) is always on.

.. list-table::
   :header-rows: 1
   :widths: 45 30 10

   * - Unit
     - Module
     - Level
   * - Matrix store, four fakeram_256x64 behind ``bmm_sram``
     - ``bmm_store``
     - top
   * - Load sequencer and broadcast register
     - ``bmm_sequencer``
     - top
   * - Lane staging and output clamps
     - ``bmm_staging``, ``bmm_clamp``
     - top
   * - APB registers, power sequencer, memory BIST
     - ``bmm_regs``, ``bmm_power``, ``bmm_mbist``
     - top
   * - Stationary array, load register, element register
     - ``bmm_array``
     - tile
   * - AND-XOR tree and result register
     - ``bmm_tree``
     - tile

SRAMs, clock gates, synchronizers and clamps are instantiated only through their wrappers (``bmm_sram``, ``bmm_clock_gate``, ``bmm_sync``, ``bmm_clamp``). Every flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset.

Function
--------

Result bit j of element x is the parity of x AND column j of the array, that is the XOR over i of x[i] AND A[i][j]. The store holds 16 matrices of 64 rows. A plain load of matrix m sets array row i to stored row i. A transposed load sets array column i to stored row i. Matrix m is kept in SRAM m[3:2] at address {m[1:0], row}.

Throughput is 8 lanes x 64 bits x 1 GHz = 512 Gb/s. Each tile evaluates all 64 columns in one cycle (``COLUMNS_PER_CYCLE`` = 64 in ``bmm_pkg``). The specification accepts 32 columns, which would halve the throughput. The trial synthesis came in under the size estimate, so 64 is kept. The tile stops elaboration at any other value.

Pipeline
--------

Edge n is the clock edge that ends cycle n-1. An element presented in cycle 0 passes these registers and its result is on ``out_data`` in cycle 7, which is the longest latency the specification allows.

.. list-table::
   :header-rows: 1
   :widths: 8 40 40

   * - Edge
     - Register
     - Place
   * - 1
     - E1, top input register
     - spine, west end (far lanes: west of the SRAM row)
   * - 2
     - E2, lane stage A
     - spine, about one third along
   * - 3
     - E3, lane stage B
     - spine, beside its tile's pins
   * - 4
     - E4, tile element register
     - tile, behind its pins
   * - 5
     - E5, tile result register after the AND-XOR tree
     - tile
   * - 6
     - E6, output stage after the clamps
     - spine, mid-way
   * - 7
     - E7, top output register
     - spine, west end (far lanes: west of the SRAM row)

A load command in cycle L takes this path.

.. list-table::
   :header-rows: 1
   :widths: 12 70

   * - Edge
     - Step
   * - L+1
     - command captured in E1
   * - L+2
     - SRAM read of row 0, addressed straight from E1 in cycle L+1
   * - L+3
     - broadcast register at the spine centre
   * - L+4
     - load register of each tile
   * - L+5+r
     - row r written into the array (row 63 at edge L+68)

Row r is read at edge L+2+r. The tile's load register is reached at edge 4 of its path, as the element register is, and this equality is a design rule. A row written at edge L+5+r is first used by the tree in cycle L+5+r, which is the tree cycle of the element sent in cycle L+r+1. An element sent in cycle L+k therefore sees rows 0 to k-1 of the new matrix and the rest of the old one. The element sent with the load command in cycle L sees only the old matrix, and the element in cycle L+64 only the new one. Elements in cycles L+1 to L+63 are dropped and flagged, and this is the load window.

A broadcast row goes from the tile's load register into the array in one cycle. A transposed load opens the clock gates of all rows and changes only column ``load_row`` of each row, with the other columns fed back from the array, and needs no staging copy of the array.

Element lanes and load commands are judged in the cycle after they are presented, while they sit in E1, against the power state and load state of that cycle. A load presented in the last cycle of RESET is therefore accepted, and one presented in the last cycle of ON is refused.

A store write presented in cycle S is captured at edge S+1 and written at edge S+2. A store write in cycle L-1 is written at edge L+1, before row 0 is read, so the load sees it. A store write in cycles L to L+63 would fall on one of the read edges L+2 to L+65 and is dropped and flagged. The SRAM port serves the BIST first, then a load read, then a store write. The outcome of every such meeting at the ports is given in the collision table of the Likasi-BMM interface.

Clocks and resets
-----------------

``clk`` has a period of 1.0 ns and drives all core logic. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 30 ps setup and 10 ps hold uncertainty. ``pclk`` has a period of 10 ns, is asynchronous to ``clk`` and drives only the pclk half of ``bmm_regs``.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Signal
     - Direction
     - Crossing
   * - ``power_good``
     - in to clk
     - two-flop synchronizer
   * - POWER_ENABLE
     - pclk to clk
     - two-flop synchronizer
   * - status bits and ERROR flags
     - clk to pclk
     - two-flop synchronizer for each bit
   * - MISR signatures
     - clk to pclk
     - held data, read only while the synchronized done flag is set
   * - BIST start, ERROR clear
     - pclk to clk
     - four-phase request and acknowledge
   * - ERROR clear mask
     - pclk to clk
     - held data, stable from request to acknowledge
   * - ``rst_n``, ``presetn``
     - each into the other clock
     - two-flop synchronizer, used only by the handshakes

In the command handshake the pclk sender raises its request only when the request and the synchronized acknowledge are both low. The clk receiver synchronizes the request, acts only on its rising edge, and raises the acknowledge two cycles after its command, once the effect is in the status flops. A sender holds its request while it sees the other side in reset. While the receiver's own side is in reset its edge detector keeps loading from its synchronizer, so a request that is already high when the reset ends is not taken as a new command. A reset of either side alone therefore never creates a command.

The START write sets a busy flag in pclk at once and hides DONE. A START taken while pclk sees the core in reset is dropped without setting the flag, and so is a start still waiting to be sent when the reset is seen, because no port takes a transfer while the logic behind it is in reset. BIST_BUSY is the OR of that flag and the synchronized core-side BIST activity (pending or running). The pclk flag clears once no start is waiting or unacknowledged and the core no longer reports BIST activity. BUSY therefore follows the core.

An ERROR write ORs its 1 bits into a pending mask in pclk. When the handshake is idle the mask moves to an in-flight mask, which clk reads as data when the command arrives. The clk side clears those flags in that cycle, and a flag raised in the same cycle is kept. Pending and in-flight bits read 0. Clears written back to back are collected in the mask and none is lost.

``rst_n`` and ``presetn`` are active low and synchronous. The chip's reset controller deasserts each synchronously to its own clock, and they are timed as inputs (350 ps for ``rst_n``, 4 ns for ``presetn``) and used directly without an internal synchronizer. Every port therefore accepts a transfer in the first cycle after its reset ends. Transfers presented while the logic behind a port is in reset are ignored and not flagged.

A core reset alone (``rst_n`` low, ``presetn`` high) does the following:

- The stream pipeline is emptied. ``out_valid`` is 0 from the first reset edge and results in flight are lost.
- A load is aborted and MATRIX_VALID clears. The stored matrices are kept.
- A store write presented in the cycle before the reset is still written, unless the collision rules drop it, and then no flag is raised.
- A BIST run or pending start is aborted, DONE and FAIL read 0 and BUSY clears.
- ERROR clears, because its flags are kept in clk.
- The power sequencer sets isolation on the first reset edge and drops ``power_request`` one edge later (ISOLATE, then OFF). After the reset it stays in OFF for at least 128 cycles, then powers the tiles up again if POWER_ENABLE is 1, and a matrix must be reloaded.
- A BIST start written once pclk sees the reset (from the pclk edge after the first one that samples ``rst_n`` low, so a reset that no pclk edge samples is not seen and drops nothing) is dropped and BUSY stays 0. So is one whose access phase ends at or before the second pclk edge after ``rst_n`` rises (the third if the synchronizer resolves late), although clk is already out of reset. A start whose access phase ends at the edge where pclk sees the reset is dropped as well, but BUSY reads 1 in the two pclk cycles after it. A start written just before the reset is seen may already be on its way. Then clk acknowledges it without effect if it reaches clk during the reset, after which BUSY clears with DONE 0, and it runs if it reaches clk after the reset.
- An ERROR clear written in the same window is dropped. The reset has cleared ERROR, but a flag raised in the first cycles after the reset stays set (for example ELEM_DROPPED for an element presented in the first cycle after it). A clear on its way that reaches clk after the reset clears as usual.

An APB reset alone (``presetn`` low, ``rst_n`` high) does the following:

- CONTROL returns to 1. If POWER_ENABLE was 0, the tiles are powered up again.
- ERROR reads 0 from the first cycle after the reset, because the reset loads the pending clear mask with all five bits and the clear is sent when the reset ends.
- A start or clear not yet sent is lost. BIST itself is not disturbed, and STATUS, BIST_STATUS and the MISRs go on showing the core's state.
- Streaming, store writes and loads are not disturbed.

After a core reset a store write presented in the first cycle is written, and elements and loads in the first cycle are judged against the power state OFF and are dropped or refused with their flags. After an APB reset a transfer whose setup phase is in the first cycle completes normally.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 10 60

   * - Mode
     - ``clk``
     - Case analysis
   * - ``func``
     - 1.0 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - ``tiles_off``
     - 1.0 ns
     - ``scan_en`` = 0, ``test_mode`` = 0, isolation register holding 1, enables of the tile clock gates at 0

``pclk`` is 10 ns in all modes. The tile has only ``func`` and ``shift``. In ``tiles_off`` the top is timed with the tiles cut off by the clamps and their clocks stopped.

Because the sequencer's flops are on a scan chain, ``test_mode`` overrides its outputs during scan test. ``power_request`` is held at 1, isolation is 0, which makes the clamps transparent and releases the tile input hold, and the tile clock gates are enabled. Scan test starts with the tiles powered.

Power domains
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 50

   * - Supply
     - Switching
     - Contents
   * - VDD
     - always on
     - top logic, the four SRAMs, the clamps
   * - VDD_BMM
     - off-chip, by the package regulator
     - ``u_tile0`` to ``u_tile7``
   * - VSS
     - common ground
     - everything

Both supplies are at the same voltage and need no level shifters. There is no power switch cell on the die. The clamps are AND gates in VDD beside each tile's output pins, 73 for each tile (``result_data``, ``result_valid`` and ``scan_out``), and they force all tile outputs to 0 while isolation is set. While the tiles are off the top holds all tile inputs at 0, including ``rst_n``, and gates each tile's clock low. The power intent is written in UPF 2.0 beside the constraints.

The power sequencer in ``bmm_power`` runs on ``clk``. Its outputs are registered from the next state and change on the same edge as the state.

.. list-table::
   :header-rows: 1
   :widths: 12 6 9 8 8 10 47

   * - State
     - Code
     - Isolation
     - Tile clock
     - Tile reset
     - ``power_request``
     - Leaves when
   * - OFF
     - 0
     - 1
     - off
     - 1
     - 0
     - to WAIT_GOOD at the end of the first cycle, from the 128th cycle in OFF on, in which POWER_ENABLE is 1 and synchronized ``power_good`` is low. The count starts at the first cycle in OFF outside a core reset.
   * - WAIT_GOOD
     - 1
     - 1
     - off
     - 1
     - 1
     - to OFF if POWER_ENABLE is 0, otherwise to RESET when synchronized ``power_good`` is high
   * - RESET
     - 2
     - 1
     - on
     - 1
     - 1
     - to ISOLATE if ``power_good`` falls (POWER_LOST), otherwise to ON after 16 cycles
   * - ON
     - 3
     - 0
     - on
     - 0
     - 1
     - to ISOLATE if ``power_good`` falls (POWER_LOST) or POWER_ENABLE is 0
   * - ISOLATE
     - 4
     - 1
     - off
     - 1
     - 1
     - to OFF on the next edge

A core reset takes WAIT_GOOD, RESET and ON to ISOLATE and the other states to OFF, and holds the OFF counter at 0. Codes 5 to 7 are never entered and go to OFF. ``power_request`` and ``power_good`` form a four-phase handshake with the regulator. The request stays low for at least 128 cycles each time, long enough for the regulator to see, and OFF waits for ``power_good`` to be low before raising it again. Leaving ON aborts a load in progress and clears MATRIX_VALID, and after RESET a matrix must be loaded before elements are accepted. POWER_LOST is raised for a fall of ``power_good`` in RESET or ON. No fall can be seen in WAIT_GOOD, because the first high ``power_good`` moves the sequencer to RESET.

Memory BIST
-----------

A write of 1 to BIST_CONTROL starts March C- on all four SRAMs in parallel at ``clk``. The start waits while a load is reading the store, and loads and store writes are refused from the start command until the run ends. Each SRAM has its own compare and MISR, in the manner of the STUMPS compaction in C. Stroud, *Scan-Based BIST* (section STUMPS).

.. list-table::
   :header-rows: 1
   :widths: 10 14 30 12

   * - Element
     - Order
     - Operations
     - Cycles
   * - 0
     - up
     - w0
     - 256
   * - 1
     - up
     - r0, w1
     - 512
   * - 2
     - up
     - r1, w0
     - 512
   * - 3
     - down
     - r0, w1
     - 512
   * - 4
     - down
     - r1, w0
     - 512
   * - 5
     - up
     - r0
     - 256

The data background is all zeros or all ones across the 64 bits. The run issues 256 x 10 = 2,560 operations, one per cycle, of which 1,280 are reads. A read is compared and compacted in the cycle after it, because the SRAM's read data is unknown after any cycle without a read. The MISR is cleared when the run starts and updates on every read as

    misr <= {misr[62:0], 1'b0} ^ ({64{misr[63]}} & 64'h1B) ^ read_data

which is the polynomial x^64 + x^4 + x^3 + x + 1. The fault-free signature of each SRAM is 0x5555275527272041.

The start command reaches clk in cycle S. BIST is pending from cycle S+1 and, with no load reading, starts running one cycle later. The operations take 2,560 cycles, the last read is compared three cycles after its issue, and DONE is set at edge S+2,565. BIST is therefore active (pending or running) for 2,564 cycles. A FAIL bit is set for an SRAM if any read differs from the expected background. BIST leaves the SRAM contents undefined, and the matrices must be stored again after a run.

Scan
----

Scan is full scan with chains of at most 600 flops. The flops are mapped to DFFHQN cells in synthesis and swapped for their SDFH twins, with SE on ``scan_en``, before placement. A chain never mixes ``clk`` and ``pclk`` flops.

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 40

   * - Level
     - Chains
     - Index
     - Length
   * - tile k
     - 8
     - 8k to 8k+7
     - 4,298 flops in 8 chains, at most 538 each
   * - top, clk
     - 6
     - 64 to 69
     - about 3,140 flops in 6 chains, at most about 524 each
   * - top, pclk
     - 1
     - 70
     - about 87 flops

The tile count is from the trial synthesis, which matches the RTL (4,096 array, 64 + 6 + 1 + 1 load, 64 + 1 element and 64 + 1 result flops). The top counts split the trial's 3,230 flops by the 87 pclk flops counted in the RTL. Chain c of a tile fills the eighth of the tile above its pins, running up its west half and down its east half. ``scan_in`` and ``scan_out`` at the top are indexed as in the table, so index 8k+c is chain c of tile k.

Floorplan
---------

The tile is square at 52% utilization, because it is wire-bound. Its side is the square root of the cell area over 0.52, plus a 0.54 um margin (two rows) on each side, rounded to the 0.27 um row pitch. The trial synthesis gave 3,208 um2 before the scan swap. Swapping the 4,298 flops from DFFHQNx1 (0.292 um2) to SDFHx1 (0.365 um2) adds 313 um2, which makes 3,521 um2, a core side of 82.3 um and a tile side of 83.4 um. The top keeps an 85 um slot for each tile, which holds 3,662 um2 at 52%, about 4% over the trial figure. These are synthesis figures, and placement buffers are not yet counted.

The 8 x 8 um keep-out for the chip's process and thermal monitor is centred a third of the way in from the tile's southwest corner, at (27.8, 27.8) um for an 83.4 um tile. It has a placement blockage, obstructions on M1 to M4, and the placement rows are cut around it. The tile routes on M1 to M6 and its supply pins are M6 straps.

All 221 tile signal pins (148 inputs, 73 outputs) are on the south edge on M5, each with a free track on either side and clear of the M5 supply straps. ``elem_data[b]``, ``load_data[b]`` and ``result_data[b]`` sit together, 0.192 um apart, at (b + 0.5)/64 of the width, because column b's tree and result flop are above them. That gives a slot of 1.30 um (27 M5 tracks) for each bit. The control and scan pins sit in the gaps between bit slots, with ``clk`` at the middle, ``scan_in[c]`` at gap 8c+2 and ``scan_out[c]`` at gap 8c+6.

The top is 373.72 x 234.86 um, a ratio of 1.59. Its width is a 9.98 um margin on the west, four 83.43 um tiles and three 9.98 um channels (9.98 + 333.72 + 29.93, with 0.08 um left at the east edge), so the tiles stand at a 93.41 um pitch. Its height is two tile rows and the 68 um spine (166.86 + 68). The outline was fixed at RTL freeze from the tile as built. Tiles 0 to 3 form the north row from west to east, placed R0 at the north edge, and tiles 4 to 7 the south row, placed MX at the south edge, so every tile's pins face the spine. Tile origins are on the M5 track grid so that the mirrored copies keep their pins on track.

The spine holds the store, the sequencer, the staging and the clamps. Each SRAM (16.72 x 42 um) has all its signal pins on one 42 um edge on M4, so it stands upright, and the four stand in one row on the spine's centre line. S0 and S1 face each other across a 10 um gap (MY and R0), and so do S2 and S3. Each gap holds its pair's write, read select and hold buffers, and the sequencer and broadcast register sit in the 13 um between the pairs. The row is 4 x 16.72 + 2 x 10 + 13 = 99.9 um long and is centred on the tile columns. The spine height is the SRAM's 42 um plus a 13 um strip above and below it (42 + 2 x 13 = 68 um). Each strip carries the two eastern lanes of its row past the SRAM row, 260 signals against 270 M4 and 203 M6 tracks. M6 over the macros adds 656 tracks, so the lanes of both rows use about a third of the horizontal M4 and M6 tracks there. The strips are held to 50% placement density. Lane stages, clamps and output stages sit in the spine along each tile's pin edge, and each lane input of a tile is driven from a top flop a few um away. The broadcast load inputs come from the sequencer's register at the spine centre, up to about 215 um from the outer tiles' pins.

The 1,046 stream pins (526 inputs and 520 outputs) are on the west edge of the spine, inputs on M4 and outputs on M6, over the 67 um between 0.5 um margins. That span has 1,396 M4 and 1,047 M6 tracks. With a free track beside each pin it gives 698 input slots and 523 output slots, 1,221 in all, which leaves 3 output slots spare. North lanes are in the north half, south lanes in the south half and the command pins between them. The nearest tile's lane is outermost, so each lane leaves the bundle without crossing another. E1 and E7 of the near lanes (0, 1, 2, 4, 5 and 6) are placed by the tool between the pins and their tile. Holding every lane's E1 and E7 in a band along the west edge was tried and left the global route 3,080 overflows at placement against 451 without it, because it crowded the strips past the SRAM row (run top-6). The far lanes (3 and 7) are held there, because the tool put their E1 and E7 beside their tiles, and the port path then crossed the die (435 ps from the pin, 44.9 ps short at SS in run top-8). Their 256 flops stand in 16 columns at a 2.16 um pitch from x = 104.5 um, west of the SRAM row, with each stage in four rows that each have two free rows above them, starting level with the lane's lowest pin. Their port nets then end within about 140 um of the west edge, and the rest of the way to the far tile runs between lane flops (E2, E3 and E6). The lane valid flops of E1 and E7 are left to the tool, which placed those of lanes 3 and 7 within 60 um of the west edge in run top-9, beside the lane accept logic. The core reset enters in the south centre channel and reaches every lane stage and tile. That reset has a 350 ps budget, so that 620 ps remain for its fanout across the die after the 30 ps setup uncertainty.

The other 306 pins are on the south edge and enter through the gaps between the south-row tiles, alternating between M7 and M3. The store write, APB, power handshake, ``clk`` and ``rst_n`` (162 pins) use the centre channel, the scan ports of tiles 0, 1, 4 and 5 and of tiles 2, 3, 6 and 7 (64 pins each) use the two other channels, and ``scan_en``, ``test_mode`` and the top chains (16 pins) use the 10 um west margin. The centre channel's 7.6 um between the tile halos holds 118 M7 and 211 M3 tracks for 81 pins on each layer. M3 pins keep 0.08 um clear of the columns of vias that join the M2 rails to the M5 straps, because the lowest rail's via pad lies 13 nm above the pin, which leaves 168 M3 tracks in the centre channel. Above an 8 um strip of port buffers along the south edge, global placement keeps every channel nearly empty (5% density), because channel logic draws its current through the channel's few VDD straps from the spine. The top routes on M1 to M7 and crosses the tiles on M7 only. M8 and M9 carry power.

The top's clock tree reaches each tile's ``clk`` pin earlier than the top's own flops by the tile's insertion delay at each corner, because the lane inputs are driven from top flops only a few um away. The tile's budgets count from the mean edge at its registers, which must lie within 50 ps of the top's register mean at SS and at FF. The tree aims the late end of the tile's clock tree arcs at the top's mean, because the tile's register mean lies near that end. The tile's input minimum of 60 ps does not cover the on-chip variation of the unshared clock paths by itself (about 37 ps at SS on about 370 ps each side), so the top's hold repair adds delay on the tile inputs that need it, and flat timing across the hierarchy checks the result.

The tree is built from a root at the pin in four steps, so that its shape follows the floorplan and not the placement.

- Root. ``clk`` enters in the south centre channel, and a BUFx12f beside the pin drives both the register tree and the tile branch, so the port's driver sees only a few um of wire.
- Tile branch. A BUFx12f at the spine's centre feeds one BUFx12f for the west and one for the east pair of tile columns, and each of those a BUFx8 between the clock gates of a column's two tiles, which face each other across the spine. The gates (ICGx4, because an ICGx1 left 140 ps of slew on the tile pin at SS) stand beside their tiles' ``clk`` pins, so the eight branches have equal length.
- Register tree. The tool builds it with its latency balancing across the clock gates, leaves of at most 12 registers within 30 um and buffers every 60 um on long spans. Each SRAM's clock pin gets a leaf buffer of its own beside the pin, fed from the parent of the nearest ungated register's leaf, so that the SRAM can be balanced apart. A leaf driver whose pins see more than 70 ps of slew at SS on placement estimates is upsized to BUFx16f, or its leaf is split in two, and a lone far register gets a BUFx4 beside it. A leaf whose driver lies across an SRAM from the centroid of its registers gets a new driver among them, because the route around the macro made such leaves two to three times as long as their pin spread (85 ps of slew at TT on the sequencer's broadcast registers in run top-8). The SRAM leaves keep their driver, which already stands at the pin.
- Balance. Every leaf whose registers arrive more than 10 ps before the 95th percentile of the arrivals at SS gets BUFx4 stages ahead of its driver until it meets that target. A register's clock pin is always driven by a leaf driver, never by one of these delay stages. BUFx12f stages ahead of the tile branch's centre buffer or ahead of the register tree's root then bring the tile pins plus the late end of the tile's clock tree arcs within 12 ps of the register mean at SS, or stop at the stage that turns the sign (one stage, from +59.0 to -16.0 ps, in run top-13). The tile's own sign-off puts its register mean 15.3 ps after the late arc at SS (284.5 against 269.2 ps) and 0.4 ps before it at FF (148.6 against 149.0 ps). The mean can lie beyond the arcs because that sign-off drives the tile's ``clk`` through a BUFx2, while the views are written from an ideal edge at the pin.

The balance is set on placement estimates, which read the register tree 38 ps late and the tile pins about 15 ps early at SS. The routed tiles' registers therefore land +41.5 to +54.2 ps from the top's register mean at SS and +18.4 to +24.6 ps at FF (run top-14), so tiles 0, 1, 4 and 5 lie up to 4.2 ps outside the window at SS. In release 5 they land +51.7 to +61.2 ps at SS and +28.4 to +34.9 ps at FF (run top-20), all eight outside at SS. The same lateness moves the mean over all registers 15.2 ps after the top's own mean at SS, so flat timing, which counts the port budgets from that mean, gives the store data inputs 15.2 ps less setup than the top's sign-off does. Three corrections were tried and are not in the flow. BUFx12f stages added after routing, between the root buffer and the register tree, brought the estimate within the window at both corners (about 20 ps at SS and 10 ps at FF each), but they moved the port reference register 13 ps more than the store's write clock and left the store data inputs 76.6 ps short of setup at SS (run top-eco-3). Aiming the tiles 40 ps early at this stage met the window at SS after routing (+2.3 to +14.0 ps), but the repair after the tree then put a 135 ps hold buffer on the isolate register's net across the die, and setup missed by 81.8 ps at SS before the ECO (run top-12). Aiming them 45 ps early, with the setup round after global route, gave the same two stages and the same hold buffer: global route read that path within its margin, the routed top missed setup by 45.5 ps at SS, and after the ECO's threshold voltage swaps 40 endpoints stayed short of hold (run top-17). Repeaters on the tile branch's two long spans and on the register tree's slow branch nets, on another tile build, brought the tiles within +36.7 to +68.6 ps at SS and +13.7 to +35.9 ps at FF, spread over 32 ps among themselves, and left the store data inputs 6.5 ps short of setup at sign-off (run top-21); they are not in the flow.

The balance pass judges the SS corner alone. The store's gated branch hangs on an ungated leaf whose BUFx8 drives 35 to 38 fF of wire into a BUFx4 pad stage, and wire and slew keep about 70% of those stages' SS delay at FF, against about half on the register tree's cell-bound paths. The store's write data registers therefore lie 89.2 ps before the port budgets' reference register at SS and 65.8 ps after it at FF in release 4 (59.7 and 80.9 ps in run top-eco-10), which narrows the store data inputs' window between setup at SS and hold at FF by 141 to 155 ps. The flow does not correct this. Repeaters on every branch net of ``clk`` whose load reads over 60 ps of slew at SS on estimates shortened the wire-bound stages and brought the store's registers from about 30 to about 23 ps after the register mean at FF, enough to pad every hold endpoint on the tile build where the flow had failed, but setup at the store's inputs then missed by 0.9 ps at sign-off (run top-19); they are not in the flow.

Power grid and bumps
--------------------

The top mesh is on M8 (horizontal) and M9 (vertical) with a 10 um pitch, each pitch holding a power strap and a VSS strap 5 um apart, 1.6 um wide, with M9 shifted 2.5 um east of M8. Power straps over the spine are VDD. Over the tile rows they are VDD_BMM above the tiles and VDD in the channels, where the channel's M9 strap runs the whole height, so that the port buffers at the south edge draw VDD from the spine on thick metal. The last power strap of each tile row before the spine stays VDD_BMM across the whole width, because it joins the VDD_BMM straps of the core grid over the spine to the tiles. VDD and VDD_BMM pieces stop 1 um apart, and VSS runs everywhere. The mesh is joined to M7 straps, at an 8 um pitch over the tiles, where they feed the tiles' M6 supply pins, and at 4 um over the spine and channels, where they feed the top's M5 and M6 grid. The half pitch gives each channel two or three straps of each net. The SRAMs are fed from M5 straps over their M4 rails. The tiles have a placement halo of 1.3 um along the spine, so that no cell sits in the last row below a tile, whose outer rail lies beyond the M5 straps where they stop at the tile's 1.0 um grid halo.

Bumps are on a 45 um grid fixed to the die origin, at x = 32.5 + 45n um and y = 6.5 + 45n um, with a 16 um pad, and a grid point carries a bump only where its whole pad lies on the die. That leaves four rows (y = 51.5, 96.5, 141.5 and 186.5 um) of eight, 32 bumps in all, and two of the rows fall inside the spine, 22.5 um either side of its centre line. Over the tile rows VDD_BMM and VSS alternate (8 each). The spine holds 8 VDD and 8 VSS bumps. Its south row is three of four VDD, because it feeds the south channels, and its north row three of four VSS, so that the SRAM row has both rails within one pitch. The shift of M9 puts two straps of its net under every pad. Each bump is modelled as points on its M9 straps under the pad, and these points are the sources of the IR analysis. The Likasi-BMM bump map lists every bump.

The specification limits static IR drop to 3% per rail at 1.25 times the peak workload. Drop is linear in current, so the limit at the workload itself is 3% / 1.25 = 2.4%. Tile and top drops add, and the limit is split as 0.3% inside the tile, whose pins are fed on M6, and 2.1% at the top (0.3 + 2.1 = 2.4). At the typical 0.7 V these are 2.1 mV and 14.7 mV. The peak workload has all lanes streaming random elements against a random half-dense matrix while the store is written, with 3.5 mW for each SRAM.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 30 30

   * - Item
     - Figure
     - Source
   * - tile cells
     - 21,179 cells, 3,208 um2, 4,298 flops
     - trial synthesis
   * - top flops
     - 3,230 (tiles as stubs)
     - trial synthesis
   * - tile instances as placed
     - about 23,000
     - estimate
   * - top instances as placed
     - about 12,000, up to 16,000 with hold buffers at the SRAM pins and the tile boundary
     - estimate
   * - tile tree path, E4 to E5
     - about 650 ps of the 970 ps left after uncertainty
     - estimate at SS
   * - SRAM read to broadcast register
     - 240 ps clock to output with a 10% derate for the typical-only model, then a 4:1 select
     - estimate
   * - top stream ports to E1 and from E7
     - 520 ps inside (1,000 - 450 - 30)
     - specification budget
   * - store-write ports to their register
     - 420 ps inside (1,000 - 550 - 30)
     - specification budget
   * - tile ports
     - at most 300 ps outside, inputs at least 60 ps after the edge
     - team budget
   * - power at peak
     - about 3 mW a tile and 25 mW at the top, of which 14 mW is SRAM
     - estimate

Figures that rest on the SRAM's abstract or typical-only model are estimates. No figure above has been measured on a placed design.
