Likasi-BMM interface
====================

The block ``bmm`` contains eight tiles (``bmm_tile``, instances ``u_tile0`` to ``u_tile7``). Tile k serves lane k, which is ``in_data[64k+63:64k]`` and ``out_data[64k+63:64k]``. The streams are valid-only and have no back-pressure. A transfer presented in cycle n is driven during cycle n and sampled at the edge that ends it.

Top ports
---------

The budget is the part of the cycle used outside the block, given to the tools as the input or output delay.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 8 14 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Use
   * - ``clk``
     - in
     - 1
     -
     - 1.0 ns period
     - core clock
   * - ``rst_n``
     - in
     - 1
     - clk
     - 350 ps
     - core reset, active low, synchronous
   * - ``in_valid``
     - in
     - 8
     - clk
     - 450 ps
     - lane k carries an element
   * - ``in_data``
     - in
     - 512
     - clk
     - 450 ps
     - elements, lane k in bits 64k+63 to 64k
   * - ``in_load``
     - in
     - 1
     - clk
     - 450 ps
     - load command
   * - ``in_matrix``
     - in
     - 4
     - clk
     - 450 ps
     - matrix to load, valid with ``in_load``
   * - ``in_transpose``
     - in
     - 1
     - clk
     - 450 ps
     - 1 for a transposed load, valid with ``in_load``
   * - ``out_valid``
     - out
     - 8
     - clk
     - 450 ps
     - lane k carries a result, reset to 0
   * - ``out_data``
     - out
     - 512
     - clk
     - 450 ps
     - results, no reset
   * - ``store_valid``
     - in
     - 1
     - clk
     - 550 ps
     - store write
   * - ``store_matrix``
     - in
     - 4
     - clk
     - 550 ps
     - matrix written
   * - ``store_row``
     - in
     - 6
     - clk
     - 550 ps
     - row written
   * - ``store_data``
     - in
     - 64
     - clk
     - 550 ps
     - row data, bit j is column j
   * - ``pclk``
     - in
     - 1
     -
     - 10 ns period
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - pclk
     - 4 ns
     - APB reset, active low, synchronous
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - 4 ns
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - 4 ns
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - 4 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - 4 ns
     - read data, from a register
   * - ``apb_pready``
     - out
     - 1
     -
     - constant
     - tied to 1
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - 4 ns
     - unmapped address, from a register
   * - ``power_request``
     - out
     - 1
     - clk
     - asynchronous
     - request for VDD_BMM, from a register, forced to 1 by ``test_mode``
   * - ``power_good``
     - in
     - 1
     -
     - asynchronous
     - VDD_BMM is up, enters a two-flop synchronizer
   * - ``scan_en``
     - in
     - 1
     - clk
     - static
     - scan shift
   * - ``test_mode``
     - in
     - 1
     - clk
     - static
     - scan test, overrides the power sequencer's outputs
   * - ``scan_in``
     - in
     - 71
     - clk, pclk
     - 3 ns, shift only
     - chain inputs, held at 0 outside scan test
   * - ``scan_out``
     - out
     - 71
     - clk, pclk
     - 3 ns, shift only
     - chain outputs

Index 8k+c of ``scan_in`` and ``scan_out`` is chain c of tile k (0 to 63), 64 to 69 are the top's ``clk`` chains and 70 is the top's ``pclk`` chain, which shifts on ``pclk``. Until the chains are stitched in the flow, ``scan_out`` is driven to 0.

Tile ports
----------

Each tile data input goes straight to a flop or to the enable of a clock gate, and each output comes straight from a flop. The top drives the inputs from flops a few um away. Inputs arrive at most 300 ps and at least 60 ps after the mean clock edge at the tile's registers, and outputs may use 300 ps outside the tile, counted from the same edge. The top reaches the tile's ``clk`` pin early by the tile's own insertion delay, so that this edge lines up with the top's register mean. The broadcast load inputs come from the sequencer's register at the spine centre and use the 300 ps for the wire across the spine.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 60

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - gated by the top, low while the tiles are off
   * - ``rst_n``
     - in
     - 1
     - synchronous, low in all power states but ON
   * - ``elem_valid``
     - in
     - 1
     - element on ``elem_data``
   * - ``elem_data``
     - in
     - 64
     - element
   * - ``load_valid``
     - in
     - 1
     - row on ``load_data``
   * - ``load_row``
     - in
     - 6
     - row index r
   * - ``load_transpose``
     - in
     - 1
     - write column r instead of row r
   * - ``load_data``
     - in
     - 64
     - stored row r
   * - ``result_valid``
     - out
     - 1
     - result on ``result_data``
   * - ``result_data``
     - out
     - 64
     - result, bit j is the parity of element AND column j
   * - ``scan_en``
     - in
     - 1
     - scan shift
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs

An element presented to the tile in cycle t is captured at edge t+1 and its result is on ``result_data`` in cycle t+2. A row presented in cycle t is captured in the load register at edge t+1 and written into the array at edge t+2. The tree evaluates in cycle t+1 with the array as written up to edge t+1, so an element and a row presented in the same cycle do not meet. While the tiles are off every tile input is 0 and every tile output is forced to 0 by the clamps at the top.

Streams
-------

An element is accepted when, in the cycle after it is presented, the tiles are ON and MATRIX_VALID is set, which it is not during a load window. Acceptance covers all lanes of a cycle together. A lane accepted in cycle n gives ``out_valid[k]`` = 1 and its result on ``out_data[64k+63:64k]`` in cycle n+7. Result bit j is the XOR over i of ``x[i] AND A[i][j]``. A lane with ``out_valid[k]`` = 0 keeps its last result on ``out_data``, which is unknown until the lane's first result, except that the first edge of a core reset loads the result that was due in the next cycle, with ``out_valid`` 0. A cycle with any lane valid that is not accepted raises ELEM_DROPPED, and its lanes give no result.

A load command (``in_load`` with ``in_matrix`` and ``in_transpose``) presented in cycle L is accepted when, in cycle L+1, the tiles are ON, no earlier load is still reading and BIST is neither pending nor running. An accepted load reads row r at edge L+2+r and writes it into every tile's array at edge L+5+r. It clears MATRIX_VALID from cycle L+2 and sets it again from cycle L+65. A refused load has no effect except its flags.

A store write presented in cycle S is captured at edge S+1 and written at edge S+2, unless it is dropped. Writes to one row take effect in order and the last one wins. Matrix m is in SRAM m[3:2] at address {m[1:0], ``store_row``}, and ``store_data`` bit j is column j of that row.

APB registers
-------------

The APB port has zero wait states (``apb_pready`` is 1). Read data and ``apb_pslverr`` are registered at the end of the setup phase and are valid in the access phase. A write takes effect at the end of the access phase, so a transfer that follows it reads the new value. ``apb_prdata`` is 0 for writes. An unmapped address gives ``apb_pslverr`` = 1 and read data 0, and the write is ignored. The unmapped addresses are 0x018, 0x01C, 0x040 to 0xFFF, and every address with ``apb_paddr[1:0]`` other than 0. Writes to read-only registers are ignored without an error.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 12

   * - Offset
     - Register
     - Access
     - Reset
   * - 0x000
     - ID
     - RO
     - 0x424D4D01
   * - 0x004
     - CONTROL
     - RW
     - 0x00000001
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
   * - 0x00C
     - ERROR
     - W1C
     - 0x00000000
   * - 0x010
     - BIST_CONTROL
     - WO
     - 0x00000000
   * - 0x014
     - BIST_STATUS
     - RO
     - 0x00000000
   * - 0x020 + 8k
     - MISR_LO k (k = 0 to 3)
     - RO
     - 0x00000000
   * - 0x024 + 8k
     - MISR_HI k (k = 0 to 3)
     - RO
     - 0x00000000

The reset values hold after both resets. STATUS, ERROR, BIST_STATUS and the MISRs show state that is kept in ``clk``, so after an APB reset alone they show the core's state, except ERROR, which is cleared. Bits not listed below read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 8 18 60

   * - Register
     - Bits
     - Field
     - Meaning
   * - ID
     - 31:0
     - ID
     - 0x424D4D01
   * - CONTROL
     - 0
     - POWER_ENABLE
     - 1 asks for the tiles to be powered. Clearing it in ON takes the tiles through ISOLATE to OFF.
   * - STATUS
     - 2:0
     - POWER_STATE
     - sequencer state: OFF 0, WAIT_GOOD 1, RESET 2, ON 3, ISOLATE 4
   * - STATUS
     - 4
     - LOAD_BUSY
     - the sequencer is reading a matrix (cycles L+2 to L+64 of a load)
   * - STATUS
     - 5
     - MATRIX_VALID
     - the tiles hold a complete matrix and elements are accepted
   * - STATUS
     - 6
     - BIST_BUSY
     - same as BIST_STATUS BUSY
   * - ERROR
     - 0
     - STORE_IN_LOAD
     - a store write met the reads of a load and was dropped
   * - ERROR
     - 1
     - ELEM_DROPPED
     - a cycle with valid lanes was not accepted
   * - ERROR
     - 2
     - LOAD_REFUSED
     - a load command came while another load was reading or the tiles were not ON
   * - ERROR
     - 3
     - POWER_LOST
     - ``power_good`` fell in RESET or ON
   * - ERROR
     - 4
     - BIST_TRAFFIC
     - a load command or store write came while BIST was pending or running and was dropped
   * - BIST_CONTROL
     - 0
     - START
     - writing 1 starts a BIST run. Writing 0 does nothing, and the register reads 0.
   * - BIST_STATUS
     - 0
     - DONE
     - the last run completed. Reads 0 while BUSY is 1, and therefore from the START write on.
   * - BIST_STATUS
     - 1
     - BUSY
     - set by the START write, cleared when the core has finished or dropped the run
   * - BIST_STATUS
     - 7:4
     - FAIL
     - bit 4+k is set if SRAM k failed. Reads 0 unless DONE.
   * - MISR_LO k
     - 31:0
     - SIGNATURE
     - MISR k bits 31:0, reads 0 unless DONE. Fault-free value 0x27272041.
   * - MISR_HI k
     - 31:0
     - SIGNATURE
     - MISR k bits 63:32, reads 0 unless DONE. Fault-free value 0x55552755.

ERROR flags are sticky. Writing 1 to a bit clears it and writing 0 leaves it. A bit written 1 reads 0 from the next transfer on, and it can read 1 again only for an event after the clear has reached ``clk``, unless a core reset drops the clear (section Collisions). Each status, ERROR and BIST bit that is kept in ``clk`` is synchronized into ``pclk`` on its own. A read shows it as it was in ``clk`` at the ``pclk`` edge two edges before the one that ends the setup phase, and a bit that changes at about that edge can show either value. POWER_STATE can then show a code that mixes the old and new states (for example 7 between ON and ISOLATE). An ERROR flag for a transfer presented in cycle n is set in ``clk`` at edge n+3, and POWER_LOST at edge X+2, where X is the first cycle in ISOLATE. The length of a BIST run is given in the Likasi-BMM specification, section Memory BIST.

Power handshake
---------------

The package regulator must follow a four-phase handshake. It raises ``power_good`` only after ``power_request`` has risen and VDD_BMM is stable, and lowers it after ``power_request`` has fallen. A fall of ``power_good`` while the request is high is a power loss (POWER_LOST). ``power_request`` stays low for at least 128 ``clk`` cycles each time, and rises again only after ``power_good`` has been seen low. ``power_good`` is sampled through two flops, so a pulse shorter than a ``clk`` cycle may be missed, and one that is seen in RESET or ON is handled as a power loss.

Resets
------

A core reset alone empties the pipeline (``out_valid`` 0 from the first reset edge), aborts a load and any BIST, clears ERROR, DONE and FAIL, and takes the power sequencer through ISOLATE to OFF. A BIST start written during it is dropped. The stored matrices are kept, and a matrix must be loaded again once the tiles are back ON. An APB reset alone returns CONTROL to 1, clears ERROR and drops a start or clear that was not yet sent. It does not disturb streaming, store writes, loads or a BIST run. Every port accepts a transfer in the first cycle after its own reset ends, and a transfer presented during its reset is ignored without a flag. By APB convention the requester is in the same reset as ``presetn``, so no transfer is presented during it, although ``apb_pready`` stays 1.

Collisions
----------

A load accepted in cycle L reads the store in cycles L+1 to L+64 (edges L+2 to L+65). Its window for elements and further loads is cycles L+1 to L+63. X is the first cycle in which the tiles are not ON after leaving ON. A CONTROL write is seen by the power sequencer from the cycle that begins at the second or third ``clk`` edge after the ``pclk`` edge that ends its access phase. A BIST start or ERROR clear is sent at the next ``pclk`` edge when the handshake of its kind is idle, and otherwise 6 to 8 ``pclk`` cycles after the previous one of its kind was sent. It acts in the cycle that begins at the third or fourth ``clk`` edge after it is sent, which is the 13th or 14th ``clk`` edge after the access phase of a write that found its handshake idle. The order against ``clk`` traffic within these windows is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Store write in cycles L to L+63
     - dropped, STORE_IN_LOAD
   * - Store write in cycle L-1
     - written at edge L+1 and seen by the load
   * - Element in cycle L
     - accepted with the old matrix if MATRIX_VALID was set, otherwise dropped with ELEM_DROPPED
   * - Element in cycles L+1 to L+63
     - dropped, ELEM_DROPPED
   * - Element from cycle L+64
     - accepted with the new matrix
   * - Load in cycles L+1 to L+63
     - refused, LOAD_REFUSED. The running load is not disturbed.
   * - Load in cycle L+64
     - accepted, and it opens a new window
   * - Load or store write while BIST is pending or running
     - dropped, BIST_TRAFFIC
   * - Load in a window while BIST is pending
     - refused, LOAD_REFUSED and BIST_TRAFFIC
   * - Store write in a window while BIST is pending
     - dropped, STORE_IN_LOAD and BIST_TRAFFIC
   * - Store write after a load was aborted by leaving ON
     - the load stops reading in cycle X, and a store write from cycle X-1 on is written without a flag. One in cycles L to X-2 is dropped with STORE_IN_LOAD.
   * - BIST start during a load
     - pending until the last read, then runs from cycle L+66 with its first SRAM access at edge L+68. Loads and store writes meanwhile are dropped with BIST_TRAFFIC. The load completes and MATRIX_VALID is set.
   * - BIST start during a load that is then aborted
     - runs from the cycle after the reads stop
   * - BIST start while BIST is pending or running
     - ignored. BUSY stays 1 until the running BIST ends, and DONE then reports that run.
   * - BIST start after BUSY has cleared
     - a new run. DONE, FAIL and the MISRs read 0 until it ends.
   * - Elements during BIST
     - accepted with the active matrix, since BIST uses only the store
   * - Elements while the tiles are not ON
     - dropped, ELEM_DROPPED
   * - Load while the tiles are not ON
     - refused, LOAD_REFUSED
   * - Store write or BIST while the tiles are not ON
     - written or run, because the store is on VDD
   * - Elements accepted in cycles X-5 to X-2
     - results lost at the clamps, ``out_valid`` 0, no flag
   * - Elements in cycle X-1
     - dropped, ELEM_DROPPED
   * - Load presented in the last cycle of RESET
     - accepted, because it is judged in the first cycle of ON
   * - POWER_ENABLE cleared in ON
     - ISOLATE, then OFF, a load in progress aborted, MATRIX_VALID 0, no POWER_LOST
   * - ``power_good`` falls in RESET or ON
     - ISOLATE, then OFF, POWER_LOST, load aborted, MATRIX_VALID 0
   * - ``power_good`` rises as POWER_ENABLE falls in WAIT_GOOD
     - order free, both end in OFF. If the cleared enable is seen first the sequencer goes back to OFF. Otherwise it passes RESET and ON and leaves ON through ISOLATE.
   * - ``power_good`` still high in OFF
     - OFF waits, with ``power_request`` low, until it is seen low
   * - ERROR clear and a new event of the same flag in one ``clk`` cycle
     - the flag stays set
   * - ERROR clear and an event between the write and the clear reaching ``clk``
     - order free, the event can be cleared with the older one
   * - Back-to-back ERROR clears
     - each clear takes effect, and pending bits read 0
   * - BIST start written during a core reset, or with its access phase ending at or before the second ``pclk`` edge after ``rst_n`` rises (the third if the synchronizer resolves late)
     - dropped, BUSY stays 0 and DONE reads 0. ``pclk`` sees the reset from the ``pclk`` edge after the first one that samples ``rst_n`` low, so a reset that no ``pclk`` edge samples is not seen and drops nothing. A start whose access phase ends at the edge where ``pclk`` sees the reset is dropped as well, but BUSY reads 1 in the two ``pclk`` cycles after it. A start written in the two ``pclk`` cycles before ``pclk`` sees the reset can already be on its way. Then ``clk`` acknowledges it without effect if it reaches ``clk`` during the reset, after which BUSY clears with DONE 0, and it runs if it reaches ``clk`` after the reset.
   * - ERROR clear written during a core reset, or with its access phase ending at or before the second ``pclk`` edge after ``rst_n`` rises (the third if the synchronizer resolves late)
     - dropped. ``pclk`` sees the reset from the ``pclk`` edge after the first one that samples ``rst_n`` low, so a reset that no ``pclk`` edge samples is not seen and drops nothing. The core reset has cleared ERROR, but a flag raised in the first cycles after the reset stays set (for example ELEM_DROPPED for an element presented in the first cycle after it). A clear on its way that reaches ``clk`` after the reset clears as usual.
   * - Core reset alone
     - pipeline emptied, load and BIST aborted (DONE 0, BUSY clears), ERROR cleared, power through ISOLATE to OFF with ``power_request`` low for at least 128 cycles after the reset
   * - APB reset alone
     - CONTROL 1, ERROR 0 from the first cycle after the reset, start and clears not yet sent are lost, streaming not disturbed. A start whose request was in flight runs only if ``clk`` had seen its rising edge.
   * - Flags raised during an APB reset or before its clear reaches ``clk``
     - order free, they can be cleared by the reset
   * - First cycle after a core reset
     - store write written. Elements and loads are judged against OFF and are dropped with ELEM_DROPPED or refused with LOAD_REFUSED.
   * - First cycle after an APB reset
     - a transfer with its setup phase in that cycle completes normally
