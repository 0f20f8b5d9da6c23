top-23: a clean make signoff of main with the hold-buffer trim in the ECO, with run tile-12
===========================================================================================

Commands: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit f9f1271 with build/ empty. The tile took 61 minutes to GDS at 8 threads and the top 83, 37 of them in its ECO. ``make views`` and ``make release`` were not run, because the top's sign-off failed. The figures that the ``--record`` runs wrote to runs/signoff.csv were not kept, since that file holds release 5's figures, against which a release of the hand-off is compared.

The tile mirrored 12,753 instances in its repair stage, as in run tile-11, and every stage report up to global route equals tile-11's, but its detailed route differs. It passed sign-off with setup +93.3 ps at SS and hold +7.9 ps at FF. The top mirrored 6,056 instances at placement (run top-22: 6,053).

Cause
-----

The top's clock left the tree stage as in earlier builds (register mean 577.6 ps at SS), but global route read it 89.5 ps later (mean 667.1 ps, the latest register 772.8 ps), against 36.3 ps later in run top-22. The latest registers are the lane staging registers behind their clock gates, whose branch starts at ``clkbuf_0_clk``. Its input net (``net6289``, from the clock delay buffer beside the pin to ``clkbuf_0_clk`` 115 um to the north) has 100.5 um of its 221.9 um on M3 in the routed database, 5.2 kohm and 40.1 fF extracted, and ``clkbuf_0_clk/A`` arrives 120 ps after its driver at SS. In run top-22 the same net ran 143.6 um on M7 (3.2 kohm, 28.9 fF, 49 ps). Both builds give the router the clock layers M4 to M7 (``set_routing_layers -clock M4-M7``). A global route of this build's repaired top alone, in a session of its own, put the net on M3 again with M4 given, and on M5 and M6 with M5 given (global route guides read from the database). Nets that drive register clock pins run on M2 and M3 in either case: 7,808 um of the clock's guides lie on M2 and 3,690 um on M3.

.. code-block:: text

   before func ss: setup -18.1 ps, hold -8.0 ps
   before func ff: setup 173.8 ps, hold -14.3 ps
   before func: setup TNS -45.9 ps, hold TNS -801.0 ps
   before shift ss: hold -126.4 ps, from the scan inputs -126.4 ps
   15 hold buffers made smaller on paths within 30 ps of setup at SS
   885 endpoints padded within 10 ps of hold, 382 of them still short, 37 of them behind ports with the ordinary setup margin only, 20 left for lack of setup, 4 without a setup path
   routing violations 0
   after func ss: setup -52.4 ps, hold 18.0 ps
   after func ff: setup 164.6 ps, hold 7.1 ps
   after shift ff: hold -40.1 ps, from the scan inputs -4.1 ps

Sign-off
--------

.. image:: pictures/top-23-routed.png
   :width: 600

The routed top drawn from its GDS, M2 to M7, as in the release-1 record.

.. code-block:: text

   SIGNOFF PASS bmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL bmm (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail slew/func/SS: 1 pins over; worst clkbuf_0_clk/A 0.3449 ns (at most 0.32)
   fail setup/func/SS: -0.054844 ns (at least 0), in_data[35] to u_staging.g_lane[0].lane_data[35]_reg/D; 97 of 7905 endpoints miss, by 1.204 ns in all
   fail port_skew/func/SS/clk: 0.093774 ns (at most 0.05), u_staging.isolate_q_reg/CLK at 0.5044, mean 0.5982; 221 of 1193 port registers over

Every failure comes from the late gated branch: the slew at the end of the M3 net, setup from input ports into lane registers whose budgets count from a register mean that the branch moved late, and the port registers that lie far from that mean. The four-state simulation, the exit tests and the scan flush of both levels passed.

The team's checks that followed:

.. code-block:: text

   flat timing of bmm, mode func, corner SS: FAIL   setup to_outputs -51.8 ps (41 endpoints), from_inputs +15.2 ps
   flat timing of bmm, mode func, corner FF: FAIL   hold from_inputs -41.5 ps (112 endpoints), into_tiles +10.3 ps
   flat timing of bmm, mode shift, corner SS: PASS
   flat timing of bmm, mode shift, corner FF: FAIL  hold from_inputs -41.5 ps (114 endpoints)
   pass    tile clk pin + tile insertion at SS  top register mean +/- 50 ps  all -43.8 to -41.4 ps
   FAIL    tile clk pin + tile insertion at FF  top register mean +/- 50 ps  all -53.6 to -52.9 ps

The tile window now misses on the early side. Against run top-22 the top's register mean at SS moved from 518.1 to 598.2 ps, and the latest tile pin from 306.5 to 271.2 ps.

The fix that followed keeps the clock's trunk nets off M2 and M3 (run top-24).
