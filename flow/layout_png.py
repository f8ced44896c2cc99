import pya

# Variables from the command line: gds, png, lyp, width.
# Only the signal layers M2 to M7 are drawn, since the M8 and M9 straps and
# the cells' own layers cover the rest.
SHOWN = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}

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
    props.visible = (props.source_layer, props.source_datatype) in SHOWN
    view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()
size = int(width)
view.save_image(png, size, int(size / 1.2))
