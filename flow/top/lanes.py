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

# stream registers at the west edge
# Every data register behind a stream input (E1 and the command's matrix and transpose) and in front of
# a stream output (E7) stands beside its pin, so that the port budgets hold only the pin wire and the
# cross-die wire runs from register to register through E2 and E6. Each takes the free slot nearest its
# pin's row in a band of six flop widths along the west edge, and the lane's E1 and E7 clock gates
# stand east of their flops. The valid and load flops are left to the placer, because they also take
# the core reset, which enters in the south centre channel with the same 450 ps budget.
stream_registers = [
    (r"u_staging\.g_lane\[(\d)\]\.(lane_data)\[(\d+)\]_reg", lambda lane, bit: f"in_data[{64 * int(lane) + int(bit)}]"),
    (r"u_staging\.g_lane\[(\d)\]\.(stage_e7_data)\[(\d+)\]_reg", lambda lane, bit: f"out_data[{64 * int(lane) + int(bit)}]"),
    (r"u_staging\.(command_matrix)\[(\d)\]_reg()", lambda index, bit: f"in_matrix[{index}]"),
    (r"u_staging\.(command_transpose)_reg()()", lambda lane, bit: "in_transpose"),
]
stream_gates = r"u_staging\.g_lane\[(\d)\]\.u_e([17])_gate\.u_icg"


def pin_y(name):
    box = block.findBTerm(name).getBPins()[0].getBBox()
    return (box.yMin() + box.yMax()) // 2


registers = []
gates = []
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    for pattern, pin_of in stream_registers:
        match = re.fullmatch(pattern, name)
        if match:
            lane, stage, bit = match.groups()
            if not lane.isdigit():
                lane, stage = stage, lane
            registers.append((pin_y(pin_of(lane, bit)), inst, (lane, stage)))
            break
    match = re.fullmatch(stream_gates, name)
    if match:
        gates.append((match.group(1), match.group(2), inst))
assert len(registers) == 8 * (64 + 64) + 5, f"found {len(registers)} stream registers"

die = block.getDieArea()
row_height = int(row * dbu)
west = die.xMin() + int(1.08 * dbu)
slot_width = max(inst.getMaster().getWidth() for _, inst, _ in registers)
slots = 6
tile_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getName().startswith("u_tile")]
spine_low = max(box.yMax() for box in tile_boxes if box.yMax() < die.yMax() // 2) + int(halo * dbu)
spine_high = min(box.yMin() for box in tile_boxes if box.yMin() > die.yMax() // 2) - int(halo * dbu)
rows = sorted({r.getOrigin()[1] for r in block.getRows()
               if r.getBBox().xMin() <= west and spine_low <= r.getOrigin()[1] and r.getOrigin()[1] + row_height <= spine_high})
used = {y: 0 for y in rows}
for y, inst, _ in sorted(registers, key=lambda item: item[0]):
    free = [r for r in rows if used[r] < slots]
    best = min(free, key=lambda r: abs(r + row_height // 2 - y))
    inst.setLocation(west + used[best] * slot_width, best)
    inst.setPlacementStatus("FIRM")
    used[best] += 1

for lane, stage, inst in gates:
    data = "lane_data" if stage == "1" else "stage_e7_data"
    ys = sorted(r.getLocation()[1] for _, r, key in registers if key == (lane, data))
    inst.setLocation(west + slots * slot_width + int(0.54 * dbu), ys[len(ys) // 2])
    inst.setPlacementStatus("FIRM")
assert len(gates) == 16, f"found {len(gates)} stream clock gates"
print(f"placed {len(registers)} stream registers and {len(gates)} clock gates at the west edge, "
      f"{max(used.values())} in the fullest row")

design.writeDb(f"{build}/7_lanes.odb")
