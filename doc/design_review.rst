Likasi-BMM design review
========================

The plan in the Likasi-BMM specification was reviewed against the requirements by working concrete cases through it. Each finding below is a fault shown by its failing case, and the fix given is the one now in the RTL, constraints or flow. Rows R2-1 to R2-4 are from the second review of the plan, after the command crossings and the power sequencer had changed, and rows R3-1 to R3-8 from the third, of the top's clock structure and the stream registers held at the west edge. R3-4 is left out, because it held only if the port budgets counted from the clock port, and they count from the register mean. Rows R4-1 to R4-4 are from the fourth review, of the far lanes' E1 and E7 flops held west of the SRAM row and of the clock leaves given new drivers across an SRAM. Rows R5-1 to R5-7 are from the fifth review, of delay stages added to the top's register tree after routing to bring the tiles' registers within the 50 ps window. The step was tried in run top-eco-3 and is not in the flow, so most of its rows end in the text of the specification. The band of stream registers was later dropped for routing congestion (run top-6). The tests and runs in the last column are planned. Which of them exist and pass is recorded in the Status section of the Likasi-BMM readme.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 33 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - In ON, a core reset of 4 cycles drops ``power_request`` and raises it again 4 ns later, while the synchronized ``power_good`` still reads 1. The sequencer went through RESET to ON and released isolation about 20 ns later, while the regulator was removing VDD_BMM in answer to the short drop, so ``out_valid`` became unknown. A ``power_good`` bounce during a load left MATRIX_VALID set with rows lost.
     - high
     - Four-phase handshake with the regulator. OFF raises the request only after ``power_good`` is seen low, a fall in RESET or ON goes through ISOLATE to OFF with POWER_LOST, and leaving ON aborts the load and clears MATRIX_VALID.
     - test=power (core reset of 4 cycles in ON, CONTROL written 0 then 1 at once, ``power_good`` glitch during a load)
   * - DR-2
     - After one BIST run the pclk start toggle and its clk reference flop both held 1. An APB reset cleared the toggle, and two cycles later the difference read as a start, so March C- overwrote all 16 matrices in mid-stream. A core reset alone did the same from the clk side, and a poll just after a start read the previous DONE.
     - high
     - Four-phase request and acknowledge that acts only on a rising request. Each reset is synchronized into the other domain, a sender waits while the other side is in reset, and a receiver's edge detector follows its synchronizer during its own reset. The START write sets BUSY and hides DONE in pclk at once.
     - test=bist, test=resets (each reset alone in mid-stream after a completed run, with no run started and the stored matrices kept)
   * - DR-3
     - In shift mode the sequencer's flops take chain data on every edge, so isolation, the tile input hold and ``power_request`` follow the pattern. With the hold on, each tile's ``scan_en`` is held at 0 and its chains capture instead of shifting.
     - high
     - ``test_mode`` forces ``power_request`` to 1, isolation to 0 (clamps transparent, input hold released) and the tile clock gates on. Scan test starts with the tiles powered.
     - scan shift simulation through every chain, from a state in which the sequencer would isolate
   * - DR-4
     - The kit's model of the SRAM writes ``mem | wd_in`` and starts unknown. A row stored after reset reads unknown bits, a rewritten row reads the OR of both values, and March C- fails on all four SRAMs. Its read data is also unknown after a cycle with ``ce_in`` low.
     - high
     - The team's own model with plain writes, the same ports and the one-cycle read is named as the macro's model in all runs. The broadcast register and the MISRs load only in the cycle after a read.
     - test=loads (a row stored twice with different data, then loaded), test=bist, BIST on the final netlist
   * - DR-5
     - The SRAM macro is 16.72 x 42 um with all signal pins on one 42 um edge on M4 and must stand upright. Two macros stacked in the spine need 84 um against 68 um, and turned by 90 degrees their pins lie under their own obstruction.
     - high
     - The four stand in one row on the spine's centre line in two facing pairs, whose gaps hold their logic and hold buffers, about 100 um long. That leaves 13 um strips and M6 for the lanes that pass the row.
     - floorplan check script, global-route congestion at the SRAM row of the first placed top
   * - DR-6
     - Scaled from the kit's 2.7% for a single source point at 4 mW, the SRAM stretch at about 8 mW for each VDD bump shows 5.4% with bump centres as sources, and a spine band with one bump row shows 4.2%. Both exceed the top's 1.8% in the first split of 0.6% and 1.8%.
     - high
     - Fixed bump offset with two bump rows in the spine, and each bump modelled as points on its straps under the pad. The limit is split as 0.3% in the tile, where the kit shows about 0.2%, and 2.1% at the top. Run top-5 then showed VSS short beside the SRAMs and VDD short at the south end of the centre channel, so the spine bumps are now split evenly between VDD and VSS (the north row three of four VSS, over the SRAM row), the M9 straps are shifted so that each pad covers two of its net, and the channels carry VDD on M8 and M9.
     - ``signoff`` ir at tile and top, with VSS checked at the SRAM row (runs top-5 and top-ir-1)
   * - DR-7
     - E3 and the broadcast register drive tile inputs from a few um away. At FF the data arrives about 50 ps after the edge, while the tile's flops are clocked 80 to 90 ps late through the top's clock gate and the tile's own tree, so about 1,200 tile inputs miss hold by about 45 ps and need 3,500 to 4,700 buffers.
     - medium
     - The top's clock tree reaches each tile's ``clk`` pin early by the tile's insertion delay at each corner, and the tile's constraints give its inputs a 60 ps minimum for what is left. The top estimate allows up to 16,000 instances with hold buffers.
     - flat timing across the hierarchy at FF
   * - DR-8
     - At 32 columns an element sent with a plain load in cycle L has columns 32 to 63 evaluated in cycle L+5, after the new row 0 was written at edge L+5, and it gets neither matrix's product.
     - medium
     - At 32 columns the window is cycles L to L+63. The trial synthesis kept 64 columns and the tile refuses any other value at elaboration. The built window is L+1 to L+63.
     - test=window (elements in cycles L and L+64 at the built setting)
   * - DR-9
     - With each reset synchronized in its own domain, the logic stayed in reset for two cycles after ``presetn`` or ``rst_n`` rose, while ``apb_pready`` was 1 and the streams have no stall. A CONTROL write in the first cycle after reset was lost but completed on the bus.
     - medium
     - The chip's reset controller deasserts both resets synchronously. They are timed as inputs and used directly, and each port accepts a transfer in the first cycle after its reset ends.
     - test=resets (each reset alone in mid-traffic, with an access in the first cycle after it)
   * - DR-10
     - The tile's port list had one-bit ``scan_in`` and ``scan_out``, which is one chain of about 4,300 flops against the limit of 600.
     - low
     - Eight chains in each tile (``scan_in[7:0]``, ``scan_out[7:0]``), at most 538 flops each at the trial count, and 221 signal pins on the tile's south edge.
     - floorplan and scan check script, scan shift simulation
   * - R2-1
     - A BIST start written during a matrix load began March C- at once. The rows read after it came from SRAMs that the march was overwriting, so the tiles took march patterns as the active matrix. MATRIX_VALID was set at the end of the load and no flag was raised.
     - high
     - The start stays pending in clk while the sequencer has a read enabled, up to the load's last read at edge L+65, and the run begins in cycle L+66. Loads and store writes are refused with BIST_TRAFFIC from the start command until the run ends, and the load completes with the stored matrix.
     - test=collisions
   * - R2-2
     - After a ``power_good`` loss in ON the sequencer passed ISOLATE, OFF and WAIT_GOOD on consecutive edges, because ``power_good`` was already low, so ``power_request`` dropped for only 1 ns, which the regulator need not see. Clearing POWER_ENABLE in WAIT_GOOD also left the request high.
     - high
     - OFF holds ``power_request`` low for at least 128 cycles, counted from every entry to OFF and held at 0 during a core reset. WAIT_GOOD returns to OFF when POWER_ENABLE is 0, ahead of a ``power_good`` rise in the same cycle.
     - test=power
   * - R2-3
     - A core reset during BIST cleared the clk side, but BUSY in pclk waited for a DONE that never came and stayed 1 for good. A start written during a core reset was lost the same way. It never ran and BUSY stayed set.
     - medium
     - BUSY is the pclk start flag ORed with the synchronized core BIST activity, and the flag clears once the start is acknowledged and the core reports no BIST pending or running. The core reset aborts BIST with DONE 0. A start written while pclk sees the core in reset is dropped and does not set BUSY, because no port takes a transfer while the logic behind it is in reset. One whose request reached clk during the reset is acknowledged without effect, and BUSY clears with DONE 0.
     - test=resets
   * - R2-4
     - ERROR clears written in consecutive APB transfers met a busy handshake, and the second clear was dropped, leaving its flag set.
     - medium
     - Cleared bits are ORed into a pending mask in pclk and sent together when the handshake is idle, and pending or in-flight bits read 0. An APB reset loads the mask with all five bits, and ERROR reads 0 from the first cycle after it.
     - test=resets (clears in consecutive transfers)
   * - R3-1
     - The interface gave the tile's input window (60 to 300 ps) after the edge at the tile's ``clk`` pin. With that pin reached 262 to 286 ps before the top's registers, the tile's own hold check at its first flops would miss by about 240 ps on all 137 data inputs, and the lane inputs would arrive 310 to 340 ps after that edge. The broadcast load inputs come from the spine centre, up to about 215 um from the far tiles' pins.
     - high
     - The window counts from the mean edge at the tile's registers, as the tile's constraints have always set it, and the interface now says so and names the load inputs' source.
     - tile sign-off (port budgets, slack), top sign-off on the tile's views, ``make flat-timing``
   * - R3-2
     - Only the root is common to E3 and the tile's first flop, so about 370 ps of clock path on each side is unshared. 5% of it, the 12 ps balance tolerance and the 10 ps hold uncertainty come to about 60 ps at SS, against the tile's 60 ps input minimum.
     - medium
     - The top's hold repair adds delay on the tile inputs that need it, at SS and FF. The tile's arcs stay aimed at the top's mean, because they span 49 ps and the tile registers must lie within 50 ps of the mean at both ends.
     - top sign-off (hold at every corner), ``make flat-timing``, hold buffer count in the run record
   * - R3-3
     - 520 outputs on M6 with a free track beside each use 1,040 of the 1,047 M6 tracks at the west edge, and the core grid's horizontal M6 straps also run to that edge.
     - medium
     - None in the plan. The pin script puts each pin on a free track clear of the supply straps, and all 1,046 stream pins were placed and routed with DRC and LVS clean.
     - ``signoff`` drc, lvs and routing (runs top-5 and later)
   * - R3-5
     - Each padded leaf has its own chain of delay stages, so two neighbouring leaves share no clock path below their branch, and a scan hop between them at FF needs about 31 ps of hold against about 28 ps of clock to output.
     - low
     - A clock gate whose leaves are all early is padded once ahead of its clock pin, shared by all its leaves. Hops that still miss get hold repair in every mode.
     - top sign-off hold in func and shift, hold buffer count in the run record
   * - R3-6
     - 1,000 - 350 - 30 is 620 ps, not the 650 ps given for the core reset's fanout.
     - low
     - Corrected to 620 ps.
     - specification text
   * - R3-7
     - The buffer between the clock gates of tile columns 1 and 2 falls on SRAM 0 and SRAM 3, whose outlines span those x positions at the spine's centre line.
     - low
     - The legalizer moves each buffer to the nearest free site. The eight tile pins arrive within 2 ps of each other after the tree is built.
     - clock tree report of the stage, ``signoff`` clocks
   * - R3-8
     - A window of 24 ps cannot always be reached with whole stages of about 20 ps or more, and the alignment loop could then add stages on alternate sides without end.
     - low
     - The loop stops where the offset changes sign, which leaves at most one stage of offset.
     - clock tree report of the stage, ``make targets``
   * - R4-1
     - Each lane stage has 65 flops, not 64 (526 inputs are 8 x 65 + 6). The 256 held flops leave the E1 and E7 valid flops of lanes 3 and 7 to the tool, which could put them beside the far tiles, as it did with the data flops in run top-8.
     - medium
     - None in the plan. The valid flops feed the lane accept logic at the west edge, and the tool placed those of lanes 3 and 7 within 60 um of it (x = 30.8 to 59.4 um in run top-9).
     - placement of run top-9, top sign-off slack
   * - R4-2
     - The specification said that an SRAM clock pin joins the leaf of the nearest register, and that leaves driving an SRAM keep their driver. The nearest register of S1 or S2 can lie across a macro, which would leave a long leaf with its driver kept.
     - low
     - The text was wrong. The clock tree stage gives each SRAM clock pin a leaf buffer of its own beside the pin, fed from the parent of the nearest register's leaf, and the specification now says so.
     - clock tree log of run top-9, top sign-off clocks
   * - R4-3
     - A leaf given a new driver among its registers still has its parent net routed around the SRAM, and the slew and balance steps run on placement estimates that do not see the detour.
     - low
     - None in the plan. The parent net drives one buffer input, whose slew is not a register clock pin's. Clock slew and port register skew are measured on extracted wires at sign-off.
     - top sign-off clocks (run top-9)
   * - R4-4
     - The text said the cross-die wire runs from E1 to E2, but E2 stands about one third along the spine, inside the span of the held far-lane flops, and the pipeline table still put E1 and E7 at the west end.
     - low
     - Corrected. The far lanes' port nets end within about 140 um of the west edge, the rest runs between lane flops, and the pipeline table gives the far lanes' place.
     - specification text
   * - R5-1
     - The specification gave the tile clock window two ways. One reading put every tile arc between -50 and 0 ps of the top's mean, which leaves 1 ps of freedom for arcs that span 49 ps, while the tiles already differ by 8.4 ps at SS.
     - medium
     - One rule, in the specification and in ``make targets``: the tile's register mean within 50 ps of the top's register mean at SS and at FF.
     - ``make targets``
   * - R5-2
     - The alignment steered the tile pins plus the late arc, while the budgets count from the tile's register mean, which lies 15.3 ps after the late arc at SS. With the mean as the aim, the same rule would have added a third stage.
     - medium
     - The specification gives the gap at SS and FF. The step is not in the flow.
     - specification text, run top-eco-3
   * - R5-3
     - A BUFx12f stage adds about 20 ps at SS and 10 ps at FF, while the offsets to correct were nearly equal at both corners (+31.0 to +39.5 and +33.6 to +39.4 ps on the ECO's estimate), so no whole number of stages brings both corners near zero.
     - medium
     - Stated in the specification. The step is not in the flow.
     - specification text, run top-eco-3
   * - R5-4
     - The specification said that each tile input is driven from a top flop a few um away, but the broadcast load inputs come from the sequencer's register at the spine centre, about 215 um from the outer tiles' pins, and fan out to eight tiles.
     - medium
     - Text corrected. The path keeps the 300 ps input budget, and the top's sign-off times it.
     - top sign-off slack (setup into ``load_data`` +334 ps at SS in run top-10)
   * - R5-5
     - Delaying the top's registers after routing takes hold margin from the tile outputs into E6, whose budget gives no minimum output time.
     - low
     - The step is not in the flow. Had it been, it came ahead of the ECO's hold repair.
     - top sign-off slack (hold from ``result_data`` +25.5 ps at FF in run top-10)
   * - R5-6
     - A clock change after routing moves the port reference, and a fixed latency in the constraints or the views would then be stale.
     - low
     - None needed. The constraints take the reference register from the layout in every timing session, and the views and integration notes are written from the final layout.
     - top sign-off slack, ``make views``
   * - R5-7
     - The text put the new stages after the root's own, which could be read as ahead of the split between the register tree and the tile branch, where they would shift nothing.
     - low
     - The specification names the place, between the root buffer and the register tree.
     - specification text
