import pya

# Variables from the command line: gds, png, lyp, width.
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
size = int(width)
view.save_image(png, size, int(size / 1.2))
