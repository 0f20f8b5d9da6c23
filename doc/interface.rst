Interface
=========

The block ``bmm`` contains eight tiles (``bmm_tile``, instances ``u_tile0`` to ``u_tile7``). Tile k serves lane k, which is ``in_data[64k+63:64k]``.

Top ports
---------

=================================== ===== ============ ====== ==========
Port                                Dir   Width        Clock  Budget
=================================== ===== ============ ====== ==========
``clk``                             in    1            clk    1.0 ns
``rst_n``                           in    1            clk    450 ps
``in_valid``                        in    8            clk    450 ps
``in_data``                         in    512          clk    450 ps
``in_load``, ``in_transpose``       in    1            clk    450 ps
``in_matrix``                       in    4            clk    450 ps
``out_valid``                       out   8            clk    450 ps
``out_data``                        out   512          clk    450 ps
``store_valid``                     in    1            clk    550 ps
``store_matrix``                    in    4            clk    550 ps
``store_row``                       in    6            clk    550 ps
``store_data``                      in    64           clk    550 ps
``pclk``                            in    1            pclk   10 ns
``presetn``                         in    1            pclk   4 ns
``apb_psel``, ``apb_penable``,
``apb_pwrite``                      in    1            pclk   4 ns
``apb_paddr``                       in    12           pclk   4 ns
``apb_pwdata``                      in    32           pclk   4 ns
``apb_prdata``                      out   32           pclk   4 ns
``apb_pready``, ``apb_pslverr``     out   1            pclk   4 ns
``power_request``                   out   1            clk    registered
``power_good``                      in    1            none   asynchronous
``scan_en``, ``test_mode``          in    1            clk    static
``scan_in``                         in    71           clk    scan
``scan_out``                        out   71           clk    scan
=================================== ===== ============ ====== ==========

Scan index 8k+c (0 to 63) is chain c of tile k, 64 to 69 are the top clk chains and 70 is the top pclk chain.

Tile ports
----------

Every tile input goes straight to a flop and every output comes from a flop.

================================== ===== =====
Port                               Dir   Width
================================== ===== =====
``clk``, ``rst_n``                 in    1
``elem_valid``                     in    1
``elem_data``                      in    64
``load_valid``, ``load_transpose`` in    1
``load_row``                       in    6
``load_data``                      in    64
``result_valid``                   out   1
``result_data``                    out   64
``scan_en``                        in    1
``scan_in``                        in    8
``scan_out``                       out   8
================================== ===== =====

Stream timing
-------------

The stream has no back-pressure. A lane element presented with ``in_valid[k]`` in cycle n appears on ``out_valid[k]`` and ``out_data[64k+63:64k]`` in cycle n+7. Result bit j is the XOR over i of ``x[i] AND array[i][j]``.

APB registers
-------------

``apb_pready`` is always 1. An unmapped address gives ``apb_pslverr`` 1, read data 0, and the write is ignored.

============ ============ ======= ==================================================== ============
Offset       Name         Access  Fields                                               Reset
============ ============ ======= ==================================================== ============
0x000        ID           RO      [31:0] 0x424D4D01                                    0x424D4D01
0x004        CONTROL      RW      [0] POWER_ENABLE                                     1
0x008        STATUS       RO      [2:0] POWER_STATE, [4] LOAD_BUSY, [5] MATRIX_VALID,  0
                                  [6] BIST_BUSY
0x00C        ERROR        RW1C    [0] STORE_IN_LOAD, [1] ELEM_DROPPED,                 0
                                  [2] LOAD_REFUSED, [3] POWER_LOST, [4] BIST_TRAFFIC
0x010        BIST_CONTROL WO      [0] START (write 1), reads 0                         0
0x014        BIST_STATUS  RO      [0] DONE, [1] BUSY, [7:4] FAIL (bit 4+k is SRAM k)   0
0x020+8k     MISR_LO k    RO      MISR k bits [31:0]                                   0
0x024+8k     MISR_HI k    RO      MISR k bits [63:32]                                  0
============ ============ ======= ==================================================== ============

Status, error and BIST bits are synchronized into pclk, so a read during a change can show either value of each bit.

Power handshake
---------------

The regulator must follow a four-phase handshake. It raises ``power_good`` only after ``power_request`` has risen and the supply is stable, and lowers it only after ``power_request`` has fallen. ``power_request`` stays low for at least 128 clk cycles in OFF.

Collisions
----------

A load accepted in cycle L opens a window over cycles L+1 to L+63.

=============================================== ==================================================================
Case                                            Outcome
=============================================== ==================================================================
Store write in cycles L to L+63                 dropped, STORE_IN_LOAD
Store write in cycle L-1                        seen by the load
Element in cycle L                              accepted with the old matrix if it was valid
Element in the window                           dropped, ELEM_DROPPED
Element from L+64                               sees the new matrix
Load in the window                              ignored, LOAD_REFUSED
Load in cycle L+64                              accepted
Load or store while BIST is pending or running  dropped, BIST_TRAFFIC
Load in a window while BIST is pending          LOAD_REFUSED and BIST_TRAFFIC
Store in the rest of an aborted load's window   dropped, STORE_IN_LOAD
BIST start during a load                        pending until the last SRAM read (L+64), then runs
BIST start while BIST is busy                   ignored
Traffic while tiles are not ON                  elements dropped (ELEM_DROPPED), loads refused (LOAD_REFUSED)
Results in flight when isolation is set         lost, ``out_valid`` 0
POWER_ENABLE cleared in ON                      ISOLATE, then OFF, load aborted, MATRIX_VALID 0
``power_good`` rise with enable fall in         RESET
WAIT_GOOD
Back-to-back ERROR clears                       each clear takes effect, pending bits read 0
Core reset alone                                pipeline emptied, load and BIST aborted (DONE 0), clk-side ERROR
                                                cleared, power through ISOLATE to OFF, ``power_request`` low for
                                                128 cycles
APB reset alone                                 registers to reset values, streaming undisturbed
First access after either reset                 accepted in the first cycle
=============================================== ==================================================================

The BIST run takes about 2,561 cycles. The fault-free MISR of every SRAM is 0x5555275527272041.
