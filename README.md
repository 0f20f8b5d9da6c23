# Likasi-BMM

The bit-matrix multiply unit of a vector processor. It multiplies 64-bit elements by a stationary 64x64 bit matrix over GF(2). Eight identical tiles on a switched supply (VDD_BMM) each serve one lane. The top level holds a store of 16 matrices in four 256x64 SRAMs, the load sequencer, lane staging with output clamps, an APB register block with the power sequencer, and a March C- memory BIST. The kit is ASAP7 and the clock is 1.0 GHz at SS.

<img src="runs/pictures/top-11-routed.png" width="480" alt="routed top, run top-11">

The routed top of run top-11, M2 to M7 drawn from its GDS: eight tiles in two rows either side of the spine, whose wiring carries the lanes, the store and the sequencer. The SRAMs have no layout in the kit and show as gaps in the spine's wiring.

## Status

Release 2 is commit 13ad31f. One `make signoff` on a clean clone, with build/ empty, built both levels to GDS with the top's ECO in the chain (runs tile-5 and top-11, record runs/release-2.rst), and the table below gives its figures. The clone was started at commit 11fabce and brought to 13ad31f before the top's ECO stage, and the two differ only in the ECO's script, which no earlier stage reads. Release 1.0 (commit 635409b, runs tile-4 and top-9, runs/release-1.rst) is the build before the ECO joined the chain.

The design is not signed off. `signoff` (the machine's sign-off command, `signoff run signoff/NAME.toml`) is a tool that the project needs, and only its SIGNOFF PASS counts as sign-off. The tile has SIGNOFF PASS under `--release`. The top passes 28 checks and ends SIGNOFF OPEN, because slack misses at four store inputs and clock slew on seven of the store's clock pins. Every miss is listed in signoff/pending with its figure.

RTL freeze is declared at commit 42edb99. Later RTL changes need a reason from a report, a review or a failing test.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 512 Gb/s | 512 Gb/s (bench_throughput_gbps) | top-11 |
| latency | at most 7 cycles | 7 cycles (bench_latency_cycles) | top-11 |
| tile instances | about 23,000 | 21,188 cells at synthesis, 26,264 placed and routed and 1,118 taps | tile-5 |
| top own instances | about 12,000 | 8,827 cells at synthesis, 16,713 placed and routed (sign-off's count, taps aside) | top-11 |
| tile utilization | 52% | 52.9% at the floorplan | tile-5, make targets |
| top aspect ratio | about 1.6:1 | 373.72 x 234.86 um, 1.59:1 | top-11, make top-check |
| scan chains | at most 600 flops | tile 8 chains, longest 538; top 7 chains, longest 525 | tile-5, top-11, make top-check |
| mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 19 of 20; tile 29 of 30 and 19 of 20 under `--release` (30 of 30 and 20 of 20 with the tile's own bench) | top-11, tile-5 |
| coverage | 90% of lines and branches | top 99.5% of lines and branches; tile 100% | top-11, tile-5 |
| gate-level bench | every run on the synthesized and final netlists | passes at both levels | tile-5, top-11 |
| power cycle and BIST on the final netlists | pass | 12 of 12 steps (make exit-tests), stuck bit reported in SRAM 2 only | top-11 |
| SLVT share | at most 28% | 0% of instances | top-11, make targets |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS bmm_tile, 28 checks, with `--release` | tile-5 |
| tile timing | met at SS and FF | setup +90.7 ps at SS, hold +7.2 ps at FF | tile-5 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass; slack and clocks miss | top-11 |
| top setup at SS | met | -12.0 ps from store_data (4 endpoints), -14.4 ps with the tiles off; outputs +38.7 ps | top-11 |
| top hold | met at every corner | func and shift +31.2 ps SS, +17.8 ps TT, +0.5 ps FF; -0.1 ps at FF with the tiles off (1 endpoint, store_data[28]) | top-11 |
| port register skew | 50 ps of the mean | 38.2 ps at SS, none over | top-11 |
| clock pin slew at TT | at most 60 ps | 62.4 ps on 7 of the store's pins | top-11 |
| data slew at SS | at most 320 ps | 287 ps, none over | top-11 |
| tile registers against the top's register mean | 50 ps | +50.9 to +62.1 ps at SS, +27.7 to +35.6 ps at FF | top-11, tile-5, make targets |
| static IR drop at the workload, top | 2.1% of each rail | VDD 1.39%, VDD_BMM 0.99%, VSS 1.18% | top-11 |
| static IR drop at the workload, tile | 0.3% of each rail | VDD 0.18%, VSS 0.15% | tile-5 |
| IR drop summed over the levels at 1.25 x the workload | 3% per rail | VDD 1.74%, VDD_BMM 1.46%, VSS 1.66% | top-11, tile-5, make targets |
| flat timing | met at SS and FF | setup -38.4 ps at SS from store_data (24 endpoints); hold met in func and shift, +1.5 ps at FF, inside the tiles +7.2 ps at FF | top-11, make flat-timing |
| power | about 80 mW estimated | 81.7 mW at the workload, with each SRAM at 6.35 mW (the specified 3.5 mW added to its Liberty power) | top-11 |
| DRC, LVS | clean | clean at both levels (the deck on a sample of windows) | tile-5, top-11 |

SRAM figures rest on the kit's typical-only SRAM model with 10% derates, and the SRAM has no layout in the kit, so its cells are empty in the top's GDS. Runs and their records are in runs/index.rst.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs the reference model's self-check, elaborates the RTL in Yosys, validates the limits, runs `signoff run signoff/bmm.toml --only lock,design,bench,mutants,coverage` and the tile's bench, places the tile (`make tile-place`) and holds it to its constraints with `signoff run --early`, places the top on the tile's stub views (`make top-place`) with its own early sign-off, runs `scripts/check_floorplan.py` on both placed databases, and runs the four-state simulation, the exit bench's power cycle and memory BIST on the RTL (`make exit-rtl`) and the scan flush of the placed tile. Each flow stage stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or placement, or an unconnected supply. It took 21 minutes on four CPUs, about 3 of them in the exit bench.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the top-level testbench, the regulator model and the SRAM simulation model |
| tests/cases/ | test inputs written by tests/cases/gen_cases.py from the reference model |
| model/ | the reference model and its self-check |
| constraints/ | SDC by level and mode, and the UPF |
| flow/tile/, flow/top/ | the OpenROAD and Yosys stages of each level, under make |
| scripts/ | bump map generator, floorplan check, four-state and scan simulations, flat timing and target checks, layout picture |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes, bump map and IR note |
| runs/ | run table and records with layout pictures |

## Closed and open

Closed: the specification, interface and review table (five reviews, the last of delay stages added to the top's clock after routing, which were then left out); the RTL of every unit, frozen at 42edb99; the testbench with its seven runs and the tile's own bench, passing under `signoff` on RTL and on both netlists of both levels; the exit benches (`make exit-tests`: the power cycle with the tiles' outputs and state unknown while off, and March C- with a stuck bit planted in one SRAM), passing on the final netlists; both levels from synthesis to GDS at full size in one `make signoff`, with the top's ECO in the chain; the tile with SIGNOFF PASS under `--release`; the top's IR drop, electrical limits, port register skew, placement, routing, DRC and LVS; the top's clock built as structure (root at the pin, tile branch, tool tree, balance pass); the far lanes' port flops held beside their pins; the flop swap, extraction, fill, stream and synthesis mapping scripts shared by both levels; the ECO stage in the chain to GDS at both levels, routing to 0 violations on the top and repairing hold on extracted wires, with shift hold met at every corner (run top-11); the hand-off views (`make views`), integration notes, bump map and IR note in doc/; the team's own checks: the four-state simulation, the scan flush of every chain of both levels, the floorplan check, flat timing across the hierarchy and the target checks, each seen to fail once on a bad input.

`make signoff` rebuilds both levels from the checkout to GDS, runs `signoff run` on the tile beside the top's flow and then on the top, and runs the team's own checks. On this machine, in run release-2, the tile took 64 minutes to GDS at 8 threads, the top 43 minutes without its ECO, the top's ECO 64 minutes at 4 threads, and each sign-off run 13 to 21 minutes. `signoff` refuses `--record` and `--release` in one run, so `make record` writes the figures of runs/signoff.csv and `make release` then runs the release bars, each on what `make signoff` built.

Open (each miss is a row of signoff/pending with its figure, from run top-11):

- Top setup at SS misses by 12.0 ps from store_data into the store's write data registers (4 endpoints, 14.4 ps with the tiles off, 38.4 ps in flat timing), and hold with the tiles off misses by 0.1 ps at FF on one of them. The store's write clock reaches those registers early at SS and late at FF against the budgets' reference register, so the inputs need hold delay at FF that costs more than twice as much at SS. The ECO's hold rounds judge each new buffer on a net without parasitics, and on these long nets the routed buffers give far more delay than estimated (run top-eco-3). A trial that instead swapped the input buffers on these paths for slower ones, which keeps their extracted wires, met hold but left those weak cells driving the long nets (454.8 ps of slew, run top-eco-4), so it is not in the chain.
- Clock pin slew at TT is 62.4 ps on 7 of the store's registers. The ECO sized their leaf up to BUFx16f, and the reroute of every signal net moved the clock wires with it.
- The tiles' registers land up to 62.1 ps after the top's register mean at SS (`make targets`), because the clock tree stage aligns them on placement estimates, and the routed top's registers arrive 38 ps earlier than estimated. Delay stages added on the routed wires met the window at SS and FF but cost the store data inputs 76.6 ps of setup (run top-eco-3), so they are not in the chain.
- Mutants: one survives at the top (the tile clock left on while the tiles are off), because the signoff bench may not reach inside the design, and only the exit bench checks the tile clock pins. The top's ports show no difference, since the clamps hold the tile outputs and the tiles are reset again before isolation is released, which was argued from the RTL and not proved. The exit bench judges every `clk` edge against the sequencer state of the cycle that it ends. The tile clock pins must not rise at an edge that ends a cycle in OFF, WAIT_GOOD or ISOLATE, and must rise once at an edge that ends a cycle in RESET or ON. With the tile clock gates' enable tied to 1 in a copy of the repository, `make exit-rtl` fails the power test at the first edge after reset (`tile clk pins 11111111 rose at the edge that ends a cycle in OFF, expected 00000000 at 36.0 ns (cycle 36)`). With the enable also set in ISOLATE, where `power_request` and `power_good` are both high, it fails at both ISOLATE cycles of the run, and with the enable cleared in RESET it fails at the first RESET cycle. The check passes on the RTL and on the synthesized netlists, and it has not yet run on the final netlists. CI runs the exit tests on the RTL (`make exit-rtl`, about 3 minutes, most of it spent by Icarus in the tiles' AND-XOR trees), and `make signoff` runs them on every level. In the tile's release run two survive, 24 (row 60's write also lands on row 61) and 96 (the array's element valid register without its reset), because a release judges the tile through the top bench alone. The tile's own bench catches both (runs rows and resets), and the top never gives the tile such inputs: it writes rows 0 to 63 in order, with row 61 one cycle after row 60 and no element accepted in between, and no element reaches a tile in the last cycle of its reset. That was found by reading the RTL and by a port monitor on the seven top bench runs (runs/release-1.rst), and it is not proved.
- The top's `signoff run --release` on release 2 ends SIGNOFF FAIL, 28 passed, on the slack and clock misses above, which a release counts as failed. Its record check passed against the figures that `make record` wrote.
