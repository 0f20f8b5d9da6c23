# Likasi-BMM

The bit-matrix multiply unit of a vector processor. It multiplies 64-bit elements by a stationary 64x64 bit matrix over GF(2). Eight identical tiles on a switched supply (VDD_BMM) each serve one lane. The top level holds a store of 16 matrices in four 256x64 SRAMs, the load sequencer, lane staging with output clamps, an APB register block with the power sequencer, and a March C- memory BIST. The kit is ASAP7 and the clock is 1.0 GHz at SS.

<img src="runs/pictures/top-8-place.png" width="480" alt="placed top, run top-8">

The placed top of run top-8: eight tiles (blue) in two rows either side of the spine, the four SRAMs (orange) upright in facing pairs, the lane stages coloured by pipeline stage, and the channels between the tiles kept nearly empty.

## Status

The design is not signed off. `signoff` (the machine's sign-off command, `signoff run signoff/NAME.toml`) is a tool that the project needs, and only its SIGNOFF PASS counts as sign-off. The tile has SIGNOFF PASS (run tile-3). The top is routed to GDS on that tile (run top-8, commit 00c4cb2) and its whole sign-off passes 25 checks, IR drop and the floorplan among them; slack, clocks and slew miss, each listed in signoff/pending with its figure.

RTL freeze is declared at commit 42edb99. Later RTL changes need a reason from a report, a review or a failing test.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 512 Gb/s | 512 Gb/s (bench_throughput_gbps) | top-8, 00c4cb2 |
| latency | at most 7 cycles | 7 cycles (bench_latency_cycles) | top-8, 00c4cb2 |
| tile instances | about 23,000 | 21,188 cells at synthesis, 26,262 placed and routed | tile-3 |
| top own instances | about 12,000 | 8,827 cells at synthesis, 16,768 placed and routed with taps | top-8, 00c4cb2 |
| tile utilization | 52% | 52.9% at the floorplan | tile-3, make targets |
| top aspect ratio | about 1.6:1 | 373.72 x 234.86 um, 1.59:1 | top-8 |
| scan chains | at most 600 flops | tile 8 chains, longest 538; top 7 chains, longest 525 | tile-3, top-8 (make top-check) |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (top) | top-8 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.5% of branches | top-8 |
| gate-level bench | every run on the synthesized and final netlists | passes at both levels | tile-3, top-8 |
| power cycle and BIST on the final netlists | pass | 12 of 12 steps (make exit-tests), stuck bit reported in SRAM 2 only | top-8 |
| SLVT share | at most 28% | 0% of instances | top-8, make targets |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS bmm_tile, 28 checks | tile-3 |
| tile timing | met at SS and FF | setup +88.6 ps at SS, hold +8.0 ps at FF | tile-3 |
| top sign-off | SIGNOFF PASS | 25 checks pass; slack, clocks and electrical open | top-8, 00c4cb2 |
| top setup at SS | met | -44.9 ps from lane 7's inputs (26 endpoints), -16.4 ps to lane 7's outputs | top-8 |
| top hold | met at every corner | -14.4 ps SS, -5.4 ps TT, -22.1 ps FF (74 endpoints) in func; -58.3 ps in shift (scan inputs) | top-8 |
| port register skew | 50 ps of the mean | 55.6 ps at SS, 32 of 1,193 registers (47.4 ps in run top-7, 109.3 ps in top-5) | top-8 |
| clock pin slew at TT | at most 60 ps | 84.9 ps, 9 pins (156 ps, 68 pins in top-5) | top-8 |
| data slew at SS | at most 320 ps | 337 ps, 12 pins | top-8 |
| static IR drop at the workload, top | 2.1% of each rail | VDD 1.26%, VDD_BMM 0.99%, VSS 1.04% | top-8 |
| static IR drop at the workload, tile | 0.3% of each rail | VDD 0.18%, VSS 0.15% | tile-3 |
| IR drop summed over the levels at 1.25 x the workload | 3% per rail | VDD 1.58%, VDD_BMM 1.47%, VSS 1.48% | top-8, tile-3, make targets |
| flat timing | met at SS and FF | setup -35.7 ps at SS (lane 7 inputs); hold -22.1 ps at FF on top scan links, -9.4 ps out of the tiles, -65.6 ps in shift; into and inside the tiles +8.3 and +8.0 ps at FF | top-8, make flat-timing |
| power | about 80 mW estimated | 82.3 mW at the workload, with each SRAM at 6.35 mW (the specified 3.5 mW added to its Liberty power) | top-8 |
| DRC, LVS | clean | clean at both levels (the deck on a sample of windows) | tile-3, top-8 |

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

Closed: the specification, interface and review table (three reviews, the last of the clock structure); the RTL of every unit, frozen at 42edb99; the testbench with its seven runs and the tile's own bench, passing under `signoff` on RTL and on both netlists of both levels; the exit benches (`make exit-tests`: the power cycle with the tiles' outputs and state unknown while off, and March C- with a stuck bit planted in one SRAM); both levels from synthesis to GDS at full size; the tile with SIGNOFF PASS and 8.0 ps of hold at FF; the top's static IR drop on every rail; the top's clock built as structure (root at the pin, tile branch, tool tree, balance pass); the hand-off views (`make views`), integration notes, bump map and IR note in doc/; the team's own checks: the four-state simulation, the scan flush of every chain of both levels, the floorplan check, flat timing across the hierarchy and the target checks, each seen to fail once on a bad input.

`make signoff` rebuilds both levels from the checkout to GDS, runs `signoff run` on the tile and then the top, and runs the team's own checks. Its stages ran one by one for runs tile-3 and top-8, but not yet as one command from a clean checkout. The tile takes about 2 hours at 4 threads, the top about 45 minutes, and each sign-off run about 15 to 25 minutes.

Open (each miss is a row of signoff/pending with its figure):

- Top setup at SS: lane 7's inputs miss by 44.9 ps and its outputs by 16.4 ps, because the placer puts the E1 and E7 registers of the far lanes beside their tiles, so the port net crosses the die. Holding every lane's E1 and E7 in a band at the west edge was tried (run top-6) and raised the trial global route's overflow from 451 to 3,080, so it was dropped.
- Top hold after routing: up to 22.1 ps at FF on scan links and 58.3 ps in shift from the scan inputs. Hold is repaired at the repair stage and at global route, but not on extracted wires.
- Port register skew at 55.6 ps (47.4 ps in run top-7 on the same flow) and clock pin slew at TT at 84.9 ps on the sequencer's broadcast registers, whose leaf the balance pass sizes on placement estimates.
- Slew on 12 data pins, up to 337 ps.
- Flat timing misses hold from the inputs and in shift, as the top does, and a few paths out of the tiles at FF (row flat-timing of signoff/pending).
- The top's ECO stage (`make top-eco`, run top-eco-1) routes only changed nets, but its route did not converge on the top (842 violations on run top-5, still over 6,000 after an hour on run top-7), so the top's fill reads the routed database and no repair is made on extracted wires. The tile's ECO stage is in its chain to GDS and leaves a tile that meets its limits as it is.
- One mutant survives at the top (the tile clock left on while the tiles are off). The signoff bench may not reach inside the design, so only the exit bench checks the tile clock pins, on RTL and both netlists.
- The tile and top flows repeat some code (flop swap, stream and fill scripts), which has not been shared.
- `signoff run --release` was not run at either level.
