top-17: a clean build with the tiles aimed 45 ps early (and run tile-9)
=======================================================================

Commands: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 57ef9f9 (branch tile-lead, not merged) with build/ empty. Its top stopped in the global route stage with GRT-0228, and ``make top-gds`` then ran again from that stage after commit 25ef6d2 (the setup round runs with ``-skip_buffer_removal``; commit 0113534 on main). That run was stopped in the ECO's detailed routing, once the ECO's own hold figures showed that it would fail sign-off, to give its cores to run top-18. A second clean build, of commit 80bba34 (main, without the lead), ran beside it and was stopped in the top's placement, as told below.

Tile (run tile-9)
-----------------

Run tile-9 is the tile of this build. Its routed DEF is identical, by checksum, to release 4's (run tile-7): the repair stage mirrored 12,753 instances, as there. Its sign-off under ``--record``:

.. code-block:: text

   SIGNOFF PASS bmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.091628 hold_slack_ns=0.00727

The clean build of 80bba34 beside it mirrored 12,752 instances, and its tile DEF is identical to run tile-8's, its top's scan database (``8_scan.odb``) to run top-15's. The top's global route had repeated on equal input (run top-16), though its detailed route has not always repeated (release 4), so the rest of that build was expected to follow runs top-16 and top-eco-10, whose ECO leaves 17 store endpoints without a hold buffer. It was stopped at the top's placement, and that expectation was not tested. The two tile outcomes, 12,753 and 12,752, have now each come twice from the same commit and inputs.

Cause and trial
---------------

The tiles' registers land about 45 ps later against the top's register mean after routing than the clock tree stage puts them on placement estimates (runs top-10 to top-12). Commit 57ef9f9 aims them 45 ps early at that stage: it adds 45 ps to the offset that the alignment loop in ``flow/top/cts.tcl`` steers to zero, the change of commit fd1b185 with 45 in place of 40, and is not on main. The stage added two delay stages ahead of the register tree, exactly as in run top-12:

.. code-block:: text

   registers 560.9 ps, tile registers 619.9 ps at SS
   registers 596.6 ps, tile registers 580.6 ps at SS
   registers 618.4 ps, tile registers 580.6 ps at SS
   2 delay buffers ahead of the register tree or the tile branch

Global route
------------

The setup round that commit e538c0e added after the hold rounds stopped at its first move:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -19.952 |  -374448.6 |     -198.9 |     49 | u_store.u_write_gate.u_icg/ENA
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (454, 241) usage=65535 limit=3300

A usage of 65535 reads as a count that fell below zero. Release 3 stopped once with the same error. Commit 25ef6d2 runs the round with ``-skip_buffer_removal``, on the guess that buffer removal, which takes routed nets out of the incremental router, underflowed the count. From the same repair database the stage then passed and ended at ``worst slack max 5.48`` and ``worst slack min -12.89`` (the store data inputs at FF). The round still reported buffers removed by its other moves:

.. code-block:: text

   final |       7 |      13 |        0 |      0 |     0 |    +0.0% |    5.485 |  -374396.4 |        0.0 |      0 | u_staging.g_lane\[3\].stage_e6_data\[44\]_reg/D

So the option is not shown to be the cure, and the cause was not traced in the tool.

Routed top and ECO
------------------

.. code-block:: text

   before func ss: setup -45.5 ps, hold 19.9 ps
   before func ff: setup 228.6 ps, hold -16.8 ps
   0* | ... |  -45.536 | ... |  77 | u_staging.g_lane\[7\].stage_b_data\[62\]_reg/D
   final | 0 | 6 | ... |   23.330 | ... | out_data[161]
   184 endpoints padded within 10 ps of hold, 40 of them still short, 2 of them behind ports with the ordinary setup margin only, 0 left for lack of setup, 15 without a setup path

The routed top missed setup by 45.5 ps at SS on 77 endpoints, all of the lanes' second stage and E6 registers, through the HB4xp67 ``hold10069`` (135.3 ps) that the repair stage after the tree had put on the isolate register's net, the same buffer and path as in run top-12. Global route had read that path within its 5 ps margin, so its setup round left the buffer alone. The ECO's threshold voltage swaps brought setup to +23.3 ps in its own report, but 40 padded endpoints stayed short of hold, the worst -48.1 ps (scan input of ``u_staging.g_lane[4].stage_b_data[8]_reg``) and -33.0 to -25.8 ps on the store data inputs. The run was stopped there; fill, GDS and sign-off were not run, and where the tiles' registers landed was not measured.

.. list-table::
   :header-rows: 1

   * - Figure
     - no lead (runs top-14 and top-18)
     - top-17 (45 ps lead)
   * - global route, SS setup / FF hold (ps)
     - +6.1 / +3.7 (run top-18)
     - +5.5 / -12.9
   * - routed, SS setup before the ECO (ps)
     - -4.3
     - -45.5 (77 endpoints)
   * - ECO: endpoints padded / still short of hold
     - 590 / 0
     - 184 / 40

Decision
--------

The lead stays off main (branch tile-lead). It is the fourth correction of the tile clock window that missed. With the lead, the repair stage put the same hold buffer on the isolate net as in run top-12 (which endpoint asked for it was not traced), and the ECO ran short of hold at the store and lane inputs. The option is kept on main, where it changed nothing that run top-18 could see, while the stop is not understood.
