# Likasi-BMM

The bit-matrix multiply unit of a vector processor. It multiplies 64-bit elements by a stationary 64x64 bit matrix over GF(2). Eight identical tiles on a switched supply (VDD_BMM) each serve one lane. The top level holds a store of 16 matrices in four 256x64 SRAMs, the load sequencer, lane staging with output clamps, an APB register block with the power sequencer, and a March C- memory BIST. The kit is ASAP7 and the clock is 1.0 GHz at SS.

<img src="runs/pictures/top-13-routed.png" width="480" alt="routed top, run top-13">

The routed top of run top-13, M2 to M7 drawn from its GDS: eight tiles in two rows either side of the spine, whose wiring carries the lanes, the store and the sequencer. The SRAMs have no layout in the kit and show as gaps in the spine's wiring.

## Status

Release 3 (runs tile-6 and top-13, record runs/release-3.rst) gives the figures of the table below. It is not one `make signoff` from a clean checkout. The tile and the top's placement were built in a clean clone, but there the top's global route stopped with GRT-0228 after its clock tree stage came out different in rounding from the same stage in a second build folder, so the top's clock tree, repair, global route and detailed route databases were taken from that folder (same placement, same scripts, commit 9f58a68). The clone then ran `make signoff SIGNOFF_FLAGS=--record` at commit 86060a1 from the top's extraction and ECO on, and `signoff run --release` at both levels. Release 2 (commit 13ad31f, runs tile-5 and top-11, runs/release-2.rst) was one `make signoff` from a clean clone.

The design is not signed off. `signoff` (the machine's sign-off command, `signoff run signoff/NAME.toml`) is a tool that the project needs, and only its SIGNOFF PASS counts as sign-off. The tile has SIGNOFF PASS under `--release`. The top meets setup and hold in every mode and corner and the clock limits, and fails only on electrical limits: one data pin is 3.3 ps over the 320 ps slew limit at SS. Every miss is listed in signoff/pending with its figure.

RTL freeze is declared at commit 42edb99. Later RTL changes need a reason from a report, a review or a failing test.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 512 Gb/s | 512 Gb/s (bench_throughput_gbps) | top-13 |
| latency | at most 7 cycles | 7 cycles (bench_latency_cycles) | top-13 |
| tile instances | about 23,000 | 21,188 cells at synthesis, 26,264 placed and routed and 1,118 taps | tile-6 |
| top own instances | about 12,000 | 8,827 cells at synthesis, 17,231 placed and routed (sign-off's count, taps aside) | top-13 |
| tile utilization | 52% | 52.9% at the floorplan | tile-6, make targets |
| top aspect ratio | about 1.6:1 | 373.72 x 234.86 um, 1.59:1 | top-13, make top-check |
| scan chains | at most 600 flops | tile 8 chains, longest 538; top 7 chains, longest 525 | tile-6, top-13, make top-check |
| mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 19 of 20; tile 29 of 30 and 19 of 20 under `--release` (30 of 30 and 20 of 20 with the tile's own bench) | top-13, tile-6 |
| coverage | 90% of lines and branches | top 99.5% of lines and 99.5% of branches; tile 100% | top-13, tile-6 |
| gate-level bench | every run on the synthesized and final netlists | passes at both levels | tile-6, top-13 |
| power cycle and BIST on the final netlists | pass | 12 of 12 steps (make exit-tests), stuck bit reported in SRAM 2 only | top-13 |
| SLVT share | at most 28% | 0% of instances | top-13, make targets |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS bmm_tile, 28 checks, with `--release` | tile-6 |
| tile timing | met at SS and FF | setup +91.6 ps at SS, hold +7.3 ps at FF | tile-6 |
| top sign-off | SIGNOFF PASS | not signed off: slack and clocks pass, electrical fails on one data pin | top-13 |
| top setup at SS | met | +12.1 ps, +12.8 ps with the tiles off | top-13 |
| top hold | met at every corner | +2.0 ps at FF in func and shift, +0.5 ps with the tiles off; +15.9 ps at SS, +16.0 ps at TT | top-13 |
| port register skew | 50 ps of the mean | 24.0 ps at SS, none over | top-13 |
| clock pin slew at TT | at most 60 ps | 50.8 ps, none over | top-13 |
| data slew at SS | at most 320 ps | 323.3 ps on 1 pin (`_08428_/A1`) | top-13 |
| tile registers against the top's register mean | 50 ps | +39.6 to +52.0 ps at SS, +17.0 to +23.0 ps at FF | top-13, tile-6, make targets |
| static IR drop at the workload, top | 2.1% of each rail | VDD 1.31%, VDD_BMM 0.99%, VSS 1.09% | top-13 |
| static IR drop at the workload, tile | 0.3% of each rail | VDD 0.18%, VSS 0.15% | tile-6 |
| IR drop summed over the levels at 1.25 x the workload | 3% per rail | VDD 1.64%, VDD_BMM 1.46%, VSS 1.54% | top-13, tile-6, make targets |
| flat timing | met at SS and FF | met: setup +7.9 ps at SS, hold +4.8 ps at FF, inside the tiles +7.3 ps at FF | top-13, make flat-timing |
| power | about 80 mW estimated | 81.8 mW at the workload, with each SRAM at 6.35 mW (the specified 3.5 mW added to its Liberty power) | top-13 |
| DRC, LVS | clean | clean at both levels (the deck on a sample of windows) | tile-6, top-13 |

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

Closed: the specification, interface and review table (five reviews, the last of delay stages added to the top's clock after routing, which were then left out); the RTL of every unit, frozen at 42edb99; the testbench with its seven runs and the tile's own bench, passing under `signoff` on RTL and on both netlists of both levels; the exit benches (`make exit-tests`: the power cycle with the tiles' outputs and state unknown while off and every tile clock edge judged against the power sequencer's state, and March C- with a stuck bit planted in one SRAM), passing on the final netlists; both levels from synthesis to GDS at full size in one `make signoff`, with the top's ECO in the chain; the tile with SIGNOFF PASS under `--release`; the top's IR drop, electrical limits, port register skew, placement, routing, DRC and LVS; the top's clock built as structure (root at the pin, tile branch, tool tree, balance pass); the far lanes' port flops held beside their pins; the flop swap, extraction, fill, stream and synthesis mapping scripts shared by both levels; the ECO stage in the chain to GDS at both levels, routing to 0 violations on the top, with hold delay placed at the endpoints on extracted wires, which met setup and hold in every mode and corner and the clock limits at the top (run top-13); the hand-off views (`make views`), integration notes, bump map and IR note in doc/; the team's own checks: the four-state simulation, the scan flush of every chain of both levels, the floorplan check, flat timing across the hierarchy and the target checks, each seen to fail once on a bad input.

`make signoff` rebuilds both levels from the checkout to GDS, runs `signoff run` on the tile beside the top's flow and then on the top, and runs the team's own checks. On this machine, in run release-2, the tile took 64 minutes to GDS at 8 threads, the top 43 minutes without its ECO, the top's ECO 64 minutes at 4 threads, and each sign-off run 13 to 21 minutes. In release 3 the top's ECO took 82 minutes at 4 threads. `signoff` refuses `--record` and `--release` in one run, so `make record` writes the figures of runs/signoff.csv and `make release` then runs the release bars, each on what `make signoff` built.

Open (each miss is a row of signoff/pending with its figure, from run top-13):

- One data pin is 3.3 ps over the 320 ps slew limit at SS in every mode (`_08428_/A1`). The scan flop `u_mbist.g_check[1].u_misr.signature[16]_reg` (SDFHx1) drives 17.2 fF of wire to that gate 21 um away. Before the ECO the net carried 16.3 fF and met the limit, and the ECO's reroute of every signal net lengthened it after its slew repair had run. A slew repair on the extracted wires of the rerouted top, or a second ECO pass, has not been run.
- The tiles' registers land +39.6 to +52.0 ps from the top's register mean at SS (`make targets`, limit 50, tiles 1 and 5 over) and +17.0 to +23.0 ps at FF, because the clock tree stage aligns them on placement estimates that read the register tree 38 ps late. Three corrections have missed: alignment on the estimates alone (runs top-9 to top-11, +50.9 to +62.1 ps), delay stages added after routing (run top-eco-3, store inputs 76.6 ps short of setup) and a 40 ps lead at the tree stage (run top-12, window met at SS but setup 81.8 ps short before the ECO after a hold buffer on the isolate register). It stays open with this figure.
- Release 3 is not one `make signoff` from a clean checkout (see Status). On this machine two build folders gave clock tree databases that differ in rounding, the repairs after them diverged, and one global route stopped with GRT-0228 (an edge usage of 65535). Whether that is a fault of the tool was not established.
- Mutants: one survives at the top (the tile clock left on while the tiles are off), because the signoff bench may not reach inside the design, and only the exit bench checks the tile clock pins. The top's ports show no difference, since the clamps hold the tile outputs and the tiles are reset again before isolation is released, which was argued from the RTL and not proved. The exit bench judges every `clk` edge against the sequencer state of the cycle that it ends. The tile clock pins must not rise at an edge that ends a cycle in OFF, WAIT_GOOD or ISOLATE, and must rise once at an edge that ends a cycle in RESET or ON. With the tile clock gates' enable tied to 1 in a copy of the repository, `make exit-rtl` fails the power test at the first edge after reset (`tile clk pins 11111111 rose at the edge that ends a cycle in OFF, expected 00000000 at 36.0 ns (cycle 36)`). With the enable also set in ISOLATE, where `power_request` and `power_good` are both high, it fails at both ISOLATE cycles of the run, and with the enable cleared in RESET it fails at the first RESET cycle. The check passes on the RTL and on both netlists (release 3). CI runs the exit tests on the RTL (`make exit-rtl`, about 3 minutes, most of it spent by Icarus in the tiles' AND-XOR trees), and `make signoff` runs them on every level. In the tile's release run two survive, 24 (row 60's write also lands on row 61) and 96 (the array's element valid register without its reset), because a release judges the tile through the top bench alone. The tile's own bench catches both (runs rows and resets), and the top never gives the tile such inputs: it writes rows 0 to 63 in order, with row 61 one cycle after row 60 and no element accepted in between, and no element reaches a tile in the last cycle of its reset. That was found by reading the RTL and by a port monitor on the seven top bench runs (runs/release-1.rst), and it is not proved.
- The top's `signoff run --release` on release 3 ends SIGNOFF FAIL, 29 passed, on the electrical miss above. The tile's ends SIGNOFF PASS, 28 passed.
