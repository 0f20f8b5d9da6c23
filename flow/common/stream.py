import pya

# layer map and DEF options from the kit's technology, with the LEFs named by absolute path, because
# its own paths count from the DEF's folder and would lose the vias
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cell abstracts from the LEFs give way to the kit's layouts; the vias that the DEF made stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# A hard block's stream is copied in as a tree of its own, because its via cells can share names with
# the design's and differ in shape.
blocks = []
for block_gds in block_gds_files.split():
    block_layout = pya.Layout()
    block_layout.read(block_gds)
    block_top = block_layout.top_cell()
    layout.cell(block_top.name).copy_tree(block_top)
    blocks.append(block_top.name)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

# only cells named by a prefix in allowed_empty may stay without layout
allowed = allowed_empty.split()
empty = [cell.name for cell in stream.each_cell() if cell.is_empty()]
missing = [name for name in empty if not any(name.startswith(prefix) for prefix in allowed)]
orphans = [cell.name for cell in stream.each_cell() if cell.name != design and cell.parent_cells() == 0]
if missing or orphans:
    raise RuntimeError(f"cells without layout {missing}, orphan cells {orphans}")
stream.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in stream.each_cell())} cells, blocks from {blocks}, empty {sorted(set(empty))}")
