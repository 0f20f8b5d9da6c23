release-5: runs tile-10 and top-20, one make signoff from a clean checkout
=========================================================================

Commands: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 4c0a4aa with build/ empty and linked to a folder outside the checkout. It built the tile to GDS (8 threads, 64 minutes), ran the tile's sign-off beside the top's flow, built the top to GDS (route and ECO at 8 threads, 86 minutes, 34 of them in the ECO), ran the top's sign-off and then the team's own checks. ``make release`` then ran ``signoff run --release`` at each level on the same build, with the figures that the ``--record`` runs had written to runs/signoff.csv. ``make views`` ran afterwards on the same build (5 minutes) and wrote every view of both levels; the top's Liberty views give ``clk`` clock tree path arcs of 505.5 to 587.0 ps in the slow view, 360.2 to 428.5 ps in the typical one and 276.7 to 341.1 ps in the fast one, each minimum below its maximum.

Changes from release 4
----------------------

- The top's ECO puts the hold buffer of an endpoint fed by one input port behind the port, judges every candidate with the routed slew of its load (commit 2371756), and where no candidate keeps the port's 26 ps of setup, keeps the ordinary 10 ps (commit 80bba34).
- The top's global route ends with a setup round after the hold rounds (commit e538c0e), without its buffer-removal move (commit 0113534).
- The scripts of the hand-off views write each corner in a session of its own (commit 5660dc9).

The tile's stage logs reported the same slack as release 4's tile (run tile-7) at every stage but the final timing, which differed: setup +90.7 ps at SS against +91.6, hold +7.2 ps at FF against +7.3. Its final database differs from release 4's by checksum; the stage at which the databases first part was not traced. Its repair stage mirrored 12,753 instances, as in release 4. The top's placement therefore started from another abstract and differs from release 4's from the global placement on (6,019 mirrored instances at placement against 5,993).

.. code-block:: text

   global route:  worst slack max 5.52, worst slack min -5.03 (tns min -24.98)
   before func ss: setup -2.8 ps, hold 30.4 ps
   before func ff: setup 219.8 ps, hold -6.9 ps
   before shift ff: hold -35.9 ps, from the scan inputs -35.9 ps
   [INFO RSZ-0038] Inserted 31 buffers in 25 nets.
   62 endpoints padded within 10 ps of hold, 0 of them still short, 0 of them behind ports with the ordinary setup margin only, 0 left for lack of setup, 18 without a setup path
   18 endpoints padded within 10 ps of hold, 1 of them still short, 0 of them behind ports with the ordinary setup margin only, 0 left for lack of setup, 0 without a setup path
   36 buffers on scan input paths within 20 ps of hold
   152 new, moved or resized cells and 278 changed nets
   routing violations 0
   after func ss: setup 12.7 ps, hold 31.5 ps
   after func ff: setup 225.4 ps, hold 4.8 ps
   after shift ff: hold -0.3 ps, from the scan inputs 12.4 ps

The ECO's own report ends 0.3 ps short of hold at FF in its shift reading, on ``store_data[39]`` to ``u_store.write_data[39]_reg`` (an OpenSTA session on the ECO's database and extraction). That reading leaves scan enable and test mode free, so that it also times the functional paths against the shift mode's port budgets, whose reference register (``u_mbist.mismatch[0][5]_reg``, 275.3 ps at FF) lies 82 ps before the store's write registers. Sign-off's shift mode holds scan enable at 1 and does not time that path: it reports hold +5.5 ps at FF in every mode.

Sign-off
--------

.. image:: pictures/top-20-routed.png
   :width: 600

The routed top drawn from its GDS, M2 to M7, as in the release-1 record.

.. code-block:: text

   SIGNOFF PASS bmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bmm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and ``make release`` on the same build:

.. code-block:: text

   SIGNOFF PASS bmm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bmm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-14 (release 4)
     - top-20
   * - SS setup WNS (ps)
     - +4.9, +5.2 with the tiles off
     - +11.4 (``store_data[33]``), +12.0 with the tiles off
   * - hold WNS at FF (ps)
     - +9.2 in every mode
     - +5.5 func and shift, +5.8 with the tiles off
   * - hold WNS at SS and TT (ps)
     - +18.6 (+18.4 with the tiles off) and +17.1
     - +31.5 (+35.9 with the tiles off) and +18.2
   * - clock pin slew at TT (ps, limit 60)
     - 51.8
     - 54.3
   * - port register skew in func (ps, limit 50)
     - 24.5 at SS
     - 39.1 at SS, 37.0 at TT, 38.3 at FF (sign-off's port_skew_ns, 49.3, is shift at SS, whose limit is 500)
   * - data slew at SS (ps, limit 320)
     - 287.0 (``output5106/A``)
     - 282.8 (``output5104/A``)
   * - IR drop VDD / VDD_BMM / VSS (limit 2.1%)
     - 1.30% / 0.99% / 1.08%
     - 1.35% / 0.99% / 1.18%
   * - placed cells (sign-off's count)
     - 17,267
     - 16,660
   * - power at the workload
     - 81.8 mW
     - 81.7 mW
   * - mutants, all / control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - line and branch coverage
     - 99.5%, 99.5%
     - 99.5%, 99.5%

The tile: setup +90.7 ps at SS, hold +7.2 ps at FF, 26,264 placed cells, mutants 30 of 30 and 20 of 20, coverage 100%.

Own checks
----------

``make fourstate`` (6,039 samples over 5,533 cycles), ``make exit-tests`` (12 of 12 on RTL and both netlists), the scan flush of both levels (8 and 71 chains over 1,092 shift cycles) and ``make top-check`` (13 of 13) pass. ``make flat-timing`` fails at SS in the functional mode, and passes in shift and at FF:

.. code-block:: text

   flat timing of bmm, mode func, corner SS: FAIL
   clk mean arrival 555.8 ps over the registers of top and tiles, which port budgets count from
   setup  all                -13.6        -40.2          7      76595
   hold   all                 31.5          0.0          0      76570
   flat timing of bmm, mode func, corner FF: PASS
   hold   all                  2.0          0.0          0      76570

The seven endpoints are fed by input ports. The report lists five, all at the store's write registers: ``store_data[33]`` (-13.6 ps), ``store_data[10]`` (-9.4 ps), ``store_matrix[2]`` and ``store_matrix[3]`` (-5.4 and -5.0 ps) and ``store_data[4]`` (-3.2 ps). The flat mean, 555.8 ps, lies 21.9 ps after the top's own register mean of 533.9 ps that sign-off uses, because the tiles' registers land late (below); the top's own sign-off meets the same paths by 11.4 ps.

``make targets`` fails 1 of 8: the tiles' registers land +51.7 to +61.2 ps from the top's register mean at SS against 50 (all eight over) and +28.4 to +34.9 ps at FF. Summed over the levels at 1.25 times the workload, VDD is 1.69%, VDD_BMM 1.46% and VSS 1.66%, against 3%.

Not run on this build: DRC beyond the sign-off deck's sample of windows.
