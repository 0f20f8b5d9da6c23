import os

import odb
from openroad import Design, Tech

build = os.environ["TILE_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/6_global.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
chains = 8
chain_limit = 600
band = 2.16 * dbu


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def serpentine(flops, upward):
    # bands across the half strip, each walked in the other direction from the one before
    bands = {}
    for flop in flops:
        x, y = centre(flop)
        bands.setdefault(int(y // band), []).append((x, flop))
    order = []
    for i, key in enumerate(sorted(bands, reverse=not upward)):
        order += [flop for x, flop in sorted(bands[key], key=lambda item: item[0], reverse=i % 2 == 1)]
    return order


def port_net(name):
    bterm = block.findBTerm(name)
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        bterm.connect(net)
    return net


# scan outputs are tied low until now: free them from their tie buffers
for chain in range(chains):
    net = port_net(f"scan_out[{chain}]")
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

# eight strips of equal flop count from west to east, each chain up its west half and down its east half
flops = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")),
               key=lambda inst: centre(inst))
for chain in range(chains):
    strip = flops[len(flops) * chain // chains:len(flops) * (chain + 1) // chains]
    middle = len(strip) // 2
    order = serpentine(strip[:middle], True) + serpentine(strip[middle:], False)
    previous = port_net(f"scan_in[{chain}]")
    for flop in order:
        flop.findITerm("SI").connect(previous)
        previous = flop.findITerm("QN").getNet()
        if previous is None:
            previous = odb.dbNet.create(block, f"scan_{flop.getName()}")
            flop.findITerm("QN").connect(previous)
    last = order[-1].findITerm("QN")
    out_net = port_net(f"scan_out[{chain}]")
    if last.getNet() != out_net:
        # the last flop's own loads move to the port's net, which now carries both
        for iterm in list(last.getNet().getITerms()):
            if iterm != last:
                iterm.connect(out_net)
        old = last.getNet()
        last.connect(out_net)
        if not old.getITerms() and not old.getBTerms():
            odb.dbNet.destroy(old)

# trace every chain from its port, through SI and QN only
seen = set()
for chain in range(chains):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    length = 0
    while True:
        scan_inputs = [i for i in net.getITerms() if i.getMTerm().getName() == "SI"]
        if not scan_inputs:
            break
        assert len(scan_inputs) == 1, f"chain {chain} forks at {net.getName()}"
        flop = scan_inputs[0].getInst()
        assert flop.getName() not in seen, f"{flop.getName()} is on two chains"
        seen.add(flop.getName())
        length += 1
        net = flop.findITerm("QN").getNet()
    assert [b.getName() for b in net.getBTerms()] == [f"scan_out[{chain}]"], f"chain {chain} ends on {net.getName()}"
    assert 0 < length <= chain_limit, f"chain {chain} has {length} flops"
    print(f"chain {chain}: {length} flops")
assert len(seen) == len(flops), f"{len(flops) - len(seen)} flops are on no chain"

design.writeDb(f"{build}/7_stitch.odb")
