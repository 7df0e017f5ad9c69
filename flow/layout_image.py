# =============================================================================
# layout_image.py
# PNG picture of the routed GDS
# =============================================================================

# Run as: klayout -zz -r flow/layout_image.py -rd gds=IN.gds -rd lyp=LAYERS.lyp -rd out=OUT.png

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Routing metal above the rails: met2 to met5 drawing (GDS 69 to 72,
# datatype 20).
# Cell interiors, wells and fill would hide the wiring at this scale.
shown = {(69, 20), (70, 20), (71, 20), (72, 20)}
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown

view.zoom_fit()
view.save_image(out, 1500, 1000)
print(f"layout_image: wrote {out}")
