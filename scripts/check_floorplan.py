import argparse
import os
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(description="hold the placed tile and top to the floorplan and scan targets")
parser.add_argument("--top", required=True, help="placed top database")
parser.add_argument("--tile", required=True, help="placed tile database")
arguments = parser.parse_args()

# targets
tile_utilization = 52.0
# the tile side is set from the synthesized cells at 52%, and placement adds repair and port
# buffers (5 to 10% of the area) on a side that no longer moves, so the placed figure may drift up
utilization_tolerance = 5.0
keep_out_side = 8.0
top_aspect = 1.6
aspect_tolerance = 0.05
channel_limit = 10.0
spine_height = 68.0
chain_limit = 600
tile_max_layer = "M6"
top_max_layer = "M7"
tile_chains = 8
top_chains = {"clk": range(64, 70), "pclk": [70]}

results = []


def item(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def finish():
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


def load(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        return None
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    # the database lives as long as its Design and Tech, so both are kept
    return design, tech


tile = load(arguments.tile)
top = load(arguments.top)
item("inputs", tile is not None and top is not None,
     ", ".join(f"{path} {'read' if db else 'missing'}" for path, db in ((arguments.tile, tile), (arguments.top, top))))
if tile is None or top is None:
    finish()


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def box_um(box, block):
    return tuple(um(v, block) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def pin_box(bterm, block):
    boxes = [box_um(box, block) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return boxes[0] if len(boxes) == 1 else None


def routing_layers(name, block, limit):
    top_layer = block.getMaxRoutingLayer()
    layer = block.getTech().findRoutingLayer(top_layer) if top_layer > 0 else None
    found = layer.getName() if layer else "not recorded"
    item(f"{name} routing layers", found == limit, f"highest signal layer {found}, limit {limit}")


def following(net):
    # the loads reached from a net, through buffers and inverters
    loads = []
    nets = [net]
    seen = set()
    while nets:
        current = nets.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        loads += [("port", bterm.getName()) for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if master.startswith(("BUF", "INV", "HB")):
                nets += [out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal()]
            elif iterm.getMTerm().getName() == "SI":
                loads.append(("flop", iterm.getInst()))
    return loads


def clock_source(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        inputs = [iterm for iterm in driver.getITerms() if iterm.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def chains(name, block, ports, expected=None):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    stitched = [flop for flop in flops if flop.findITerm("SI").getNet() is not None]
    if not stitched:
        item(f"{name} scan chains", False, f"not stitched yet: no SI pin of {len(flops)} scan flops is connected")
        return
    on_chain = set()
    faults = []
    lengths = []
    for port in ports:
        bterm = block.findBTerm(f"scan_in[{port}]")
        net = bterm.getNet() if bterm else None
        clocks = set()
        length = 0
        last = None
        end = None
        while net is not None:
            loads = following(net)
            flops_next = [load for kind, load in loads if kind == "flop"]
            ports_next = [load for kind, load in loads if kind == "port"]
            if len(flops_next) > 1:
                faults.append(f"chain {port} forks after {length} flops")
                break
            if flops_next:
                flop = flops_next[0]
                if flop.getName() in on_chain:
                    faults.append(f"{flop.getName()} is on two chains")
                    break
                on_chain.add(flop.getName())
                clocks.add(clock_source(flop))
                length += 1
                last = flop
                net = flop.findITerm("QN").getNet()
                continue
            end = ports_next
            break
        if f"scan_out[{port}]" not in (end or []):
            faults.append(f"chain {port} ends on {end}")
        if len(clocks) != 1 or None in clocks or expected and clocks != {expected[port]}:
            faults.append(f"chain {port} has clocks {sorted(str(c) for c in clocks)}")
        if last is not None and "first_stage" in last.getName():
            faults.append(f"chain {port} ends on the synchronizer stage {last.getName()}")
        lengths.append((port, length, ",".join(sorted(str(c) for c in clocks))))
    longest = max(length for port, length, clocks in lengths)
    if longest > chain_limit:
        faults.append(f"a chain has {longest} flops")
    if len(on_chain) != len(flops):
        faults.append(f"{len(flops) - len(on_chain)} of {len(flops)} scan flops are on no chain")
    summary = " ".join(f"{port}:{length}:{clocks}" for port, length, clocks in lengths)
    item(f"{name} scan chains", not faults,
         "; ".join(faults) if faults else f"{len(lengths)} chains, longest {longest} flops, one clock each ({summary})")


# tile
block = tile[0].getBlock()
die = box_um(block.getDieArea(), block)
core = box_um(block.getCoreArea(), block)
width = die[2] - die[0]
height = die[3] - die[1]
cells = [inst for inst in block.getInsts() if inst.getMaster().getType().startswith("CORE")]
cell_area = sum(um(inst.getMaster().getWidth(), block) * um(inst.getMaster().getHeight(), block) for inst in cells)
core_area = (core[2] - core[0]) * (core[3] - core[1]) - keep_out_side ** 2
utilization = 100.0 * cell_area / core_area
item("tile utilization", abs(utilization - tile_utilization) <= utilization_tolerance,
     f"{utilization:.1f}% of the core outside the keep-out, target {tile_utilization:.0f} +/- {utilization_tolerance:.0f}%")

centre_x = die[0] + width / 3
centre_y = die[1] + height / 3
keep_out = (centre_x - keep_out_side / 2, centre_y - keep_out_side / 2, centre_x + keep_out_side / 2, centre_y + keep_out_side / 2)


def covers(box, target, slack=0.1):
    return (box[0] <= target[0] + slack and box[1] <= target[1] + slack and
            box[2] >= target[2] - slack and box[3] >= target[3] - slack)


def overlaps(box, target):
    return box[0] < target[2] and target[0] < box[2] and box[1] < target[3] and target[1] < box[3]


# a hard blockage allows no cell density at all
blockages = [box_um(blockage.getBBox(), block) for blockage in block.getBlockages()
             if blockage.getMaxDensity() == 0 and not blockage.isSoft()]
obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if covers(box_um(obstruction.getBBox(), block), keep_out)}
inside = [inst.getName() for inst in block.getInsts() if overlaps(box_um(inst.getBBox(), block), keep_out)]
missing_layers = sorted({"M1", "M2", "M3", "M4"} - obstructed)
item("tile keep-out",
     any(covers(box, keep_out) for box in blockages) and not missing_layers and not inside,
     f"8x8 um at ({keep_out[0]:.2f}, {keep_out[1]:.2f}): placement blockage "
     f"{'present' if any(covers(box, keep_out) for box in blockages) else 'missing'}, "
     f"obstructions missing on {missing_layers or 'none'}, {len(inside)} cells inside {inside[:3]}")

off_south = []
order_faults = []
for bterm in signal_bterms(block):
    box = pin_box(bterm, block)
    if box is None or abs(box[1] - die[1]) > 1e-3:
        off_south.append(bterm.getName())
for bus in ("elem_data", "load_data", "result_data"):
    centres = []
    for bit in range(64):
        bterm = block.findBTerm(f"{bus}[{bit}]")
        box = pin_box(bterm, block) if bterm else None
        centres.append(None if box is None else (box[0] + box[2]) / 2)
    if None in centres:
        order_faults.append(f"{bus} has bits without one pin")
        continue
    if any(later <= earlier for earlier, later in zip(centres, centres[1:])):
        order_faults.append(f"{bus} is out of bit order")
    far = [bit for bit, x in enumerate(centres) if abs(x - (bit + 0.5) / 64 * width) > width / 64]
    if far:
        order_faults.append(f"{bus} bits {far[:4]} stand over a slot away from (b + 0.5)/64 of the width")
item("tile signal pins", not off_south and not order_faults,
     f"{len(signal_bterms(block))} pins, {len(off_south)} off the south edge {off_south[:4]}; "
     f"{'; '.join(order_faults) if order_faults else 'data buses in bit order, each bit over its column'}")

routing_layers("tile", block, tile_max_layer)
chains("tile", block, range(tile_chains))

# top
block = top[0].getBlock()
die = box_um(block.getDieArea(), block)
width = die[2] - die[0]
height = die[3] - die[1]
tiles = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "bmm_tile"}
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"),
               key=lambda inst: inst.getBBox().xMin())
if sorted(tiles) != [f"u_tile{k}" for k in range(8)] or len(srams) != 4:
    item("top macros", False, f"expected u_tile0..7 and four SRAMs, found {sorted(tiles)} and {len(srams)}")
    finish()
faults = []
for k in range(8):
    inst = tiles[f"u_tile{k}"]
    box = box_um(inst.getBBox(), block)
    north = k < 4
    if inst.getOrient() != ("R0" if north else "MX"):
        faults.append(f"u_tile{k} is {inst.getOrient()}")
    if north and abs(box[3] - die[3]) > 1e-3 or not north and abs(box[1] - die[1]) > 1e-3:
        faults.append(f"u_tile{k} is off its edge")
for row in (range(4), range(4, 8)):
    xs = [tiles[f"u_tile{k}"].getBBox().xMin() for k in row]
    if xs != sorted(xs):
        faults.append(f"tiles {list(row)} are not west to east")
orients = [sram.getOrient() for sram in srams]
if orients != ["MY", "R0", "MY", "R0"]:
    faults.append(f"SRAMs west to east are {orients}")
if len({sram.getBBox().yMin() for sram in srams}) != 1:
    faults.append("SRAMs are not in one row")
spine = (max(box_um(tiles[f"u_tile{k}"].getBBox(), block)[3] for k in range(4, 8)),
         min(box_um(tiles[f"u_tile{k}"].getBBox(), block)[1] for k in range(4)))
sram_box = box_um(srams[0].getBBox(), block)
offset = (sram_box[1] + sram_box[3]) / 2 - (spine[0] + spine[1]) / 2
if abs(offset) > 1.0:
    faults.append(f"SRAM row is {offset:.2f} um off the spine centre line")
if sram_box[3] - sram_box[1] < sram_box[2] - sram_box[0]:
    faults.append("SRAMs are not upright")
item("top macros", not faults, "; ".join(faults) if faults else
     "tiles 0-3 R0 on the north edge and 4-7 MX on the south edge west to east, SRAMs MY R0 MY R0 "
     f"upright in one row on the spine centre line")

aspect = width / height
item("top aspect", abs(aspect - top_aspect) <= aspect_tolerance,
     f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1, target {top_aspect} +/- {aspect_tolerance}")

channels = []
for row in (range(4), range(4, 8)):
    boxes = [box_um(tiles[f"u_tile{k}"].getBBox(), block) for k in row]
    channels += [boxes[0][0] - die[0]] + [b[0] - a[2] for a, b in zip(boxes, boxes[1:])] + [die[2] - boxes[-1][2]]
item("top channels", max(channels) <= channel_limit + 1e-3 and abs(spine[1] - spine[0] - spine_height) <= 2.0,
     f"widest channel {max(channels):.3f} um (limit {channel_limit:g}), spine {spine[1] - spine[0]:.2f} um "
     f"(plan {spine_height:g} +/- 2)")

# stream pins: west edge within the spine, north lanes north, nearest tile's lane outermost
faults = []
lane_y = {}
for bterm in signal_bterms(block):
    name = bterm.getName()
    if not name.startswith(("in_", "out_")):
        continue
    box = pin_box(bterm, block)
    if box is None or abs(box[0] - die[0]) > 1e-3 or not spine[0] <= box[1] <= box[3] <= spine[1]:
        faults.append(f"{name} is not on the west edge of the spine")
        continue
    layer = [b.getTechLayer().getName() for p in bterm.getBPins() for b in p.getBoxes()][0]
    if layer not in ("M4", "M6"):
        faults.append(f"{name} is on {layer}")
    match = re.match(r"(in|out)_(data|valid)\[(\d+)\]", name)
    if match:
        bit = int(match.group(3))
        lane = bit // 64 if match.group(2) == "data" else bit
        lane_y.setdefault((match.group(1), lane), []).append((box[1] + box[3]) / 2)
middle = (spine[0] + spine[1]) / 2
for direction in ("in", "out"):
    spans = {lane: (min(lane_y[(direction, lane)]), max(lane_y[(direction, lane)]))
             for lane in range(8) if (direction, lane) in lane_y}
    if len(spans) != 8:
        faults.append(f"{direction}_ lanes incomplete")
        continue
    if any(spans[lane][0] < middle for lane in range(4)) or any(spans[lane][1] > middle for lane in range(4, 8)):
        faults.append(f"{direction}_ lanes cross the spine centre line")
    if any(spans[lane][0] <= spans[lane + 1][1] for lane in range(3)):
        faults.append(f"{direction}_ north lanes are not ordered 0 outermost to 3")
    if any(spans[lane][1] >= spans[lane + 1][0] for lane in range(4, 7)):
        faults.append(f"{direction}_ south lanes are not ordered 4 outermost to 7")
item("top stream pins", not faults, "; ".join(faults[:6]) if faults else
     "every in_ and out_ pin on the west edge of the spine on M4 or M6, lanes 0-3 north and 4-7 south, "
     "nearest tile outermost")

# south pins through the channels, store, APB and clk through the centre one
south_row = sorted((box_um(tiles[f"u_tile{k}"].getBBox(), block) for k in range(4, 8)), key=lambda b: b[0])
gaps = [(die[0], south_row[0][0])] + [(a[2], b[0]) for a, b in zip(south_row, south_row[1:])]
centre_gap = min(gaps, key=lambda gap: abs((gap[0] + gap[1]) / 2 - (die[0] + die[2]) / 2))
centre_group = re.compile(r"(store_|apb_|pclk$|presetn$|power_|clk$|rst_n$)")
south_group = re.compile(r"(store_|apb_|pclk$|presetn$|power_|scan_|clk$|rst_n$|test_mode$)")
faults = []
count = 0
for bterm in signal_bterms(block):
    name = bterm.getName()
    if not south_group.match(name):
        continue
    count += 1
    box = pin_box(bterm, block)
    if box is None or abs(box[1] - die[1]) > 1e-3:
        faults.append(f"{name} is not on the south edge")
        continue
    gap = next((g for g in gaps if g[0] <= box[0] and box[2] <= g[1]), None)
    if gap is None:
        faults.append(f"{name} is under a tile")
    elif bool(centre_group.match(name)) != (gap == centre_gap):
        faults.append(f"{name} is in the channel at x = {gap[0]:.1f} um")
item("top south pins", not faults and count > 0, "; ".join(faults[:6]) if faults else
     f"{count} pins on the south edge in the channels, store, APB, power, clocks and resets in the centre "
     f"channel at x = {centre_gap[0]:.1f} to {centre_gap[1]:.1f} um, scan and test in the others")

routing_layers("top", block, top_max_layer)
chains("top", block, [port for ports in top_chains.values() for port in ports],
       {port: clock for clock, ports in top_chains.items() for port in ports})

finish()
