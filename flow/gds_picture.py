# Small picture of a GDS, run by KLayout in batch mode.
# Variables (klayout -rd): gds, out, width, and optionally layers (the .lyp file).

import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
if "layers" in globals() and layers:
    view.load_layer_props(layers)
else:
    view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("no-stipple", "true")
view.zoom_fit()
size = int(width)
view.save_image(out, size, size)
print(f"wrote {out}")
