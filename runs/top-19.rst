top-19: repeaters on the branch nets of the top's clock, on run tile-8's tile
============================================================================

Commands: commit 3e7ea20 (branch store-clock) in a separate build folder holding copies of run tile-8's tile and of run top-15's placed top (the tile form with 12,752 mirrored instances, on which runs top-16 and top-eco-10 left the store's write data short of hold). ``make build/bmm/13_eco.odb`` from the clock tree stage (route and ECO at 8 threads), then the top's GDS, ``signoff run signoff/bmm.toml`` without ``--record`` against run tile-8's own sign-off in the same folder, ``make flat-timing``, ``make targets`` and ``make top-check``. OpenSTA sessions on the routed databases of this run and of run top-16 gave the arrival figures below (late arrivals at SS and early ones at FF, with the derates, from the ECO's extraction; the tile's figure is its pin plus the late clock tree path arc of its Liberty view).

Cause
-----

The clock tree stage sizes the leaf nets for slew, but not the nets that drive clock gates and buffers. On the placed estimates of run top-15, 84 loads of such nets read over 60 ps of slew at SS and 20 over 100 ps, up to 160 ps at the end of 156 um of wire. Wire and slew dominate such a stage, and it keeps about 70% of its SS delay at FF, against about half on a stage of cells (run top-eco-10). The balance pass pads at SS, so a branch through such stages comes out late at FF: the store's write registers, whose gate hangs on one of them.

Change
------

After the leaf sizing, every load of a branch net of ``clk`` over 60 ps at SS on estimates is grouped within 40 um, and each group gets a BUFx12f, half way from the driver for a group more than 60 um away and at the group otherwise, in up to four rounds. The tile branch was left out in this commit.

.. code-block:: text

   branch round 0: 55 repeaters
   branch round 1: 25 repeaters
   branch round 2: 7 repeaters
   branch round 3: 3 repeaters
   90 repeaters on branch nets

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-16 and top-eco-10 (same tile and placement, main's clock tree stage)
     - top-19
   * - global route, setup / hold (ps)
     - +5.0 / -10.6
     - -3.6 (``u_store.write_data[48]``) / +7.7
   * - routed, before the ECO: SS setup / FF hold / hold TNS (ps)
     - -12.2 / -29.7 / -198.3
     - -2.0 / -2.4 / -5.2
   * - ECO hold padding
     - 249 endpoints, 26 still short, 17 left for lack of setup (run top-eco-10)
     - 49 endpoints, 0 short, 0 left
   * - after the ECO: SS setup / FF hold in func and in shift (ps)
     - +0.1 / -2.1 and -14.0 (run top-16; run top-eco-10 was stopped in routing)
     - +0.2 / +4.6 and +4.6, routing violations 0
   * - register arrivals, spread at SS / FF (ps)
     - 115 / 88
     - 84 / 57
   * - store write registers from the register mean, SS / FF (ps)
     - +27.2 / +30.6
     - +20.0 / +22.8
   * - tiles (pin and late arc) from the register mean, SS / FF (ps)
     - -33.8 / -2.2
     - +44.8 / +63.5

Sign-off (without ``--record``):

.. code-block:: text

   FAIL  slack        53 of 54 items passed
           fail setup/tiles_off/SS: -0.000927 ns (at least 0), store_data[27] to u_store.write_data[27]_reg/D; 1 of 4456 endpoints miss
   FAIL  record       18 of 19 items passed
           fail excepted_endpoints: 453, recorded as 451 (within 0.02)
   SIGNOFF FAIL bmm (not signed off): 28 passed; failed: slack, record

Hold +2.65 ps, port register skew 48.4 ps, clock pin slew 54.1 ps, power 82.4 mW. The record item compares with runs/signoff.csv, which a ``--record`` run rewrites. ``make top-check`` passes 13 of 13. ``make flat-timing`` fails setup at SS by 43.8 ps on 40 input endpoints (the flat mean 589.7 ps, 43.9 ps after the top's own 545.8 ps) and meets hold (+22.4 ps). ``make targets`` fails both tile windows: +56.4 to +104.0 ps at SS and +36.0 to +73.6 ps at FF.

Decision
--------

The repeaters cure the store's hold on this tile form, which no earlier build of it did, but the tile branch, left as built, now lands late at both corners, and the late tiles move the flat frame and the ports' setup with it. The tile branch has the same fault: its two long spans read 79 ps of slew at SS on estimates. The rule is extended to every branch of ``clk`` in run top-21.
