top-24: the clock's trunk nets kept on M4 and up, from run top-23's repaired top
=================================================================================

Commands: the stages of run top-23's build up to the top's repair stage (``11_repair.odb``) and the tile of run tile-12 were copied to a build folder of their own, and ``make top-gds`` ran there with the flow of commit 751edeb, whose comment in route_global.tcl was reworded after the run (make told by ``-o`` to keep the copied files), followed by ``signoff run signoff/bmm.toml``, ``make flat-timing`` and ``make targets``. Global route took 9 minutes, detailed route 40 and the ECO 33, each at its usual thread count. It is not a clean build: the stages before global route are those of run top-23, which a clean build repeats only as far as runs on this machine repeat (see Open in the README).

Change
------

Global route, detailed route and the ECO give the clock the layers M5 to M7 in place of M4 to M7. In run top-23 the router laid 100.5 um of the clock's trunk net ``net6289`` on M3 with M4 given, and a global route of the same repaired top with M5 given kept the net on M5 and M6. Here the routed net runs 128.7 um on M5 and 117.2 um on M6, with 0.4 um on M2 and M3, and ``clkbuf_leaf_8_clk``'s net, 208 um on M2 and M3 in run top-23, runs 4.7 um on M3 and the rest on M4 to M6. Nets that drive register clock pins still run on the signal layers, as before: the clock's guides hold 7,611 um on M2 and 3,451 um on M3 (run top-23: 7,808 and 3,690).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-23
     - top-24
   * - register mean at SS after the tree stage, after global route (ps)
     - 577.6, 667.1 (latest 772.8)
     - 577.6, 637.6 (latest 716.1)
   * - global route, worst slack max and min (ps)
     - +3.2, +3.1
     - +0.0, +4.9
   * - ECO's reading before, func at SS
     - setup -18.1 ps, hold TNS -801.0 ps
     - setup -19.3 ps, hold TNS -31.0 ps
   * - ECO's hold padding
     - 885 endpoints, 382 still short
     - 33 endpoints, 0 still short
   * - ECO's reading after, func at SS and FF
     - setup -52.4 ps, hold +7.1 ps at FF
     - setup +16.0 ps, hold +7.6 ps at FF

Sign-off
--------

.. image:: pictures/top-24-routed.png
   :width: 600

The routed top drawn from its GDS, M2 to M7, as in the release-1 record.

.. code-block:: text

   SIGNOFF FAIL bmm (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   fail cell_area_um2: 2702.1, recorded as 2646.7 (within 52.9)
   fail excepted_endpoints: 454, recorded as 452 (within 0.02)

Every check of the design passed. The only failure is the comparison with the figures recorded by release 5 (run top-20), since this run was not a ``--record`` run: the cell area is 55.4 um2 larger and two more endpoints are excepted.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-20 (release 5)
     - top-23
     - top-24
   * - SS setup WNS (ps)
     - +11.4
     - -54.8 (97 endpoints)
     - +16.0 (``u_power.isolate_q_reg`` to a lane clock gate's enable)
   * - hold WNS at FF (ps)
     - +5.5
     - +6.5 (+8.3 in func)
     - +7.6 (into ``u_tile7/elem_data[32]``)
   * - port register skew in func (ps, limit 50)
     - 39.1 at SS
     - 93.8 at SS (221 of 1193 over)
     - 35.5 at SS, 33.7 at TT, 33.6 at FF
   * - clock pin slew at TT (ps, limit 60)
     - 54.3
     - 46.1
     - 46.5
   * - data slew at SS (ps, limit 320)
     - 282.8
     - 344.9 at ``clkbuf_0_clk/A``
     - 307.1 (``output5126/A``)
   * - IR drop VDD / VDD_BMM / VSS (limit 2.1%)
     - 1.35% / 0.99% / 1.18%
     - 1.355% / 0.992% / 1.088%
     - 1.328% / 0.992% / 1.036%
   * - placed cells (sign-off's count), cell area (um2)
     - 16,660, 2,646.7
     - 18,129, 2,781.7
     - 17,165, 2,702.1

The team's checks on the same build:

.. code-block:: text

   flat timing of bmm, mode func, corner SS: FAIL   setup from_inputs -5.2 ps (2 endpoints), hold into_tiles -4.4 ps (24 endpoints, u_tile3)
   flat timing of bmm, mode func, corner FF: FAIL   hold into_tiles -3.7 ps (11 endpoints), setup +210.5 ps
   flat timing of bmm, mode shift, corner SS: FAIL  hold -4.4 ps, as in func
   flat timing of bmm, mode shift, corner FF: FAIL  hold -3.7 ps, as in func
   FAIL    tile clk pin + tile insertion at SS  top register mean +/- 50 ps  worst +75.9 ps at u_tile1/clk (314.7 + 283.2 against 522.0); all +45.0 to +75.9 ps
   pass    tile clk pin + tile insertion at FF  top register mean +/- 50 ps  worst +45.1 ps at u_tile1/clk (193.2 + 148.0 against 296.1); all +20.4 to +45.1 ps

The change cures the late trunk net but not the tile clock window: the tiles land as late against the register mean as in runs top-20 and top-22, so ``make targets`` and ``make flat-timing`` still fail, with the figures above entered in signoff/pending. Flat timing now also misses hold into two tiles by up to 4.4 ps at SS, which sign-off at the top, timing the tiles by their views, meets by 7.6 ps. The tile's flow still gives its clock M4 as the lowest layer, and the tile was not rebuilt with M5. The other checks that make signoff runs after sign-off (the four-state simulation, the exit tests, the scan flush and the floorplan check) were not run on this build, and ``make views`` and ``make release`` were not run either.
