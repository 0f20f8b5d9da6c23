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
view.zoom_fit()
view.save_image(png, int(width), int(height))
