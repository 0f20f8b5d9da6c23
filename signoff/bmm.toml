include = ["signoff/bmm.limits.toml", "flow/top/bump_sources.toml"]
design = "design.json"

# the top simulates eight tiles as RTL and streams their layout into its own
patience = 3

# synthesis held to 1.5 times the estimated instances
[limits]
size_ratio = 0.75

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

[[macro]]
name = "bmm_tile"
lef = "$tile_views/bmm_tile.lef"
lib = { slow = "$tile_views/bmm_tile_slow.lib", typical = "$tile_views/bmm_tile_typical.lib", fast = "$tile_views/bmm_tile_fast.lib" }
gds = "$tile_views/bmm_tile.gds"

# power and IR activity of all lanes streaming while the store is written
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# ports that the specification leaves to the team
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.35]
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

# structure
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "every APB access completes in its setup and access phases, so PREADY is tied high"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 4"

# scan, inserted by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["power_good"]
to = ["u_power.u_good_sync.first_stage_reg"]
reason = "the regulator's power-good pin is asynchronous and enters through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_regs.u_core_reset_sync.first_stage_reg"]
reason = "the core reset is synchronized into pclk to reset the clk side of the register handshakes"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_regs.u_apb_reset_sync.first_stage_reg"]
reason = "the APB reset is synchronized into clk to clear the clk side of the register handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_reg", "u_mbist.fail[*]_reg", "u_mbist.bist_active_reg", "u_power.state[*]_reg", "u_sequencer.busy_reg", "u_sequencer.matrix_valid_reg"]
reason = "status bits for the STATUS and BIST_STATUS registers, each synchronized on its own into pclk; a read during a change can return a mix of old and new bits, and FAIL is read only once DONE is set"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.error_c[*]_reg"]
reason = "sticky error flags, each synchronized on its own into pclk for the ERROR register"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.power_enable_p_reg"]
reason = "POWER_ENABLE is a static control bit, synchronized into clk for the power sequencer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_clear_sender.request_reg", "u_regs.u_clear_receiver.acknowledge_reg", "u_regs.u_start_sender.request_reg", "u_regs.u_start_receiver.acknowledge_reg"]
reason = "four-phase request and acknowledge of the ERROR clear and BIST start handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.clear_in_flight[*]_reg"]
to = ["u_regs.error_c[*]_reg"]
reason = "the clear mask is held in pclk from the request until the acknowledge, and clk takes it only when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.g_check[*].u_misr.signature[*]_reg"]
to = ["u_regs.apb_prdata[*]_reg"]
reason = "the signatures stop changing when BIST ends, and the MISR registers read 0 until the synchronized DONE is set"
