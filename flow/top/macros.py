import math
import os
import re

import odb
from openroad import Design, Tech

build = os.environ["TOP_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_scan_swap.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


def snap(value, pitch):
    return round(value / pitch) * pitch


def instances_of(master_name):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == master_name:
            index = int(re.findall(r"\d+", inst.getName())[-1])
            found[index] = inst
    return [found[index] for index in sorted(found)]


def place(inst, x, y, orient, halo, halo_y=None):
    inst.setOrient(orient)
    inst.setLocation(um(x), um(y))
    inst.setPlacementStatus("FIRM")
    halo_y = halo if halo_y is None else halo_y
    inst.setHalo(um(halo), um(halo_y), um(halo), um(halo_y), False)


die = block.getDieArea()
die_width = die.dx() / dbu
die_height = die.dy() / dbu
channel = 10.0

# tile rows
tiles = instances_of("bmm_tile")
assert [t.getName() for t in tiles] == [f"u_tile{k}" for k in range(8)], [t.getName() for t in tiles]
tile_width = tiles[0].getMaster().getWidth() / dbu
tile_height = tiles[0].getMaster().getHeight() / dbu

# tile origins sit on the M5 track grid so that mirrored copies keep their pins on track
# channels are at most 10 um, and the west channel carries the top's own scan ports
track = 0.048
tile_pitch = math.floor((tile_width + channel) / track) * track
west = math.floor(channel / track) * track
column_x = [west + column * tile_pitch for column in range(4)]
# The tiles' placement halo is 1.3 um along the spine: with 1.0 the last row's VSS rail lay beyond the M5
# straps, which stop at the tiles' 1.0 um grid halo, and drew its current along M2 (9 to 11.5% VSS drop).
for k, tile in enumerate(tiles):
    if k < 4:
        place(tile, column_x[k], die_height - tile_height, "R0", 1.0, 1.3)
    else:
        place(tile, column_x[k - 4], 0.0, "MX", 1.0, 1.3)
    print(f"{tile.getName()} at ({tile.getLocation()[0] / dbu:.3f}, {tile.getLocation()[1] / dbu:.3f}) {tile.getOrient()}")

# sram row on the spine centre line, two facing pairs with the sequencer between them
srams = instances_of("fakeram_256x64")
assert len(srams) == 4, [s.getName() for s in srams]
sram_width = srams[0].getMaster().getWidth() / dbu
sram_height = srams[0].getMaster().getHeight() / dbu
pair_gap = 10.0
middle_gap = 13.0
row_length = 4 * sram_width + 2 * pair_gap + middle_gap
row_centre = (column_x[0] + column_x[3] + tile_width) / 2
row_west = snap(row_centre - row_length / 2, 0.054)
# sram pins are on M4, whose tracks repeat every 48 nm from the die origin
row_south = snap(die_height / 2 - sram_height / 2, 0.048)
offsets = [0.0, sram_width + pair_gap,
           2 * sram_width + pair_gap + middle_gap, 3 * sram_width + 2 * pair_gap + middle_gap]
orients = ["MY", "R0", "MY", "R0"]
for sram, offset, orient in zip(srams, offsets, orients):
    place(sram, snap(row_west + offset, 0.054), row_south, orient, 1.0)
    print(f"{sram.getName()} at ({sram.getLocation()[0] / dbu:.3f}, {sram.getLocation()[1] / dbu:.3f}) {sram.getOrient()}")

# lane strips beside the sram row stay half empty for the eastern lanes
spine_south = tile_height
spine_north = die_height - tile_height
row_east = row_west + row_length
for south, north in ((spine_south, row_south), (row_south + sram_height, spine_north)):
    strip = odb.dbBlockage_create(block, um(row_west), um(south + 1.0), um(row_east), um(north - 1.0))
    strip.setMaxDensity(50.0)

# channels between tiles are kept nearly empty by global placement, apart from a strip for the port
# buffers along the south edge
# Logic in a channel draws its current through the channel's few VDD straps from the spine, which
# gave 5.4% of VDD drop in the south centre channel. Repair buffers on the long port nets may still
# land there, since the blockages are gone before legalization.
port_strip = 8.0
for row, bottom, top in ((tiles[4:], port_strip, spine_south), (tiles[:4], spine_north, die_height)):
    edges = [0.0] + [x for tile in sorted(row, key=lambda t: t.getLocation()[0])
                     for x in (tile.getBBox().xMin() / dbu, tile.getBBox().xMax() / dbu)] + [die_width]
    for west_edge, east_edge in zip(edges[0::2], edges[1::2]):
        if east_edge - west_edge > 0.5:
            channel_blockage = odb.dbBlockage_create(block, um(west_edge), um(bottom), um(east_edge), um(top))
            channel_blockage.setMaxDensity(5.0)

design.writeDb(f"{build}/3_macros.odb")
