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


def add(name, layer, x1, y1, x2, y2):
    odb.dbSBox.create(wires[name], layer, um(x1), um(y1), um(x2), um(y2), "STRIPE")


# M9 upright
x = power_offset
while x + strap / 2 <= width:
    for name, start, end in regions(0.0, height):
        add(name, m9, x - strap / 2, start, x + strap / 2, end)
    x += pitch
x = ground_offset
while x + strap / 2 <= width:
    add("VSS", m9, x - strap / 2, 0.0, x + strap / 2, height)
    x += pitch

# M8 across, each strap on the rail of the band that it lies in
for offset, kind in ((power_offset, "power"), (ground_offset, "ground")):
    y = offset
    while y + strap / 2 <= height:
        low, high = y - strap / 2, y + strap / 2
        if kind == "ground":
            add("VSS", m8, 0.0, low, width, high)
        elif spine[0] + gap <= low and high <= spine[1] - gap:
            add("VDD", m8, 0.0, low, width, high)
        elif high <= spine[0] - gap or low >= spine[1] + gap:
            add("VDD_BMM", m8, 0.0, low, width, high)
        y += pitch

design.writeDb(f"{build}/5_mesh.odb")
