top-eco-7: 26 ps of setup margin at the ports for the ECO's hold buffers
======================================================================

Commands: the ECO stage of commit 953fbe6 with one change to ``pad_hold_endpoints`` in ``flow/top/eco.tcl`` (8 threads, 39 minutes), on run top-14's routed top and its extraction, in a separate build folder. The change is not committed: an endpoint whose worst setup path at SS starts at a top-level port keeps 26 ps of setup margin instead of 10 when its hold buffer is chosen. Fill, GDS and sign-off were not run on this database. Flat timing was run on it later (see below).

Cause and change
----------------

In run top-14, flat timing missed setup at SS by 8.7 ps from ``store_data[13]``, because it counts port budgets from the mean over the top's and the tiles' registers, 15.2 ps after the top's own mean, while the ECO picked that input's hold buffer against the top's mean with 10 ps of margin. 26 ps is the 10 ps margin plus 15.2 ps and a little rounding.

.. code-block:: text

   u_store.write_data[50]_reg/D: no hold buffer fits 78.6 ps of setup at SS
   589 endpoints padded within 10 ps of hold, 0 of them still short, 1 left for lack of setup, 22 without a setup path
   routing violations 0

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (ECO's own report, top's mean)
     - top-14
     - top-eco-7
   * - SS setup WNS (ps)
     - +5.4
     - +8.6
   * - hold WNS func at SS / TT / FF (ps)
     - +19.1 / +17.1 / +9.2
     - +18.8 / +16.7 / +9.5
   * - hold WNS shift at FF (ps)
     - +4.7
     - +3.2

Setup at SS rose by 3.2 ps in the top's own frame. One endpoint got no hold buffer, because even BUFx2 took more than 52.6 ps from its setup slack.

Flat timing on this database
----------------------------

Flat timing (``make flat-timing``, 4 threads) was run afterwards on this database, with the netlist written from the ECO's database without its tap cells and parasitics extracted from it with the sign-off's cut resistances and extraction rules, in a scratch folder, and with the tile of release 4. It still fails at SS on the same endpoint:

.. code-block:: text

   clk mean arrival 546.7 ps over the registers of top and tiles, which port budgets count from
   setup  from_inputs         -8.2         -8.2          1        741

   550.0 1140.9 v input external delay
   105.5 1249.3 v hold8192/Y (HB4xp67_ASAP7_75t_R)
    57.5 1306.8 v input5030/Y (BUFx2_ASAP7_75t_R)
   133.5 1440.3 v pad_hold_func_47710542/Y (HB2xp67_ASAP7_75t_R)
    -8.2   slack (VIOLATED)

The ECO logged ``setup 118.9 ps at SS before`` for that endpoint and kept the HB2xp67, so it judged the buffer at no more than 92.9 ps. Read in a session on the routed database, the inserted HB2xp67 gave 70.0 ps, and 73.8 ps with the routed slew assigned to its input. After the ECO the net from ``input5030`` to the buffer carried 16.5 fF and 107 ps of slew, against 10.1 fF and 72 ps on the routed database, because the ECO's reroute draws every signal net again. Run top-eco-8 follows from this.
