import pya

# a routed block drawn from its GDS with the kit's layer colours, wires of the top cell only
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(lyp)
view.min_hier_levels = 0
view.max_hier_levels = 1

# with -rd layers=20:4060c0,30:c04040 only those drawing layers are shown, solid in those colours,
# because the kit's hatched colours vanish under a power mesh at die scale
colours = {}
for item in globals().get("layers", "").split(","):
    if item:
        number, colour = item.split(":")
        colours[int(number)] = int(colour, 16)
if colours:
    for layer in view.each_layer():
        shown = layer.source_layer in colours and layer.source_datatype == 0
        layer.visible = shown
        if shown:
            layer.fill_color = colours[layer.source_layer]
            layer.frame_color = colours[layer.source_layer]
            layer.dither_pattern = 0

view.zoom_fit()
view.save_image(png, int(width), int(height))
