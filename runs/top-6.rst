top-6: the clock as structure, and the stream registers held at the west edge
==============================================================================

Commands: the top from its pin placement to the repair stage, and in two cases to global route, in six build folders (A to F and V1) at commits 3821bf2 to b8ec049, each from the stage that changed, at 4 threads. Trial global routes of the placed top used ``flow/top/congestion.tcl``'s settings with two congestion iterations. No run of this record reached detailed routing, and none was signed off.

Clock tree
----------

Run top-5's tree left the SRAM clock pins on leaf delay buffers that drove them 120 ps after the write data registers at FF, and port register skew at 109 ps. The tree is now built in four steps, described in the specification: a BUFx12f root at the pin, the tile branch with its gates held beside the tile pins, the tool's tree with its own latency balancing, and a balance pass that pads early leaves, or whole clock gates whose leaves are all early, ahead of their drivers. No delay stage drives a register clock pin.

The tool's tree is now built with its own latency balancing across the clock gates (run top-5 turned it off with ``-no_insertion_delay``). The first balance pass padded each leaf on its own, 816 BUFx4 in all, and made the clock gates early against their enables (-252 ps at lane 7's E3 gate). Padding a whole gate once cut that to 139 to 222 stages. The tile gates had been left to the placer, which put tile 2's gate 94 um from its pin (the tile pins spread from 349 to 448 ps), so they are now held beside the pins.

.. list-table::
   :header-rows: 1

   * - At the tree, placement estimates, SS
     - top-5
     - A (first pass)
     - V1 (final pass)
   * - register arrivals (ps)
     - 577 to 747, mean 650
     - 637 to 711, mean 674
     - 554 to 603, mean 575
   * - port registers beyond 50 ps of the mean
     - not measured
     - 1
     - 0 (worst 28.8 ps)
   * - clock pins over 60 ps of slew
     - not measured
     - 189
     - 1 (61.3 ps)
   * - delay stages in the tree
     - 3 at the root and leaf buffers
     - 816 pad and 2 root
     - 222 pad and 3 root
   * - tile pins (ps)
     - 363 to 366
     - 349 to 448
     - 311

Stream registers at the west edge
---------------------------------

``flow/top/lanes.py`` first held the E1, command and E7 flops (1,029) in a band six flops wide along the west edge. Every input then had a flop beside its pin and a minimum delay of 0, so repair added 4,831 hold buffers, 3,167 of them within 20 um of the west edge, and global route of run A was still removing overflow after 48 minutes (extra iteration 39 of 50) when it was stopped. The kit's delay cells, freed for hold, cut the buffers to 1,666 (run B), but the overflow stayed.

The trial global routes show the cause. With the band, the placer moved the store, BIST and register flops away from the SRAMs (MISR 0 from x = 3.7 to 372 um, the APB read data registers at a mean of x = 332 against 193 in run top-5), and the nets that cross the ends of the SRAM row rose from 766 to 1,299 at x = 150 um. A placement region for those flops held them by the SRAMs, but their gates then went to x = 70 and 300 um, and a region for their fan-in cones as well made it worse. Routability-driven placement changed nothing. Without the band the overflow was back at run top-5's level.

.. list-table::
   :header-rows: 1

   * - Trial global route of the placed top
     - overflow
     - wire length (um)
     - setup WNS at placement (ps)
   * - top-5
     - 607
     - 392,162
     - +3.6
   * - C: band
     - 2,786
     - 765,215
     - -77.7
   * - E: band, centre flops in a region
     - 3,080
     - 548,426
     - +13.6
   * - E: band, centre flops and their fan-in in a region
     - 5,717
     - 757,136
     - -35.7
   * - F: as the first E, routability-driven
     - 3,072
     - 532,982
     - +18.2
   * - V1: no band
     - 451
     - 393,446
     - +5.8

The band was dropped, and E1 and E7 are placed by the tool as before. Lane 7's input setup, which the band was to fix, is judged on the routed top of run top-7.

Core reset
----------

In runs A and B, 38 endpoints from ``rst_n`` missed setup by up to 185 ps after repair, since the reset leaves the south centre channel for every lane stage and tile across the die, and the capture flops sit up to 94 ps early of the mean from which its input delay counts. Its budget is now 350 ps, so 620 ps remain inside, and the chip's reset controller must drive it from a register beside the pin. The worst reset path after repair came to +34.8 ps in run top-7.
