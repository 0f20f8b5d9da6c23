release-3: runs tile-6 and top-13, with the ECO's hold delay at the endpoints
=============================================================================

Commands: ``make tile`` on a clean clone of commit 668486e with build/ empty and linked to a folder outside the checkout (8 threads, 61 minutes to GDS), then the top. The clone was brought to later commits before each top stage read them, and each of those commits changes only the top's clock tree and ECO scripts, tests and documents, which no tile stage reads. The clean clone's first top (run top-12, with a tile lead at the clock tree stage since dropped) is recorded apart. Its second top did not reach GDS in the clone. After the same placement and the same scripts, its clock tree database differed from that of a second build folder in rounding alone (``tns min -16845.13`` against ``-16845.14`` in the stage's own report), the repair that followed diverged, and its global route stopped:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (564, 239) usage=65535 limit=3300

The second folder had run the top's clock tree, repair, global route and detailed route from the clone's placement with the files of commit 9f58a68 at the make files' thread counts, and those four databases were copied into the clone. The clone then ran ``make signoff SIGNOFF_FLAGS=--record`` at commit 86060a1, which made the extraction, the ECO (4 threads, 82 minutes), fill, GDS, the sign-off of both levels with ``--record``, and the team's own checks. ``signoff run --release`` followed for each level on the same build, after commit 22ac774 changed only the pending list. So this release is not one ``make signoff`` from a clean checkout, and the top's flow from the clock tree to detailed routing ran outside the clone.

Changes from release 2
----------------------

- The ECO puts one buffer beside each endpoint under 10 ps of hold at SS, TT or FF, in func or shift, the fastest of BUFx2 and HB1xp67 to HB4xp67 that meets hold, while func setup keeps 10 ps at SS. It reads the slacks from before the buffer, on the extracted wires, and only the buffer's own delay from after it. Endpoints that only shift times get theirs in the shift constraints. The ``repair_timing -hold`` rounds are gone (run top-eco-5 shows why), and so is the step that took hold buffers back.
- A clock leaf of BUFx12f or larger whose pins read over 55 ps at TT hands its slow pins to a second driver, and the leaves are edited after the incremental global route starts (run top-12 stopped with DRT-0222 when they were edited before it).
- The exit bench judges every tile clock edge against the sequencer's state, ISOLATE included, and its RTL level runs in CI.

.. code-block:: text

   clock leaf clkbuf_3_6__f_pclk: 1 pins to clkbuf_eco_leaf_1
   clock leaf clkbuf_3_6__f_u_store.u_write_gate.gated_clk: 1 pins to clkbuf_eco_leaf_2
   597 endpoints padded within 10 ps of hold, 0 of them still short, 0 left for lack of setup, 23 without a setup path
   23 endpoints padded within 10 ps of hold, 0 of them still short, 0 left for lack of setup, 0 without a setup path
   42 buffers on scan input paths within 20 ps of hold
   routing violations 0

Sign-off
--------

.. image:: pictures/top-13-routed.png
   :width: 600

The routed top drawn from its GDS, M2 to M7, as in the release-1 record.

.. code-block:: text

   SIGNOFF PASS bmm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL bmm (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail slew/func/SS: 1 pins over; worst _08428_/A1 0.3233 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row bmm:slack: remove the row
   fail pending/*: nothing fails under the pending row bmm:clocks: remove the row

Both lines come from the ``--record`` runs inside ``make signoff``. Slack and clocks failed only because the pending list still held rows for them, and those rows are now gone. The one real miss is a data pin 3.3 ps over the slew limit at SS in every mode: the scan flop ``u_mbist.g_check[1].u_misr.signature[16]_reg`` (SDFHx1) drives 17.2 fF of wire to ``_08428_`` 21 um away. Before the ECO the same net carried 16.3 fF and was under the limit, so the ECO's reroute of every signal net lengthened it.

The release runs that followed on the same build:

.. code-block:: text

   SIGNOFF PASS bmm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL bmm (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-11 (release 2)
     - top-13
   * - SS setup WNS (ps)
     - -12.0 (4 endpoints), -14.4 with the tiles off
     - +12.1, +12.8 with the tiles off
   * - hold WNS at FF (ps)
     - +0.5 func and shift, -0.1 with the tiles off
     - +2.0 func and shift, +0.5 with the tiles off
   * - hold WNS at SS and TT (ps)
     - +31.2 and +17.8
     - +15.9 and +16.0
   * - clock pin slew at TT (ps, limit 60)
     - 62.4, 7 pins
     - 50.8
   * - port register skew at SS (ps, limit 50)
     - 38.2
     - 24.0
   * - data slew at SS (ps, limit 320)
     - 287
     - 323.3, 1 pin
   * - IR drop VDD / VDD_BMM / VSS (limit 2.1%)
     - 1.39% / 0.99% / 1.18%
     - 1.31% / 0.99% / 1.09%
   * - placed cells (sign-off's count)
     - 16,713
     - 17,231
   * - power at the workload
     - 81.7 mW
     - 81.8 mW

The tile's figures moved by little from run tile-5 (setup +91.6 ps at SS, hold +7.3 ps at FF), and its databases are not byte-identical to tile-5's on this machine.

Own checks
----------

``make fourstate``, ``make exit-tests`` (12 of 12 on RTL and both netlists, with the tile clock check keyed to the sequencer's state), the scan flush of both levels (8 and 71 chains over 1,092 shift cycles), ``make top-check`` (13 of 13) and ``make flat-timing`` pass. Flat timing meets setup by 7.9 ps at SS and hold by 4.8 ps at FF (+7.3 ps inside the tiles). ``make targets`` fails 1 of 8: the tiles' registers land +39.6 to +52.0 ps from the top's register mean at SS against 50 (tiles 1 and 5 over) and +17.0 to +23.0 ps at FF. Summed over the levels at 1.25 times the workload, VDD is 1.64%, VDD_BMM 1.46% and VSS 1.54%.

Not run on this build: ``make views``, and DRC beyond the sign-off deck's sample of windows.
