import os
import re

import odb
from openroad import Design, Tech

build = os.environ["TOP_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_macros.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
layers = {name: block.getTech().findLayer(name) for name in ("M3", "M4", "M5", "M6", "M7")}
pin_depth = int(0.24 * dbu)


def tracks(layer_name, low, high):
    grid = block.findTrackGrid(layers[layer_name])
    if layers[layer_name].getDirection() == "HORIZONTAL":
        coordinates = grid.getGridY()
    else:
        coordinates = grid.getGridX()
    return [c for c in coordinates if low <= c <= high]


# M3 pins keep clear of the M2-to-M5 via stacks under pdn.tcl's M5 straps (a VDD and VSS pair 0.312 um
# wide from 1.44 um, every 2.16 um), since a pin under a stack's M3 landing pad can't be left by the router
strap_offset = int(1.44 * dbu)
strap_pitch = int(2.16 * dbu)
strap_width = int(0.312 * dbu)
strap_clearance = int(0.08 * dbu)


def clear_of_straps(position):
    start = (position - strap_offset + strap_clearance) % strap_pitch
    return start >= strap_width + 2 * strap_clearance


def spread(names, layer_name, low, high):
    # evenly over the span, each on a track of its own
    candidates = tracks(layer_name, int(low * dbu), int(high * dbu))
    if layer_name == "M3":
        candidates = [c for c in candidates if clear_of_straps(c)]
    assert len(candidates) >= len(names), (layer_name, len(names), len(candidates))
    step = len(candidates) / len(names)
    return [(name, layer_name, candidates[int((i + 0.5) * step)]) for i, name in enumerate(names)]


def make_pin(name, layer_name, position, side):
    bterm = block.findBTerm(name)
    assert bterm is not None, name
    for old in bterm.getBPins():
        odb.dbBPin.destroy(old)
    bpin = odb.dbBPin.create(bterm)
    half = layers[layer_name].getWidth() // 2
    if side == "west":
        odb.dbBox.create(bpin, layers[layer_name], die.xMin(), position - half, die.xMin() + pin_depth, position + half)
    else:
        odb.dbBox.create(bpin, layers[layer_name], position - half, die.yMin(), position + half, die.yMin() + pin_depth)
    bpin.setPlacementStatus("FIRM")


def bits(port, low, high):
    return [f"{port}[{bit}]" for bit in range(low, high)]


tiles = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "bmm_tile"}
tile_height = tiles["u_tile0"].getMaster().getHeight() / dbu
spine_south = tile_height
spine_north = die.dy() / dbu - tile_height
placed = []

# streams on the west end of the spine, inputs on M4 and outputs on M6
# the nearest tile's lane is outermost so that each lane leaves the bundle without crossing another
north_in = []
north_out = []
for lane in range(4):
    north_in += [f"in_valid[{lane}]"] + bits("in_data", 64 * lane, 64 * lane + 64)
    north_out += [f"out_valid[{lane}]"] + bits("out_data", 64 * lane, 64 * lane + 64)
south_in = []
south_out = []
for lane in range(7, 3, -1):
    south_in += list(reversed([f"in_valid[{lane}]"] + bits("in_data", 64 * lane, 64 * lane + 64)))
    south_out += list(reversed([f"out_valid[{lane}]"] + bits("out_data", 64 * lane, 64 * lane + 64)))
command = ["in_load", "in_transpose"] + bits("in_matrix", 0, 4)
margin = 0.5
inputs_top_down = north_in + command + south_in
outputs_top_down = north_out + south_out
placed += [(n, l, p, "west") for n, l, p in spread(list(reversed(inputs_top_down)), "M4", spine_south + margin, spine_north - margin)]
placed += [(n, l, p, "west") for n, l, p in spread(list(reversed(outputs_top_down)), "M6", spine_south + margin, spine_north - margin)]

# south edge channels between the south-row tiles
south_row = sorted((tiles[f"u_tile{k}"] for k in range(4, 8)), key=lambda t: t.getLocation()[0])
channels = [(0.0, south_row[0].getLocation()[0] / dbu)]
for west_tile, east_tile in zip(south_row, south_row[1:]):
    channels.append((west_tile.getBBox().xMax() / dbu, east_tile.getLocation()[0] / dbu))
halo = 1.2


def through_channel(names, channel):
    low, high = channel[0] + halo, channel[1] - halo
    placed.extend((n, l, p, "south") for n, l, p in spread(names[0::2], "M7", low, high))
    placed.extend((n, l, p, "south") for n, l, p in spread(names[1::2], "M3", low, high))


# store write, clocks, resets, power handshake and apb through the centre channel
store = ["store_valid"] + bits("store_matrix", 0, 4) + bits("store_row", 0, 6) + bits("store_data", 0, 64)
apb = ["pclk", "presetn", "apb_psel", "apb_penable", "apb_pwrite", "apb_pready", "apb_pslverr"]
apb += bits("apb_paddr", 0, 12) + bits("apb_pwdata", 0, 32) + bits("apb_prdata", 0, 32)
through_channel(store + ["power_request", "power_good", "clk", "rst_n"] + apb, channels[2])

# scan through the other channels, each chain's ports beside its tiles
west_chains = [bit for tile in (0, 1, 4, 5) for bit in range(8 * tile, 8 * tile + 8)]
east_chains = [bit for tile in (2, 3, 6, 7) for bit in range(8 * tile, 8 * tile + 8)]
through_channel([f"scan_{port}[{bit}]" for bit in west_chains for port in ("in", "out")], channels[1])
through_channel([f"scan_{port}[{bit}]" for bit in east_chains for port in ("in", "out")], channels[3])
top_chains = [f"scan_{port}[{bit}]" for bit in range(64, 71) for port in ("in", "out")]
through_channel(["scan_en", "test_mode"] + top_chains, channels[0])

for name, layer_name, position, side in placed:
    make_pin(name, layer_name, position, side)

names = [entry[0] for entry in placed]
assert len(names) == len(set(names)), "a port is placed twice"
unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
assert not unplaced, f"ports without a pin: {unplaced}"
print(f"placed {len(placed)} pins")
design.writeDb(f"{build}/4_pins.odb")
