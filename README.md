# Likasi-BMM

The bit-matrix multiply unit of a vector processor. It multiplies 64-bit elements by a stationary 64x64 bit matrix over GF(2). Eight identical tiles on a switched supply (VDD_BMM) each serve one lane. The top level holds a store of 16 matrices in four 256x64 SRAMs, the load sequencer, lane staging with output clamps, an APB register block with the power sequencer, and a March C- memory BIST. The kit is ASAP7 and the clock is 1.0 GHz at SS.

<img src="runs/pictures/top-14-routed.png" width="480" alt="routed top, run top-14">

The routed top of run top-14, M2 to M7 drawn from its GDS: eight tiles in two rows either side of the spine, whose wiring carries the lanes, the store and the sequencer. The SRAMs have no layout in the kit and show as gaps in the spine's wiring.

## Status

Release 4 (runs tile-7 and top-14, record runs/release-4.rst) gives the figures of the table below. It is one `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit 180a1a3 with build/ empty, followed by `signoff run --release` at both levels on the same build. The top's `--record` run inside `make signoff` ended SIGNOFF FAIL on a single item, the pending row for electrical, which had no miss left under it. Commit 953fbe6 removed that row and nothing else that the build reads, and the release runs then gave SIGNOFF PASS at both levels.

`signoff` (the machine's sign-off command, `signoff run signoff/NAME.toml`) is a tool that the project needs, and only its SIGNOFF PASS counts as sign-off. The tile has SIGNOFF PASS under `--release` (28 checks), and so has the top (30 checks). Two of the team's own checks fail on this build and are listed in signoff/pending with their figures: `make targets` on the tile clock window, and `make flat-timing` on one store data input at SS. `make signoff` therefore exits with an error.

Since release 4, main has changed the top's ECO (commit 2371756: hold buffers of endpoints fed by one input port go behind the port, and every candidate is judged with the routed slew; commit 80bba34: where no hold buffer keeps the port's 26 ps of setup, the endpoint keeps the ordinary 10 ps), the scripts of the hand-off views (commit 5660dc9) and the top's global route (commit e538c0e: a setup round after the hold rounds; commit 0113534: that round runs without its buffer-removal move, after GRT-0228 stopped it in run top-17). None of them is part of release 4's build. No clean `make signoff` of main's head has been completed. Clean builds of the same commits gave the tile in one of two forms (12,752 or 12,753 mirrored instances in its repair stage, each twice), and the top follows the tile. On the form of release 4, main's flow gives the top the same inputs as release 4's up to its repair stage, and run top-18 took release 4's repair database through main's global route and ECO to sign-off: SIGNOFF PASS at both levels under `--record` (tile 27 checks, top 29; top setup +8.6 ps at SS, hold +7.1 ps at FF), the team's four-state, exit, scan and floorplan checks passing, and flat timing and the tile window missing as in release 4 (flat timing -4.7 ps setup at SS on three store data inputs and -1.9 ps hold into the tiles at FF on 29 endpoints, as run top-eco-8 gave on the same routed top; the tiles' registers +59.0 to +71.5 ps from the top's register mean at SS, all eight over, about 17 ps later than in release 4, whose ECO reroute happened to shorten the clock root). That build copied release 4's tile and first top stages instead of building them, so it is not a clean `make signoff`. On the other form (runs tile-8, top-15, top-16 and top-eco-10), the store's write data inputs are left short of hold at FF, as told under Open. Release 4 therefore stays the signed-off build.

RTL freeze is declared at commit 42edb99. Later RTL changes need a reason from a report, a review or a failing test.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 512 Gb/s | 512 Gb/s (bench_throughput_gbps) | top-14 |
| latency | at most 7 cycles | 7 cycles (bench_latency_cycles) | top-14 |
| tile instances | about 23,000 | 21,188 cells at synthesis, 26,264 placed and routed and 1,118 taps | tile-7 |
| top own instances | about 12,000 | 8,827 cells at synthesis, 17,267 placed and routed (sign-off's count, taps aside) | top-14 |
| tile utilization | 52% | 52.9% at the floorplan | tile-7, make targets |
| top aspect ratio | about 1.6:1 | 373.72 x 234.86 um, 1.59:1 | top-14, make top-check |
| scan chains | at most 600 flops | tile 8 chains, longest 538; top 7 chains, longest 525 | tile-7, top-14, make top-check |
| mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 19 of 20; tile 29 of 30 and 19 of 20 under `--release` (30 of 30 and 20 of 20 with the tile's own bench) | top-14, tile-7 |
| coverage | 90% of lines and branches | top 99.5% of lines and 99.5% of branches; tile 100% | top-14, tile-7 |
| gate-level bench | every run on the synthesized and final netlists | passes at both levels | tile-7, top-14 |
| power cycle and BIST on the final netlists | pass | 12 of 12 steps (make exit-tests), stuck bit reported in SRAM 2 only | top-14 |
| SLVT share | at most 28% | 0% of instances | top-14, make targets |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS bmm_tile, 28 checks, with `--release` | tile-7 |
| tile timing | met at SS and FF | setup +91.6 ps at SS, hold +7.3 ps at FF | tile-7 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS bmm, 30 checks, with `--release` | top-14 |
| top setup at SS | met | +4.9 ps, +5.2 ps with the tiles off | top-14 |
| top hold | met at every corner | +9.2 ps at FF in every mode; +18.6 ps at SS, +17.1 ps at TT | top-14 |
| port register skew | 50 ps of the mean | 24.5 ps at SS, none over | top-14 |
| clock pin slew at TT | at most 60 ps | 51.8 ps, none over | top-14 |
| data slew at SS | at most 320 ps | 287.0 ps at worst, none over | top-14 |
| tile registers against the top's register mean | 50 ps | not met: +41.5 to +54.2 ps at SS (tiles 0, 1, 4 and 5 over), +18.4 to +24.6 ps at FF | top-14, tile-7, make targets |
| static IR drop at the workload, top | 2.1% of each rail | VDD 1.30%, VDD_BMM 0.99%, VSS 1.08% | top-14 |
| static IR drop at the workload, tile | 0.3% of each rail | VDD 0.18%, VSS 0.15% | tile-7 |
| IR drop summed over the levels at 1.25 x the workload | 3% per rail | VDD 1.62%, VDD_BMM 1.46%, VSS 1.54% | top-14, tile-7, make targets |
| flat timing | met at SS and FF | not met: setup -8.7 ps at SS on one endpoint (`store_data[13]`); hold +7.3 ps at FF, inside the tiles | top-14, make flat-timing |
| power | about 80 mW estimated | 81.8 mW at the workload, with each SRAM at 6.35 mW (the specified 3.5 mW added to its Liberty power) | top-14 |
| DRC, LVS | clean | clean at both levels (the deck on a sample of windows) | tile-7, top-14 |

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

Closed: the specification, interface and review table (five reviews, the last of delay stages added to the top's clock after routing, which were then left out); the RTL of every unit, frozen at 42edb99; the testbench with its seven runs and the tile's own bench, passing under `signoff` on RTL and on both netlists of both levels; the exit benches (`make exit-tests`: the power cycle with the tiles' outputs and state unknown while off and every tile clock edge judged against the power sequencer's state, and March C- with a stuck bit planted in one SRAM), passing on the final netlists; both levels from synthesis to GDS at full size in one `make signoff`, with the top's ECO in the chain; both levels with SIGNOFF PASS under `--release` from one clean build (release 4); the top's IR drop, electrical limits, port register skew, placement, routing, DRC and LVS; the top's clock built as structure (root at the pin, tile branch, tool tree, balance pass); the far lanes' port flops held beside their pins; the flop swap, extraction, fill, stream and synthesis mapping scripts shared by both levels; the ECO stage in the chain to GDS at both levels, routing to 0 violations on the top, with hold delay placed at the endpoints on extracted wires (behind the input port since commit 2371756 for an endpoint fed by one port alone), which met setup and hold in every mode and corner, the clock limits and the slew limit at the top (run top-14); the hand-off views (`make views`), whose clock tree path arcs are measured at the registers as sign-off measures them (the tool's own arcs put the top's minimum above its maximum at every corner, because it ranked SRAM and tile clock pins with the registers), integration notes, bump map and IR note in doc/; the team's own checks: the four-state simulation, the scan flush of every chain of both levels, the floorplan check, flat timing across the hierarchy and the target checks, each seen to fail once on a bad input.

`make signoff` rebuilds both levels from the checkout to GDS, runs `signoff run` on the tile beside the top's flow and then on the top, and runs the team's own checks. In release 4 the tile took 62 minutes to GDS at 8 threads and the top 92 minutes, 39 of them in its ECO at 8 threads, and the top's sign-off 15 minutes after the top's GDS. `signoff` refuses `--record` and `--release` in one run, so `make record` writes the figures of runs/signoff.csv and `make release` then runs the release bars, each on what `make signoff` built.

Open (each miss is a row of signoff/pending with its figure, from run top-14):

- The tiles' registers land +41.5 to +54.2 ps from the top's register mean at SS (`make targets`, limit 50, tiles 0, 1, 4 and 5 over) and +18.4 to +24.6 ps at FF, because the clock tree stage aligns them on placement estimates that read the register tree 38 ps late. Four corrections have missed: alignment on the estimates alone (runs top-9 to top-11, +50.9 to +62.1 ps), delay stages added after routing (run top-eco-3, store inputs 76.6 ps short of setup), a 40 ps lead at the tree stage (run top-12, window met at SS but setup 81.8 ps short before the ECO after a hold buffer on the isolate register) and a 45 ps lead with the setup round after global route (run top-17, branch tile-lead: the same hold buffer, which global route read within its margin, setup 45.5 ps short on the routed top, and 40 endpoints still short of hold after the ECO). It stays open with this figure. Main's flow on release 4's routed top (run top-18) gives +59.0 to +71.5 ps at SS and +32.8 to +38.9 ps at FF. In release 3 (run top-13) the same flow gave +39.6 to +52.0 ps.
- Flat timing misses setup at SS by 8.7 ps on one endpoint, from `store_data[13]` to `u_store.write_data[13]_reg`, and meets everything else (hold +7.3 ps at FF, inside the tiles). Flat timing counts the port budgets from the mean over the top's and the tiles' registers, 546.7 ps at SS, which is 15.2 ps later than the top's own mean that sign-off uses, because of the late tile registers above. Three ECO changes on run top-14's routed top have missed: 26 ps of setup margin on paths from the ports (run top-eco-7, -8.2 ps), the routed slew assigned to each hold buffer's input while it is judged (same choice of buffer), and hold buffers placed behind the input port instead of at the endpoint (run top-eco-8, -4.7 ps at SS on three endpoints and -1.9 ps hold into the tiles at FF). The cause read from those runs is that the ECO routes every signal net again after judging its buffers. The long port nets and the clock root are drawn anew, and the clock root's capacitance went from 19.8 fF to 13.6 fF in one run and 19.5 fF in the other, which moved the tiles' clocks by about 20 ps and the flat frame with them. A reroute that keeps the clock nets' wires (run top-eco-9) kept the clock root as routed and read the same as run top-eco-8, so the routed database itself puts the tiles late, and the fix lies with the tile clock window above. It stays open with release 4's figure. Main's flow on release 4's routed top (run top-18) gives -4.7 ps setup at SS on three store data inputs and -1.9 ps hold into the tiles at FF on 29 endpoints.
- The global route stage's hold repair can put a hold buffer where it drives a long net. In run top-15 it put an HB4xp67 on `rst_n` ahead of the reset repeater, which cost the clk domain's reset paths 192 ps at SS (setup -163.8 ps at global route), although it ran with a setup margin of 5 ps. The ECO cannot recover that. Commit e538c0e adds a setup round after the hold rounds, which brought the same database to +5.0 ps at global route (run top-16). That top then left 19 store data endpoints without a hold buffer, for lack of setup at SS, and missed hold at FF by 2.1 ps in func and 14.0 ps in shift in the ECO's own report (see the store clock below). With the tiles aimed early (run top-17) the setup round stopped at its first move with GRT-0228, an edge usage of 65535 in the router. Commit 0113534 runs the round with `-skip_buffer_removal`, on the guess that buffer removal underflowed the count. The same database then passed, but the round still reported 7 buffers removed by its other moves, so the option is not shown to be the cure. The cause was not traced in the tool, and the same error stopped one global route of release 3.
- The store's write data inputs have a narrow window between setup at SS and hold at FF, because the clock tree stage balances the leaves at SS alone. The store's gated branch hangs on an ungated leaf whose BUFx8 drives 35 to 38 fF of wire into a BUFx4 pad stage, and those stages keep about 70% of their SS delay at FF, against about half on the register tree's paths. The store's registers lie 89.2 ps before the port budgets' reference register at SS and 65.8 ps after it at FF in release 4, and 59.7 and 80.9 ps in run top-eco-10. In release 4 the data paths fitted (every store endpoint padded). In the builds with the other tile form, global route put two HB4xp67 on such paths, and the ECO found no hold buffer that kept setup for 17 of them even at the ordinary 10 ps margin (run top-eco-10), so those builds would fail hold at sign-off. Balancing the store branch at both corners, or driving its long leaf wire harder, is not done.
- Runs on this machine were not always bit-reproducible between build folders. In release 3 two folders gave clock tree databases that differ in rounding, and one global route then stopped with GRT-0228 (an edge usage of 65535). In release 4 the tile and the top's global route repeated release 3's figures, and the top's detailed route did not (setup before the ECO -4.3 ps at SS against +1.1). In run tile-8 the tile matched release 4 up to its clock tree and then mirrored one instance fewer in its repair stage (12,752 against 12,753), and every later database of both levels differed, down to the top's global route above. In the two clean builds of run top-17's record the two forms came once more each, from the same inputs: 12,752 as in run tile-8 (its DEF identical to tile-8's by checksum) and 12,753 as in release 4 (run tile-9, its DEF identical to tile-7's). Whether that is a fault of the tool was not established.
- Mutants: one survives at the top (the tile clock left on while the tiles are off), because the signoff bench may not reach inside the design, and only the exit bench checks the tile clock pins. The top's ports show no difference, since the clamps hold the tile outputs and the tiles are reset again before isolation is released, which was argued from the RTL and not proved. The exit bench judges every `clk` edge against the sequencer state of the cycle that it ends. The tile clock pins must not rise at an edge that ends a cycle in OFF, WAIT_GOOD or ISOLATE, and must rise once at an edge that ends a cycle in RESET or ON. With the tile clock gates' enable tied to 1 in a copy of the repository, `make exit-rtl` fails the power test at the first edge after reset (`tile clk pins 11111111 rose at the edge that ends a cycle in OFF, expected 00000000 at 36.0 ns (cycle 36)`). With the enable also set in ISOLATE, where `power_request` and `power_good` are both high, it fails at both ISOLATE cycles of the run, and with the enable cleared in RESET it fails at the first RESET cycle. The check passes on the RTL and on both netlists (release 4). CI runs the exit tests on the RTL (`make exit-rtl`, about 3 minutes, most of it spent by Icarus in the tiles' AND-XOR trees), and `make signoff` runs them on every level. In the tile's release run two survive, 24 (row 60's write also lands on row 61) and 96 (the array's element valid register without its reset), because a release judges the tile through the top bench alone. The tile's own bench catches both (runs rows and resets), and the top never gives the tile such inputs: it writes rows 0 to 63 in order, with row 61 one cycle after row 60 and no element accepted in between, and no element reaches a tile in the last cycle of its reset. That was found by reading the RTL and by a port monitor on the seven top bench runs (runs/release-1.rst), and it is not proved.
