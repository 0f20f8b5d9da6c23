top-18: main's global route and ECO on release 4's repair database
==================================================================

Commands: a checkout of commit 0113534 (main) with a build folder that holds copies of release 4's tile build (run tile-7) and of its top's databases up to the repair stage (``11_repair.odb``), since main's flow gives those stages the same inputs as release 4's and run top-17 showed the tile of that form again. Then ``make top-gds`` (global route at 4 threads, detailed route and ECO at 8 threads: 7, 38 and 46 minutes), ``signoff run signoff/bmm.toml --record``, ``signoff run signoff/bmm_tile.toml --record`` and the top's sign-off again, and the team's own checks one by one. This is not a clean ``make signoff``: the tile and the top's first stages were copied, not rebuilt.

Two faults of the procedure, both in this scratch folder only. The copies were given a common date, and ``make scan-sim-top`` then found the global route database older than its input and began to rebuild the top from global route; it was stopped in detailed routing, after it had written a new ``12_groute.odb`` with the same slack, and before it touched the routed, ECO or fill databases, which sign-off read. The remaining checks ran with those files marked old (``make -o``). The first top sign-off failed ``levels`` because the tile had no sign-off run in this folder; the second ran after the tile's.

Global route and ECO
--------------------

The setup round after the hold rounds found nothing under its margin, and the ECO started from the same figures as release 4's, to the tenth of a ps:

.. code-block:: text

   worst slack max 6.12
   worst slack min 3.67
   before func ss: setup -4.3 ps, hold -16.1 ps
   before func ff: setup 227.9 ps, hold -20.8 ps
   590 endpoints padded within 10 ps of hold, 0 of them still short, 0 of them behind ports with the ordinary setup margin only, 0 left for lack of setup, 22 without a setup path
   22 endpoints padded within 10 ps of hold, 1 of them still short, 0 of them behind ports with the ordinary setup margin only, 0 left for lack of setup, 0 without a setup path
   routing violations 0
   after func ss: setup 12.0 ps, hold 18.4 ps
   after func ff: setup 224.1 ps, hold 7.1 ps
   after tt: clock pin slew worst 55.8 ps at u_store.write_row[4]_reg/CLK, 0 pins over 60 ps
   after shift ff: hold 5.2 ps, from the scan inputs 19.3 ps

The detailed route of the ECO held one M4 spacing violation beside SRAM 2's pins (net ``bist_rdata2[36]``) from its 17th to its 41st iteration and cleared it in the 42nd; release 4's cleared its last one in the 25th. The after figures equal run top-eco-8's, which ran commit 2371756's ECO on release 4's routed top: the fallback of commit 80bba34 was not used.

.. image:: pictures/top-18-routed.png
   :width: 600

The routed top drawn from its GDS, M2 to M7, as in the release-1 record.

Sign-off and own checks
-----------------------

The tile's run under ``--record`` gave the same verdict as run tile-9, on the same GDS. The top's second run:

.. code-block:: text

   SIGNOFF PASS bmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bmm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS          0.032914 ns, store_data[32] to u_store.write_data[32]_reg/D
   output_setup/func/SS   0.00857 ns, u_staging.g_lane[2].stage_e7_data[31]_reg/QN to out_data[159]
   hold/func/FF           0.007101 ns, u_staging.g_lane[1].stage_b_data[0]_reg/QN to u_tile1/elem_data[0]
   hold/tiles_off/FF      0.009324 ns
   drop/VDD 1.334 %, drop/VDD_BMM 0.99143 %, drop/VSS 1.0866 % (at most 2.1)
   port_skew_ns=0.0296 clock_slew_ps=55.803 power_mw=81.831

Own checks on this folder: ``make fourstate`` (FOURSTATE PASS), ``make exit-tests`` (12 of 12 steps), ``make scan-sim-tile`` and ``make scan-sim-top`` (8 and 71 chains flushed), ``make top-check`` (13 passed, 0 failed), and ``make flat-timing`` and ``make targets`` as below.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 4 (top-14)
     - top-18
   * - ECO report: SS setup / FF hold func / FF hold shift (ps)
     - +5.4 / +9.2 / +4.7
     - +12.0 / +7.1 / +5.2
   * - sign-off setup at SS / hold (ps)
     - +4.9 / +9.2
     - +8.6 / +7.1
   * - flat timing, SS setup / FF hold (ps)
     - -8.7 / +7.3
     - -4.7 (3 store data inputs) / -1.9 (into the tiles, 29 endpoints)
   * - tile registers against the top's register mean at SS (ps)
     - +41.5 to +54.2
     - +59.0 to +71.5 (all eight over); +32.8 to +38.9 at FF

Flat timing and the window, from the same folder:

.. code-block:: text

   flat timing of bmm, mode func, corner SS: FAIL
   clk mean arrival 564.6 ps over the registers of top and tiles, which port budgets count from
   setup  from_inputs         -4.7         -7.0          3        741
   flat timing of bmm, mode func, corner FF: FAIL
   hold   into_tiles          -1.9        -20.2         29       1104
   FAIL    tile clk pin + tile insertion at SS  top register mean +/- 50 ps  worst +71.5 ps at u_tile1/clk (321.1 + 283.9 against 533.5); all +59.0 to +71.5 ps
   pass    tile clk pin + tile insertion at FF  top register mean +/- 50 ps  worst +38.9 ps at u_tile5/clk (193.7 + 148.2 against 303.0); all +32.8 to +38.9 ps

Both equal run top-eco-8's reading of the same ECO on the same routed top. The window is about 17 ps wider than release 4's, because release 4's ECO reroute happened to shorten the clock root net (13.6 fF against 19.5 fF here and 19.8 fF as routed), which put the tiles earlier there (runs top-eco-8 and top-eco-9).

Decision
--------

Main's flow signs off on this database at both levels, and misses flat timing and the tile window, as release 4 does, with the worse window above. The pending rows stand. Release 4 stays the signed-off build, since this one was not built clean.

