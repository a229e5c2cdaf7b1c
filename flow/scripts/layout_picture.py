# Layout picture

import os

import pya

# Read the technology's LEF/DEF settings, with its layer map found beside
# the technology file rather than beside the DEF
technology = pya.Technology.technology_from_xml(open(tech).read())
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)

# Add the design's LEFs
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
print(f"layout_picture: reading {design}", flush=True)

# Draw the layout and save it
view = pya.LayoutView()
view.load_layout(design, options, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
width = int(globals().get("width", "2400"))
box = view.active_cellview().layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(out, width, height)
print(f"layout_picture: wrote {out} ({width} x {height})", flush=True)
