top-eco-9: the ECO's reroute with the clock nets' wires kept
============================================================

Commands: the ECO stage of commit 2371756 with one change to ``eco_route`` in ``flow/common/eco.tcl`` (4 threads, 93 minutes beside other runs, on run top-14's routed top and its extraction, in the same separate build folder as runs top-eco-7 and top-eco-8). The change is not committed: every clock net whose pins and cells the ECO left alone keeps its routed wire, and the other signal nets are routed again as before. Flat timing then ran on a netlist and extraction made from the result in a scratch folder, with the tile of release 4, as for run top-eco-8. Fill, GDS and sign-off were not run.

Cause and trial
---------------

Run top-eco-8 read the tiles' clocks about 20 ps later than run top-eco-7 on the same routed database and traced it to the clock root net, which the ECO's reroute draws again. Keeping the clock wires shows whether the routed database itself puts the tiles late, or only the reroute.

.. code-block:: text

   744 clock nets keep their wires
   routing violations 0
   after func ss: setup 13.2 ps, hold 17.4 ps
   after func ff: setup 226.1 ps, hold 6.2 ps
   after shift ff: hold 6.2 ps, from the scan inputs 19.9 ps

The router converged as with every net rerouted (991 violations after its first pass against 952), so the stall of run top-eco-2, where every unchanged net kept its wire, did not come back with the clock nets alone.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-eco-7
     - top-eco-8
     - top-eco-9
   * - ``clkbuf_port_net`` after the ECO (fF, 19.8 routed)
     - 13.6
     - 19.5
     - 19.3
   * - flat timing, clk mean over top and tiles at SS (ps)
     - 546.7
     - 564.6
     - 563.8
   * - flat timing, func setup at SS (ps)
     - -8.2
     - -4.7
     - -4.7 (2 endpoints, TNS -9.1)
   * - flat timing, hold into the tiles at FF (ps)
     - +13.3
     - -1.9
     - -2.6 (36 endpoints, TNS -25.9)

With its wires kept, the clock root stays as routed, and flat timing reads what run top-eco-8 read. The late tile clocks therefore come from the routed database, and run top-eco-7's reroute shortened the clock root by chance. The ECO's own worst hold at FF, over every endpoint and against the tiles' timing views, was +6.2 ps, and flat timing reads hold into the tiles 8.8 ps lower. Keeping the clock wires makes the ECO's clock the one it judged, but it closes neither flat timing nor the tile window, and it was not committed.
