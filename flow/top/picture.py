# Layout picture from a DEF

import pya

# Read the DEF with its LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(design, options, True)
view.max_hier()

# Show cell outlines, fences and pins only
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0]
    properties.visible = name in ("OUTLINE", "REGIONS") or name.endswith(".PIN")
    if name == "REGIONS":
        properties.fill_color = 0x3060c0
        properties.frame_color = 0x3060c0
        properties.dither_pattern = 2
    view.set_layer_properties(layer, properties)
    layer.next()

# Write a small PNG
view.zoom_fit()
view.save_image(out, 1600, 800)
print(f"Wrote {out}")
