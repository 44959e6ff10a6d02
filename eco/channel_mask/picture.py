# Layout picture with added or named cells and named nets marked

import fnmatch
import os
import re

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
width = int(globals().get("width", "600"))
marker_um = float(globals().get("marker_um", "24"))
wire_um = float(globals().get("wire_um", "6"))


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


# Read the regular wiring of the named nets as rectangles in DBU
def net_wires(path, names, widths):
    boxes = []
    inside = False
    current = None
    layer = None
    point = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"^\s*-\s+(\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
                layer = None
                continue
            if current not in names:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)", line)
            if match:
                layer = match.group(1)
                point = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line):
                x = point[0] if x == "*" else int(x)
                y = point[1] if y == "*" else int(y)
                if point is not None:
                    half = widths.get(layer, 200)
                    boxes.append(pya.Box(min(point[0], x) - half, min(point[1], y) - half,
                                         max(point[0], x) + half, max(point[1], y) + half))
                point = (x, y)
    return boxes


# Find the cells that the ECO added, fillers aside, or those that mark or
# cells name
final = components(def_file)
if "cells" in globals():
    missing = [name for name in cells.split() if name not in final]
    if missing:
        raise SystemExit(f"picture: cells not in {def_file}: {' '.join(missing)}")
    added = {name: place for name, place in final.items() if name in cells.split()}
    print(f"picture: {len(added)} named cells")
elif "mark" in globals():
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

# Draw the wires of the nets that nets names, wide, on a layer of their own
wire_layer = layout.layer(pya.LayerInfo(1001, 0, "nets"))
if "nets" in globals():
    jumpered = set(nets.split())
    wires = net_wires(def_file, jumpered, {})
    if jumpered and not wires:
        raise SystemExit("picture: no wires read for the named nets")
    wire_half = int(wire_um / 2 / layout.dbu)
    for box in wires:
        top.shapes(wire_layer).insert(box.enlarged(wire_half, wire_half))
    print(f"picture: {len(wires)} wire segments of {len(jumpered)} nets drawn")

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
wires_shown = pya.LayerPropertiesNode()
wires_shown.source = "1001/0@1"
wires_shown.fill_color = 0x0050ff
wires_shown.frame_color = 0x0050ff
wires_shown.dither_pattern = 0
wires_shown.width = 1
view.insert_layer(view.end_layers(), wires_shown)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"picture: wrote {png_file} ({width} x {height}), {len(added)} cells marked")
