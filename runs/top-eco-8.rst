top-eco-8: hold buffers behind the input ports, judged with the routed slew
==========================================================================

Commands: the ECO stage of ``flow/top/eco.tcl`` as committed in 2371756 (8 threads, 48 minutes), on run top-14's routed top and its extraction, in the same separate build folder as run top-eco-7. Flat timing (``make flat-timing``, 4 threads) was then run on a netlist and an extraction made from the ECO's database in a scratch folder, as for run top-eco-7, with the tile of release 4. Fill, GDS and sign-off were not run on this database. The script file was edited for its comments while the run was reading it, and openroad stopped after the final figures with ``invalid command name "ild/13_eco.spef"``. The database and its extraction had been written before that line, and the code that ran is the committed code.

Cause and change
----------------

Run top-eco-7 showed that a hold buffer placed at the endpoint of a store data input was judged at no more than 92.9 ps and gave about 110 ps after the ECO, because the long net ahead of it was drawn again. The change places the buffer of an endpoint that is fed by one input port alone, where that port feeds nothing else, at the first cell behind the port, on a short net near the pin. The long net then keeps its pins. Every candidate is also judged with the slew that its load pin had on the routed wire, and such an endpoint keeps 26 ps of setup margin at SS instead of 10.

.. code-block:: text

   u_store.write_data[13]_reg/D: HB2xp67_ASAP7_75t_R at hold8192/A, hold 70.5 18.7 -10.1 ps at SS TT FF and setup 118.9 ps at SS before
   u_store.write_data[50]_reg/D: BUFx2_ASAP7_75t_R at hold8180/A, hold 106.9 40.9 8.9 ps at SS TT FF and setup 78.6 ps at SS before
   590 endpoints padded within 10 ps of hold, 0 of them still short, 0 left for lack of setup, 22 without a setup path
   routing violations 0

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-eco-7
     - top-eco-8
   * - SS setup WNS, ECO's report (ps)
     - +8.6
     - +12.0
   * - func hold WNS at SS / TT / FF, ECO's report (ps)
     - +18.8 / +16.7 / +9.5
     - +18.4 / +14.2 / +7.1
   * - shift hold WNS at FF, ECO's report (ps)
     - +3.2
     - +5.2
   * - flat timing, clk mean over top and tiles at SS (ps)
     - 546.7
     - 564.6
   * - flat timing, func setup at SS (ps)
     - -8.2 (1 endpoint)
     - -4.7 (3 endpoints, TNS -7.0)
   * - flat timing, hold into the tiles at FF (ps)
     - +13.3
     - -1.9 (29 endpoints, TNS -20.2)
   * - ``clkbuf_port_net``, total capacitance after the ECO (fF)
     - 13.6
     - 19.5

The store inputs fare better in the top's own frame, but flat timing still fails, now at both corners, because the tiles' clocks came out about 20 ps later. The ECO reroutes every signal net, the clock nets included. The clock root net from ``clkbuf_port`` carried 19.8 fF on the routed database, 13.6 fF after run top-eco-7's reroute and 19.5 fF after this one, and the tile branch behind it read 72.4 ps in run top-eco-7 against 93.2 ps here:

.. code-block:: text

   17.9   26.5   32.2   41.9 ^ clkbuf_port/Y (BUFx12f_ASAP7_75t_R)     top-eco-7
   48.4   77.3   72.4  114.3 ^ clkbuf_tiles/Y (BUFx12f_ASAP7_75t_R)
   23.8   30.0   31.8   41.8 ^ clkbuf_port/Y (BUFx12f_ASAP7_75t_R)     top-eco-8
   47.9   77.6   93.2  135.0 ^ clkbuf_tiles/Y (BUFx12f_ASAP7_75t_R)

The long nets are drawn again as well. The net from ``input5051`` to ``u_store.write_data[32]_reg``, whose pins this ECO left alone, went from 10.2 fF to 17.9 fF, and that endpoint misses by 4.7 ps in flat timing with 195 ps of slew at its D pin. The later tile clocks also move the flat frame that counts the port budgets, from 546.7 ps to 564.6 ps, and take hold into the tiles at FF from +13.3 ps to -1.9 ps.

Decision
--------

The change is kept, since it judges the store inputs on nets that the ECO does not edit and raises setup and shift hold in the top's frame on the same routed database. It does not close flat timing. The spread comes from the full reroute, which draws the clock root and the long port nets again after the ECO has judged them, and from the tile clock window that the clock tree stage leaves open (listed under ``targets``). A reroute that keeps the clock nets' wires was not tried in this run.

Run top-eco-9 later kept the clock wires through the reroute and read the same figures, so the routed database itself puts the tiles this late, and run top-eco-7's reroute had shortened the clock root by chance.
