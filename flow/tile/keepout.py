import math
import os

import odb
from openroad import Design, Tech

build = os.environ["TILE_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/1_floorplan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# monitor keep-out, centred a third of the way in from the southwest corner
size = 8.0 * dbu
centre_x = die.xMin() + die.dx() / 3
centre_y = die.yMin() + die.dy() / 3
x1 = int(round(centre_x - size / 2))
y1 = int(round(centre_y - size / 2))
x2 = x1 + int(size)
y2 = y1 + int(size)
print(f"keep-out ({x1 / dbu:.3f}, {y1 / dbu:.3f}) to ({x2 / dbu:.3f}, {y2 / dbu:.3f})")

odb.dbBlockage_create(block, x1, y1, x2, y2)
for name in ("M1", "M2", "M3", "M4"):
    odb.dbObstruction_create(block, block.getTech().findLayer(name), x1, y1, x2, y2)

# rows that cross the keep-out are cut at whole sites on either side, so that no cell,
# tap or rail lies inside it
cut = 0
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMax() <= y1 or box.yMin() >= y2 or box.xMax() <= x1 or box.xMin() >= x2:
        continue
    site = row.getSite()
    width = site.getWidth()
    origin_x, origin_y = row.getOrigin()
    name = row.getName()
    orient = row.getOrient()
    west_sites = math.floor((x1 - origin_x) / width)
    east_start = origin_x + math.ceil((x2 - origin_x) / width) * width
    east_sites = (box.xMax() - east_start) // width
    odb.dbRow.destroy(row)
    if west_sites > 0:
        odb.dbRow_create(block, f"{name}_west", site, origin_x, origin_y, orient, "HORIZONTAL", west_sites, width)
    if east_sites > 0:
        odb.dbRow_create(block, f"{name}_east", site, east_start, origin_y, orient, "HORIZONTAL", east_sites, width)
    cut += 1
print(f"cut {cut} rows around the keep-out")

design.writeDb(f"{build}/2_keepout.odb")
