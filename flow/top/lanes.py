import os
import re

from openroad import Design, Tech

build = os.environ["TOP_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/6_pdn.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
row = 0.27
# the tiles' placement halo along the spine, set in macros.py
halo = 1.3

# each tile's last input stage (E3) and output clamps stand at the spine edge beside its pins, so
# that every tile input is driven from a top flop a few um away, and its clock gate stands beside its
# clock pin; they stay firm through global placement, which then places the other stages around them,
# and detailed placement legalizes them
clamp_pins = [f"result_data[{bit}]" for bit in range(64)] + ["result_valid"] + [f"scan_out[{bit}]" for bit in range(8)]
patterns = [
    (r"u_staging\.g_lane\[(\d)\]\.stage_b_data\[(\d+)\]_reg", lambda bit: f"elem_data[{bit}]", 2),
    (r"u_staging\.g_lane\[(\d)\]\.u_clamp\.g_bit\[(\d+)\]\.u_and", lambda bit: clamp_pins[int(bit)], 6),
    (r"u_staging\.g_lane\[(\d)\]\.u_e3_gate\.u_icg()", lambda bit: "elem_data[32]", 10),
    (r"u_staging\.elem_valid\[(\d)\]_reg()", lambda bit: "elem_valid", 2),
    (r"u_tile_gate(\d)\.u_icg()", lambda bit: "clk", 14),
]


def single_load_driver(inst):
    # the gate that feeds this flop's D pin and nothing else moves with it
    net = inst.findITerm("D").getNet()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    if len(drivers) != 1 or len([i for i in net.getITerms() if i.isInputSignal()]) != 1 or net.getBTerms():
        return None
    driver = drivers[0].getInst()
    return None if driver.isFixed() or driver.getMaster().isBlock() else driver


moved = 0
lane_cells = 0
for inst in list(block.getInsts()):
    name = inst.getName().replace("\\", "")
    for pattern, pin_of, rows_in in patterns:
        match = re.fullmatch(pattern, name)
        if not match:
            continue
        tile = block.findInst(f"u_tile{match.group(1)}")
        pin = tile.findITerm(pin_of(match.group(2)))
        box = pin.getBBox()
        x = (box.xMin() + box.xMax()) // 2 - inst.getMaster().getWidth() // 2
        tile_box = tile.getBBox()
        # north tiles face the spine with their south edge and south tiles with their north edge
        if tile.getOrient() == "R0":
            y = tile_box.yMin() - int((halo + rows_in * row) * dbu)
        else:
            y = tile_box.yMax() + int((halo + (rows_in - 1) * row) * dbu)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        moved += 1
        lane_cells += 1
        if "stage_b_data" in name:
            driver = single_load_driver(inst)
            if driver is not None:
                driver.setLocation(x, y - (int(row * dbu) if tile.getOrient() == "R0" else -int(row * dbu)))
                driver.setPlacementStatus("FIRM")
                moved += 1
        break

# every lane has 64 E3 flops, 73 clamps, its E3 clock gate, its valid flop and its tile's clock gate
assert lane_cells == 8 * (64 + 73 + 3), f"found {lane_cells} lane cells"
print(f"placed {moved} cells at the tile pin edges")

# The far lanes' input (E1) and output (E7) flops are held west of the SRAM row, level with their stream
# pins. Left free, the placer puts them beside their tiles, and the port net then crosses the die (45 ps
# of setup missed at SS in run top-8). A band for every lane at the west edge crowded the spine, so only
# these two lanes move, and each cross-die wire is then one flop to flop hop through E2 or E6.
far_lanes = (3, 7)
band_west = 104.5
band_columns = 16
column_pitch = 2.16
row_origin = block.getRows()[0].getOrigin()[1] / dbu


def row_y(y):
    return row_origin + round((y - row_origin) / row) * row


far_cells = 0
for lane in far_lanes:
    for stage, port in (("lane_data", "in_data"), ("stage_e7_data", "out_data")):
        flops = []
        for bit in range(64):
            inst = block.findInst(f"u_staging.g_lane\\[{lane}\\].{stage}\\[{bit}\\]_reg")
            assert inst is not None, f"lane {lane} {stage} bit {bit} not found"
            pin = block.findBTerm(f"{port}[{lane * 64 + bit}]").getBBox()
            flops.append(((pin.yMin() + pin.yMax()) / 2 / dbu, inst))
        flops.sort(key=lambda item: item[0])
        pins_south = flops[0][0]
        # four flop rows a stage, each with two free rows above it, outputs above inputs
        first_row = 0 if stage == "lane_data" else 12
        for index, (_, inst) in enumerate(flops):
            x = band_west + (index % band_columns) * column_pitch
            y = row_y(pins_south + (first_row + 3 * (index // band_columns)) * row)
            inst.setLocation(int(x * dbu), int(y * dbu))
            inst.setPlacementStatus("FIRM")
            far_cells += 1

assert far_cells == len(far_lanes) * 128, f"found {far_cells} far lane flops"
print(f"placed {far_cells} far lane flops west of the sram row")

design.writeDb(f"{build}/7_lanes.odb")
