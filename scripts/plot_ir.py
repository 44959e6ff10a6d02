#!/usr/bin/env python3
# Static drop map

import argparse
import csv
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

COLOURS = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8,
           0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026]
BIN_UM = 10.0


def report(message):
    print(f"plot_ir: {message}", flush=True)


def stop(message):
    report(f"FAIL {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(prog="plot_ir")
    parser.add_argument("folder", help="the sign-off run's ir folder")
    parser.add_argument("png")
    parser.add_argument("--net", help="default: the net with the larger drop")
    parser.add_argument("--width", type=int, default=300)
    parser.add_argument("--title", default="")
    return parser.parse_args()


# Node drops of a net against its supply, in mV
def read_drops(folder, net):
    log = os.path.join(folder, f"{net}.log")
    values = os.path.join(folder, f"{net}.voltage.csv")
    for path in (log, values):
        if not os.path.isfile(path):
            stop(f"{path} does not exist")
    with open(log) as file:
        match = re.search(r"^Supply voltage\s*:\s*(\S+) V", file.read(), re.M)
    if match is None:
        stop(f"{log} gives no supply voltage")
    supply = float(match.group(1))
    nodes = []
    with open(values, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        columns = [name.strip() for name in header[3:6]] if header else []
        if columns != ["X location", "Y location", "Voltage"]:
            stop(f"{values} does not have the columns of analyze_power_grid's voltage file")
        for number, row in enumerate(reader, 2):
            try:
                nodes.append((float(row[3]), float(row[4]), abs(float(row[5]) - supply) * 1000))
            except (IndexError, ValueError):
                stop(f"{values}:{number} cannot be read: {','.join(row)}")
    if not nodes:
        stop(f"{values} holds no node")
    return nodes


def main():
    arguments = parse_arguments()

    # Read the nets and pick the worst
    nets = [arguments.net] if arguments.net else ["VDD", "VSS"]
    drops = {net: read_drops(arguments.folder, net) for net in nets}
    net = max(drops, key=lambda name: max(node[2] for node in drops[name]))
    nodes = drops[net]
    worst = max(node[2] for node in nodes)
    report(f"{net}: {len(nodes)} nodes, worst drop {worst:.2f} mV")

    # Keep the worst drop in each bin
    bins = {}
    for x, y, drop in nodes:
        key = (int(x // BIN_UM), int(y // BIN_UM))
        bins[key] = max(bins.get(key, 0.0), drop)

    # Draw one layer per colour step
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop")
    steps = [layout.layer(index + 1, 0) for index in range(len(COLOURS))]
    labels = layout.layer(100, 0)
    for (column, row), drop in bins.items():
        step = min(int(drop / worst * len(COLOURS)), len(COLOURS) - 1) if worst > 0 else 0
        top.shapes(steps[step]).insert(kdb.DBox(column * BIN_UM, row * BIN_UM,
                                                (column + 1) * BIN_UM, (row + 1) * BIN_UM))
    area = top.dbbox()

    # Add the colour scale beside the map
    left = area.right + 60
    step_height = area.height() / len(COLOURS)
    for index, layer in enumerate(steps):
        bottom = area.bottom + index * step_height
        top.shapes(layer).insert(kdb.DBox(left, bottom, left + 80, bottom + step_height))
        value = worst * index / len(COLOURS)
        top.shapes(labels).insert(kdb.DText(f"{value:.2f}", kdb.DTrans(kdb.DVector(left + 100, bottom))))
    top_label = kdb.DTrans(kdb.DVector(left + 100, area.top - 40))
    top.shapes(labels).insert(kdb.DText(f"{worst:.2f} mV", top_label))
    title = arguments.title or f"{net} static drop"
    top.shapes(labels).insert(kdb.DText(title, kdb.DTrans(kdb.DVector(area.left, area.top + 100))))

    # Save the picture
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, colour in enumerate(COLOURS):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    properties = klay.LayerPropertiesNode()
    properties.source = "100/0"
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    frame = kdb.DBox(area.left - 40, area.bottom - 40, left + 480, area.top + 260)
    view.zoom_box(frame)
    height = int(arguments.width * frame.height() / frame.width())
    view.save_image(arguments.png, arguments.width, height)
    report(f"wrote {arguments.png} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
