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

# Hide M8, M9 and their vias, which carry only power and would cover the routes
for layer in view.each_layer():
    if layer.source_layer in (75, 80, 85, 90):
        layer.visible = False

view.zoom_fit()
view.save_image(png, int(width), int(height))
print(f"gds_image: wrote {png}")
