import os

import odb
from openroad import Design, Tech

build = os.environ["TOP_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/4_pins.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


def supply(name, kind):
    net = block.findNet(name) or odb.dbNet.create(block, name)
    net.setSpecial()
    net.setSigType(kind)
    return net


nets = {"VDD": supply("VDD", "POWER"), "VDD_BMM": supply("VDD_BMM", "POWER"), "VSS": supply("VSS", "GROUND")}
wires = {name: odb.dbSWire.create(net, "ROUTED") for name, net in nets.items()}
m8 = block.getTech().findLayer("M8")
m9 = block.getTech().findLayer("M9")

die = block.getDieArea()
width = die.dx() / dbu
height = die.dy() / dbu
tile_height = block.findInst("u_tile0").getMaster().getHeight() / dbu
spine = (tile_height, height - tile_height)
tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "bmm_tile"]
columns = sorted({(tile.getBBox().xMin() / dbu, tile.getBBox().xMax() / dbu) for tile in tiles})

# the mesh repeats every 10 um, a power strap and a VSS strap 5 um apart, 1.6 um wide
pitch = 10.0
strap = 1.6
power_offset = 2.5
ground_offset = 7.5
# power straps stop this far short of the spine edge, so that VDD and VDD_BMM never touch
gap = 1.0


def regions(low, high):
    # (net, low, high) pieces of a power strap running from low to high across the spine edges
    pieces = []
    edges = [low, spine[0], spine[1], high]
    names = ["VDD_BMM", "VDD", "VDD_BMM"]
    for name, start, end in zip(names, edges, edges[1:]):
        start = start + (gap if start > low else 0.0)
        end = end - (gap if end < high else 0.0)
        if end > start:
            pieces.append((name, start, end))
    return pieces


def row_pieces():
    # (net, west, east) pieces of a power strap across a tile row, VDD_BMM over the tiles and VDD in the channels
    pieces = []
    edge = 0.0
    for west, east in columns:
        if west - gap - edge >= strap:
            pieces.append(("VDD", edge, west - gap))
        pieces.append(("VDD_BMM", west, east))
        edge = east + gap
    if width - edge >= strap:
        pieces.append(("VDD", edge, width))
    return pieces


def in_channel(x):
    return all(x + strap / 2 <= west or x - strap / 2 >= east for west, east in columns)


def add(name, layer, x1, y1, x2, y2):
    odb.dbSBox.create(wires[name], layer, um(x1), um(y1), um(x2), um(y2), "STRIPE")


# M9 upright
# A power strap in a channel is VDD from edge to edge, so that the port buffers at the south edge draw from the
# spine on M9 as well as on the channel's M7 straps. M9 sits a quarter pitch east of M8, so that every bump pad
# on the 45 um grid covers two straps of each net.
shift = 2.5
x = power_offset + shift
while x + strap / 2 <= width:
    if in_channel(x):
        add("VDD", m9, x - strap / 2, 0.0, x + strap / 2, height)
    else:
        for name, start, end in regions(0.0, height):
            add(name, m9, x - strap / 2, start, x + strap / 2, end)
    x += pitch
x = ground_offset + shift
while x + strap / 2 <= width:
    add("VSS", m9, x - strap / 2, 0.0, x + strap / 2, height)
    x += pitch

# M8 across, each strap on the rail of the band that it lies in, and VDD in the channels
for offset, kind in ((power_offset, "power"), (ground_offset, "ground")):
    y = offset
    while y + strap / 2 <= height:
        low, high = y - strap / 2, y + strap / 2
        if kind == "ground":
            add("VSS", m8, 0.0, low, width, high)
        elif spine[0] + gap <= low and high <= spine[1] - gap:
            add("VDD", m8, 0.0, low, width, high)
        elif spine[0] - gap - pitch < high <= spine[0] - gap or spine[1] + gap <= low < spine[1] + gap + pitch:
            # The tile row's last power strap before the spine stays on VDD_BMM across the channels. It joins the
            # VDD_BMM straps that the core grid draws over the spine to the tiles, and check_power_grid fails without it.
            add("VDD_BMM", m8, 0.0, low, width, high)
        elif high <= spine[0] - gap or low >= spine[1] + gap:
            for name, start, end in row_pieces():
                add(name, m8, start, low, end, high)
        y += pitch

design.writeDb(f"{build}/5_mesh.odb")
