import pya

# Variables from the command line: base, eco (GDS files), box (x1,y1,x2,y2 in
# um), png, width. The ECO's M2 to M4 are drawn pale in the box, and what
# differs between the two layouts on M1 to M4 and their vias, which is the
# edit, is drawn over them in strong colours.
layers = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0),
          "M3": (30, 0), "V3": (35, 0), "M4": (40, 0)}
pale = {"M2": 0xe8e8e8, "M3": 0xe8e8e8, "M4": 0xe8e8e8}
strong = {"M1": 0x000000, "V1": 0x606060, "M2": 0x3050c0, "V2": 0x606060,
          "M3": 0xc03030, "V3": 0x606060, "M4": 0x209040}
x1, y1, x2, y2 = [float(value) for value in box.split(",")]


def flat(path, layer, region):
    layout = pya.Layout()
    layout.read(path)
    clip = pya.Box(int(x1 / layout.dbu), int(y1 / layout.dbu), int(x2 / layout.dbu), int(y2 / layout.dbu))
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region(), layout.dbu
    shapes = pya.Region(pya.RecursiveShapeIterator(layout, layout.top_cell(), index, clip))
    return shapes & pya.Region(clip), layout.dbu


picture = pya.Layout()
picture.dbu = flat(eco, layers["M1"], None)[1]
top = picture.create_cell("edit")
order = []
for name, layer in layers.items():
    before, dbu = flat(base, layer, None)
    after, dbu = flat(eco, layer, None)
    if name in pale:
        index = picture.layer(100 + layer[0], 0)
        top.shapes(index).insert(after)
        order.append((index, pale[name]))
    change = before ^ after
    index = picture.layer(layer[0], 0)
    top.shapes(index).insert(change)
    order.append((index, strong[name]))
    print(f"edit_png: {name}: {change.count()} shapes differ")

drawing = png + ".gds"
picture.write(drawing)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(drawing, 0)
view.clear_layers()
for index, colour in order:
    props = pya.LayerPropertiesNode()
    props.source = f"{picture.get_info(index).layer}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(pya.DBox(x1, y1, x2, y2))
size = int(width)
view.save_image(png, size, int(size * (y2 - y1) / (x2 - x1)))
