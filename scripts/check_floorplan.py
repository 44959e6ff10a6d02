# Floorplan and scan check

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

# Pad order of the specification, west and east south to north,
# north and south west to east
WEST = (
    [f"pat_data[{i}]" for i in range(16)]
    + ["IOVSS", "pat_clk", "VDD", "clk", "rst_n", "VSS", "pat_frame", "IOVDD"]
    + [f"pat_data[{i}]" for i in range(16, 32)]
)
EAST = (
    [f"edge_data[{i}]" for i in range(10)]
    + ["IOVDD", "IOVSS"]
    + [f"edge_data[{i}]" for i in range(10, 16)]
    + ["edge_clk", "VDD", "VSS", "bist_done"]
    + [f"edge_data[{i}]" for i in range(16, 22)]
    + ["IOVDD", "IOVSS"]
    + [f"edge_data[{i}]" for i in range(22, 32)]
)
NORTH = ["VDD", "VSS", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "VSS", "VDD"]
SOUTH = ["VDD", "VSS", "test_mode", "scan_en", "bist_en", "bist_fail", "VSS", "VDD"]
SUPPLY_PADS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
OUTPUT_PORTS = {"edge_clk", "bist_done", "bist_fail"}

PLANNED_UTILIZATION = 53.0
ASPECT_RANGE = (2.85, 3.15)
PAD_RING_DEPTH = 320.0
CORE_RING_MARGIN = 50.0
DIE_SLACK = 20.0
SIGNAL_TOP_LAYER = "Metal5"
CHAINS = 16
SHIFT_PINS = {"test_mode": 1, "scan_en": 1, "rst_n": 1}

# Spare clusters of a release that defines them
# On each side of the logic strip's middle, neighbouring clusters may stand
# 1.5 planned pitches apart and the end clusters one pitch from the core's
# edge. A cluster lands a few rows from its planned place in the free sites,
# and staggered columns start up to 0.75 pitch from an edge.
SPARE_SETTINGS = ("spare_clusters", "spare_pitch", "spare_pin_clearance", "spare_kinds", "spare_flops")
SPARE_NAME = re.compile(r"spare_c(\d{2})_([a-z0-9]+)_(\d+)$")
SPARE_TIES = {"tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}
SPARE_GAP = 1.5
SPARE_END_GAP = 1.0

failures = {}
section = "setup"


def report(message):
    print(f"check_floorplan: {message}", flush=True)


def begin(name):
    global section
    section = name
    failures.setdefault(name, 0)
    report(f"checking {name}")


def fail(message):
    failures[section] = failures.get(section, 0) + 1
    report(f"FAIL {message}")


def microns(value):
    return value / 1000.0


# Read the flow's settings and the placed design
if len(sys.argv) != 2:
    print("usage: check_floorplan.py PLACED.odb", file=sys.stderr)
    sys.exit(2)
odb_path = sys.argv[1]
if not os.path.isfile(odb_path):
    print(f"check_floorplan: FAIL {odb_path} does not exist", flush=True)
    sys.exit(1)
for name, value in (("THREADS", "4"), ("NETLIST", ""), ("SDC", ""), ("FLOW_DIR", "build/flow")):
    os.environ.setdefault(name, value)
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/settings.tcl")


def setting(name):
    return design.evalTclString(f"set {name}")


def defined(name):
    return design.evalTclString(f"info exists {name}") == "1"


spares_given = [name for name in SPARE_SETTINGS if defined(name)]
spare_used = None
if defined("spare_used"):
    spare_used = [name for name in design.evalTclString('join $spare_used "\\n"').split("\n") if name]


report(f"reading {odb_path}")
design.readDb(odb_path)
block = design.getBlock()
core = block.getCoreArea()
insts = list(block.getInsts())
report(f"{len(insts)} instances, core {microns(core.dx()):.2f} x {microns(core.dy()):.2f} um")

# Utilization
begin("utilization")
cell_area = 0
macro_area = 0
for inst in insts:
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.getType() == "CORE":
        cell_area += area
    elif master.isBlock():
        macro_area += area
core_area = core.dx() * core.dy()
utilization = 100.0 * (cell_area + macro_area) / core_area
report(
    f"utilization {utilization:.1f}% of the core "
    f"(cells {cell_area / 1e12:.3f} mm2, SRAMs {macro_area / 1e12:.3f} mm2, "
    f"planned {PLANNED_UTILIZATION:.0f}%)"
)
if cell_area == 0:
    fail("no standard cells are placed")
if utilization > PLANNED_UTILIZATION:
    fail(f"utilization {utilization:.1f}% exceeds the planned {PLANNED_UTILIZATION:.0f}%")

# Die outline against the core and the pad ring
# The die must hold the core with the pad ring and core ring around it and
# the pads of each side at their pitch, and be no larger than the greater of
# the two, within the rounding of the outline.
begin("die outline")
die = block.getDieArea()
die_width = microns(die.dx())
die_height = microns(die.dy())
aspect = die_height / die_width
pitch = float(setting("pad_pitch"))
pad_width = float(setting("pad_width"))
ring_width = 2 * PAD_RING_DEPTH + (len(NORTH) - 1) * pitch + pad_width
ring_height = 2 * PAD_RING_DEPTH + (len(WEST) - 1) * pitch + pad_width
core_die_width = microns(core.dx()) + 2 * (PAD_RING_DEPTH + CORE_RING_MARGIN)
core_die_height = microns(core.dy()) + 2 * (PAD_RING_DEPTH + CORE_RING_MARGIN)
need_width = max(ring_width, core_die_width)
need_height = max(ring_height, core_die_height)
report(
    f"die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.2f}; "
    f"pad ring needs {ring_width:.0f} x {ring_height:.0f} um, "
    f"core needs {core_die_width:.2f} x {core_die_height:.2f} um"
)
if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
    fail(f"aspect {aspect:.2f} is outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
for label, have, need in (("width", die_width, need_width), ("height", die_height, need_height)):
    if have < need - 1.0:
        fail(f"die {label} {have:.2f} um is below the {need:.2f} um that the core and pad ring need")
    elif have > need + DIE_SLACK:
        fail(f"die {label} {have:.2f} um exceeds the {need:.2f} um needed by more than {DIE_SLACK:.0f} um")
margins = {
    "west": microns(core.xMin() - die.xMin()),
    "east": microns(die.xMax() - core.xMax()),
    "south": microns(core.yMin() - die.yMin()),
    "north": microns(die.yMax() - core.yMax()),
}
for side, margin in margins.items():
    if margin < PAD_RING_DEPTH + CORE_RING_MARGIN - 1.0:
        fail(f"{side} margin of {margin:.2f} um leaves no room for the pad ring and core ring")
report("core margins " + ", ".join(f"{side} {margin:.2f} um" for side, margin in margins.items()))

# SRAM columns
begin("SRAM placement")
sram_master = setting("sram_master")
halo = int(round(float(setting("sram_pin_halo")) * 1000))
column_gap = int(round(float(setting("sram_column_gap")) * 1000))
srams = {}
for inst in insts:
    if inst.getMaster().getName() != sram_master:
        continue
    match = re.search(r"g_channel\\?\[(\d+)\\?\]", inst.getName())
    if not match:
        fail(f"SRAM {inst.getName()} belongs to no channel")
        continue
    srams[int(match.group(1))] = inst
if sorted(srams) != list(range(8)):
    fail(f"expected the SRAMs of channels 0 to 7, found {sorted(srams)}")
for channel, inst in sorted(srams.items()):
    box = inst.getBBox()
    west = channel % 2 == 0
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    where = f"channel {channel} SRAM at ({microns(box.xMin()):.2f}, {microns(box.yMin()):.2f}) {orient}"
    if status not in ("FIRM", "LOCKED", "COVER"):
        fail(f"{where} is not fixed ({status})")
    if west and (orient != "R90" or box.xMin() != core.xMin()):
        fail(f"{where} is not R90 flush with the core's west edge")
    elif not west and (orient != "R270" or box.xMax() != core.xMax()):
        fail(f"{where} is not R270 flush with the core's east edge")
    elif box.yMin() < core.yMin() or box.yMax() > core.yMax():
        fail(f"{where} leaves the core")
    else:
        report(f"{where}, pins facing the logic strip")
for band in range(4):
    pair = [srams.get(2 * band), srams.get(2 * band + 1)]
    if None in pair:
        continue
    if pair[0].getBBox().yMin() != pair[1].getBBox().yMin():
        fail(f"channels {2 * band} and {2 * band + 1} do not share band {band}")
for channel in range(2, 8):
    lower, upper = srams.get(channel - 2), srams.get(channel)
    if lower is None or upper is None:
        continue
    gap = upper.getBBox().yMin() - lower.getBBox().yMax()
    if gap < column_gap or gap > column_gap + 10000:
        fail(f"gap of {microns(gap):.2f} um below channel {channel}, planned {microns(column_gap):.0f} um")
report("SRAM bands 0 to 3 south to north, channel 2b west and 2b+1 east")

# Keep-outs beside the pins and in the column gaps
begin("keep-outs")
keep_outs = []
for channel, inst in sorted(srams.items()):
    box = inst.getBBox()
    keep_outs.append(("SRAM", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if channel % 2 == 0:
        keep_outs.append(("pin halo", box.xMax(), box.yMin(), box.xMax() + halo, box.yMax()))
    else:
        keep_outs.append(("pin halo", box.xMin() - halo, box.yMin(), box.xMin(), box.yMax()))
    upper = srams.get(channel + 2)
    if upper is not None:
        keep_outs.append(("column gap", box.xMin(), box.yMax(), box.xMax(), upper.getBBox().yMin()))


def overlaps(box, area):
    return box.xMin() < area[3] and area[1] < box.xMax() and box.yMin() < area[4] and area[2] < box.yMax()


row_hits = 0
for row in block.getRows():
    box = row.getBBox()
    for area in keep_outs:
        if overlaps(box, area):
            row_hits += 1
            if row_hits <= 10:
                fail(f"row {row.getName()} reaches into a {area[0]} at ({microns(area[1]):.2f}, {microns(area[2]):.2f})")
            break
if row_hits > 10:
    fail(f"{row_hits} rows reach into keep-outs")
cell_hits = 0
for inst in insts:
    if inst.getMaster().getType() != "CORE":
        continue
    box = inst.getBBox()
    for area in keep_outs:
        if overlaps(box, area):
            cell_hits += 1
            if cell_hits <= 10:
                fail(f"cell {inst.getName()} lies in a {area[0]}")
            break
if cell_hits > 10:
    fail(f"{cell_hits} cells lie in keep-outs")
report(f"{len(keep_outs)} keep-outs (SRAMs, {microns(halo):.1f} um pin halos, column gaps): "
       f"{row_hits} rows and {cell_hits} cells inside")

# Pads
begin("pad ring")
pads = {"west": [], "east": [], "north": [], "south": []}
port_of_pad = {}
bondpads = 0
corners = 0
for inst in insts:
    master = inst.getMaster()
    name = master.getName()
    if name.startswith("bondpad"):
        bondpads += 1
        continue
    if name == "sg13g2_Corner":
        corners += 1
        continue
    if not master.getType().startswith("PAD") or master.getType() == "PAD_SPACER":
        continue
    if name in SUPPLY_PADS:
        label = SUPPLY_PADS[name]
    else:
        label = None
        pad_term = inst.findITerm("pad")
        net = pad_term.getNet() if pad_term else None
        if net is not None:
            bterms = list(net.getBTerms())
            if len(bterms) == 1:
                label = bterms[0].getName()
        if label is None:
            fail(f"pad {inst.getName()} reaches no port")
            continue
        if label == "spi_miso":
            expected_master = "sg13g2_IOPadTriOut16mA"
        elif label.startswith("edge_data") or label in OUTPUT_PORTS:
            expected_master = "sg13g2_IOPadOut16mA"
        else:
            expected_master = "sg13g2_IOPadIn"
        if name != expected_master:
            fail(f"port {label} uses {name}, expected {expected_master}")
    box = inst.getBBox()
    if box.xMax() <= core.xMin():
        pads["west"].append((box.yMin(), label))
    elif box.xMin() >= core.xMax():
        pads["east"].append((box.yMin(), label))
    elif box.yMin() >= core.yMax():
        pads["north"].append((box.xMin(), label))
    elif box.yMax() <= core.yMin():
        pads["south"].append((box.xMin(), label))
    else:
        fail(f"pad {inst.getName()} lies inside the core")
for side, expected in (("west", WEST), ("east", EAST), ("north", NORTH), ("south", SOUTH)):
    found = [label for _, label in sorted(pads[side])]
    if found == expected:
        report(f"{side} edge: {len(found)} pads in the specified order")
        continue
    if len(found) != len(expected):
        fail(f"{side} edge has {len(found)} pads, expected {len(expected)}")
    for position, (have, want) in enumerate(zip(found, expected)):
        if have != want:
            fail(f"{side} position {position} is {have}, expected {want}")
            break
pad_count = sum(len(side) for side in pads.values())
if corners != 4:
    fail(f"{corners} corner cells, expected 4")
if bondpads != pad_count:
    fail(f"{bondpads} bond pads for {pad_count} pads")
report(f"{pad_count} pads, {bondpads} bond pads, {corners} corners")

# Routing layers
begin("routing layers")
tech_db = block.getTech()
lowest = block.getMinRoutingLayer()
highest = block.getMaxRoutingLayer()
layer_names = {layer.getRoutingLevel(): layer.getName() for layer in tech_db.getLayers() if layer.getRoutingLevel() > 0}
signal_range = f"{layer_names.get(lowest, '?')}-{layer_names.get(highest, '?')}"
settings_range = setting("signal_layers")
report(f"signal routing layers {signal_range} (settings {settings_range})")
if lowest < 1 or layer_names.get(highest) != SIGNAL_TOP_LAYER:
    fail(f"signal layers {signal_range} do not end at {SIGNAL_TOP_LAYER}")
if settings_range != signal_range:
    fail(f"the database's signal layers {signal_range} differ from the settings' {settings_range}")
if layer_names.get(block.getMaxLayerForClock()) != SIGNAL_TOP_LAYER:
    fail(f"clock layers end at {layer_names.get(block.getMaxLayerForClock())}")


# Cell functions from the Liberty views
def parse_liberty(path):
    cells = {}
    cell = None
    pin = None
    group = None
    fanout = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"default_max_fanout\s*:\s*([\d.]+)", text)
            if match and cell is None:
                fanout = float(match.group(1))
                continue
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
            if match:
                cell = {"outputs": {}, "inputs": set(), "kind": "logic", "fanout": fanout}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"(ff|latch|statetable)\s*\(", text)
            if match:
                cell["kind"] = match.group(1)
                continue
            match = re.match(r"(direction|function|next_state|data_in|clear|enable|clocked_on)\s*:\s*\"?([^\";]*)\"?", text)
            if not match:
                continue
            key, value = match.group(1), match.group(2).strip()
            if key == "direction" and pin is not None:
                if value == "input":
                    cell["inputs"].add(pin)
            elif key == "function" and pin is not None:
                cell["outputs"][pin] = value
            elif key in ("next_state", "data_in", "clear", "enable", "clocked_on"):
                # Keep the cell's own state function, not its test_cell model
                cell.setdefault(key, value)
    return cells


TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot parse function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def primary():
        token = take()
        if token == "!":
            operand = primary()
            node = ("not", operand)
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor())
        return node

    tree = expression()
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if left is None or right is None:
        return None
    return left ^ right


begin("scan chains")
libraries = {}
for path in setting("slow_libs").split():
    if not os.path.isfile(path):
        fail(f"Liberty view {path} is missing")
        continue
    libraries.update(parse_liberty(path))
report(f"{len(libraries)} cells read from the Liberty views")

# Connectivity and cell functions
net_of = {}
driver_of = {}
functions = {}
sequential = []
missing_masters = set()
for inst in insts:
    master = inst.getMaster().getName()
    name = inst.getName()
    cell = libraries.get(master)
    pins = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getMTerm().getName()
        pins[pin] = net.getName()
        if iterm.isOutputSignal():
            driver_of[net.getName()] = (name, pin)
    net_of[name] = pins
    if cell is None:
        if inst.getMaster().getType() in ("CORE",) or master.startswith("sg13g2_IOPad"):
            missing_masters.add(master)
        continue
    trees = {pin: parse_function(text) for pin, text in cell["outputs"].items()}
    if cell["kind"] in ("ff", "latch"):
        state = cell.get("next_state") or cell.get("data_in")
        trees["state"] = parse_function(state)
        if cell.get("clear"):
            trees["clear"] = parse_function(cell["clear"])
        sequential.append(name)
    functions[name] = (cell["kind"], trees)
if missing_masters:
    fail(f"no Liberty function for {sorted(missing_masters)}")
report(f"{len(sequential)} flip-flops and latches")

# Find the pad input net of each port
port_net = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None:
        continue
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.getMTerm().getName() != "pad":
            continue
        pins = net_of.get(inst.getName(), {})
        if "p2c" in pins:
            port_net[bterm.getName()] = ("in", pins["p2c"], inst.getName())
        elif "c2p" in pins:
            port_net[bterm.getName()] = ("out", pins["c2p"], inst.getName())

# Hold the pins of shift mode and settle every net in three values
value = {}
for port, level in SHIFT_PINS.items():
    if port not in port_net:
        fail(f"shift pin {port} has no input pad")
        continue
    value[port_net[port][1]] = level
source_of = {}
for name, (kind, trees) in functions.items():
    for pin in trees:
        if pin in ("state", "clear"):
            continue
        net = net_of[name].get(pin)
        if net is not None and kind in ("ff", "latch", "statetable"):
            source_of[net] = name
changed = True
passes = 0
while changed:
    changed = False
    passes += 1
    for name, (kind, trees) in functions.items():
        if kind != "logic":
            continue
        pins = net_of[name]
        inputs = {pin: value.get(net) for pin, net in pins.items()}
        for pin, tree in trees.items():
            net = pins.get(pin)
            if net is None or net in source_of:
                continue
            result = evaluate(tree, inputs)
            if result is not None and value.get(net) != result:
                if net in value and value[net] is not None:
                    fail(f"net {net} settles to both values")
                    continue
                value[net] = result
                changed = True
report(f"shift mode settled in {passes} passes with {len(value)} constant nets")


# Walk back from a sink to the one source that decides it
def sensitive_pin(tree, pins):
    inputs = {pin: value.get(net) for pin, net in pins.items()}
    found = []
    for pin, net in pins.items():
        if inputs[pin] is not None:
            continue
        low = evaluate(tree, dict(inputs, **{pin: 0}))
        high = evaluate(tree, dict(inputs, **{pin: 1}))
        if low is not None and high is not None and low != high:
            found.append(pin)
    return found


def trace(name, tree):
    pins = net_of[name]
    for step in range(200):
        found = sensitive_pin(tree, pins)
        if len(found) != 1:
            return None, f"{len(found)} inputs decide {name}"
        net = pins[found[0]]
        driver = driver_of.get(net)
        if driver is None:
            return None, f"net {net} has no driver"
        driver_name, driver_pin = driver
        kind = functions.get(driver_name, ("none", {}))[0]
        if kind in ("ff", "latch"):
            return driver_name, None
        if driver_name in pad_port:
            return pad_port[driver_name], None
        if kind != "logic" or driver_pin not in functions[driver_name][1]:
            return None, f"{name} is decided by {driver_name}/{driver_pin}"
        name = driver_name
        pins = net_of[name]
        tree = functions[name][1][driver_pin]
    return None, "the path is longer than 200 cells"


# Leave out the spare flip-flops that the settings list, and only those
spare_flops = set()
if "spare_flops" in spares_given:
    inst_names = {inst.getName() for inst in insts}
    listed = setting("spare_flops").split()
    for name in listed:
        if name not in inst_names:
            fail(f"{name} of spare_flops is not in the database")
        elif name not in sequential or not SPARE_NAME.match(name):
            fail(f"{name} of spare_flops is no spare flip-flop")
        else:
            spare_flops.add(name)
    for name in sequential:
        if SPARE_NAME.match(name) and name not in spare_flops:
            fail(f"spare flip-flop {name} is missing from spare_flops")
    report(f"{len(spare_flops)} spare flip-flops of spare_flops left out of the chains, {len(listed)} listed")

pad_port = {inst: port for port, (direction, _, inst) in port_net.items() if direction == "in"}
predecessor = {}
problems = []
for name in sequential:
    if name in spare_flops:
        continue
    trees = functions[name][1]
    clear = trees.get("clear")
    if clear is not None:
        level = evaluate(clear, {pin: value.get(net) for pin, net in net_of[name].items()})
        if level != 0:
            problems.append(f"{name} is not held out of reset in shift mode")
    source, problem = trace(name, trees["state"])
    if problem:
        problems.append(problem)
    else:
        predecessor[name] = source
for chain in range(CHAINS):
    port = f"edge_data[{chain}]"
    if port not in port_net:
        problems.append(f"{port} has no output pad")
        continue
    pad = port_net[port][2]
    source, problem = trace(pad, parse_function("c2p"))
    if problem:
        problems.append(f"{port}: {problem}")
    else:
        predecessor[port] = source

# Keep every spare flip-flop off the chains once spares are in use
if spare_used is not None:
    for sink, source in sorted(predecessor.items()):
        if source in spare_flops:
            problems.append(f"spare flip-flop {source} feeds {sink} on a scan chain")
for problem in problems[:20]:
    fail(problem)
if len(problems) > 20:
    fail(f"{len(problems)} scan problems in all")

# Follow each chain from its scan input to its scan output
successors = {}
for sink, source in predecessor.items():
    successors.setdefault(source, []).append(sink)
on_chain = set()
lengths = []
for chain in range(CHAINS):
    element = f"pat_data[{chain}]"
    length = 0
    while True:
        following = successors.get(element, [])
        stitched = [sink for sink in following if sink in functions or sink.startswith("edge_data")]
        if len(stitched) != 1:
            fail(f"chain {chain} forks or ends after {length} cells at {element} ({len(stitched)} successors)")
            break
        element = stitched[0]
        if element.startswith("edge_data"):
            if element != f"edge_data[{chain}]":
                fail(f"chain {chain} ends at {element}")
            break
        if element in on_chain:
            fail(f"chain {chain} meets {element} twice")
            break
        on_chain.add(element)
        length += 1
    lengths.append(length)
    report(f"chain {chain}: pat_data[{chain}] to edge_data[{chain}] through {length} cells")
off_chain = [name for name in sequential if name not in on_chain and name not in spare_flops]
for name in off_chain[:10]:
    fail(f"{name} is on no scan chain")
if len(off_chain) > 10:
    fail(f"{len(off_chain)} flip-flops and latches are on no scan chain")
if lengths:
    report(f"{len(on_chain)} of {len(sequential) - len(spare_flops)} flip-flops and latches on {CHAINS} chains, "
           f"{min(lengths)} to {max(lengths)} long")


# Spare clusters, where the release's settings define them
def spare_cells():
    missing = [name for name in SPARE_SETTINGS if name not in spares_given]
    for name in missing:
        fail(f"the settings define {', '.join(spares_given)} but not {name}")
    if missing:
        return
    try:
        planned = int(setting("spare_clusters"))
        pitch = float(setting("spare_pitch"))
        clearance = float(setting("spare_pin_clearance"))
    except ValueError as error:
        fail(f"a spare setting is not a number ({error})")
        return
    kinds = {}
    for entry in setting("spare_kinds").split():
        parts = entry.split(":")
        if len(parts) != 3 or not parts[2].isdigit() or int(parts[2]) < 1 or parts[0] in SPARE_TIES:
            fail(f"spare_kinds entry {entry} is not KIND:MASTER:COUNT")
            continue
        kinds[parts[0]] = (parts[1], int(parts[2]))
    if not kinds:
        fail("spare_kinds names no kind")
        return
    report(f"planned {planned} clusters at a {pitch:.1f} um pitch, each of "
           + ", ".join(f"{count} {kind}" for kind, (_, count) in kinds.items())
           + f", {clearance:.1f} um from the SRAM pin halos")

    # Sort the spare instances into clusters
    clusters = {}
    for inst in insts:
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match is None:
            fail(f"{name} does not follow spare_cNN_KIND_I")
            continue
        number, kind, index = match.group(1), match.group(2), int(match.group(3))
        master = inst.getMaster().getName()
        expected = SPARE_TIES.get(kind) or kinds.get(kind, (None,))[0]
        if expected is None:
            fail(f"{name} is of no kind of spare_kinds and no tie cell")
            continue
        if master != expected:
            fail(f"{name} is a {master}, expected {expected}")
            continue
        clusters.setdefault(number, {}).setdefault(kind, []).append((index, inst))
    numbers = sorted(clusters)
    cells = sum(len(members) for cluster in clusters.values() for kind, members in cluster.items() if kind not in SPARE_TIES)
    ties = sum(len(members) for cluster in clusters.values() for kind, members in cluster.items() if kind in SPARE_TIES)
    report(f"{len(numbers)} clusters, {cells} spare cells and {ties} tie cells")
    if len(numbers) < planned:
        fail(f"{len(numbers)} clusters, planned {planned}")
    skipped = [f"{number:02d}" for number in range(int(numbers[-1]) + 1) if f"{number:02d}" not in clusters] if numbers else []
    if skipped:
        fail(f"cluster numbers {', '.join(skipped)} are missing")

    # Check the spares that a metal-only revision uses
    # A used spare keeps its place in the cluster counts and its dont_touch,
    # and only its input ties and open output are excused.
    used = set()
    if spare_used is not None:
        inst_names = {inst.getName() for inst in insts}
        spare_names = {inst.getName() for cluster in clusters.values()
                       for kind, members in cluster.items() if kind not in SPARE_TIES for _, inst in members}
        for name in spare_used:
            if name not in inst_names:
                fail(f"{name} of spare_used is not in the database")
            elif name not in spare_names:
                fail(f"{name} of spare_used is no spare cell")
            else:
                used.add(name)
        report(f"spare_used lists {len(spare_used)} cells, {len(used)} of them spare cells")

    # Require every kind at its count in every cluster
    for number in numbers:
        for kind, (_, count) in kinds.items():
            indices = sorted(index for index, _ in clusters[number].get(kind, []))
            if not indices:
                fail(f"cluster {number} has no {kind}, expected {count}")
            elif indices != list(range(count)):
                fail(f"cluster {number} has {kind} {', '.join(map(str, indices))}, expected {', '.join(map(str, range(count)))}")

    # Clock trees of the design's own flip-flops
    # The tree builder can give spare flip-flops a leaf of their own, so the
    # nets above each leaf, up through its buffers, count as the tree too.
    masters = {inst.getName(): inst.getMaster().getName() for inst in insts}

    def buffer_input(net):
        driver = driver_of.get(net)
        if driver is None:
            return None
        cell = libraries.get(masters[driver[0]], {})
        function = cell.get("outputs", {}).get(driver[1], "")
        if cell.get("kind") != "logic" or function not in cell.get("inputs", set()):
            return None
        return net_of[driver[0]].get(function)

    clock_nets = set()
    for name in sequential:
        if SPARE_NAME.match(name):
            continue
        cell = libraries.get(masters[name], {})
        pin = re.sub(r"[^\w\[\]]", "", cell.get("clocked_on", ""))
        net = net_of[name].get(pin)
        if cell.get("kind") != "ff":
            continue
        while net is not None and net not in clock_nets:
            clock_nets.add(net)
            net = buffer_input(net)

    def on_clock_tree(net):
        seen = set()
        while net is not None and net not in seen:
            if net in clock_nets:
                return True
            seen.add(net)
            net = buffer_input(net)
        return False

    # Check the ties, the clock, the outputs and dont_touch of each cell
    tie_limit = None
    tie_loads = {}
    problems = []
    connected = set()
    for number in numbers:
        for kind, members in sorted(clusters[number].items()):
            for _, inst in sorted(members, key=lambda member: member[0]):
                name = inst.getName()
                cell = libraries.get(inst.getMaster().getName(), {})
                if kind in SPARE_TIES:
                    tie_limit = cell.get("fanout") if tie_limit is None else tie_limit
                    for iterm in inst.getITerms():
                        net = iterm.getNet()
                        if iterm.isOutputSignal() and net is not None:
                            tie_loads[name] = sum(1 for load in net.getITerms() if load.getInst().getName() != name)
                    continue
                flop = cell.get("kind") in ("ff", "latch")
                if flop and inst.isDoNotTouch():
                    problems.append(f"spare flip-flop {name} is dont_touch")
                elif not flop and not inst.isDoNotTouch():
                    problems.append(f"spare gate {name} is not dont_touch")
                clock_pin = re.sub(r"[^\w\[\]]", "", cell.get("clocked_on", "")) if flop else None
                for iterm in inst.getITerms():
                    pin = iterm.getMTerm().getName()
                    net = iterm.getNet()
                    if iterm.isOutputSignal():
                        if net is not None and len(list(net.getITerms())) + len(list(net.getBTerms())) > 1:
                            if name in used:
                                connected.add(name)
                            else:
                                problems.append(f"output {name}/{pin} drives net {net.getName()}")
                        continue
                    if not iterm.isInputSignal():
                        continue
                    if net is None:
                        problems.append(f"input {name}/{pin} is not connected")
                    elif pin == clock_pin:
                        if not on_clock_tree(net.getName()):
                            problems.append(f"clock pin {name}/{pin} is on net {net.getName()}, which no clock tree of the design's flip-flops reaches through buffers")
                    else:
                        driver = driver_of.get(net.getName(), ("nothing", ""))[0]
                        match = SPARE_NAME.match(driver)
                        if match is None or match.group(1) != number or match.group(2) not in SPARE_TIES:
                            if name in used:
                                connected.add(name)
                            else:
                                problems.append(f"input {name}/{pin} is on net {net.getName()}, driven by {driver}, not a tie cell of cluster {number}")
    for problem in problems[:20]:
        fail(problem)
    if len(problems) > 20:
        fail(f"{len(problems)} problems with the spare cells' pins and dont_touch in all")
    if spare_used is not None:
        idle = sorted(used - connected)
        report(f"{len(connected)} listed spare cells connected, {len(idle)} still tied with open outputs"
               + (f" ({', '.join(idle)})" if idle else ""))

    # Count the loads of the design's own tie cells too
    # Replaced design cells keep their places with their inputs tied, so a
    # tie net outside the clusters can gain loads in a metal-only revision.
    design_tie_loads = {}
    if spare_used is not None:
        for inst in insts:
            name = inst.getName()
            if inst.getMaster().getName() not in SPARE_TIES.values() or name in tie_loads:
                continue
            if tie_limit is None:
                tie_limit = libraries.get(inst.getMaster().getName(), {}).get("fanout")
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.isOutputSignal() and net is not None:
                    design_tie_loads[name] = sum(1 for load in net.getITerms() if load.getInst().getName() != name)
    if tie_limit is None:
        fail("the Liberty views give no fanout limit for the tie cells")
        tie_limit = 0
    for name, loads in sorted(tie_loads.items()) + sorted(design_tie_loads.items()):
        if loads > tie_limit:
            fail(f"tie cell {name} drives {loads} pins, more than {tie_limit:.0f}")
    if tie_loads:
        report(f"tie cells drive {min(tie_loads.values())} to {max(tie_loads.values())} pins, limit {tie_limit:.0f}")
    if design_tie_loads:
        report(f"{len(design_tie_loads)} tie cells of the design drive "
               f"{min(design_tie_loads.values())} to {max(design_tie_loads.values())} pins")

    # Spread on each side of the logic strip's middle
    west_halos = [inst.getBBox().xMax() + halo for channel, inst in srams.items() if channel % 2 == 0]
    east_halos = [inst.getBBox().xMin() - halo for channel, inst in srams.items() if channel % 2 == 1]
    if not west_halos or not east_halos:
        fail("no SRAM column on one side, so the logic strip is not known")
        return
    middle = (max(west_halos) + min(east_halos)) / 2
    sides = {"west": [], "east": []}
    for number in numbers:
        boxes = [inst.getBBox() for members in clusters[number].values() for _, inst in members]
        x = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2
        y = (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2
        sides["west" if x < middle else "east"].append((y, number))
    report(f"logic strip's middle at x {microns(middle):.2f} um")
    for side, placed in sides.items():
        placed.sort()
        if not placed:
            fail(f"no cluster {side} of the strip's middle")
            continue
        south = microns(placed[0][0] - core.yMin())
        north = microns(core.yMax() - placed[-1][0])
        gaps = [(microns(upper[0] - lower[0]), lower[1], upper[1]) for lower, upper in zip(placed, placed[1:])]
        widest = max(gaps) if gaps else (0.0, placed[0][1], placed[0][1])
        report(f"{side}: {len(placed)} clusters, centres {south:.1f} um from the south edge and {north:.1f} um from the north edge, "
               f"widest gap {widest[0]:.1f} um between clusters {widest[1]} and {widest[2]}")
        for label, gap in (("south edge", south), ("north edge", north)):
            if gap > SPARE_END_GAP * pitch:
                fail(f"{side} clusters start {gap:.1f} um from the {label}, more than {SPARE_END_GAP * pitch:.1f} um")
        for gap, lower, upper in gaps:
            if gap > SPARE_GAP * pitch:
                fail(f"{side} clusters {lower} and {upper} are {gap:.1f} um apart, more than {SPARE_GAP * pitch:.1f} um")

    # Distance of every spare cell from the SRAM pin halos
    edges = []
    for channel, inst in srams.items():
        box = inst.getBBox()
        edge = box.xMax() + halo if channel % 2 == 0 else box.xMin() - halo
        edges.append((edge, box.yMin(), box.yMax()))
    nearest = None
    near = 0
    for number in numbers:
        for members in clusters[number].values():
            for _, inst in members:
                box = inst.getBBox()
                distance = min(
                    microns(math.hypot(max(0, edge - box.xMax(), box.xMin() - edge), max(0, low - box.yMax(), box.yMin() - high)))
                    for edge, low, high in edges)
                if nearest is None or distance < nearest[0]:
                    nearest = (distance, inst.getName())
                if distance < clearance:
                    near += 1
                    if near <= 10:
                        fail(f"{inst.getName()} is {distance:.1f} um from an SRAM pin halo, less than {clearance:.1f} um")
    if near > 10:
        fail(f"{near} spare cells are closer than {clearance:.1f} um to an SRAM pin halo")
    if nearest:
        report(f"nearest spare cell to an SRAM pin halo: {nearest[1]} at {nearest[0]:.1f} um")


if spares_given:
    begin("spare cells")
    spare_cells()
elif spare_used is not None:
    begin("spare cells")
    fail("the settings list spare_used but define no spare clusters")

# Summary
failed = [name for name, count in failures.items() if count]
passed = [name for name, count in failures.items() if not count]
if failed:
    report(f"failed: {', '.join(failed)}")
report(f"{len(passed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
