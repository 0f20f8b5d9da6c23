# Likasi-BMM

The bit-matrix multiply unit of a vector processor. It multiplies 64-bit elements by a stationary 64x64 bit matrix over GF(2). Eight identical tiles on a switched supply (VDD_BMM) each serve one lane. The top level holds a store of 16 matrices in four 256x64 SRAMs, the load sequencer, lane staging with output clamps, an APB register block with the power sequencer, and a March C- memory BIST. The kit is ASAP7 and the clock is 1.0 GHz at SS.

<img src="runs/pictures/top-20-routed.png" width="480" alt="routed top, run top-20">

The routed top of run top-20, M2 to M7 drawn from its GDS: eight tiles in two rows either side of the spine, whose wiring carries the lanes, the store and the sequencer. The SRAMs have no layout in the kit and show as gaps in the spine's wiring.

## Status

The design is not signed off, because two of the team's own checks fail on release 5 (`make targets` on the tiles' clock window and `make flat-timing` at SS), although `signoff` gives SIGNOFF PASS at both levels on it.

Release 5 (runs tile-10 and top-20, record runs/release-5.rst) gives the figures of the table below. It is one `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit 4c0a4aa with build/ empty, in which both sign-off runs ended SIGNOFF PASS (tile 27 checks, top 29), followed by `make release` on the same build, which ran `signoff run --release` at both levels: SIGNOFF PASS bmm_tile (28 checks) and SIGNOFF PASS bmm (30 checks). Main's head differs from commit 4c0a4aa in documents, run records, the figures of runs/signoff.csv that the `--record` runs wrote and the rows of signoff/pending, in the top's ECO (commit 922ad9c, below) and in the clock's routing layers at the top (commit 751edeb, below), and in no RTL or constraint.

`signoff` (the machine's sign-off command, `signoff run signoff/NAME.toml`) is a tool that the project needs, and only its SIGNOFF PASS counts as sign-off. Two of the team's own checks fail on this build and are listed in signoff/pending with their figures: `make targets` on the tile clock window (+51.7 to +61.2 ps at SS against 50), and `make flat-timing` on seven endpoints fed by input ports at SS (-13.6 ps at worst; the five that its report lists are all at the store's write registers). `make signoff` therefore exits with an error. The four-state simulation, the exit tests, the scan flush of both levels and the floorplan check pass.

Release 5 holds the changes made since release 4: the top's ECO (commit 2371756: hold buffers of endpoints fed by one input port go behind the port, and every candidate is judged with the routed slew; commit 80bba34: where no hold buffer keeps the port's 26 ps of setup, the endpoint keeps the ordinary 10 ps), the scripts of the hand-off views (commit 5660dc9) and the top's global route (commit e538c0e: a setup round after the hold rounds; commit 0113534: that round runs without its buffer-removal move).

Clean builds of one commit do not always give the same databases (see Open). Release 5's tile reported release 4's slack at every stage but its final timing, which differed slightly, and its top differed from release 4's from placement on. On the other tile form seen in earlier builds (12,752 mirrored instances in the tile's repair stage, runs tile-8, top-15, top-16 and top-eco-10), the store's write data inputs were left short of hold at FF. Two changes to the top's clock tree stage were tried on that form and are not merged (branches store-clock and clock-branches): repeaters on the slow branch nets of the clock cured the hold but left setup 0.9 ps short at sign-off (run top-19) and, with the tile branch included, 6.5 ps short at sign-off (run top-21). A clean build of main can therefore fail sign-off on the store's inputs, and one did on release 5's tile form too. Run top-22 (with run tile-11, record runs/top-22.rst), a clean `make signoff` of commit 46aa73d on a machine that had replaced release 5's, passed the tile's sign-off but missed setup at SS by 7.4 ps at the top on two store write data inputs (`store_data[47]` at worst), behind two hold buffers from the repair and global route stages. Commit 922ad9c has the top's ECO swap such hold buffers for smaller cells where hold allows, and on run top-22's routed top the ECO then met setup at sign-off by 12.3 ps and hold by 8.9 ps (run top-eco-11). Run top-23 (with run tile-12), a clean `make signoff` of commit f9f1271, which has that ECO, passed the tile's sign-off but failed the top's on setup (-54.8 ps at SS), port register skew (93.8 ps against 50) and slew at one clock buffer. The router had laid 100.5 um of the clock's trunk net into `clkbuf_0_clk` on M3, although the clock's layers were given as M4 to M7, and global route read the register tree 89.5 ps later than the tree stage. Commit 751edeb gives the clock M5 as its lowest layer in global route, detailed route and the ECO, which keeps the trunk nets on M4 and up. From run top-23's repaired top the top then passed every check of its sign-off (setup +16.0 ps at SS, hold +7.6 ps at FF, port register skew 35.5 ps), failing only the comparison with release 5's recorded figures (run top-24, not a clean build). No clean build has run with commit 751edeb. Release 5's build folder went with the old machine, so the figures of release 5 in this README and the documents are those of its record.

RTL freeze is declared at commit 42edb99. Later RTL changes need a reason from a report, a review or a failing test.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 512 Gb/s | 512 Gb/s (bench_throughput_gbps) | top-20 |
| latency | at most 7 cycles | 7 cycles (bench_latency_cycles) | top-20 |
| tile instances | about 23,000 | 21,188 cells at synthesis, 26,264 placed and routed and 1,118 taps | tile-10 |
| top own instances | about 12,000 | 8,827 cells at synthesis, 16,660 placed and routed (sign-off's count, taps aside) | top-20 |
| tile utilization | 52% | 52.9% at the floorplan | tile-10, make targets |
| top aspect ratio | about 1.6:1 | 373.72 x 234.86 um, 1.59:1 | top-20, make top-check |
| scan chains | at most 600 flops | tile 8 chains, longest 538; top 7 chains, longest 525 | tile-10, top-20, make top-check |
| mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 19 of 20; tile 29 of 30 and 19 of 20 under `--release` (30 of 30 and 20 of 20 with the tile's own bench) | top-20, tile-10 |
| coverage | 90% of lines and branches | top 99.5% of lines and 99.5% of branches; tile 100% | top-20, tile-10 |
| gate-level bench | every run on the synthesized and final netlists | passes at both levels | tile-10, top-20 |
| power cycle and BIST on the final netlists | pass | 12 of 12 steps (make exit-tests), stuck bit reported in SRAM 2 only | top-20 |
| SLVT share | at most 28% | 0% of instances | top-20, make targets |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS bmm_tile, 28 checks, with `--release` | tile-10 |
| tile timing | met at SS and FF | setup +90.7 ps at SS, hold +7.2 ps at FF | tile-10 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS bmm, 30 checks, with `--release` | top-20 |
| top setup at SS | met | +11.4 ps, +12.0 ps with the tiles off | top-20 |
| top hold | met at every corner | +5.5 ps at FF in func and shift, +5.8 ps with the tiles off; +31.5 ps at SS, +18.2 ps at TT | top-20 |
| port register skew | 50 ps of the mean | 39.1 ps at SS, 37.0 ps at TT, 38.3 ps at FF in func, none over | top-20 |
| clock pin slew at TT | at most 60 ps | 54.3 ps, none over | top-20 |
| data slew at SS | at most 320 ps | 282.8 ps at worst, none over | top-20 |
| tile registers against the top's register mean | 50 ps | not met: +51.7 to +61.2 ps at SS (all eight over), +28.4 to +34.9 ps at FF | top-20, tile-10, make targets |
| static IR drop at the workload, top | 2.1% of each rail | VDD 1.35%, VDD_BMM 0.99%, VSS 1.18% | top-20 |
| static IR drop at the workload, tile | 0.3% of each rail | VDD 0.18%, VSS 0.15% | tile-10 |
| IR drop summed over the levels at 1.25 x the workload | 3% per rail | VDD 1.69%, VDD_BMM 1.46%, VSS 1.66% | top-20, tile-10, make targets |
| flat timing | met at SS and FF | not met: setup -13.6 ps at SS on seven endpoints fed by input ports (worst `store_data[33]`); hold +2.0 ps at FF, +31.5 ps at SS | top-20, make flat-timing |
| power | about 80 mW estimated | 81.7 mW at the workload, with each SRAM at 6.35 mW (the specified 3.5 mW added to its Liberty power) | top-20 |
| DRC, LVS | clean | clean at both levels (the deck on a sample of windows) | tile-10, top-20 |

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

Closed: the specification, interface and review table (five reviews, the last of delay stages added to the top's clock after routing, which were then left out); the RTL of every unit, frozen at 42edb99; the testbench with its seven runs and the tile's own bench, passing under `signoff` on RTL and on both netlists of both levels; the exit benches (`make exit-tests`: the power cycle with the tiles' outputs and state unknown while off and every tile clock edge judged against the power sequencer's state, and March C- with a stuck bit planted in one SRAM), passing on the final netlists; both levels from synthesis to GDS at full size in one `make signoff`, with the top's ECO in the chain; both levels with SIGNOFF PASS under `--release` from one clean build (release 4, and again release 5); the top's IR drop, electrical limits, port register skew, placement, routing, DRC and LVS; the top's clock built as structure (root at the pin, tile branch, tool tree, balance pass); the far lanes' port flops held beside their pins; the flop swap, extraction, fill, stream and synthesis mapping scripts shared by both levels; the ECO stage in the chain to GDS at both levels, routing to 0 violations on the top, with hold delay placed at the endpoints on extracted wires (behind the input port since commit 2371756 for an endpoint fed by one port alone), which met setup and hold in every mode and corner, the clock limits and the slew limit at the top (run top-14); the hand-off views (`make views`), whose clock tree path arcs are measured at the registers as sign-off measures them (the tool's own arcs put the top's minimum above its maximum at every corner, because it ranked SRAM and tile clock pins with the registers), integration notes, bump map and IR note in doc/; the team's own checks: the four-state simulation, the scan flush of every chain of both levels, the floorplan check, flat timing across the hierarchy and the target checks, each seen to fail once on a bad input.

`make signoff` rebuilds both levels from the checkout to GDS, runs `signoff run` on the tile beside the top's flow and then on the top, and runs the team's own checks. In release 5 the tile took 64 minutes to GDS at 8 threads and the top 86 minutes, 34 of them in its ECO at 8 threads, and the top's sign-off about 18 minutes after the top's GDS. `signoff` refuses `--record` and `--release` in one run, so `make record` writes the figures of runs/signoff.csv and `make release` then runs the release bars, each on what `make signoff` built.

Open (each miss is a row of signoff/pending with its figure, from run top-20 and the later runs that it names):

- The tiles' registers land +51.7 to +61.2 ps from the top's register mean at SS in release 5 (`make targets`, limit 50, all eight over) and +28.4 to +34.9 ps at FF (release 4: +41.5 to +54.2 ps and +18.4 to +24.6 ps), because the clock tree stage aligns them on placement estimates that read the register tree 38 ps late. Five corrections have missed, the fifth told at the end of this item: alignment on the estimates alone (runs top-9 to top-11, +50.9 to +62.1 ps), delay stages added after routing (run top-eco-3, store inputs 76.6 ps short of setup), a 40 ps lead at the tree stage (run top-12, window met at SS but setup 81.8 ps short before the ECO after a hold buffer on the isolate register) and a 45 ps lead with the setup round after global route (run top-17, branch tile-lead: the same hold buffer, which global route read within its margin, setup 45.5 ps short on the routed top, and 40 endpoints still short of hold after the ECO). It stays open with release 5's figure; the best so far is release 4's (+41.5 to +54.2 ps at SS, run top-14). Main's flow on release 4's routed top (run top-18) gave +59.0 to +71.5 ps at SS and +32.8 to +38.9 ps at FF, and in release 3 (run top-13) +39.6 to +52.0 ps. The routed clock reads the long wires of both branches slower than the tree stage's estimate, by amounts that change from build to build: on the routed top of run top-18 the tile pins came 28 ps later than estimated at SS and the register mean 21 ps earlier, and on that of run top-16 the register tree's root wire 37 ps later (OpenSTA sessions on the routed databases). Repeaters on the tile branch's long spans, tried with those on the register tree's branches on the other tile form (run top-21, branch clock-branches, not merged), gave +36.7 to +68.6 ps at SS and +13.7 to +35.9 ps at FF: closer at FF, but the eight tiles spread over 32 ps at SS, so it is a fifth correction that missed. Commit 751edeb, which keeps the clock's trunk nets off M2 and M3, left the window where it was: +45.0 to +75.9 ps at SS and +20.4 to +45.1 ps at FF (run top-24).
- Flat timing misses setup at SS by 13.6 ps on seven endpoints fed by input ports in release 5, the worst from `store_data[33]` to `u_store.write_data[33]_reg`, and meets everything else (hold +2.0 ps at FF). Flat timing counts the port budgets from the mean over the top's and the tiles' registers, 555.8 ps at SS, which is 21.9 ps later than the top's own mean that sign-off uses, because of the late tile registers above; sign-off meets the same paths by 11.4 ps. In release 4 it missed by 8.7 ps on one endpoint (`store_data[13]`, flat mean 15.2 ps after the top's). Three ECO changes on run top-14's routed top have missed: 26 ps of setup margin on paths from the ports (run top-eco-7, -8.2 ps), the routed slew assigned to each hold buffer's input while it is judged (same choice of buffer), and hold buffers placed behind the input port instead of at the endpoint (run top-eco-8, -4.7 ps at SS on three endpoints and -1.9 ps hold into the tiles at FF). The cause read from those runs is that the ECO routes every signal net again after judging its buffers. The long port nets and the clock root are drawn anew, and the clock root's capacitance went from 19.8 fF to 13.6 fF in one run and 19.5 fF in the other, which moved the tiles' clocks by about 20 ps and the flat frame with them. A reroute that keeps the clock nets' wires (run top-eco-9) kept the clock root as routed and read the same as run top-eco-8, so the routed database itself puts the tiles late, and the fix lies with the tile clock window above. It stays open with release 5's figure; the best so far is -4.7 ps (run top-18, not a clean build) and -8.7 ps in a clean build (release 4). Main's flow on release 4's routed top (run top-18) gave -4.7 ps setup at SS on three store data inputs and -1.9 ps hold into the tiles at FF on 29 endpoints. Commit 751edeb on run top-23's repaired top gave -5.2 ps at SS on two endpoints fed by input ports, and hold -4.4 ps at SS and -3.7 ps at FF into the tiles (run top-24), where the top's sign-off, which times the tiles by their views, met hold by 7.6 ps.
- The global route stage's hold repair can put a hold buffer where it drives a long net. In run top-15 it put an HB4xp67 on `rst_n` ahead of the reset repeater, which cost the clk domain's reset paths 192 ps at SS (setup -163.8 ps at global route), although it ran with a setup margin of 5 ps. The ECO cannot recover that. Commit e538c0e adds a setup round after the hold rounds, which brought the same database to +5.0 ps at global route (run top-16). That top then left 19 store data endpoints without a hold buffer, for lack of setup at SS, and missed hold at FF by 2.1 ps in func and 14.0 ps in shift in the ECO's own report (see the store clock below). With the tiles aimed early (run top-17) the setup round stopped at its first move with GRT-0228, an edge usage of 65535 in the router. Commit 0113534 runs the round with `-skip_buffer_removal`, on the guess that buffer removal underflowed the count. The same database then passed, but the round still reported 7 buffers removed by its other moves, so the option is not shown to be the cure. The cause was not traced in the tool, and the same error stopped one global route of release 3.
- The store's write data inputs have a narrow window between setup at SS and hold at FF, because the clock tree stage balances the leaves at SS alone. The store's gated branch hangs on an ungated leaf whose BUFx8 drives 35 to 38 fF of wire into a BUFx4 pad stage, and those stages keep about 70% of their SS delay at FF, against about half on the register tree's paths. The store's registers lie 89.2 ps before the port budgets' reference register at SS and 65.8 ps after it at FF in release 4, and 59.7 and 80.9 ps in run top-eco-10. In release 4 the data paths fitted (every store endpoint padded). In the builds with the other tile form, global route put two HB4xp67 on such paths, and the ECO found no hold buffer that kept setup for 17 of them even at the ordinary 10 ps margin (run top-eco-10), so those builds would fail hold at sign-off. In release 5 the store's write data inputs fitted again at sign-off (hold +5.5 ps at FF), and the ECO's own reading, which also times functional paths against the shift mode's budgets, ended 0.3 ps short on `store_data[39]`, whose write register lies 82 ps after that mode's reference register at FF. Two changes to the clock tree stage were tried on run top-15's placed top, the form that had failed (branches store-clock and clock-branches, not merged). Repeaters on every branch net of `clk` whose load read over 60 ps of slew at SS on estimates (90 of them) brought the routed register spread from 115 to 84 ps at SS and from 88 to 57 ps at FF, and the store's write registers from +27 and +31 ps after the register mean to +20 and +23 ps; the ECO then padded every hold endpoint, but sign-off missed setup by 0.9 ps on `store_data[27]` with the tiles off, and the tiles, whose branch was left as built, came 45 ps after the register mean at SS and 64 ps at FF (run top-19). With the tile branch included (run top-21) the tiles came 20 ps closer, the store's registers stayed 25 ps after the mean at both corners, and setup missed by 5.7 ps on `store_data[22]` at sign-off. A balance that weighs both corners at the store's gate is not done. In run top-22, a clean build on release 5's tile form, the store's write registers came 12.3 ps before the register mean at SS and up to 34.1 ps after it at FF, two hold buffers from the repair and global route stages stayed on `store_data[47]`, and sign-off missed setup at SS by 7.4 ps on two store inputs. With commit 922ad9c the ECO makes such hold buffers smaller where every corner keeps 20 ps of hold, and the same routed top then met setup at SS by 12.3 ps and hold at FF by 8.9 ps at sign-off (run top-eco-11), but a clean build with it has not run.
- Runs on this machine were not always bit-reproducible between build folders. In release 3 two folders gave clock tree databases that differ in rounding, and one global route then stopped with GRT-0228 (an edge usage of 65535). In release 4 the tile and the top's global route repeated release 3's figures, and the top's detailed route did not (setup before the ECO -4.3 ps at SS against +1.1). In run tile-8 the tile matched release 4 up to its clock tree and then mirrored one instance fewer in its repair stage (12,752 against 12,753), and every later database of both levels differed, down to the top's global route above. In the two clean builds of run top-17's record the two forms came once more each, from the same inputs: 12,752 as in run tile-8 (its DEF identical to tile-8's by checksum) and 12,753 as in release 4 (run tile-9, its DEF identical to tile-7's). Release 5's tile had 12,753 again and reported release 4's slack at every stage but its final timing (setup +90.7 against +91.6 ps), and its final database differs by checksum; its top then differed from release 4's from placement on (6,019 mirrored instances at placement against 5,993). Run tile-11, on a machine that had replaced release 5's, had 12,753 again and ended at setup +88.6 ps, and its top mirrored 6,053 instances at placement and failed sign-off (run top-22). Run tile-12 repeated tile-11's stage reports up to global route, and its detailed route differed (setup +93.3 ps at sign-off). Whether that is a fault of the tool was not established. One consequence at the top was traced in run top-23: with M4 given as the clock's lowest layer, the router laid the same clock trunk net on M7 in run top-22 and on M3 in run top-23, 71 ps apart at SS at its load.
- Mutants: one survives at the top (the tile clock left on while the tiles are off), because the signoff bench may not reach inside the design, and only the exit bench checks the tile clock pins. The top's ports show no difference, since the clamps hold the tile outputs and the tiles are reset again before isolation is released, which was argued from the RTL and not proved. The exit bench judges every `clk` edge against the sequencer state of the cycle that it ends. The tile clock pins must not rise at an edge that ends a cycle in OFF, WAIT_GOOD or ISOLATE, and must rise once at an edge that ends a cycle in RESET or ON. With the tile clock gates' enable tied to 1 in a copy of the repository, `make exit-rtl` fails the power test at the first edge after reset (`tile clk pins 11111111 rose at the edge that ends a cycle in OFF, expected 00000000 at 36.0 ns (cycle 36)`). With the enable also set in ISOLATE, where `power_request` and `power_good` are both high, it fails at both ISOLATE cycles of the run, and with the enable cleared in RESET it fails at the first RESET cycle. The check passes on the RTL and on both netlists (release 5). CI runs the exit tests on the RTL (`make exit-rtl`, about 3 minutes, most of it spent by Icarus in the tiles' AND-XOR trees), and `make signoff` runs them on every level. In the tile's release run two survive, 24 (row 60's write also lands on row 61) and 96 (the array's element valid register without its reset), because a release judges the tile through the top bench alone. The tile's own bench catches both (runs rows and resets), and the top never gives the tile such inputs: it writes rows 0 to 63 in order, with row 61 one cycle after row 60 and no element accepted in between, and no element reaches a tile in the last cycle of its reset. That was found by reading the RTL and by a port monitor on the seven top bench runs (runs/release-1.rst), and it is not proved.
