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

# Fill and cell interiors hide the routing at this scale
for layer in view.each_layer():
    name = layer.source_name or layer.name or ""
    if any(word in name for word in ("fill", "FILL", "nwell", "diff", "tap", "poly", "li1", "licon", "mcon", "areaid")):
        layer.visible = False

view.zoom_fit()
view.save_image(out, 1500, 1000)
print(f"layout_image: wrote {out}")
