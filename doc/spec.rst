Specification
=============

Function
--------

The block multiplies 64-bit row vectors by stored 64 x 64 bit matrices over GF(2). Sixteen matrices are held in four SRAMs (256 x 64), matrix m in SRAM m[3:2] at address {m[1:0], row}. A load copies one matrix, plain or transposed, into the array of all eight tiles. Each tile serves one lane and computes 64 columns per cycle, which gives 512 Gb/s at 1 GHz.

Pipeline
--------

An element presented in cycle 0 passes seven registers and leaves in cycle 7.

==== =====================================
Edge Register
==== =====================================
1    E1 top input register
2    E2 lane stage A
3    E3 lane stage B
4    E4 tile element register
5    E5 tile result register
6    E6 output stage after the clamps
7    E7 top output register
==== =====================================

For a load in cycle L, row r is read at edge L+2+r and written into the array at edge L+5+r (row 63 at L+68). Elements in cycles L+1 to L+63 are dropped, and an element in cycle L+64 sees the whole new matrix. The full collision rules are given in the interface document.

Clocks and resets
-----------------

``clk`` has a 1.0 ns period and ``pclk`` a 10 ns period, and they are asynchronous. ``rst_n`` and ``presetn`` are active low, deasserted synchronously by the chip and used directly as synchronous resets.

Modes
-----

Timing is signed off in func mode, in shift mode (``scan_en`` 1, ``test_mode`` 1) and with the tiles off as a case analysis (isolation 1).

Power sequencer
---------------

========= ==== ========= ========== ========== ================= ===============================================
State     Code Isolation Tile clock Tile reset ``power_request`` Leaves when
========= ==== ========= ========== ========== ================= ===============================================
OFF       0    1         off        1          0                 enable 1, ``power_good`` 0, 128 cycles in OFF
WAIT_GOOD 1    1         off        1          1                 ``power_good`` 1 to RESET, enable 0 to OFF
RESET     2    1         on         1          1                 16 cycles to ON, ``power_good`` fall to ISOLATE
ON        3    0         on         0          1                 enable 0 or ``power_good`` fall to ISOLATE
ISOLATE   4    1         off        1          1                 next cycle to OFF
========= ==== ========= ========== ========== ================= ===============================================

Scan
----

Each tile has 8 chains (538 flops each, estimate, against the specification's 600). The top has 6 clk chains and 1 pclk chain. ``scan_in`` and ``scan_out`` index 8k+c for tile k chain c, 64 to 69 for the top clk chains and 70 for the pclk chain.

Floorplan
---------

A trial synthesis gave 21,179 cells, 3,208 um2 and 4,298 flops per tile. About 3,700 um2 at 52% utilization gives a tile side of 85 um (estimate). The tile has 221 pins and a keep-out centred at (28.3, 28.3) um. The top is 380 x 238 um, with 5 um west and east margins, 10 um channels and a 68 um spine that holds the four SRAMs in one row. The west edge offers about 1,240 stream pin slots in 68 um against 1,046 stream pins.

Power grid
----------

Bumps are on a 45 um pitch. The IR limit of 3% at 1.25 times peak power is 2.4% at the workload, split as 0.3% in the tile and 2.1% at the top.
