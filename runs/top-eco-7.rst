top-eco-7: 26 ps of setup margin at the ports for the ECO's hold buffers
======================================================================

Commands: the ECO stage of commit 953fbe6 with one change to ``pad_hold_endpoints`` in ``flow/top/eco.tcl`` (8 threads, 39 minutes), on run top-14's routed top and its extraction, in a separate build folder. The change is not committed: an endpoint whose worst setup path at SS starts at a top-level port keeps 26 ps of setup margin instead of 10 when its hold buffer is chosen. Fill, GDS, sign-off and flat timing were not run on this database.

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

Setup at SS rose by 3.2 ps in the top's own frame, which alone would not cover the 15.2 ps that flat timing moves the ports by, unless the worst path is no longer from a port. That was not checked, since flat timing was not run on this database. One endpoint got no hold buffer, because even BUFx2 took more than 52.6 ps from its setup slack, which points at the estimate of the buffer's delay and was not investigated. The next step is flat timing on this database's netlist and extraction.
