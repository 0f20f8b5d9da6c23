include = ["signoff/bmm.limits.toml", "flow/top/bump_sources.toml"]
design = "design.json"

# the top simulates eight tiles as RTL and streams their layout into its own
patience = 3

# the tile's views; CI places the top on the stub views (-D tile_views=build/bmm/stub)
[vars]
tile_views = "build/bmm_tile"

[[mode]]
name = "func"
sdc = ["constraints/bmm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bmm.sdc"]

[[mode]]
name = "tiles_off"
sdc = ["constraints/bmm.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The tile flow writes slow and fast views only. The slow view stands in for the typical one,
# which errs towards longer delays in typical power and timing figures.
[[macro]]
name = "bmm_tile"
lef = "$tile_views/bmm_tile.lef"
lib = { slow = "$tile_views/bmm_tile_slow.lib", typical = "$tile_views/bmm_tile_slow.lib", fast = "$tile_views/bmm_tile_fast.lib" }
gds = "$tile_views/bmm_tile.gds"

# power and IR activity of all lanes streaming while the store is written
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# ports that the specification leaves to the team
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.45]
load_ff = 5.0

[[timing.port]]
name = "store_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[files]
synth = "build/bmm/synth.v"
odb = "build/bmm/14_fill.odb"
gds = "build/bmm/bmm.gds"
