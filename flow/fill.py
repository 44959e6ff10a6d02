# Activ and GatPoly fill

import json
import math
import os
import sys
import time

import pya

start = time.time()


def report(message):
    print(f"fill: {message} ({time.time() - start:.0f} s)", flush=True)


def stop(message):
    print(f"fill: {message}", flush=True)
    sys.exit(1)


# Take the arguments from klayout -rd
input_file = globals().get("input", "")
output_file = globals().get("output", "")
threads = int(globals().get("threads", "4"))
if not input_file or not os.path.isfile(input_file):
    stop(f"input GDS '{input_file}' not found")
if not output_file:
    stop("no output GDS given (-rd output=FILE)")
if "KLAYOUT_PATH" not in os.environ:
    stop("KLAYOUT_PATH must point to the kit's klayout folder")

# Read the kit's rule values
rule_file = os.path.join(os.environ["KLAYOUT_PATH"], "tech", "drc", "rule_decks",
                         "sg13g2_tech_default.json")
with open(rule_file) as stream:
    rules = json.load(stream)["drc_rules"]

# Read the layout
layout = pya.Layout()
layout.read(input_file)
tops = layout.top_cells()
if len(tops) != 1:
    stop(f"expected one top cell, found {len(tops)}")
top = tops[0]
dbu = layout.dbu
report(f"read {input_file}, top cell {top.name}")


def layer(number, datatype):
    return layout.layer(number, datatype)


def micron(value):
    return int(round(value / dbu))


def square_microns(area):
    return area * dbu * dbu


def shapes_of(number, datatype):
    return pya.Region(top.begin_shapes_rec(layer(number, datatype)))


# List the front-end layers that keep fill away
# Activ, GatPoly and their pins and fill, Cont, nSD and its block, pSD, RES,
# TRANS, SalBlock, NWell, nBuLay, ThickGateOx and PWell block.
front_end = [(1, 0), (1, 2), (1, 22), (5, 0), (5, 2), (5, 22), (6, 0), (7, 0), (7, 21),
             (14, 0), (24, 0), (26, 0), (28, 0), (31, 0), (32, 0), (44, 0), (46, 21)]
front_end_layers = [layer(*pair) for pair in front_end]
edge_seal = layer(39, 0)

# Take the largest fill spacing to any front-end shape
margin = max(rules[name] for name in ("AFil_c", "AFil_c1", "AFil_d", "AFil_e", "AFil_i",
                                        "GFil_d", "GFil_e", "GFil_f"))

# Keep fill inside the seal ring and clear of its Activ
seal = shapes_of(39, 0)
if seal.is_empty():
    frame = pya.Region(top.bbox())
    report("no seal ring, filling within the layout's extent")
else:
    frame = seal.holes().sized(-micron(rules["Seal_b"]))
    report(f"filling {rules['Seal_b']} um inside the seal ring")

# Block the outlines of instances that draw front-end layers
# A cell that draws the seal ring is taken by its shapes instead, because its
# outline covers the whole die.
keep_out = pya.Region()
outline_count = 0
shape_cells = [top]
for instance in top.each_inst():
    cell = instance.cell
    if not cell.bbox_per_layer(edge_seal).empty():
        shape_cells.append(cell)
        continue
    if all(cell.bbox_per_layer(index).empty() for index in front_end_layers):
        continue
    for member in instance.cell_inst.each_cplx_trans():
        keep_out.insert(cell.bbox().transformed(member))
        outline_count += 1
report(f"{outline_count} instance outlines block fill")

# Block the front-end shapes of the top cell and the seal ring
own_shapes = pya.Region()
for cell in shape_cells:
    for index in front_end_layers:
        iterator = pya.RecursiveShapeIterator(layout, cell, index)
        if cell.cell_index() == top.cell_index():
            iterator.max_depth = 0
        own_shapes.insert(iterator)
keep_out += own_shapes
keep_out = keep_out.sized(micron(margin))
report(f"{own_shapes.count()} shapes of the top cell and seal ring block fill, "
       f"every block widened by {margin} um")

# Block the nofill layers and the pad openings
# The pad openings keep the kit's recommended Activ distance (Pad.d1R), so
# that no dummy device sits under or next to a bond pad.
nofill = shapes_of(1, 23) + shapes_of(5, 23)
openings = (shapes_of(9, 0) & shapes_of(41, 0)).sized(micron(rules["Pad_d1R"]))
keep_out += nofill + openings
report(f"{nofill.count()} nofill shapes and {openings.count()} pad openings block fill")

# Build the fill cell
# Each Activ square is crossed by one GatPoly bar that overhangs it at both
# ends, as in the kit's fill macro, whose bars the kit's LVS deck leaves out
# of device extraction. The bars are wider and the rows closer than the
# macro's, because its pattern (28% GatPoly) cannot lift a die that is mostly
# pads and pad ring to the global GatPoly minimum.
activ_side = rules["AFil_size_x"]
bar_space = rules["GFil_c"]
column_pitch = activ_side + rules["AFil_space"]
row_pitch = activ_side + bar_space
bar_length = column_pitch - bar_space
overhang = (bar_length - activ_side) / 2

# Leave 0.3 um of Activ above and below each bar
# This is a little more than the kit's drain and source extension (Act.c).
bar_width = activ_side - 2 * 0.3

fill_cell = layout.create_cell(f"{top.name}_fill_activ_gatpoly")
fill_cell.shapes(layer(1, 22)).insert(pya.DBox(overhang, 0, overhang + activ_side, activ_side))
fill_cell.shapes(layer(5, 22)).insert(
    pya.DBox(0, (activ_side - bar_width) / 2, bar_length, (activ_side + bar_width) / 2))
footprint = pya.DBox(0, 0, bar_length, activ_side).to_itype(dbu)
pattern_area = column_pitch * row_pitch
report(f"fill cell of {activ_side} um Activ squares and {bar_length} x {bar_width} um "
       f"GatPoly bars on {column_pitch} x {row_pitch} um, "
       f"{100 * activ_side ** 2 / pattern_area:.1f}% Activ and "
       f"{100 * bar_length * bar_width / pattern_area:.1f}% GatPoly where it fits")

# Choose the density boundary as the kit's density deck does
boundary = shapes_of(189, 0)
if boundary.is_empty():
    boundary = shapes_of(39, 4)
if boundary.is_empty():
    boundary = pya.Region(top.bbox())
chip = boundary.bbox()
chip_area = square_microns(boundary.area())
tile = micron(50)
columns = math.ceil(chip.width() / tile)
rows = math.ceil(chip.height() / tile)


class TileAreas(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, column, row, tile_box, area, dbu, clip):
        self.areas[(column, row)] = square_microns(area)


def tile_areas(pairs):
    processor = pya.TilingProcessor()
    indexes = [layer(number, datatype) for number, datatype in pairs]
    processor.input("shapes", pya.RecursiveShapeIterator(layout, top, indexes))
    processor.dbu = dbu
    processor.tile_size(tile * dbu, tile * dbu)
    processor.tile_origin(chip.left * dbu, chip.bottom * dbu)
    processor.tiles(columns, rows)
    processor.threads = threads
    receiver = TileAreas()
    processor.output("areas", receiver)
    processor.queue("_output(areas, (_tile ? shapes & _tile : shapes).area)")
    processor.execute("density map")
    return receiver.areas


def window_range(areas):
    size = min(round(micron(rules["AFil_g_w"]) / tile), columns, rows)
    window_area = square_microns(min(size * tile, chip.width()) * min(size * tile, chip.height()))
    densities = []
    for left in range(columns - size + 1):
        for bottom in range(rows - size + 1):
            total = sum(areas.get((left + i, bottom + j), 0.0)
                        for i in range(size) for j in range(size))
            densities.append(total / window_area)
    return min(densities), max(densities)


# Map Activ and GatPoly before fill
activ_layers = [(1, 0), (1, 20), (1, 22)]
gatpoly_layers = [(5, 0), (5, 22)]
activ_before = tile_areas(activ_layers)
gatpoly_before = tile_areas(gatpoly_layers)
report(f"mapped densities on {columns} x {rows} tiles of 50 um")

# Fill on one grid from the layout's origin
fill_area = frame - keep_out
report(f"fill area {square_microns(fill_area.area()) / 1e6:.3f} mm2 "
       f"in {fill_area.count()} polygons")
top.fill_region(fill_area, fill_cell.cell_index(), footprint,
                pya.DVector(column_pitch, 0).to_itype(dbu), pya.DVector(0, row_pitch).to_itype(dbu),
                pya.Point(0, 0), None, pya.Vector(), None)
fill_count = sum(instance.cell_inst.size() for instance in top.each_inst()
                 if instance.cell_index == fill_cell.cell_index())
if fill_count == 0:
    stop("no fill cell fits")
report(f"placed {fill_count} fill cells")

# Report densities against the kit's limits
# The windows step by 50 um from the die's corner, so on a die whose sides
# are whole multiples of 50 um their range takes in every window of the kit's
# density deck.
activ_after = tile_areas(activ_layers)
gatpoly_after = tile_areas(gatpoly_layers)
for name, before, after, fill_layer in (("Activ", activ_before, activ_after, (1, 22)),
                                        ("GatPoly", gatpoly_before, gatpoly_after, (5, 22))):
    added = fill_count * square_microns(fill_cell.bbox_per_layer(layer(*fill_layer)).area())
    report(f"{name} fill {added / 1e6:.3f} mm2, global density "
           f"{100 * sum(before.values()) / chip_area:.1f}% before and "
           f"{100 * sum(after.values()) / chip_area:.1f}% after fill")
report(f"kit limits: Activ {100 * rules['AFil_g']:.0f}% to {100 * rules['AFil_g1']:.0f}% "
       f"globally and {100 * rules['AFil_g2']:.0f}% to {100 * rules['AFil_g3']:.0f}% "
       f"in every {rules['AFil_g_w']:.0f} um window, GatPoly {100 * rules['GFil_g']:.0f}% "
       f"globally")
for label, areas in (("before", activ_before), ("after", activ_after)):
    lowest, highest = window_range(areas)
    report(f"Activ in {rules['AFil_g_w']:.0f} um windows {label} fill: "
           f"{100 * lowest:.1f}% to {100 * highest:.1f}%")

# Write the result
layout.write(output_file)
report(f"wrote {output_file}")
