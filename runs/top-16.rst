top-16: run top-15's top from its repair stage with a setup round after global route
=====================================================================================

Commands: the stages of commit e538c0e from the global route to GDS (global route at 4 threads, detailed route and ECO at 8 threads, 38 and 36 minutes), run stage by stage from run top-15's repair database and tile-8's views, in a separate build folder. Sign-off, flat timing and the own checks were not run, because the ECO's own report already shows hold short at FF.

Global route
------------

The stage is deterministic on this input: run again unchanged, it repeated run top-15's ``worst slack max -163.77``. With the setup round after the hold rounds, it removed 8 buffers and resized 60 cells, 59 of them by threshold voltage, and made the HB4xp67 on ``rst_n`` a BUFx4_ASAP7_75t_L:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -163.774 | ... | u_staging.elem_valid\[7\]_reg/D
    final |       8 |      60 |        1 |      0 |     0 |    -0.0% |    5.046 | ... | u_store.write_data\[16\]_reg/D
   worst slack max 5.05
   worst slack min -10.58

ECO
---

.. code-block:: text

   before func ss: setup -12.2 ps, hold 10.9 ps
   before func ff: setup 209.5 ps, hold -29.7 ps
   247 endpoints padded within 10 ps of hold, 24 of them still short, 19 left for lack of setup, 10 without a setup path
   u_store.write_data[13]_reg/D: no hold buffer fits 33.2 ps of setup at SS
   routing violations 0
   after func ss: setup 0.1 ps, hold 24.0 ps
   after func ff: setup 194.6 ps, hold -2.1 ps
   after shift ff: hold -14.0 ps, from the scan inputs 14.3 ps

.. list-table::
   :header-rows: 1

   * - Figure (ECO's own report)
     - release 4 (top-14)
     - top-16
   * - SS setup before / after the ECO (ps)
     - -4.3 / +5.4
     - -12.2 / +0.1
   * - FF hold before / after, func (ps)
     - -20.8 / +9.2
     - -29.7 / -2.1
   * - FF hold after, shift (ps)
     - +4.7
     - -14.0
   * - endpoints left without a hold buffer for lack of setup
     - 0
     - 19

The setup round works where it was aimed. The database that follows is worse than release 4's at the store inputs: 19 store data endpoints (``u_store.write_data``) had only 19.8 to 43.8 ps of setup at SS before the ECO, and none of the candidates fitted within the 26 ps that an endpoint fed by a port keeps, so their hold at FF stays short. This top would not pass sign-off and was not signed off. The store inputs' window between setup at SS and hold at FF depends on where the clock tree stage puts the store registers against the register mean, which differs between the two builds, and that was not read further.
