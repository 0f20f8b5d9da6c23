# Likasi-BMM

The bit-matrix multiply unit of a vector processor. It multiplies 64-bit elements by a stationary 64x64 bit matrix over GF(2). Eight identical tiles on a switched supply (VDD_BMM) each serve one lane. The top level holds a store of 16 matrices in four 256x64 SRAMs, the load sequencer, lane staging with output clamps, an APB register block with the power sequencer, and a March C- memory BIST. The kit is ASAP7 and the clock is 1.0 GHz at SS.

No layout exists yet, so there is no picture.

## Status

The design is not signed off. `signoff` (the machine's sign-off command, `signoff run signoff/NAME.toml`) is a tool that the project needs.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 512 Gb/s | not measured (no testbench yet) | |
| latency | at most 7 cycles | not measured | |
| tile instances | about 23,000 | not measured by a committed script | |
| top own instances | about 12,000 | 3,230 flops after top synthesis with tile stubs, cell count not read | flow/top/top.mk, make top-synth |
| placed WNS at SS | within 50 ps | not run | |

What exists: the RTL of every unit (rtl/), the team's SRAM simulation model (tb/models/fakeram_256x64.v), the reference model with a self-check (model/), drafts of doc/interface.rst, doc/design_review.rst and doc/spec.rst, the SDC of the tile and the top (untested in a timing tool), and the top-level floorplan, pin, grid and placement stages (flow/top/), of which only synthesis has run on the real RTL.

Open: the testbench (design.json names bench files that do not exist yet, so `signoff run --only design,bench` fails), the tile flow, placement of both levels, the bump map, the floorplan check script, scan, clock trees, routing and every sign-off check. The control RTL passed only a unit-level simulation that is not committed. The locked planned cell counts (46,000 for the tile and 24,000 for the top) are twice the specification's estimates of 23,000 and 12,000 instances.

## Test command

    make ci

It runs the reference model's self-check, elaborates the whole RTL in Yosys with the kit cells and the SRAM as black boxes, and validates the two limits files. It does not run the bench, the flow or `signoff run`, which are not ready.
