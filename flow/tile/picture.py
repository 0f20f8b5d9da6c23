import pya

# cells are drawn from their LEF views, although the kit's LEFs name a GDS as foreign
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE (2/0)"
options.lefdef_config = config
placed = pya.Layout()
placed.read(def_file, options)

# a plain drawing: a layer for each kind of cell, then the keep-out, M6 supply pins and M5 signal pins
kinds = (("SDFH", 0x3060c0), ("ICG", 0xe02020), ("XNOR", 0xf0a030), ("XOR", 0xf0a030),
         ("BUF", 0xa0a0a0), ("INV", 0xa0a0a0), ("TAPCELL", 0x000000), ("", 0x50b050))
drawing = pya.Layout()
drawing.dbu = placed.dbu
top = drawing.create_cell("bmm_tile")
styles = []
for i, (prefix, colour) in enumerate(kinds):
    styles.append(((100 + i, 0), colour, 0))
for inst in placed.top_cell().each_inst():
    name = inst.cell.name
    if name.startswith("VIA"):
        continue
    index = next(i for i, (prefix, colour) in enumerate(kinds) if name.startswith(prefix))
    top.shapes(drawing.layer(100 + index, 0)).insert(inst.bbox())
for source, colour, dither in (((2, 0), 0xd03030, 5), ((22, 0), 0xa07020, 0), ((20, 2), 0x000000, 0)):
    found = placed.find_layer(*source)
    assert found is not None, source
    top.shapes(drawing.layer(*source)).insert(placed.top_cell().shapes(found))
    styles.append((source, colour, dither))

view = pya.LayoutView()
view.show_layout(drawing, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for (layer, datatype), colour, dither in styles:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1000, 1000)
