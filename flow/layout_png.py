import pya

# Variables from the command line: gds, png, lyp, width.
# Only the signal layers M2 to M4 are drawn, in strong colours, because the
# straps above them and the fill hide the logic and the SRAM row.
colors = {"M2 drawing": 0x3050c0, "M3 drawing": 0xc03030, "M4 drawing": 0x209040}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    colour = [value for name, value in colors.items() if name in props.name]
    props.visible = bool(colour)
    if colour:
        props.fill_color = colour[0]
        props.frame_color = colour[0]
        props.dither_pattern = 0
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
size = int(width)
view.save_image(png, size, int(size / 1.2))
