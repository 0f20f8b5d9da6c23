top-eco-10: the port margin as a preference, on run top-16's routed top
=======================================================================

Commands: the ECO stage of commit 80bba34 (4 threads) on run top-16's routed database and its extraction, in a separate build folder, stopped in detailed routing after 30 minutes of routing to free the cores for two clean builds. An OpenSTA session on the same routed database and extraction (func mode, SS and FF) reported the store data paths below, and one more on release 4's routed top (run top-14) for comparison. Fill, GDS and sign-off were not run.

Cause and trial
---------------

Run top-16 left 19 store data endpoints without a hold buffer, because no candidate kept the 26 ps of setup that an endpoint behind an input port keeps for flat timing. Commit 80bba34 tries the ordinary 10 ps where none fits within the 26 ps, since a hold miss fails sign-off and the port margin only serves flat timing.

.. code-block:: text

   249 endpoints padded within 10 ps of hold, 26 of them still short, 2 of them behind ports with the ordinary setup margin only, 17 left for lack of setup, 10 without a setup path
   u_store.write_data[13]_reg/D: no hold buffer fits 33.2 ps of setup at SS
   u_store.write_data[51]_reg/D: HB4xp67_ASAP7_75t_R at hold9954/A, hold -0.3 -30.5 -47.0 ps at SS TT FF and setup 163.7 ps at SS before, 26 ps kept

The fallback padded 2 endpoints. 17 still have no buffer, because even a BUFx2 costs more than their setup above 10 ps, and 26 padded ones remain short. This database would still fail hold at sign-off.

Cause read from the paths
-------------------------

The port budgets count from the register whose clock arrival is the mean, ``u_staging.g_lane[0].stage_b_data[27]_reg``, at 612.0 ps at SS and 312.6 ps at FF. The store's write data registers are clocked at 552.3 ps at SS and 393.5 ps at FF, so they lie 59.7 ps before the reference at SS and 80.9 ps after it at FF. Their clock runs through an ungated leaf whose BUFx8 drives 35 fF of wire (83 ps of slew at SS) into a BUFx4 pad stage ahead of the store's clock gate:

.. code-block:: text

   clkbuf_leaf_9_clk/Y (BUFx8)   105.2 ps at SS, 74.3 ps at FF
   clkpad_896202/Y (BUFx4)        78.5 ps at SS, 55.6 ps at FF

Wire and slew dominate these two stages, so they keep about 70% of their SS delay at FF, while the reference's path of cells keeps about half. The balance pass pads leaves at SS only, so this branch is balanced at SS and late at FF. The store inputs' window between setup at SS and hold at FF closes by the 141 ps swing. Release 4's routed top, read the same way, has the same structure: the store registers lie 89.2 ps before its reference (``u_staging.g_lane[2].stage_b_data[36]_reg``, 574.9 ps) at SS and 65.8 ps after it (281.3 ps) at FF, through the same leaf (38 fF, 88.8 ps of slew at SS) and a BUFx4 pad of 77.8 ps. There the data paths fitted the window: ``store_data[13]`` had 118.9 ps of setup at SS and -1.2 ps of hold at FF before the ECO, while run top-16's path carries two HB4xp67 from the global route stage's hold repair (105.6 and 121.8 ps at SS) and keeps 33.2 ps of setup. Every store endpoint of release 4 was padded.

Decision
--------

Commit 80bba34 is kept: it pads where a buffer fits and changes nothing elsewhere. The store clock's swing between corners is a fault of the clock tree stage's balance, which judges the SS corner alone. It is listed as open in the README.
