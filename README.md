# Likasi-BMM

The bit-matrix multiply unit of a vector processor. It multiplies 64-bit elements by a stationary 64x64 bit matrix over GF(2). Eight identical tiles on a switched supply (VDD_BMM) each serve one lane. The top level holds a store of 16 matrices in four 256x64 SRAMs, the load sequencer, lane staging with output clamps, an APB register block with the power sequencer, and a March C- memory BIST. The kit is ASAP7 and the clock is 1.0 GHz at SS.

<img src="runs/pictures/top-1-place.png" width="480" alt="placed top, run top-1">

The placed top of run top-1: eight tiles (blue) in two rows either side of the spine, the four SRAMs (orange) upright in facing pairs, and the lane stages coloured by pipeline stage.

## Status

The design is not signed off. `signoff` (the machine's sign-off command, `signoff run signoff/NAME.toml`) is a tool that the project needs, and only its SIGNOFF PASS counts as sign-off.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 512 Gb/s | 512 Gb/s (bench_throughput_gbps) | bench test=workload, 2c80aab |
| latency | at most 7 cycles | 7 cycles (bench_latency_cycles) | bench test=workload, 2c80aab |
| tile instances | about 23,000 | 21,188 cells at synthesis, 23,611 instances placed (1,118 taps) | tile-1, 2bd9201 |
| top own instances | about 12,000 | 8,837 cells at synthesis, 12,106 logic cells placed plus 8,200 tap and end cells | top-1, 23aa657 |
| tile utilization | 52% | 51.9% after the scan swap, 55.4% placed | tile-1 |
| top aspect ratio | about 1.6:1 | 373.72 x 234.86 um, 1.59:1 | top-1 |
| placed WNS at SS, tile | within 50 ps | +147.6 ps, ideal clocks | tile-1 |
| placed WNS at SS, top | within 50 ps | +3.7 ps, ideal clocks, on tile views from a placed tile (estimate) | top-1 |
| scan chains | at most 600 flops | tile 8 chains, longest 538; top 7 chains, longest 524 | tile-1, top-1 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | CI, 2c80aab |
| coverage | 90% of lines and branches | 98.8% of lines, 98.9% of branches | CI, signoff coverage |
| SLVT share | at most 28% | 0% at placement (RVT tile, RVT and LVT top) | tile-1, top-1 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS bmm_tile, 27 checks passed | tile-2, 55bc870 |
| tile routed timing | met at SS and FF | setup +88.5 ps at SS, hold +1.7 ps at FF | tile-2 |
| tile static IR drop | 0.3% at the workload, the tile's share of 3% at 1.25 x peak | VDD 0.18%, VSS 0.14% at the workload, fed at the 19 M6 pin shapes (0.23% scaled to 1.25 x) | tile-2 |
| tile power | about 3 mW estimated | 4.52 mW at the workload | tile-2 |
| top timing after the clock tree | met at SS and FF | SS WNS -44.6 ps, TNS -336 ps, FF hold -8.5 ps on global-route parasitics, no overflow | top-2, 30745ee |
| top routing, IR drop, DRC, LVS | SIGNOFF PASS | not reached: detailed routing did not finish | top-2 |

Runs and their records are in runs/index.rst.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs the reference model's self-check, elaborates the RTL in Yosys, validates the limits, runs `signoff run signoff/bmm.toml --only lock,design,bench,mutants,coverage` and the tile's bench, places the tile (`make tile-place`) and holds it to its constraints with `signoff run --early`, places the top on the tile's stub views (`make top-place`) with its own early sign-off, runs `scripts/check_floorplan.py` on both placed databases, and runs the four-state simulation and the scan flush of the placed tile. Each flow stage stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or placement, or an unconnected supply. It takes about 13 minutes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the top-level testbench, the regulator model and the SRAM simulation model |
| tests/cases/ | test inputs written by tests/cases/gen_cases.py from the reference model |
| model/ | the reference model and its self-check |
| constraints/ | SDC by level and mode, and the UPF |
| flow/tile/, flow/top/ | the OpenROAD and Yosys stages of each level, under make |
| scripts/ | bump map generator and floorplan check |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface and design review |
| runs/ | run table and records with layout pictures |

## Closed and open

Closed: the specification, interface and review table; the RTL of every unit; the testbench with its seven runs, each passing under `signoff` with the mutants check; synthesis and placement of both levels at full size with placed WNS at SS within 50 ps; the tile from placement to GDS with SIGNOFF PASS; the four-state simulation and the scan flush of every chain of both levels (`make fourstate scan-sim-tile scan-sim-top`).

`make signoff` rebuilds both levels from the checkout to GDS, runs `signoff run` on the tile and then the top, and runs the team's own checks. It has not yet been run end to end. The tile's stages took about an hour in run tile-2, most of it in detailed routing, and the top's detailed routing has not finished.

Open:

- The top's detailed routing, fill, GDS and full sign-off. On global-route parasitics the top misses setup by 44.6 ps at SS (lane input registers, E1 clock-gate enables, `out_data` and `rst_n` into the pclk reset synchronizer) and hold by 8.5 ps at FF, and its registers on port paths arrive over 620 to 739 ps at SS, against 30 ps either side of the mean. The kit has no GDS of the SRAM, so its cells stay empty in the top's stream. Each item is listed in signoff/pending.
- Flat timing across the hierarchy, the IR figures per rail summed over the levels at 1.25 times the workload, and the gate-level power-cycle and BIST runs on the top's final netlist.
- RTL freeze is not declared.
- The tile's hold margin at FF is +1.7 ps, set by scan links between flops of different row gates. Flat timing at the top may read it some picoseconds worse.
- Four mutants survive. Each changes only what the tiles see while they are off (input data not forced to 0 at isolation in the sequencer and in lane staging, tile reset never asserted, tile clock left on). The tiles keep their state in RTL simulation, their outputs are clamped and a matrix must be reloaded, so no test at the ports can see these changes. Only a power-aware simulation could.
- The locked planned cell counts (46,000 for the tile and 24,000 for the top) are twice the specification's estimates of 23,000 and 12,000 instances, which loosens the size check. It is listed in signoff/pending.
- The tile's own sign-off drew two more surviving mutants (a load row index bit stuck at 1, and the element valid register's reset stuck inactive); the bars passed, and no better test has been written for them yet.
- The tile and top flows repeat some code (flop swap, stream and fill scripts), which could be shared.
- The top's sign-off configuration uses the tile's slow Liberty view as its typical view, since the tile flow writes slow and fast views only.
