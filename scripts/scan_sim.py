#!/usr/bin/env python3
import argparse
import glob
import gzip
import itertools
import os
import re
import subprocess
import sys
import time

SCAN_CLOCKS = ("clk", "pclk")
SCAN_HIGH = ("scan_en", "test_mode")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBERTY_VTS = ("RVT", "LVT", "SLVT")
CHAIN_LIMIT = 600


class CheckError(Exception):
    pass


# liberty boolean functions

def tokens(text):
    items = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    if "".join(items) != re.sub(r"\s", "", text):
        raise CheckError(f"unreadable Liberty function '{text}'")
    return items


class Expression:
    def __init__(self, text):
        self.text = text
        self.items = list(tokens(text))
        self.position = 0
        self.tree = self.or_terms()
        if self.position != len(self.items):
            raise CheckError(f"unreadable Liberty function '{text}'")

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        self.position += 1
        return self.items[self.position - 1]

    def or_terms(self):
        tree = self.and_terms()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.and_terms())
        return tree

    def and_terms(self):
        tree = self.xor_terms()
        while True:
            if self.peek() in ("*", "&"):
                self.take()
            elif self.peek() is None or self.peek() in ("+", "|", ")", "^", "'"):
                return tree
            tree = ("and", tree, self.xor_terms())

    def xor_terms(self):
        tree = self.unary()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.unary())
        return tree

    def unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.unary())
        item = self.take() if self.peek() is not None else None
        if item == "(":
            tree = self.or_terms()
            if self.take() != ")":
                raise CheckError(f"unbalanced Liberty function '{self.text}'")
        elif item in ("0", "1"):
            tree = ("const", int(item))
        elif item is not None and re.match(r"[A-Za-z_]", item):
            tree = ("var", item)
        else:
            raise CheckError(f"unreadable Liberty function '{self.text}'")
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def names(self, tree=None):
        tree = self.tree if tree is None else tree
        if tree[0] == "var":
            return {tree[1]}
        if tree[0] == "const":
            return set()
        return set().union(*(self.names(child) for child in tree[1:]))

    def verilog(self, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "var":
            return tree[1]
        if kind == "const":
            return f"1'b{tree[1]}"
        if kind == "not":
            return f"~{self.verilog(tree[1])}"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({self.verilog(tree[1])} {operator} {self.verilog(tree[2])})"

    def value(self, inputs, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return 1 - self.value(inputs, tree[1])
        left = self.value(inputs, tree[1])
        right = self.value(inputs, tree[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# liberty cells

def group_body(text, start):
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close < 0:
            raise CheckError("unbalanced Liberty group")
        if 0 <= next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return text[start:position - 1]


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;", body)
    return match.group(1).strip('"') if match else None


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.flop = None
        self.latch = None
        self.gating = attribute(body, "clock_gating_integrated_cell")
        pin_bodies = {}
        for match in re.finditer(r"(?<![\w])pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = group_body(body, match.end())
            pin_bodies[match.group(1)] = pin_body
            direction = attribute(pin_body, "direction")
            if direction in ("input", "output"):
                self.pins[match.group(1)] = direction
                function = attribute(pin_body, "function")
                if direction == "output" and function:
                    self.functions[match.group(1)] = Expression(function)
        self.inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        self.outputs = [pin for pin, direction in self.pins.items() if direction == "output"]

        flop = re.search(r"(?<![\w])ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
        latch = re.search(r"(?<![\w])latch\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
        if flop:
            group = group_body(body, flop.end())
            if attribute(group, "clear") or attribute(group, "preset"):
                raise CheckError(f"{name}: flops with a clear or preset have no model here")
            self.flop = (flop.group(1), flop.group(2), Expression(attribute(group, "clocked_on")),
                         Expression(attribute(group, "next_state")))
        elif latch:
            group = group_body(body, latch.end())
            if attribute(group, "clear") or attribute(group, "preset"):
                raise CheckError(f"{name}: latches with a clear or preset have no model here")
            self.latch = (latch.group(1), latch.group(2), Expression(attribute(group, "enable")),
                          Expression(attribute(group, "data_in")))
        elif self.gating:
            # statetable cells: the clock gate is modelled from its pin roles
            if self.gating != "latch_posedge_precontrol":
                raise CheckError(f"{name}: clock gate type {self.gating} has no model here")
            roles = {}
            for pin, pin_body in pin_bodies.items():
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                             "clock_gate_out_pin"):
                    if attribute(pin_body, role) == "true":
                        roles[role] = pin
            if "clock_gate_clock_pin" not in roles:
                roles["clock_gate_clock_pin"] = next(pin for pin, pin_body in pin_bodies.items()
                                                     if attribute(pin_body, "clock") == "true")
            if "clock_gate_out_pin" not in roles and len(self.outputs) == 1:
                roles["clock_gate_out_pin"] = self.outputs[0]
            missing = {"clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"} - set(roles)
            if missing:
                raise CheckError(f"{name}: clock gate without {sorted(missing)}")
            self.gating_pins = roles
        elif "statetable" in body:
            raise CheckError(f"{name}: statetable cell has no model here")
        elif set(self.functions) != set(self.outputs):
            raise CheckError(f"{name}: output without a function")

    def combinational(self):
        return not (self.flop or self.latch or self.gating)

    def sense(self, pin):
        # +1 positive unate, -1 negative unate, 0 binate or independent
        if not self.combinational() or len(self.outputs) != 1:
            return 0
        function = self.functions[self.outputs[0]]
        others = [name for name in self.inputs if name != pin]
        rises = falls = False
        for values in itertools.product((0, 1), repeat=len(others)):
            inputs = dict(zip(others, values))
            low = function.value({**inputs, pin: 0})
            high = function.value({**inputs, pin: 1})
            rises |= high > low
            falls |= high < low
        return 1 if rises and not falls else -1 if falls and not rises else 0

    def scan_inversion(self):
        # does the flop store SI inverted at its outputs, with SE high and any D
        state, inverse, _, next_state = self.flop
        result = {}
        for pin in self.outputs:
            seen = set()
            for scan_in, rest in itertools.product((0, 1), itertools.product((0, 1), repeat=len(self.inputs))):
                inputs = dict(zip(self.inputs, rest))
                inputs.update({"SE": 1, "SI": scan_in})
                stored = next_state.value(inputs)
                out = self.functions[pin].value({state: stored, inverse: 1 - stored})
                seen.add((scan_in, out))
            if seen == {(0, 0), (1, 1)}:
                result[pin] = 0
            elif seen == {(0, 1), (1, 0)}:
                result[pin] = 1
            else:
                raise CheckError(f"{self.name}: output {pin} does not follow SI in shift")
        return result

    def verilog(self):
        ports = ", ".join([f"input wire {pin}" for pin in self.inputs] + [f"output wire {pin}" for pin in self.outputs])
        lines = [f"module {self.name} ({ports});"]
        if self.flop:
            state, inverse, clocked_on, next_state = self.flop
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                      f"  wire clocked = {clocked_on.verilog()};",
                      f"  always @(posedge clocked) {state} <= {next_state.verilog()};"]
        elif self.latch:
            state, inverse, enable, data_in = self.latch
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                      f"  always @* if ({enable.verilog()} === 1'b1) {state} <= {data_in.verilog()};"]
        elif self.gating:
            roles = self.gating_pins
            clock = roles["clock_gate_clock_pin"]
            enable = roles["clock_gate_enable_pin"]
            if "clock_gate_test_pin" in roles:
                enable = f"{enable} | {roles['clock_gate_test_pin']}"
            lines += ["  reg enable_latched;",
                      f"  always @* if ({clock} === 1'b0) enable_latched <= {enable};",
                      f"  assign {roles['clock_gate_out_pin']} = {clock} & enable_latched;"]
            return "\n".join(lines + ["endmodule", ""])
        for pin, function in self.functions.items():
            lines.append(f"  assign {pin} = {function.verilog()};")
        return "\n".join(lines + ["endmodule", ""])


def read_liberty(names, platform):
    paths = []
    for group in LIBERTY_GROUPS:
        for vt in LIBERTY_VTS:
            paths += sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
    if not paths:
        raise CheckError(f"no Liberty files under {platform}/lib/NLDM")
    cells = {}
    for path in paths:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as file:
            text = file.read()
        for match in re.finditer(r"(?<![\w])cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) in names and match.group(1) not in cells:
                cells[match.group(1)] = Cell(match.group(1), group_body(text, match.end()))
    return cells


# structural netlists as write_verilog gives them

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_top(text, separator):
    parts, depth, start = [], 0, 0
    for position, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return parts


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.instances = {}
        for statement in split_top(body, ";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if declaration:
                direction, high, low, name_text = declaration.groups()
                base = net_name(name_text)
                if high is None:
                    self.ports[base] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{base}[{bit}]"] = direction
                continue
            if not statement or re.match(r"(wire|reg)\b", statement):
                continue
            assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assignment:
                self.instances[f"assign {len(self.instances)}"] = ("assign", {"A": net_name(assignment.group(2)),
                                                                               "Y": net_name(assignment.group(1))})
                continue
            instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise CheckError(f"{name}: unparsed netlist statement '{statement[:80]}'")
            pins = {}
            for connection in split_top(instance.group(3), ","):
                connection = connection.strip()
                if not connection:
                    continue
                pin_match = re.match(r"\.(\\\S+\s|\w+)\s*\((.*)\)$", connection, re.S)
                if not pin_match:
                    raise CheckError(f"{name}: unparsed connection '{connection[:80]}'")
                pin = net_name(pin_match.group(1))
                value = pin_match.group(2).strip()
                if value.startswith("{"):
                    bits = [net_name(part) for part in split_top(value[1:-1], ",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif value:
                    pins[pin] = net_name(value)
            self.instances[net_name(instance.group(2))] = (instance.group(1), pins)


def read_netlist(path):
    with open(path) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        modules[match.group(1)] = Module(match.group(1), match.group(3))
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


# chain tracing

class Tracer:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.sinks = {}
        for name, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "input":
                    self.sinks.setdefault(net, []).append((name, pin))

    def direction(self, cell, pin):
        if cell == "assign":
            return "input" if pin == "A" else "output"
        if cell in self.cells:
            return self.cells[cell].pins.get(pin)
        if cell in self.blocks:
            return self.blocks[cell]["ports"].get(pin)
        return None

    def scan_flop(self, cell):
        model = self.cells.get(cell)
        return model is not None and model.flop is not None and "SI" in model.pins and "SE" in model.pins

    def follow(self, start, through_any):
        # every scan input, block scan pin or scan output reached from a net through transparent cells
        found = []
        stack = [(start, 0, 0)]
        seen = set()
        while stack:
            net, parity, depth = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.module.ports.get(net) == "output" and net.startswith("scan_out["):
                found.append(("port", net, parity))
            for name, pin in self.sinks.get(net, []):
                cell, pins = self.module.instances[name]
                if self.scan_flop(cell) and pin == "SI":
                    found.append(("flop", name, parity))
                elif cell in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (name, pin), parity))
                elif cell == "assign":
                    stack.append((pins["Y"], parity, depth))
                elif cell in self.cells and depth < 16:
                    model = self.cells[cell]
                    sense = model.sense(pin)
                    if sense and (through_any or len(model.inputs) == 1) and model.outputs[0] in pins:
                        stack.append((pins[model.outputs[0]], parity ^ (sense < 0), depth + 1))
        return found

    def chain(self, index):
        net = f"scan_in[{index}]"
        through_any = True
        length = 0
        parity = 0
        flops = []
        while True:
            found = self.follow(net, through_any)
            if len(found) != 1:
                raise CheckError(f"chain {index} after {length} flops, at net {net}: "
                                 f"{len(found)} continuations {[item[1] for item in found][:4]}")
            kind, item, step = found[0]
            parity ^= step
            if kind == "port":
                if item != f"scan_out[{index}]":
                    raise CheckError(f"chain {index} ends on {item}")
                return length, parity, flops
            if kind == "flop":
                cell, pins = self.module.instances[item]
                inversion = self.cells[cell].scan_inversion()
                outputs = [pin for pin in inversion if pin in pins]
                if len(outputs) != 1:
                    raise CheckError(f"chain {index}: flop {item} drives {len(outputs)} outputs")
                length += 1
                parity ^= inversion[outputs[0]]
                flops.append(item)
                net = pins[outputs[0]]
                through_any = False
            else:
                name, pin = item
                cell, pins = self.module.instances[name]
                inner = int(re.match(r"scan_in\[(\d+)\]", pin).group(1))
                inner_length, inner_parity = self.blocks[cell]["chains"][inner]
                length += inner_length
                parity ^= inner_parity
                flops.append(f"{name} chain {inner}")
                net = pins.get(f"scan_out[{inner}]")
                if net is None:
                    raise CheckError(f"chain {index}: {name} scan_out[{inner}] is open")
                through_any = True

    def trace(self):
        count = len([port for port in self.module.ports if port.startswith("scan_in[")])
        chains = [self.chain(index) for index in range(count)]
        on_chain = [flop for _, _, flops in chains for flop in flops if flop in self.module.instances]
        all_flops = [name for name, (cell, _) in self.module.instances.items() if self.scan_flop(cell)]
        if len(on_chain) != len(set(on_chain)):
            raise CheckError(f"{self.module.name}: a flop is on two chains")
        if set(on_chain) != set(all_flops):
            raise CheckError(f"{self.module.name}: {len(set(all_flops) - set(on_chain))} scan flops are on no chain")
        return chains


# bench files

def write_bench_files(out, module, chains):
    count = len(chains)
    lengths = ", ".join(f"16'd{length}" for length, _, _ in reversed(chains))
    inverts = "".join(str(parity) for _, parity, _ in reversed(chains))
    longest = max(length for length, _, _ in chains)
    with open(f"{out}/scan_chains.svh", "w") as file:
        file.write("// generated by scripts/scan_sim.py from the traced netlist\n"
                   f"localparam int CHAINS = {count};\n"
                   f"localparam int SHIFT_CYCLES = {2 * longest + 16};\n"
                   f"localparam logic [CHAINS*16-1:0] CHAIN_LENGTH = {{{lengths}}};\n"
                   f"localparam logic [CHAINS-1:0] CHAIN_INVERTS = {count}'b{inverts};\n")
    connections = []
    for port in sorted({re.sub(r"\[\d+\]$", "", name) for name in module.ports}):
        direction = next(direction for name, direction in module.ports.items()
                         if re.sub(r"\[\d+\]$", "", name) == port)
        if port in SCAN_CLOCKS:
            connections.append(f".{port}(shift_clock)")
        elif port in SCAN_HIGH:
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    with open(f"{out}/scan_dut.svh", "w") as file:
        file.write("// generated by scripts/scan_sim.py from the netlist's ports\n"
                   f"{module.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def run(command, log, timeout):
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        with open(log) as file:
            sys.stdout.write(file.read()[-3000:])
        raise CheckError(f"{command[0]} failed with status {result.returncode}, see {log}")


def write_netlist(database, netlist, log):
    if not os.path.exists(database):
        raise CheckError(f"{database} is missing")
    environment = dict(os.environ, SCAN_DB=database, SCAN_NETLIST=netlist)
    with open(log, "w") as file:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", "scripts/scan_netlist.tcl"],
                                stdout=file, stderr=subprocess.STDOUT, env=environment, timeout=600)
    if result.returncode != 0 or not os.path.exists(netlist):
        raise CheckError(f"openroad could not write {netlist}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--tile-db")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    started = time.time()
    platform = f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7"
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    for old in glob.glob(f"{out}/*"):
        if os.path.isfile(old):
            os.remove(old)

    # netlists from the placed databases
    netlists = [f"{out}/design.v"]
    write_netlist(arguments.db, netlists[0], f"{out}/netlist.log")
    if arguments.tile_db:
        netlists.append(f"{out}/bmm_tile.v")
        write_netlist(arguments.tile_db, netlists[1], f"{out}/tile_netlist.log")
    modules = {}
    for path in reversed(netlists):
        modules.update(read_netlist(path))
    top = read_netlist(netlists[0])
    design = next(iter(top.values()))

    # cell models from the kit's Liberty
    used = {cell for module in modules.values() for cell, _ in module.instances.values()} - set(modules) - {"assign"}
    macros = {"fakeram_256x64": "tb/models/fakeram_256x64.v"}
    cells = read_liberty(used - set(macros), platform)
    empty = set()
    for cell in sorted(used - set(cells) - set(macros)):
        if any(pins for module in modules.values() for kind, pins in module.instances.values() if kind == cell):
            raise CheckError(f"cell {cell} has no Liberty view with a function")
        empty.add(cell)
    with open(f"{out}/cells.v", "w") as file:
        file.write("// generated by scripts/scan_sim.py from the kit's Liberty\n")
        for name in sorted(cells):
            file.write(cells[name].verilog())
        for name in sorted(empty):
            file.write(f"module {name};\nendmodule\n")

    # chains traced in the netlists
    blocks = {}
    report = []
    if "bmm_tile" in modules and design.name != "bmm_tile":
        tile_chains = Tracer(modules["bmm_tile"], cells, {}).trace()
        blocks["bmm_tile"] = {"ports": modules["bmm_tile"].ports,
                              "chains": [(length, parity) for length, parity, _ in tile_chains]}
        for index, (length, parity, flops) in enumerate(tile_chains):
            report.append(f"bmm_tile chain {index}: {length} flops, {'inverting' if parity else 'non-inverting'}, "
                          f"first {flops[0]}, last {flops[-1]}")
    chains = Tracer(design, cells, blocks).trace()
    for index, (length, parity, flops) in enumerate(chains):
        report.append(f"{design.name} chain {index}: {length} flops, {'inverting' if parity else 'non-inverting'}, "
                      f"first {flops[0]}, last {flops[-1]}")
        if length > CHAIN_LIMIT:
            raise CheckError(f"chain {index} has {length} flops, over {CHAIN_LIMIT}")
    with open(f"{out}/chains.txt", "w") as file:
        file.write("\n".join(report) + "\n")
    print(f"traced {len(chains)} chains of {design.name}, {min(c[0] for c in chains)} to "
          f"{max(c[0] for c in chains)} flops, {time.time() - started:.0f} s")

    # shift simulation
    write_bench_files(out, design, chains)
    sources = ["tb/scan_shift_tb.sv", f"{out}/cells.v"] + list(macros.values()) + netlists
    run(["iverilog", "-g2012", "-I", out, "-o", f"{out}/scan.vvp", "-s", "scan_shift_tb"] + sources,
        f"{out}/compile.log", 1800)
    run(["vvp", "-n", f"{out}/scan.vvp"], f"{out}/sim.log", 3600)
    with open(f"{out}/sim.log") as file:
        log = file.read()
    sys.stdout.write(log)
    if "SCAN FAIL" in log or not re.search(r"^SCAN PASS", log, re.M):
        raise CheckError(f"shift simulation failed, see {out}/sim.log")
    print(f"scan shift simulation of {design.name}: {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"SCAN FAIL: {error}")
        sys.exit(1)
