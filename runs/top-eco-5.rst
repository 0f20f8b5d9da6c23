top-eco-5: hold delay at the endpoints, followed by repair_timing -hold
======================================================================

Commands: ``make top-eco`` at commit b338bd7 (4 threads) on run top-13's routed top and its extraction, before the ECO of commit 86060a1 dropped the ``repair_timing -hold`` rounds. Afterwards the ECO database was timed alone at SS in an OpenROAD session with the functional constraints and the ECO's own extraction.

Cause and trial
---------------

In runs top-11 and top-eco-3, ``repair_timing -hold`` put its buffers at the drivers of the long store input nets and judged them on nets without parasitics, so the routed buffers gave far more delay than estimated and the store data inputs lost their setup at SS. This ECO first put one buffer beside each endpoint under 10 ps of hold at any corner, in func or shift, the fastest candidate that met hold while func setup kept 10 ps at SS. It read the slacks from before the buffer, on the extracted wires, and only the buffer's own delay from after it:

.. code-block:: text

   u_store.write_data[12]_reg/D: BUFx2_ASAP7_75t_R, hold 81.3 23.8 -7.6 ps at SS TT FF and setup 107.4 ps at SS before
   u_store.write_data[13]_reg/D: HB2xp67_ASAP7_75t_R, hold 70.5 17.7 -11.3 ps at SS TT FF and setup 119.2 ps at SS before
   597 endpoints padded within 10 ps of hold, 0 of them still short, 0 left for lack of setup

The stage then ran the ``repair_timing -hold`` rounds as before. In func they found 111 endpoints short of the margin again, the worst at -0.2 ps, and added 112 buffers, and in shift 96 more:

.. code-block:: text

   0 |       0 |       0 |            0 |    +0.0% |  -0.232 |  -0.232 | u_store.write_data[11]_reg/D
   [INFO RSZ-0032] Inserted 112 hold buffers.

Result
------

Detailed routing reached 0 violations. On the ECO's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure (ECO's own report)
     - before
     - after
   * - SS setup WNS (ps)
     - +1.1
     - -66.8 (TNS -496.9)
   * - FF hold WNS func / shift (ps)
     - -20.4 / -30.3
     - +3.1 / -5.5
   * - clock pin slew at TT (ps, limit 60)
     - 97.3, 1 pin
     - 50.1
   * - data pins over the slew limit at SS
     - 46, worst 392.6 ps
     - none

Timed alone at SS, the worst path is the one that the rounds picked first:

.. code-block:: text

   1132.2 v store_data[11] (in)
   1162.6 v hold10805/Y (BUFx2_ASAP7_75t_R)
   1193.7 v hold10618/Y (BUFx2_ASAP7_75t_R)
   1306.5 v hold8201/Y (HB4xp67_ASAP7_75t_R)
   1347.2 v hold10619/Y (BUFx2_ASAP7_75t_R)
   1397.2 v input5028/Y (BUFx2_ASAP7_75t_R)
   1505.0 v pad_hold_58710608/Y (BUFx2_ASAP7_75t_R)
   -68.3   slack (VIOLATED)

After the endpoint buffer, the long net from ``input5028`` to it is a changed net, and OpenROAD drops its extracted wire (EST-0027). The hold rounds then see the path without that wire's delay, find it short again and add three BUFx2 ahead of the input buffer, 102 ps at SS, none of which the routed database had before the ECO.

Decision
--------

The ``repair_timing -hold`` rounds are taken out of the ECO (commit 86060a1). Endpoints that only shift times, such as the chains' scan inputs, get their buffer in the shift constraints. Sign-off was not run on this database.
