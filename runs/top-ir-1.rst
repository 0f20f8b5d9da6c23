top-ir-1: VDD down the channels on M9 and an even split of the spine bumps
==========================================================================

Commands: the grid of commits c1a62ce and f593a14 was laid on run top-5's routed database (``14_fill.odb``) by removing its M8 and M9 shapes and their vias, drawing ``flow/top/mesh.py``'s mesh and letting pdngen add the vias for the existing grid with the cut pitches of ``flow/top/pdn.tcl``. M8 and M9 carry no signal wires at the top, so the placement, the routing and M1 to M7 are run top-5's. Each step was estimated with ``analyze_power_grid`` on that database, with the instance power, resistances and feed points that signoff handed to its solver in run top-5. The result was then signed off with ``signoff run signoff/bmm.toml --only power,ir``. ``make top-place``, ``top-early`` and ``top-check`` ran on the new grid, both with the tile's routed views and with the stub views that CI uses.

Cause
-----

VDD dropped 2.29% (16 mV at ``wire5674``, 188.19, 1.08) at the south edge of the centre channel. That channel holds 568 cells drawing 0.40 mW at the workload: the port buffers and the clock tree of the store write gate. The M8 and M9 power straps over the tile rows were all VDD_BMM, including the M9 strap over the channel, so VDD reached the south edge only on the channel's two M7 straps, 0.544 um wide and 82 um long (about 60 ohms each).

VSS dropped 2.35% (16.5 mV) beside SRAM 2. The spine held 12 VDD and 4 VSS bumps, and none of the four bumps over the SRAM row was VSS, so the 25.4 mW of the four SRAMs (6.35 mW each in the solver) returned to VSS bumps 50 to 60 um away. The tile rows' VSS bumps do not help there, since the SRAM row lies between the two spine bump rows.

Every bump is modelled as points on the M9 straps of its net under its 16 um pad. With the power straps at x = 2.5 + 10n um, a pad on the 45 um grid covered one strap of its net in every other column, so half the bumps fed the mesh through one strap (54 VDD, 24 VDD_BMM and 42 VSS points for 12, 8 and 12 bumps).

Fix
---

- A power strap on M9 that lies in a channel is VDD over the whole height, and the M8 power straps of the tile rows are VDD_BMM over the tiles and VDD in the channels, 1 um apart. The channel's M9 strap is so tied to its M7 straps every 10 um. The last power strap of each tile row before the spine stays VDD_BMM across the whole width, since it joins the VDD_BMM straps that the core grid draws over the spine to the tiles, and ``check_power_grid`` fails on VDD_BMM without it.
- M9 is shifted 2.5 um east of M8, so that every pad covers two straps of its net (48, 48 and 96 points for 8, 8 and 16 bumps).
- The spine bumps are split evenly. The south spine row stays three of four VDD, since it feeds the south channels, and the north row becomes three of four VSS, which puts a VSS bump at x = 167.5 and 212.5 um over the SRAM row.

A checkerboard of the four bumps over the SRAM row alone, tried on the first grid step, took VSS to 1.66% and VDD to 2.01%. The south row then lost a VDD bump beside the centre channel, and the west end of the spine, with no VSS bump west of x = 77.5 um, became the worst VSS point (at x = 0.3, y = 146.6 um).

Results
-------

``SIGNOFF FAIL bmm (not signed off): 1 passed; failed: ir``. Power is 82.13 mW, as in run top-5, with each tile at the 4.524 mW of its own run. The only failed item is the pending row ``bmm:ir``, under which nothing fails any more.

::

    drop/VDD      pass 1.2683 % (at most 2.1), 8.88 mV at wire5674 (188.19, 1.08)
    drop/VDD_BMM  pass 0.99114 % (at most 2.1), 6.94 mV at u_tile7 (331.923, 42.278)
    drop/VSS      pass 1.0329 % (at most 2.1), 7.23 mV at u_store.g_sram[1].u_sram.u_macro (176.948, 117.216)

.. list-table::
   :header-rows: 1

   * - Step
     - Measured by
     - VDD
     - VDD_BMM
     - VSS
   * - run top-5
     - signoff
     - 2.29%
     - 1.19%
     - 2.35%
   * - channel straps on VDD
     - estimate
     - 1.42%
     - 1.16%
     - not run
   * - and M9 shifted
     - estimate
     - 1.16%
     - 0.99%
     - 2.03%
   * - and spine bumps split evenly
     - estimate
     - 1.27%
     - 0.99%
     - 1.03%
   * - top-ir-1
     - signoff
     - 1.27%
     - 0.99%
     - 1.03%

``make targets`` on this run's sign-off folder sums the levels at 1.25 times the workload, with the tile's own drop of 0.181% on its VDD pin and 0.143% on VSS:

::

    pass    IR drop VDD_BMM at 1.25 x workload   <= 3%   1.466% = 1.25 x (top VDD_BMM 0.991 + tile VDD 0.181)
    pass    IR drop VSS at 1.25 x workload       <= 3%   1.470% = 1.25 x (top VSS 1.033 + tile VSS 0.143)
    pass    IR drop VDD at 1.25 x workload       <= 3%   1.585% = 1.25 x (top VDD 1.268)

Its five failed rows are the clock figures and arrivals, which need the timing checks and the SS and FF extraction that this run left out.

``signoff run signoff/bmm.toml --only drc,grid,routing`` on the same database, streamed to GDS with ``flow/top/stream.py``, passed: grid 9 of 9 items, routing 5 of 5 and drc 3 of 3. The deck ran on 183 of the die's 912 windows, eight of which hold the ends of the new M8 pieces at the channel edges, one of them at the south edge of the centre channel.

Not checked
-----------

LVS was not run on the new grid, and the deck's other 729 windows were not checked. The figures rest on run top-5's placement. The integrated run will place and route the top again, and the hot spots move with the cells. The flow's pdngen also extends the channels' M7 VDD straps to the M8 stubs at the die edges (from y = 2.014 to 1.700 um and from 231.262 to 233.300 um), which the database of this run does not have. The SRAMs have no layout and count at 6.35 mW each (the Liberty power at the workload and the specified 3.5 mW), so every IR figure here is an estimate.
