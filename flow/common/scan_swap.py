import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = design.getTech().getDB()

scan_enable = block.findBTerm("scan_en").getNet()
assert scan_enable is not None, "scan_en drives nothing"

# each DFFHQN becomes the SDFH of the same drive, with SE on scan_en and SI open until stitching
# odb's swapMaster needs equal pin lists, so the flop is rebuilt under its own name
swapped = 0
for inst in list(block.getInsts()):
    master = inst.getMaster()
    if not master.getName().startswith("DFFHQN"):
        continue
    twin = db.findMaster(master.getName().replace("DFFHQN", "SDFH", 1))
    assert twin is not None, f"{master.getName()} has no scan twin"
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")}
    odb.dbInst.destroy(inst)
    scan = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(scan_enable)
    swapped += 1

left = sorted({inst.getMaster().getName() for inst in block.getInsts()
               if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())})
assert not left, f"flops without a scan twin: {left}"
print(f"swapped {swapped} flops for scan flops")

design.writeDb(target)
