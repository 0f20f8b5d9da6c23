import argparse
import json
import os
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(description="hold both levels to the targets that signoff does not measure")
parser.add_argument("--tile-db", required=True, help="final tile database")
parser.add_argument("--tile-floorplan-db", required=True, help="tile database at the end of the floorplan")
parser.add_argument("--tile-placed-db", required=True, help="placed tile database")
parser.add_argument("--tile-report", required=True, help="signoff report.json of the tile")
parser.add_argument("--top-db", help="final top database")
parser.add_argument("--top-signoff", help="signoff folder of the top, with report.json, power/ and ir/")
parser.add_argument("--arrivals", nargs="*", default=[], help="clock arrivals of the top, one file a corner")
parser.add_argument("--tile-only", action="store_true", help="check the tile's own figures and leave out the top")
parser.add_argument("--out", help="copy of the table")
arguments = parser.parse_args()

# targets
slvt_limit = 28.0
tile_utilization = 52.0
# the side is derived from the synthesized cells alone and rounded to the row pitch, while taps are
# counted here and the keep-out is not, which moves the figure by about half a point each way
utilization_tolerance = 1.0
keep_out_side = 8.0
tile_count = 8
sram_master = "fakeram_256x64"
sram_mw = 3.5
sram_count = 4
workload_scale = 1.25
rail_limit = 3.0
tile_share = 0.3
top_share = 2.1
# the specification gives no tolerance for the tile clock pins, so the port-skew window that
# signoff applies on ASAP7 (5% of the 1.0 ns period) is used
landing_tolerance_ps = 50.0
corners = ("SS", "FF")

rows = []


class Unreadable(Exception):
    pass


def row(target, limit, measured, source, status):
    rows.append((status, target, limit, measured, source))


def unreadable(target, limit, source, error):
    row(target, limit, f"cannot read: {error}", source, "FAIL")


def load_report(path):
    if not path or not os.path.isfile(path):
        raise Unreadable(f"{path} missing")
    with open(path) as file:
        try:
            return json.load(file)
        except json.JSONDecodeError as error:
            raise Unreadable(f"{path}: {error}")


def figure(report, key, path):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{path} has no figure {key}")
    return float(value)


def drop(report, net, path):
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if item.get("name") == f"drop/{net}":
            match = re.match(r"([0-9.]+) % ", item.get("text", ""))
            if not match:
                raise Unreadable(f"{path}: drop/{net} text '{item.get('text')}' not parsed")
            return float(match.group(1))
    raise Unreadable(f"{path} has no ir item drop/{net}")


blocks = []


def load_block(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"{path} missing")
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        raise Unreadable(f"{path} holds no block")
    # the block lives as long as its Design and Tech, so both are kept
    blocks.append((design, tech))
    return block


def instance_counts(block):
    # fill and decap (LEF class CORE SPACER) are no instances of the design, and a tile counts by its contents
    total = 0
    slvt = 0
    tiles = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        if master.getName() == "bmm_tile":
            tiles += 1
            continue
        total += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    return total, slvt, tiles


def utilization(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2 - keep_out_side ** 2
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu ** 2
                    for inst in block.getInsts()
                    if inst.getMaster().getType().startswith("CORE") and inst.getMaster().getType() != "CORE_SPACER")
    return 100.0 * cell_area / core_area, (core.xMin(), core.yMin(), core.xMax(), core.yMax())


def read_arrivals(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} missing")
    corner = None
    mean = None
    pins = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "corner":
                corner = fields[1].upper()
            elif len(fields) == 3 and fields[0] == "registers":
                mean = float(fields[2])
            elif len(fields) == 3 and fields[0] == "pin":
                pins[fields[1]] = float(fields[2])
            elif fields:
                raise Unreadable(f"{path}: line '{line.strip()}' not parsed")
    expected = {f"u_tile{k}/clk" for k in range(tile_count)}
    if corner is None or mean is None or set(pins) != expected:
        raise Unreadable(f"{path} lacks the corner, the register mean or a tile clk pin")
    return corner, mean, pins


def watts(path):
    # the per-instance power that signoff handed to its IR solver
    if not os.path.isfile(path):
        raise Unreadable(f"{path} missing")
    with open(path) as file:
        for line in file:
            if line.startswith("set ::so::watts [list "):
                pairs = re.findall(r'"([^"]*)" "([^"]*)"', line)
                if not pairs:
                    break
                try:
                    # names come Tcl-escaped, as in u_store.g_sram\[0\]
                    return {name.replace("\\", ""): float(value) for name, value in pairs}
                except ValueError as error:
                    raise Unreadable(f"{path}: {error}")
    raise Unreadable(f"{path} has no instance power list")


def net_instances(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} missing")
    with open(path) as file:
        header = file.readline().strip().split(",")
        if not header or header[0] != "Instance":
            raise Unreadable(f"{path}: header not parsed")
        return {line.split(",", 1)[0].replace("\\", "") for line in file if line.strip()}


tile_report_path = arguments.tile_report
top_report_path = os.path.join(arguments.top_signoff, "report.json") if arguments.top_signoff else None

# slvt share
target = "SLVT share of instances"
limit = f"<= {slvt_limit:g}%"
source = arguments.tile_db if arguments.tile_only else f"{arguments.top_db}, {arguments.tile_db}"
try:
    tile_total, tile_slvt, _ = instance_counts(load_block(arguments.tile_db))
    if arguments.tile_only:
        share = 100.0 * tile_slvt / tile_total
        row(target + " (tile alone)", limit, f"{share:.2f}% ({tile_slvt} of {tile_total})", source,
            "pass" if share <= slvt_limit else "FAIL")
    else:
        top_total, top_slvt, tiles = instance_counts(load_block(arguments.top_db))
        if tiles != tile_count:
            raise Unreadable(f"{arguments.top_db} holds {tiles} tiles, not {tile_count}")
        total = top_total + tiles * tile_total
        slvt = top_slvt + tiles * tile_slvt
        share = 100.0 * slvt / total
        row(target, limit, f"{share:.2f}% ({slvt} of {total}: top {top_slvt} of {top_total}, "
            f"{tiles} x tile {tile_slvt} of {tile_total})", source, "pass" if share <= slvt_limit else "FAIL")
except Unreadable as error:
    unreadable(target, limit, source, error)

# tile utilization at the floorplan, placed and final
target = "tile utilization at the floorplan"
limit = f"{tile_utilization:g} +/- {utilization_tolerance:g}%"
try:
    floorplan, floorplan_core = utilization(load_block(arguments.tile_floorplan_db))
    final, final_core = utilization(load_block(arguments.tile_db))
    passed = abs(floorplan - tile_utilization) <= utilization_tolerance and floorplan_core == final_core
    note = "" if floorplan_core == final_core else ", but its core differs from the final database's"
    row(target, limit, f"{floorplan:.2f}%{note}", arguments.tile_floorplan_db, "pass" if passed else "FAIL")
except Unreadable as error:
    final = None
    unreadable(target, limit, f"{arguments.tile_floorplan_db}, {arguments.tile_db}", error)
try:
    placed, _ = utilization(load_block(arguments.tile_placed_db))
    row("tile utilization as placed", "-", f"{placed:.2f}%", arguments.tile_placed_db, "info")
except Unreadable as error:
    unreadable("tile utilization as placed", "-", arguments.tile_placed_db, error)
if final is not None:
    row("tile utilization, final", "-", f"{final:.2f}%", arguments.tile_db, "info")

# clock figures of each level
levels = [("tile", tile_report_path)] + ([] if arguments.tile_only else [("top", top_report_path)])
keys = ["clock_latency_ns", "clock_skew_ns", "port_skew_ns"] + [f"clock_arrival_clk_func_{c}_ns" for c in corners]
for level, path in levels:
    try:
        report = load_report(path)
        for key in keys:
            row(f"{level} {key}", "signoff", f"{1000 * figure(report, key, path):.1f} ps", path, "info")
    except Unreadable as error:
        unreadable(f"{level} clock figures", "signoff", path, error)

# tile clk pins against the top's registers
if not arguments.tile_only:
    arrivals = {}
    for path in arguments.arrivals:
        try:
            corner, mean, pins = read_arrivals(path)
            arrivals[corner] = (path, mean, pins)
        except Unreadable as error:
            unreadable("top clock arrivals", "-", path, error)
    for corner in corners:
        target = f"tile clk pin + tile insertion at {corner}"
        limit = f"top register mean +/- {landing_tolerance_ps:g} ps"
        try:
            if corner not in arrivals:
                raise Unreadable(f"no arrivals at {corner}")
            path, mean, pins = arrivals[corner]
            key = f"clock_arrival_clk_func_{corner}_ns"
            insertion = 1000 * figure(load_report(tile_report_path), key, tile_report_path)
            signoff_mean = 1000 * figure(load_report(top_report_path), key, top_report_path)
            # the session must time the top as signoff did, or the pin arrivals mean nothing
            if abs(signoff_mean - mean) > 1.0:
                raise Unreadable(f"register mean {mean:.1f} ps in {path}, {signoff_mean:.1f} ps in {top_report_path}")
            offsets = {pin: arrival + insertion - mean for pin, arrival in pins.items()}
            worst = max(offsets, key=lambda pin: abs(offsets[pin]))
            passed = all(abs(offset) <= landing_tolerance_ps for offset in offsets.values())
            row(target, limit, f"worst {offsets[worst]:+.1f} ps at {worst} ({pins[worst]:.1f} + {insertion:.1f} "
                f"against {mean:.1f}); all {min(offsets.values()):+.1f} to {max(offsets.values()):+.1f} ps",
                f"{path}, {tile_report_path}", "pass" if passed else "FAIL")
        except Unreadable as error:
            unreadable(target, limit, f"{', '.join(arguments.arrivals)}, {tile_report_path}, {top_report_path}", error)

# ir drop of each level at the workload
drops = {}
try:
    for net in ("VDD", "VSS"):
        drops[("tile", net)] = drop(load_report(tile_report_path), net, tile_report_path)
        row(f"tile IR drop {net} at the workload", f"signoff, share {tile_share:g}%",
            f"{drops[('tile', net)]:.3f}%", tile_report_path, "info")
except Unreadable as error:
    unreadable("tile IR drop", f"share {tile_share:g}%", tile_report_path, error)

if not arguments.tile_only:
    try:
        report = load_report(top_report_path)
        for net in ("VDD_BMM", "VDD", "VSS"):
            drops[("top", net)] = drop(report, net, top_report_path)
    except Unreadable as error:
        unreadable("top IR drop", f"share {top_share:g}%", top_report_path, error)

    # sram power as signoff's IR saw it
    target = "power of each SRAM in the top's IR"
    limit = f">= {sram_mw:g} mW"
    power_path = os.path.join(arguments.top_signoff or "", "power", "instances.tsv")
    ir_folder = os.path.join(arguments.top_signoff or "", "ir")
    scale = {}
    try:
        if not os.path.isfile(power_path):
            raise Unreadable(f"{power_path} missing")
        with open(power_path) as file:
            header = file.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or "total_w" not in header:
                raise Unreadable(f"{power_path}: header not parsed")
            column = header.index("total_w")
            liberty = {}
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if len(fields) == len(header) and fields[1] == sram_master:
                    try:
                        liberty[fields[0]] = 1000 * float(fields[column])
                    except ValueError:
                        raise Unreadable(f"{power_path}: line '{line.strip()}' not parsed")
        if len(liberty) != sram_count:
            raise Unreadable(f"{power_path} lists {len(liberty)} SRAMs, not {sram_count}")
        solver = watts(os.path.join(ir_folder, "VDD.tcl"))
        missing = [name for name in liberty if name not in solver]
        if missing:
            raise Unreadable(f"{ir_folder}/VDD.tcl has no power for {missing}")
        used = {name: 1000 * solver[name] for name in liberty}
        deficit = sum(max(0.0, sram_mw - value) for value in used.values())
        detail = (f"{min(used.values()):.3f} to {max(used.values()):.3f} mW "
                  f"(Liberty {min(liberty.values()):.3f} to {max(liberty.values()):.3f} mW)")
        if deficit <= 1e-6:
            row(target, limit, detail, f"{ir_folder}/VDD.tcl, {power_path}", "pass")
        else:
            # static drop is linear in current, so the missing SRAM power scales the top's VDD and VSS drop
            # by the net's power with and without it; the SRAMs sit on both nets
            for net in ("VDD", "VSS"):
                net_watts = watts(os.path.join(ir_folder, f"{net}.tcl"))
                on_net = net_instances(os.path.join(ir_folder, f"{net}.voltage.csv"))
                net_mw = 1000 * sum(value for name, value in net_watts.items() if name in on_net)
                if net_mw <= 0:
                    raise Unreadable(f"{ir_folder}/{net}.tcl gives no power on {net}")
                scale[net] = (net_mw + deficit) / net_mw
            row(target, limit, f"{detail}, {deficit:.3f} mW short: top VDD drop scaled by {scale['VDD']:.3f} "
                f"and VSS by {scale['VSS']:.3f} (estimate)", f"{ir_folder}/VDD.tcl, {power_path}", "scaled")
    except Unreadable as error:
        unreadable(target, limit, f"{ir_folder}, {power_path}", error)
        drops = {key: value for key, value in drops.items() if key[0] != "top"}

    for net in ("VDD_BMM", "VDD", "VSS"):
        if ("top", net) not in drops:
            continue
        factor = scale.get(net, 1.0)
        drops[("top", net)] *= factor
        if factor == 1.0:
            row(f"top IR drop {net} at the workload", f"signoff, share {top_share:g}%",
                f"{drops[('top', net)]:.3f}%", top_report_path, "info")
        else:
            row(f"top IR drop {net} at the workload, SRAMs at {sram_mw:g} mW", f"<= {top_share:g}%",
                f"{drops[('top', net)]:.3f}% (estimate)", top_report_path,
                "pass" if drops[("top", net)] <= top_share else "FAIL")

    # rails summed over the levels at 1.25 times the workload
    for rail, parts in (("VDD_BMM", [("top", "VDD_BMM"), ("tile", "VDD")]),
                        ("VSS", [("top", "VSS"), ("tile", "VSS")]),
                        ("VDD", [("top", "VDD")])):
        target = f"IR drop {rail} at {workload_scale:g} x workload"
        limit = f"<= {rail_limit:g}%"
        if any(part not in drops for part in parts):
            row(target, limit, "cannot read: a level's drop or the SRAM power is missing",
                f"{top_report_path}, {tile_report_path}", "FAIL")
            continue
        total = workload_scale * sum(drops[part] for part in parts)
        terms = " + ".join(f"{level} {net} {drops[(level, net)]:.3f}" for level, net in parts)
        estimate = " (estimate)" if any(scale.get(net, 1.0) != 1.0 for level, net in parts if level == "top") else ""
        row(target, limit, f"{total:.3f}% = {workload_scale:g} x ({terms}){estimate}",
            f"{top_report_path}, {tile_report_path}", "pass" if total <= rail_limit else "FAIL")

# table
header = ("status", "target", "limit", "measured", "source")
widths = [max(len(entry[column]) for entry in [header] + rows) for column in range(len(header))]
lines = ["  ".join(field.ljust(width) for field, width in zip(entry, widths)).rstrip() for entry in [header] + rows]
counts = {status: sum(1 for entry in rows if entry[0] == status) for status in ("pass", "FAIL", "scaled", "info")}
failed = counts["FAIL"]
judged = counts["pass"] + counts["FAIL"]
lines.append(f"{counts['pass']} passed, {failed} failed, {counts['scaled']} scaled to the specified SRAM power, "
             f"{counts['info']} shown for reference")
if arguments.tile_only:
    lines.append("tile alone: the top, the summed rails and the tile clock pins are not checked")
text = "\n".join(lines)
print(text)
if arguments.out:
    with open(arguments.out, "w") as file:
        file.write(text + "\n")
sys.exit(1 if failed or not judged else 0)
