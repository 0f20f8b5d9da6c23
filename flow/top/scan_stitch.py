import os

import odb
from openroad import Design, Tech

build = os.environ["TOP_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/7_global.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
chain_limit = 600

# top chains by scan port, six on clk and one on pclk
chain_ports = {"clk": list(range(64, 70)), "pclk": [70]}


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def port_net(name):
    bterm = block.findBTerm(name)
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        bterm.connect(net)
    return net


def clock_source(flop):
    # back from the clock pin through clock gates and buffers to a port
    net = flop.findITerm("CLK").getNet()
    for _ in range(16):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        assert len(drivers) == 1, f"{flop.getName()}: clock net {net.getName()} has {len(drivers)} drivers"
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "INV", "CKINV")):
            net = driver.findITerm("A").getNet()
        else:
            raise AssertionError(f"{flop.getName()}: clock passes through {driver.getName()} ({master})")
    raise AssertionError(f"{flop.getName()}: clock source not found")


def nearest_first(flops, start):
    # greedy walk from the scan input pin, always to the closest flop not yet taken
    left = {flop.getName(): (flop, centre(flop)) for flop in flops}
    order = []
    x, y = start
    while left:
        name = min(left, key=lambda key: abs(left[key][1][0] - x) + abs(left[key][1][1] - y))
        flop, (x, y) = left.pop(name)
        order.append(flop)
    return order


def pin_centre(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# scan outputs are tied low until now: free them from their tie buffers
for port in [port for ports in chain_ports.values() for port in ports]:
    net = port_net(f"scan_out[{port}]")
    for iterm in list(net.getITerms()):
        if iterm.isOutputSignal():
            driver = iterm.getInst()
            assert driver.getMaster().getName().startswith("BUF"), driver.getName()
            feed = driver.findITerm("A").getNet()
            odb.dbInst.destroy(driver)
            if feed is not None and not any(i.isInputSignal() for i in feed.getITerms()) and not feed.getBTerms():
                for tie in [i.getInst() for i in feed.getITerms()]:
                    odb.dbInst.destroy(tie)
                odb.dbNet.destroy(feed)

# flops by clock domain
domains = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        domains.setdefault(clock_source(inst), []).append(inst)
assert set(domains) <= set(chain_ports), f"flops on unexpected clocks: {sorted(set(domains) - set(chain_ports))}"

# clk flops in strips of equal count from west to east, one chain each
chains = []
for clock, ports in chain_ports.items():
    flops = sorted(domains.get(clock, []), key=centre)
    for index, port in enumerate(ports):
        strip = flops[len(flops) * index // len(ports):len(flops) * (index + 1) // len(ports)]
        start = pin_centre(block.findBTerm(f"scan_in[{port}]"))
        chains.append((port, clock, nearest_first(strip, start)))

# a chain never ends on a synchronizer's first stage, whose output would then reach a scan port
for port, clock, order in chains:
    for index in range(len(order) - 1, -1, -1):
        if "first_stage" not in order[index].getName():
            order.append(order.pop(index))
            break

for port, clock, order in chains:
    previous = port_net(f"scan_in[{port}]")
    for flop in order:
        flop.findITerm("SI").connect(previous)
        previous = flop.findITerm("QN").getNet()
        if previous is None:
            previous = odb.dbNet.create(block, f"scan_{flop.getName()}")
            flop.findITerm("QN").connect(previous)
    last = order[-1].findITerm("QN")
    out_net = port_net(f"scan_out[{port}]")
    # the last flop's own loads move to the port's net, which now carries both
    old = last.getNet()
    for iterm in list(old.getITerms()):
        if iterm != last:
            iterm.connect(out_net)
    last.connect(out_net)
    if not old.getITerms() and not old.getBTerms():
        odb.dbNet.destroy(old)

# trace every chain from its port, through SI and QN only
seen = set()
report = []
for port, clock, order in chains:
    net = block.findBTerm(f"scan_in[{port}]").getNet()
    length = 0
    while True:
        scan_inputs = [i for i in net.getITerms() if i.getMTerm().getName() == "SI"]
        if not scan_inputs:
            break
        assert len(scan_inputs) == 1, f"chain {port} forks at {net.getName()}"
        flop = scan_inputs[0].getInst()
        assert flop.getName() not in seen, f"{flop.getName()} is on two chains"
        assert clock_source(flop) == clock, f"chain {port} mixes clocks at {flop.getName()}"
        seen.add(flop.getName())
        length += 1
        last = flop
        net = flop.findITerm("QN").getNet()
    assert [b.getName() for b in net.getBTerms()] == [f"scan_out[{port}]"], f"chain {port} ends on {net.getName()}"
    assert 0 < length <= chain_limit, f"chain {port} has {length} flops"
    assert "first_stage" not in last.getName(), f"chain {port} ends on {last.getName()}"
    report.append(f"scan_in[{port}] {clock} {length} flops, last {last.getName()}")
flop_count = sum(len(flops) for flops in domains.values())
assert len(seen) == flop_count, f"{flop_count - len(seen)} flops are on no chain"

print("\n".join(report))
with open(f"{build}/reports/8_scan_chains.txt", "w") as file:
    file.write("\n".join(report) + "\n")
design.writeDb(f"{build}/8_scan.odb")
