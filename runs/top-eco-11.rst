top-eco-11: hold buffers of earlier stages made smaller in the top's ECO, on run top-22's routed top
===================================================================================================

Commands: commit 922ad9c in a separate build folder holding copies of run tile-11's tile and run top-22's routed top. ``make build/bmm/bmm.gds`` from the ECO (8 threads, 43 minutes), then ``signoff run signoff/bmm.toml`` without ``--record`` against run tile-11's own sign-off, ``make flat-timing`` and ``make targets``.

Run top-22 missed setup at sign-off by 7.4 ps on ``store_data[47]``, whose path carried two HB4xp67 from the repair and global route stages and kept 64.4 ps of hold at FF. Before its hold padding, the ECO now takes every path within 30 ps of setup at SS, tries each hold buffer on it with every smaller hold cell (HB3xp67, HB2xp67, HB1xp67, BUFx2), and keeps the swap that leaves the smaller of setup at SS and hold at every corner largest, as long as hold keeps 20 ps. The margin of 30 ps allows for the ECO's reroute, which took about 20 ps of setup from these port paths in run top-22: the ECO's session read +12.3 ps on ``store_data[47]`` before the reroute, and sign-off read -7.4 ps after it. A first version that kept the swap with the most setup chose BUFx2 everywhere and left about 20 ps of hold at FF, and it was stopped before routing.

.. code-block:: text

   u_store.write_data[47]_reg/D: hold8199 HB4xp67_ASAP7_75t_R to HB3xp67_ASAP7_75t_R, setup 12.3 to 42.1 ps at SS, hold 44.3 ps
   u_store.write_pending_reg/D: hold8315 HB4xp67_ASAP7_75t_R to HB2xp67_ASAP7_75t_R, setup 14.1 to 66.4 ps at SS, hold 69.9 ps
   37 hold buffers made smaller on paths within 30 ps of setup at SS
   178 new, moved or resized cells and 342 changed nets
   routing violations 0
   after func ss: setup 12.3 ps, hold 21.8 ps
   after func ff: setup 227.5 ps, hold 8.9 ps
   after shift ff: hold 7.6 ps, from the scan inputs 20.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - top-22
     - top-eco-11
   * - sign-off setup WNS at SS (ps)
     - -7.4 (``store_data[47]``), -7.8 with the tiles off
     - +12.3 (``u_power.isolate_q_reg`` to a lane register), +21.5 with the tiles off (``store_data[23]``)
   * - sign-off hold WNS at FF (ps)
     - +7.2, +9.2 with the tiles off
     - +8.9 in every mode
   * - port register skew at SS, clock pin slew at TT (ps)
     - 35.3, 49.7
     - 35.8, 49.6
   * - IR drop VDD (limit 2.1%)
     - 1.364%
     - 1.362%
   * - flat timing, setup at SS (ps)
     - -30.7 on 22 endpoints
     - -6.0 on 5 endpoints (``store_data[23]``, also ``rst_n`` -1.4)
   * - flat timing, hold at FF (ps)
     - -4.4 into the tiles on 2 endpoints
     - -2.4 into the tiles on 2 endpoints
   * - tiles' registers against the top's register mean at SS / FF (ps, limit 50)
     - +41.2 to +72.0 / +15.8 to +40.1
     - +41.2 to +72.1 / +15.8 to +40.2

Sign-off printed:

.. code-block:: text

   FAIL  slack        54 of 55 items passed, 393 s
         fail pending/setup/*/SS: nothing fails under the pending row bmm:slack:setup/*/SS: remove the row
   FAIL  record       18 of 19 items passed, 0 s
         fail excepted_endpoints: 453, recorded as 452 (within 0.02)
   SIGNOFF FAIL bmm (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

Every timing item of the slack check passed. The two failures are the row that listed run top-22's miss, which the same commit takes out of signoff/pending, and the comparison with the figures that release 5 recorded in runs/signoff.csv, which a run without ``--record`` on another build makes. In the shift mode, flat timing passes at SS and misses hold at FF on the same two paths into the tiles (-2.4 ps). The four-state, exit, scan and floorplan checks were not run on this database.

The change is merged into main's ECO. It was tried on this one routed top only, and no clean build with it has run: the next ``make signoff`` is its test. Release 5 stays the layout handed over.
