import os
import struct
import sys
import zlib

import numpy
from openroad import Design, Tech

build = os.environ["TOP_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/9_place.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = 4.0
width = int(die.dx() / dbu * scale) + 1
height = int(die.dy() / dbu * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def fill(box, colour, outline=None):
    x1 = int((box[0] - die.xMin()) / dbu * scale)
    x2 = max(x1 + 1, int((box[2] - die.xMin()) / dbu * scale))
    y1 = height - max(1, int((box[3] - die.yMin()) / dbu * scale))
    y2 = height - int((box[1] - die.yMin()) / dbu * scale)
    image[y1:y2, x1:x2] = colour
    if outline is not None:
        image[y1:y2, [x1, x2 - 1]] = outline
        image[[y1, y2 - 1], x1:x2] = outline


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


# cells by unit, pipeline stages in their own shades
groups = [
    ("u_staging.g_lane", "lane_data", (200, 30, 30)),
    ("u_staging.g_lane", "stage_a_data", (240, 120, 30)),
    ("u_staging.g_lane", "stage_b_data", (230, 200, 0)),
    ("u_staging.g_lane", "stage_e6_data", (30, 160, 60)),
    ("u_staging.g_lane", "stage_e7_data", (20, 120, 200)),
    ("u_staging", "", (150, 80, 190)),
    ("u_sequencer", "", (120, 60, 20)),
    ("u_store", "", (200, 90, 150)),
    ("u_mbist", "", (90, 150, 150)),
    ("u_regs", "", (60, 60, 160)),
    ("u_power", "", (0, 0, 0)),
]
other = (150, 150, 150)
tap = (225, 225, 225)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = inst.getName()
    if master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAPCELL"):
        fill(corners(inst.getBBox()), tap)
        continue
    colour = next((c for prefix, part, c in groups if name.startswith(prefix) and part in name), other)
    fill(corners(inst.getBBox()), colour)

# tiles and SRAMs
for inst in block.getInsts():
    if inst.getMaster().getName() == "bmm_tile":
        fill(corners(inst.getBBox()), (215, 230, 245), (40, 70, 120))
    elif inst.getMaster().getName() == "fakeram_256x64":
        fill(corners(inst.getBBox()), (250, 220, 180), (150, 90, 20))

# pins drawn a pixel or two deep, stream inputs red and outputs green, the rest black
pixel = dbu / scale
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    colour = (220, 0, 0) if name.startswith("in_") else (0, 150, 0) if name.startswith("out_") else (0, 0, 0)
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x1, y1, x2, y2 = corners(box)
            fill((x1, y1, max(x2, x1 + 3 * pixel), max(y2, y1 + 3 * pixel)), colour)
image[[0, -1], :] = 0
image[:, [0, -1]] = 0


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + row.tobytes() for row in image)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(sys.argv[1] if len(sys.argv) > 1 else f"{build}/bmm_place.png", "wb") as file:
    file.write(png)
print(f"picture {width} x {height} pixels at {scale:g} per um")
