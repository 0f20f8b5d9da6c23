top-eco-4: hold on the store inputs by slower buffers in place
==============================================================

Commands: the ECO stage of commit 13ad31f with one added step, on a copy of run top-9's routed top and its extraction, as in run top-eco-3 (4 threads, 0 routing violations). The step was not committed. Afterwards the ECO database was timed alone at SS in an OpenROAD session with the functional constraints and the ECO's own extraction.

Cause and trial
---------------

The ECO's hold rounds judge each new buffer on a net without parasitics, and on the long store input nets the routed buffers then give far more delay than estimated (runs top-eco-3 and top-11). The trial step ran ahead of the hold rounds. For each endpoint under 10 ps of hold at FF, it swapped a buffer already on the path, with a fanout of one, for the next slower one (BUFx2, HB1xp67 to HB4xp67) until hold met 10 ps at every corner with 10 ps of setup left at SS. Every net and its extracted wire stayed, so the estimate should hold. The step swapped 24 buffers, all of them the input buffers of store inputs:

.. code-block:: text

   input5074: BUFx2_ASAP7_75t_R to HB1xp67_ASAP7_75t_R for u_store.write_data[6]_reg/D, hold 14.1 ps, setup 50.5 ps at SS
   input5066: BUFx2_ASAP7_75t_R to HB1xp67_ASAP7_75t_R for u_store.write_data[57]_reg/D, hold 11.8 ps, setup 68.6 ps at SS
   24 buffers swapped for slower ones to meet hold

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (ECO's own report, after the reroute)
     - top-11 (same ECO without the step)
     - top-eco-4
   * - SS setup WNS (ps)
     - -11.6
     - -98.0
   * - FF hold WNS func and shift (ps)
     - +0.3 and -6.7
     - +9.9 and +8.3
   * - data slew at SS (limit 320 ps)
     - none over
     - 12 pins over, worst 454.8 ps

.. code-block:: text

   1.53   17.33    6.03 1139.68 ^ store_data[57] (in)
   1.01   13.59   28.69 1168.37 ^ hold10265/Y (BUFx2_ASAP7_75t_R)
   0.95   38.86   83.28 1251.64 ^ hold8349/Y (HB4xp67_ASAP7_75t_R)
  18.27  440.80  188.51 1440.15 ^ input5066/Y (HB1xp67_ASAP7_75t_R)
         454.77   45.43 1485.58 ^ u_store.write_data[57]_reg/D (SDFHx1_ASAP7_75t_R)

Hold improved in both modes, but the swapped input buffers drive the long nets to the store, and after the reroute one such net carries 18.3 fF, where the HB1xp67 gives 441 ps of slew and 189 ps of delay. The step ran after the ECO's slew repair, and it chose only by timing. A slower cell in place is sound only on a buffer that drives a short net, next to its load, and the slew repair must follow it. The step is not in the flow. Sign-off was not run on this database.
