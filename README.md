# Likasi-BMM

The bit-matrix multiply unit of a vector processor. It multiplies 64-bit elements by a stationary 64x64 bit matrix over GF(2). Eight identical tiles on a switched supply (VDD_BMM) each serve one lane. The top level holds a store of 16 matrices in four 256x64 SRAMs, the load sequencer, lane staging with output clamps, an APB register block with the power sequencer, and a March C- memory BIST. The kit is ASAP7 and the clock is 1.0 GHz at SS.

<img src="runs/pictures/top-5-place.png" width="480" alt="placed top, run top-5">

The placed top of run top-5: eight tiles (blue) in two rows either side of the spine, the four SRAMs (orange) upright in facing pairs, the lane stages coloured by pipeline stage, and the channels between the tiles kept nearly empty.

## Status

The design is not signed off. `signoff` (the machine's sign-off command, `signoff run signoff/NAME.toml`) is a tool that the project needs, and only its SIGNOFF PASS counts as sign-off. The tile has SIGNOFF PASS. The top is routed to GDS and its whole sign-off runs to SIGNOFF OPEN: 25 checks pass, and IR drop, slack, clocks and slew miss, each listed in signoff/pending with its figure.

RTL freeze is declared at commit 42edb99. Later RTL changes need a reason from a report, a review or a failing test.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 512 Gb/s | 512 Gb/s (bench_throughput_gbps) | bench test=workload, af914a4 |
| latency | at most 7 cycles | 7 cycles (bench_latency_cycles) | bench test=workload, af914a4 |
| tile instances | about 23,000 | 21,188 cells at synthesis, 25,472 placed and routed plus 1,118 taps | tile-2, 55bc870 |
| top own instances | about 12,000 | 8,827 cells at synthesis, 17,708 placed and routed plus 8,200 taps | top-5, dd7d748 |
| all instances | about 196,000 | 178,249 logic cells over both levels (signoff all_levels_cells), 237,944 with taps in run top-4 | top-4, top-5 |
| tile utilization | 52% | 52.9% at the floorplan, 55.4% placed | tile-2, make targets |
| top aspect ratio | about 1.6:1 | 373.72 x 234.86 um, 1.59:1 | top-5 |
| scan chains | at most 600 flops | tile 8 chains, longest 538; top 7 chains, longest 525 | tile-2, top-4 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (top); 30 of 30, 20 of 20 (tile) | af914a4, tile run of e164f29 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.5% of branches | af914a4 |
| gate-level bench | every run on the synthesized and final netlists | passes, from three random starts and from all ones, both levels, power-cycle and BIST runs included | top-5, tile run of e164f29 |
| SLVT share | at most 28% | 0% of instances | top-4, top-5, make targets |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS bmm_tile, 27 checks | tile run of e164f29 |
| tile timing | met at SS and FF | setup +88.5 ps at SS, hold +1.7 ps at FF | tile-2 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 25 checks passed | top-5, 0eeda50 |
| top setup at SS | met | -35.0 ps, 14 endpoints (lane 7 inputs) | top-5 |
| top hold | met at every corner | -34.1 ps SS, -31.1 ps FF (202 endpoints), -20.0 ps TT in func; -51.6 ps in shift (scan inputs) | top-5 |
| port register skew | 50 ps of the mean | 109.3 ps at SS, 11 of 1,193 registers over (64.1 ps in run top-4) | top-5 |
| clock pin slew at TT | at most 60 ps | 156 ps, 68 pins over (106 ps in run top-4) | top-5 |
| static IR drop at the workload, top | 2.1% of each rail | VDD 2.29%, VDD_BMM 1.19%, VSS 2.35% | top-5 |
| static IR drop at the workload, tile | 0.3% of each rail | VDD 0.18%, VSS 0.14% | tile-2 |
| IR drop summed over the levels at 1.25 x the workload | 3% per rail | VDD 2.86%, VDD_BMM 1.71%, VSS 3.12% | top-5, make targets |
| flat timing | met at SS and FF | setup -34.5 ps at SS from lane 7's inputs; hold into the tiles +12.7 ps at SS and -18.1 ps at FF (255 endpoints, tiles 0, 1, 4 and 5; -4.9 ps in run top-4); inside the tiles as their own sign-off | top-5, make flat-timing |
| power | about 80 mW estimated | 82.1 mW at the workload (tiles 8 x 4.52 mW, SRAMs 4 x 6.35 mW with the specified 3.5 mW each added) | top-5 |
| DRC, LVS | clean | clean at both levels (the deck on 183 of 912 windows of the top) | tile-2, top-5 |

SRAM figures rest on the kit's typical-only SRAM model with 10% derates, and the SRAM has no layout in the kit, so its cells are empty in the top's GDS. Runs and their records are in runs/index.rst.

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
| scripts/ | bump map generator, floorplan check, four-state and scan simulations, flat timing and target checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface and design review |
| runs/ | run table and records with layout pictures |

## Closed and open

Closed: the specification, interface and review table; the RTL of every unit, frozen at 42edb99; the testbench with its seven runs and the tile's own bench, passing under `signoff` on RTL and on both netlists of both levels; both levels from synthesis to GDS at full size; the tile with SIGNOFF PASS; the whole sign-off of the top in every mode; the team's own checks: the four-state simulation, the scan flush of every chain of both levels, flat timing across the hierarchy and the target checks (`make fourstate scan-sim-tile scan-sim-top flat-timing targets`), each seen to fail once on a bad input.

`make signoff` rebuilds both levels from the checkout to GDS, runs `signoff run` on the tile and then the top, and runs the team's own checks. Its stages have run one by one (runs tile-2 and top-5) but not yet as one command from a clean checkout. The tile takes about an hour, the top about 40 minutes, and each sign-off run about 20 minutes.

Open (each miss is a row of signoff/pending with its figure):

- IR drop at the top: VDD 2.29% at the port buffers of the south centre channel and VSS 2.35% beside SRAM 2, against 2.1%. Summed over the levels at 1.25 times the workload, VSS is 3.12% against 3%.
- Top setup at SS: lane 7's inputs miss by up to 35.0 ps. The global placer put the E1 input registers of lanes 3 and 7 about 320 um east, beside their tiles (`lane_data[28]` at x = 322 um in run top-4), so each input crosses the die in the cycle that the 450 ps budget leaves. E1 should be held at the west end, as `flow/top/lanes.py` holds E3 at the tile pins; this has not been done.
- Top hold: 202 endpoints at FF (worst -31.1 ps into the SRAM write data), tile 3's `result_valid` at SS (-34.1 ps) and the first flops of the top scan chains in shift (-51.6 ps). The shift repair in the flow runs on placement estimates only.
- Port register skew (109.3 ps against 50) and clock pin slew at the typical corner (156 ps against 60 on 68 pins behind the leaf delay buffers). Both were better in run top-4 (64.1 ps, 106 ps), since the hand-balanced leaves follow the placement.
- Slew on 18 data pins of repair buffers on long port nets (up to 420 ps against 320 at SS).
- The scripted ECO stage (`make top-eco`) repairs slew, setup and hold on extracted parasitics, but its reroute of every net stalled at about 1,040 violations, so it is not in the chain to GDS.
- Flat timing misses hold into tiles 0, 1, 4 and 5 by up to 18.1 ps at FF (255 endpoints), where the tile registers sit up to 40 ps after the top's mean, and scan inputs by 51.8 ps in shift. Port paths in flat timing count from the mean over every register, the tiles' included, so they differ from the top's own sign-off.
- One mutant survives at the top (the tile clock left on while the tiles are off). The tiles keep their state in RTL simulation and their outputs are clamped, so no test at the ports can see it. Only a power-aware simulation could.
- The locked planned cell counts (46,000 for the tile and 24,000 for the top) are twice the specification's estimates of 23,000 and 12,000 instances, which loosens the size check. It is listed in signoff/pending.
- The tile's FF hold margin is +1.7 ps, set by scan links between flops of different row gates.
- The tile and top flows repeat some code (flop swap, stream and fill scripts), which could be shared.
