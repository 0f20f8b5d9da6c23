import os

import odb
from openroad import Design, Tech

build = os.environ["TILE_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/4_pdn.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() / dbu
m5 = block.getTech().findLayer("M5")
pin_depth = int(0.24 * dbu)
half = m5.getWidth() // 2

# free M5 tracks, away from the supply straps
straps = []
for name in ("VDD", "VSS"):
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer() == m5:
                straps.append((box.xMin() - m5.getSpacing() - half, box.xMax() + m5.getSpacing() + half))
tracks = [x for x in block.findTrackGrid(m5).getGridX()
          if die.xMin() + half <= x <= die.xMax() - half and not any(low < x < high for low, high in straps)]
taken = set()


def claim(target):
    # nearest free track, with one empty track on either side
    index = min((i for i in range(1, len(tracks) - 1) if {i - 1, i, i + 1}.isdisjoint(taken)),
                key=lambda i: abs(tracks[i] - target))
    taken.add(index)
    # a strap pair blocks about 0.45 um of tracks, so a pin may move up to 0.3 um from its place
    assert abs(tracks[index] - target) < 0.3 * dbu, f"no free track near {target / dbu:.3f} um"
    return tracks[index]


def make_pin(name, x):
    bterm = block.findBTerm(name)
    assert bterm is not None, name
    for old in bterm.getBPins():
        odb.dbBPin.destroy(old)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, m5, x - half, die.yMin(), x + half, die.yMin() + pin_depth)
    bpin.setPlacementStatus("FIRM")


# column b's tree and result flop sit above its three data pins
spacing = 0.192
for bit in range(64):
    centre = (bit + 0.5) / 64 * width
    for offset, port in ((-spacing, "elem_data"), (0.0, "load_data"), (spacing, "result_data")):
        make_pin(f"{port}[{bit}]", claim(int(round((centre + offset) * dbu))))

# control pins in the gaps between columns, at boundary k of 64, with clk in the middle
# chain c fills the eighth of the tile above its pins, running up its west half and down its east half
gaps = {32: ["clk"], 27: ["rst_n"], 28: ["load_row[0]", "load_row[1]", "load_row[2]"],
        29: ["load_row[3]", "load_row[4]", "load_row[5]"], 31: ["load_valid", "load_transpose"],
        33: ["elem_valid"], 35: ["result_valid"], 36: ["scan_en"]}
for chain in range(8):
    gaps[8 * chain + 2] = [f"scan_in[{chain}]"]
    gaps[8 * chain + 6] = [f"scan_out[{chain}]"]
for boundary, names in sorted(gaps.items()):
    for i, name in enumerate(names):
        x = boundary / 64 * width + (i - (len(names) - 1) / 2) * spacing
        make_pin(name, claim(int(round(x * dbu))))

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
assert not unplaced, f"ports without a pin: {unplaced}"
supplies = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND") and bterm.getBPins()]
assert sorted(supplies) == ["VDD", "VSS"], supplies
print(f"placed {len(taken)} signal pins on M5, {len(tracks)} free tracks")

design.writeDb(f"{build}/5_pins.odb")
