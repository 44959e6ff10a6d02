# Layout picture with added or named cells marked

import fnmatch
import os
import re

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
width = int(globals().get("width", "600"))
marker_um = float(globals().get("marker_um", "24"))


# Read the placed instances of a DEF as name, master and position in DBU
def components(path):
    placed = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y = match.groups()
                    placed[name] = (master, int(x), int(y))
    if not placed:
        raise SystemExit(f"picture: no components read from {path}")
    return placed


# Find the cells that the ECO added, fillers aside, or those that mark names
final = components(def_file)
if "mark" in globals():
    added = {name: place for name, place in final.items() if fnmatch.fnmatchcase(name, mark)}
    print(f"picture: {len(added)} cells named {mark}")
else:
    start = components(start_def)
    added = {name: place for name, place in final.items()
             if name not in start and not place[0].startswith("sg13g2_fill")}
    print(f"picture: {len(added)} cells added over {start_def}")
if not added:
    raise SystemExit("picture: no cells to mark")

# Read the DEF over the kit's LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(kit, "lef", name)
    for name in (
        "sg13g2_tech.lef",
        "sg13g2_stdcell.lef",
        "sg13g2_io.lef",
        "bondpad_70x70.lef",
        "RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
    )
]
config.macro_resolution_mode = 1
config.map_file = os.path.join(kit, "sg13g2.map")
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Mark each added cell with a square on a layer of its own
marker_layer = layout.layer(pya.LayerInfo(1000, 0, "eco"))
half = int(marker_um / 2 / layout.dbu)
for master, x, y in added.values():
    top.shapes(marker_layer).insert(pya.Box(x - half, y - half, x + half, y + half))

# Draw it in the kit's colours on white, with the markers in red
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.load_layer_props(os.path.join(kit, "sg13g2.lyp"))
shown = ("189/4", "50/4", "67/0", "126/0", "134/0")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = properties.source.split("@")[0] in shown
    view.set_layer_properties(layers, properties)
    layers.next()
marker = pya.LayerPropertiesNode()
marker.source = "1000/0@1"
marker.fill_color = 0xff0000
marker.frame_color = 0xff0000
marker.dither_pattern = 0
marker.width = 2
view.insert_layer(view.end_layers(), marker)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"picture: wrote {png_file} ({width} x {height}), {len(added)} cells marked")
