import pya

source = "build/deskew_station/6_final.gds"
target = "doc/figures/deskew_station_routed.png"

# the top's own routing layers, with the partitions and register files as outlines
layers = [
    ("M2", 20, 0x4f81bd),
    ("M3", 30, 0x9bbb59),
    ("M4", 40, 0xc0504d),
    ("M5", 50, 0x8064a2),
    ("M6", 60, 0xf79646),
    ("M7", 70, 0x4bacc6),
]

view = pya.LayoutView()
view.load_layout(source, False)
view.clear_layers()
for name, number, color in layers:
    props = pya.LayerPropertiesNode()
    props.source_layer = number
    props.source_datatype = 0
    props.source_cellview = 0
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "true")
view.set_config("text-visible", "false")
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(target, 1200, 560)
