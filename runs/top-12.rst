top-12: the tiles aimed 40 ps early at the clock tree stage
===========================================================

Commands: ``make tile`` and ``make top-route`` on a clean clone of commit 668486e with build/ empty, brought to commit fd1b185 before the top's first stage and to 857905d before its ECO. The tile is run tile-6. Then ``make signoff``, whose top ECO stopped in detailed routing. Run top-13 is the same top from the same placement without the lead.

Cause and trial
---------------

The clock tree stage aligns the tiles with the top's registers on placement estimates, which read the register tree 38 ps late and the tile pins about 15 ps early at SS. Aligned within 9.8 ps on the estimates, the tiles landed +52.6 to +62.2 ps from the register mean after routing (runs top-10 and top-11). This run aimed them 40 ps early. The stage added two BUFx12f stages ahead of the register tree:

.. code-block:: text

   registers 560.9 ps, tile registers 619.9 ps at SS
   registers 596.6 ps, tile registers 580.6 ps at SS
   registers 618.4 ps, tile registers 580.6 ps at SS
   2 delay buffers ahead of the register tree or the tile branch

Result
------

On the routed wires the tiles' registers came within the window at SS. Taking the tile's register mean 15.3 ps after its late clock tree arc, as its own sign-off puts it, they land +2.3 to +14.0 ps from the top's register mean of 608.0 ps (run top-13: +39.8 to +52.3 ps from 574.4 ps). Setup did not hold. Before the ECO the routed top missed by 81.8 ps at SS on 129 endpoints (TNS -3,986.7 ps), against +1.1 ps in run top-13:

.. code-block:: text

   600.0 ^ u_power.isolate_q_reg/CLK (SDFHx1_ASAP7_75t_R)
   693.1 v u_power.isolate_q_reg/QN (SDFHx1_ASAP7_75t_R)
   828.3 v hold10069/Y (HB4xp67_ASAP7_75t_R)
  1549.9 v u_staging.g_lane[3].stage_b_data[62]_reg/D (SDFHx1_ASAP7_75t_R)
   -81.8   slack (VIOLATED)

The repair stage after the tree put an HB4xp67 (135.2 ps) on the power sequencer's isolate register, whose net is buffered across the die to the second stage of lane 3. The same path in run top-13 has no hold buffer and meets with 1.1 ps. The ECO's threshold voltage swaps reported +21.8 ps after seven swaps, a figure that was not checked on extracted wires, and its detailed route stopped at the guides:

.. code-block:: text

   clock leaf clkbuf_3_6__f_u_store.u_write_gate.gated_clk: 1 pins to clkbuf_eco_leaf_1
   [ERROR DRT-0222] Pin clkbuf_3_6__f_u_store.u_write_gate.gated_clk/Y is not visited by any guide

.. list-table::
   :header-rows: 1

   * - Figure
     - top-12 (40 ps lead)
     - top-13 (no lead)
   * - delay stages ahead of the register tree
     - 2
     - 1
   * - tile registers from the register mean at SS, routed, before the ECO
     - +2.3 to +14.0 ps
     - +39.8 to +52.3 ps
   * - global route, SS setup / FF hold (ps)
     - -19.9 / -12.9
     - -1.2 / +3.7
   * - routed, SS setup before the ECO (ps)
     - -81.8 (129 endpoints)
     - +1.1

Decision
--------

The lead is dropped from the tree stage. The leaf split is moved after the start of the incremental global route, where the same database passed the guide check in a trial. Sign-off was not run on this database.
