import os

import klayout.db as db
import klayout.lay as lay

# klayout -zz -rd gds=... -rd lyp=... -rd image=...; the memories and the routed metal, hierarchy shown two levels deep
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier_levels = 1
view.zoom_fit()

shown = ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = any(node.name.startswith(name) and "drawing" in node.name for name in shown)
    layers.next()

view.save_image(image, 900, 620)
print(f"{image}: {os.path.getsize(image)} bytes")
