include = "signoff/bmm_tile.limits.toml"
design = "designs/bmm_tile.json"

# synthesis held to 1.5 times the estimated instances
[limits]
size_ratio = 0.75

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# power and IR activity of all lanes streaming while the store is written
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[files]
synth = "build/bmm_tile/synth.v"
odb = "build/bmm_tile/13_fill.odb"
gds = "build/bmm_tile/bmm_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/bmm_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bmm_tile.sdc"]

# tile ports: every input goes straight to a flop and every output comes straight from one, beside
# the top's own flops, so 300 ps of the cycle is left outside the tile each way
[[timing.port]]
name = "*"
input_ns = [0.06, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# the tile on its own ports: rows out of order and resets in mid-traffic, which the top never sends
[[extra_bench]]
top = "bmm_tile_tb"
files = ["tb/bmm_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=rows", "+test=resets"]
