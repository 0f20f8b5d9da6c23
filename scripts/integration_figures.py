#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="write the run-dependent figures of the integration notes from a build")
parser.add_argument("--build", default="build", help="build folder with signoff/, bmm/reports/ and views/")
parser.add_argument("--out", default="doc/integration_figures.rst")
parser.add_argument("--run", required=True, help="the runs that the build holds, as the notes name them")
arguments = parser.parse_args()

corners = {"SS": "slow", "TT": "typical", "FF": "fast"}
top_modes = ("func", "shift", "tiles_off")
number = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


class FiguresError(Exception):
    pass


def read_report(level):
    path = os.path.join(arguments.build, "signoff", level, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise FiguresError(f"{path}: {error}")
    for key in ("verdict", "checks"):
        if key not in report:
            raise FiguresError(f"{path}: no '{key}'")
    report["path"] = path
    return report


def group(report, name):
    checks = report["checks"]
    if not isinstance(checks, dict) or name not in checks:
        raise FiguresError(f"{report['path']}: no check group '{name}'")
    return checks[name]


def item(report, group_name, name, pattern):
    matches = [entry for entry in group(report, group_name).get("items", []) if entry.get("name") == name]
    if len(matches) != 1:
        raise FiguresError(f"{report['path']}: {len(matches)} items '{group_name}/{name}', expected 1")
    text = matches[0].get("text", "")
    found = re.fullmatch(pattern, text)
    if not found:
        raise FiguresError(f"{report['path']}: item '{group_name}/{name}' not understood: {text!r}")
    return found


def figure(report, group_name, name):
    figures = group(report, group_name).get("figures", {})
    if name not in figures or not isinstance(figures[name].get("value"), (int, float)):
        raise FiguresError(f"{report['path']}: no figure '{name}' in '{group_name}'")
    return figures[name]["value"]


def build_root(path, depth):
    root = os.path.realpath(path)
    for _ in range(depth):
        root = os.path.dirname(root)
    return root


def ps(value_ns):
    return f"{float(value_ns) * 1000:.1f}"


def signed_ps(value_ns):
    return f"{float(value_ns) * 1000:+.1f}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines


def tree_arcs(path, pin):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise FiguresError(f"{path}: {error}")
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"\s*;', text)
    if not unit:
        raise FiguresError(f"{path}: no time_unit of 1ps or 1ns")
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise FiguresError(f"{path}: no pin {pin}")
    end = text.find("pin(", start + 1)
    body = text[start:end if end > 0 else len(text)]
    arcs = {}
    for kind in ("min", "max"):
        found = re.search(r"timing_type\s*:\s*" + kind + r"_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\(\"("
                          + number + r")\"\);", body)
        if not found:
            raise FiguresError(f"{path}: no scalar rising {kind}_clock_tree_path arc on pin {pin}")
        arcs[kind] = float(found.group(1)) * scale
    return arcs


def port_skew(report, mode, corner, clock):
    found = item(report, "clocks", f"port_skew/{mode}/{corner}/{clock}",
                 rf"({number}) ns \(at most ({number})\), (\S+) at ({number}), mean ({number}); "
                 rf"(\d+) of (\d+) port registers over")
    skew, limit, pin, arrival, mean, over, count = found.groups()
    register = pin.rsplit("/", 1)[0]
    return {"skew": skew, "limit": limit, "register": register, "mean": mean, "over": int(over), "count": int(count)}


def clock_slew(report, mode):
    found = item(report, "clocks", f"slew/{mode}/TT", rf"({number}) ps \(at most ({number})\), (\S+); (\d+) of (\d+) pins over")
    return {"slew": float(found.group(1)), "limit": float(found.group(2)), "pin": found.group(3)}


def worst_slack(report, kind, modes):
    values = {(mode, corner): figure(report, "slack", f"{kind}_slack_{mode}_{corner}_ns") for mode in modes for corner in corners}
    place = min(values, key=values.get)
    overall = figure(report, "slack", f"{kind}_slack_ns")
    if abs(values[place] - overall) > 1e-6:
        raise FiguresError(f"{report['path']}: {kind}_slack_ns {overall} is not the worst of its modes and corners ({values[place]})")
    return values[place], place


def path_slack(report, kind, modes):
    worst = None
    for mode in modes:
        for corner in corners:
            found = item(report, "slack", f"{kind}/{mode}/{corner}", rf"({number}) ns \(at least ({number})\), (\S+) to (\S+)")
            slack = float(found.group(1))
            if worst is None or slack < worst["slack"]:
                worst = {"slack": slack, "mode": mode, "corner": corner, "start": found.group(3), "end": found.group(4)}
    return worst


def scan_chains(path):
    try:
        with open(path) as file:
            lines = [line.rstrip("\n") for line in file]
    except OSError as error:
        raise FiguresError(f"{path}: {error}")
    chains = []
    for line_number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        found = re.fullmatch(r"scan_in\[(\d+)\] (\S+) (\d+) flops, last (\S+)", line)
        if not found:
            raise FiguresError(f"{path}:{line_number}: line not understood: {line!r}")
        chains.append((int(found.group(1)), found.group(2), int(found.group(3))))
    if not chains:
        raise FiguresError(f"{path}: no chains")
    return chains


try:
    top = read_report("bmm")
    tile = read_report("bmm_tile")
    chain_report = os.path.join(arguments.build, "bmm", "reports", "8_scan_chains.txt")
    views = os.path.join(arguments.build, "views")
    signoff_build = build_root(top["path"], 3)
    views_folder = build_root(os.path.join(views, "bmm", "bmm_slow.lib"), 2)
    chain_build = build_root(chain_report, 3)
    blocks = {}

    # sign-off status
    status = []
    levels = (("bmm", "top", top, top_modes), ("bmm_tile", "tile", tile, ("func", "shift")))
    for _, _, report, _ in levels:
        if report["verdict"] not in ("PASS", "OPEN", "FAIL"):
            raise FiguresError(f"{report['path']}: verdict {report['verdict']!r} not understood")
    status.append(f"In the sign-off of {arguments.run}, the tile's verdict is SIGNOFF {tile['verdict']} "
                  f"and the top's SIGNOFF {top['verdict']}.")
    if top["verdict"] != "PASS":
        status[-1] += " The timing figures at the top's ports are therefore not final."
    slack_words = []
    for kind in ("setup", "hold"):
        parts = []
        for _, level, report, modes in levels:
            value, (mode, corner) = worst_slack(report, kind, modes)
            parts.append(f"{signed_ps(value)} ps {'at' if level == 'top' else 'in'} the {level} ({mode}, {corner})")
        slack_words.append(f"the worst {kind} slack is " + " and ".join(parts))
    status.append(f"Over every mode and corner, {slack_words[0]}, and {slack_words[1]}.")
    misses = []
    for cell, _, report, _ in levels:
        for name, check in report["checks"].items():
            failed = [entry for entry in check.get("items", []) if entry.get("status") not in ("pass", "n/a")]
            for entry in failed:
                misses.append([f"``{cell}``", name, f"``{entry['name']}``", f"{entry['status']}: ``{entry['text']}``"])
            if check.get("status") not in ("pass", "n/a") and not failed:
                misses.append([f"``{cell}``", name, "", f"{check.get('status')} without a failing item"])
    lines = [" ".join(status), ""]
    if misses:
        lines += ["These items of the two sign-offs do not pass.", ""]
        lines += list_table(["Level", "Check", "Item", "Result"], misses)
    else:
        lines.append("Every item of both sign-offs passes.")
    blocks["status"] = lines

    # clocks
    rows = []
    inverted = []
    worst_register = None
    for label, report, name, clocks in (("", top, "bmm", ("clk", "pclk")), ("tile ", tile, "bmm_tile", ("clk",))):
        for clock in clocks:
            for corner, view in corners.items():
                skew = port_skew(report, "func", corner, clock)
                arcs = tree_arcs(os.path.join(views, name, f"{name}_{view}.lib"), clock)
                rows.append([f"{label}``{clock}``", corner, ps(skew["mean"]), ps(skew["skew"]), f"{float(skew['limit']) * 1000:g}",
                             f"{arcs['min']:.1f} / {arcs['max']:.1f}"])
                if arcs["min"] > arcs["max"]:
                    inverted.append(f"{label}``{clock}`` at {corner}")
                if report is top and clock == "clk" and corner == "SS":
                    worst_register = skew["register"]
    top_slew = clock_slew(top, "func")
    tile_slew = clock_slew(tile, "func")
    lines = list_table(["Clock", "Corner", "Mean insertion at the registers (ps)", "Worst port register from the mean (ps)",
                        "Limit (ps)", "Rising clock tree path arcs in the views, min / max (ps)"], rows)
    lines += ["", f"The rows are from the functional mode's sign-off of {arguments.run}, and the arcs from the "
              f"Liberty views that ``make views`` wrote from its databases. The top's clock skew in sign-off is "
              f"{ps(figure(top, 'clocks', 'clock_skew_ns'))} ps, and its clock pin slew at TT reaches {top_slew['slew']:.1f} ps "
              f"(``{top_slew['pin']}``) against a limit of {top_slew['limit']:g} ps. In the tile these are "
              f"{ps(figure(tile, 'clocks', 'clock_skew_ns'))} ps and {tile_slew['slew']:.1f} ps. "
              f"The worst port register of ``clk`` at the top at SS is ``{worst_register}``."]
    if inverted:
        lines[-1] += (f" In the views the minimum arc exceeds the maximum for {' and '.join([', '.join(inverted[:-1]), inverted[-1]] if len(inverted) > 1 else inverted)}. The cause has not been "
                      "found, so the chip's clock tree should be balanced to the mean insertion from sign-off, not to these arcs.")
    blocks["clocks"] = lines

    # top scan chains, consecutive ports of one clock and length in a row
    rows = []
    for port, clock, length in scan_chains(chain_report):
        if rows and rows[-1][1] == clock and rows[-1][2] == length and rows[-1][0][-1] == port - 1:
            rows[-1][0].append(port)
        else:
            rows.append([[port], clock, length])
    table = []
    for ports, clock, length in rows:
        index = f"{ports[0]}" if len(ports) == 1 else f"{ports[0]} to {ports[-1]}"
        table.append([index, "top", f"``{clock}``", f"{length:,}" + (" each" if len(ports) > 1 else "")])
    lines = [f"The top's own chains are listed in the chain report of the scan stitch of {arguments.run}.", ""]
    lines += list_table(["``scan_in`` and ``scan_out`` index", "Chain", "Clock", "Flops"], table)
    blocks["scan"] = lines

    # port slack at the top
    names = {"setup": "setup at registers", "hold": "hold at registers",
             "output_setup": "setup at outputs", "output_hold": "hold at outputs"}
    worst = {kind: path_slack(top, kind, top_modes) for kind in names}
    rows = [[names[kind].capitalize(), signed_ps(path["slack"]), f"{path['mode']}, {path['corner']}",
             f"``{path['start']}`` to ``{path['end']}``"] for kind, path in worst.items()]
    lines = [f"In the top's sign-off of {arguments.run}, the worst slack of each kind over every mode and corner "
             f"is as follows.", ""]
    lines += list_table(["Check", "Slack (ps)", "Mode, corner", "Path"], rows)
    sentences = []
    for kind in ("setup", "hold"):
        path = worst[kind]
        if "/" in path["start"]:
            sentences.append(f"The worst {kind} path to a register starts inside the block, so every input has at least "
                             f"{signed_ps(path['slack'])} ps of {kind} slack.")
        else:
            sentences.append(f"The worst {kind} path to a register starts at the input ``{path['start']}``.")
    # a register path that starts inside the block bounds the inputs' slack from below only
    register_paths = (worst["setup"], worst["hold"])
    if all(path["slack"] >= 0 for path in register_paths):
        sentences.append("The inputs meet their budgets in every mode and corner.")
    elif any(path["slack"] < 0 and "/" not in path["start"] for path in register_paths):
        sentences.append("The inputs do not meet every budget.")
    else:
        sentences.append("The report does not show whether the inputs meet every budget.")
    outputs = min(worst["output_setup"]["slack"], worst["output_hold"]["slack"])
    sentences.append("The outputs meet their budgets in every mode and corner." if outputs >= 0
                     else "The outputs do not meet every budget.")
    lines += ["", " ".join(sentences)]
    blocks["ports"] = lines

except FiguresError as error:
    sys.exit(f"integration_figures: {error}")

text = [f".. Written by scripts/integration_figures.py for {arguments.run} from build {arguments.build}, with the sign-off reports of "
        f"{signoff_build}, the scan chain report of {chain_build} and the Liberty views in {views_folder}.", ""]
for name, lines in blocks.items():
    text += [f".. figures {name} begin", ""] + lines + ["", f".. figures {name} end", ""]
with open(arguments.out, "w") as file:
    file.write("\n".join(text))
print("\n".join(text))
