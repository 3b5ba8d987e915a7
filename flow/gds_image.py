# Bogor-MDS routed layout picture (klayout -zz -r flow/gds_image.py -rd gds=FILE -rd lyp=FILE -rd png=FILE)

import pya

# Load the stream with the platform's layer colours
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#ffffff")

# Show the routing layers M2 to M4 as solid fills
# The upper layers carry the power straps, which would cover the rest. The
# fake macros have no layout and nothing routes over them below M5, so they
# show as white boxes.
routing = {20: 0x1f4e79, 30: 0x70ad47, 40: 0xf4b183}
for layer in view.each_layer():
    if layer.source_datatype == 0 and layer.source_layer in routing:
        layer.visible = True
        layer.fill_color = routing[layer.source_layer]
        layer.frame_color = routing[layer.source_layer]
        layer.dither_pattern = 0
    else:
        layer.visible = False

view.zoom_fit()
view.save_image(png, int(width), int(height))
print(f"gds_image: wrote {png}")
