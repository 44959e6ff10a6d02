# Pinout from the final database

import argparse
import os
import sys
import textwrap

from openroad import Design, Tech

SUPPLY_PADS = {
    "sg13g2_IOPadVdd": ("VDD", "vdd", "Power"),
    "sg13g2_IOPadVss": ("VSS", "vss", "Ground"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "iovdd", "Power"),
    "sg13g2_IOPadIOVss": ("IOVSS", "iovss", "Ground"),
}
RING_PINS = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}
CORNER_MASTER = "sg13g2_Corner"
BOND_PREFIX = "IO_BOND_"

# Pad counts and sides of the specification
SIDE_COUNTS = {"west": 40, "east": 40, "north": 8, "south": 8}
SIGNAL_PADS = 78
SUPPLY_COUNTS = {"VDD": 6, "VSS": 6, "IOVDD": 3, "IOVSS": 3}
CORE_SUPPLY_SIDES = {"north": 2, "south": 2, "west": 1, "east": 1}
IO_SUPPLY_SIDES = {"west": 1, "east": 2}
PORT_SIDES = {
    "west": ["pat_clk", "pat_frame", "pat_data[*]", "clk", "rst_n"],
    "east": ["edge_clk", "edge_data[*]", "bist_done"],
    "north": ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso"],
    "south": ["test_mode", "scan_en", "bist_en", "bist_fail"],
}
MID_HEIGHT = ["clk", "rst_n", "VDD", "VSS"]
MID_HEIGHT_TOLERANCE = 0.1

ORDER = {
    "west": "from the south-west corner northward",
    "east": "from the south-east corner northward",
    "north": "from the north-west corner eastward",
    "south": "from the south-west corner eastward",
}

failures = []


def report(message):
    print(f"write_pinout: {message}", flush=True)


def fail(message):
    failures.append(message)
    report(f"FAIL {message}")


def microns(value, units):
    return value / units


def port_matches(pattern, name):
    if pattern.endswith("[*]"):
        return name.startswith(pattern[:-3] + "[")
    return name == pattern


# Find the side of a pad from its place against the core
def side_of(box, core):
    if box.xMax() <= core.xMin():
        return "west"
    if box.xMin() >= core.xMax():
        return "east"
    if box.yMin() >= core.yMax():
        return "north"
    if box.yMax() <= core.yMin():
        return "south"
    return None


def corner_name(box, die):
    north = box.yMin() > (die.yMin() + die.yMax()) / 2
    east = box.xMin() > (die.xMin() + die.xMax()) / 2
    return f"{'North' if north else 'South'}-{'east' if east else 'west'}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in [header] + [row[index] for row in rows])
              for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write doc/pinout.rst from the final database")
    parser.add_argument("odb", help="final database")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--run", required=True, help="name of the run that wrote the database")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.odb):
        fail(f"{arguments.odb} does not exist")
        return 1

    # Read the database
    report(f"reading {arguments.odb}")
    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # Collect pads, bond pads and corners
    pads = []
    bonds = {}
    corners = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.getName().startswith(BOND_PREFIX):
            bonds[inst.getName()[len(BOND_PREFIX):]] = inst
        elif master.getName() == CORNER_MASTER:
            corners.append(inst)
        elif master.getType().startswith("PAD") and master.getType() != "PAD_SPACER":
            pads.append(inst)
    report(f"{len(pads)} pad cells, {len(bonds)} bond pads, {len(corners)} corner cells")

    # Describe each pad
    sides = {side: [] for side in SIDE_COUNTS}
    ports_seen = {}
    for inst in pads:
        master = inst.getMaster().getName()
        box = inst.getBBox()
        side = side_of(box, core)
        if side is None:
            fail(f"pad {inst.getName()} lies inside the core")
            continue
        bond = bonds.pop(inst.getName(), None)
        if bond is None:
            fail(f"pad {inst.getName()} has no bond pad {BOND_PREFIX}{inst.getName()}")
            continue
        bond_box = bond.getBBox()
        centre = ((bond_box.xMin() + bond_box.xMax()) / 2, (bond_box.yMin() + bond_box.yMax()) / 2)
        entry = {"inst": inst.getName(), "master": master, "side": side, "centre": centre,
                 "port": "", "direction": "", "supply": ""}
        if master in SUPPLY_PADS:
            net_name, pin_name, direction = SUPPLY_PADS[master]
            term = inst.findITerm(pin_name)
            net = term.getNet() if term else None
            if net is None or net.getName() != net_name:
                fail(f"supply pad {inst.getName()} pin {pin_name} is not on {net_name}")
            entry["supply"] = net_name
            entry["direction"] = direction
        else:
            term = inst.findITerm("pad")
            net = term.getNet() if term else None
            bterms = list(net.getBTerms()) if net else []
            if len(bterms) != 1:
                fail(f"pad {inst.getName()} reaches {len(bterms)} ports")
                continue
            bond_term = bond.findITerm("pad")
            if bond_term is None or bond_term.getNet() is None or bond_term.getNet().getName() != net.getName():
                fail(f"bond pad of {inst.getName()} is not on net {net.getName()}")
            port = bterms[0].getName()
            io_type = bterms[0].getIoType()
            if master == "sg13g2_IOPadTriOut16mA":
                direction = "Out, three-state"
            elif io_type == "INPUT":
                direction = "In"
            elif io_type == "OUTPUT":
                direction = "Out"
            else:
                direction = io_type.capitalize()
            entry["port"] = port
            entry["direction"] = direction
            ports_seen.setdefault(port, []).append(inst.getName())
        for pin_name, net_name in RING_PINS.items():
            term = inst.findITerm(pin_name)
            net = term.getNet() if term else None
            if net is None or net.getName() != net_name:
                fail(f"pad {inst.getName()} pin {pin_name} is not on the {net_name} ring")
        key = box.yMin() if side in ("west", "east") else box.xMin()
        sides[side].append((key, entry))
    for name in sorted(bonds):
        fail(f"bond pad {BOND_PREFIX}{name} belongs to no pad cell")

    # Check the pad counts and sides of the specification
    all_entries = [entry for side in sides.values() for _, entry in side]
    for side, count in SIDE_COUNTS.items():
        if len(sides[side]) != count:
            fail(f"{side} side has {len(sides[side])} pads, the specification has {count}")
    if len(all_entries) != sum(SIDE_COUNTS.values()):
        fail(f"{len(all_entries)} pads, the specification has {sum(SIDE_COUNTS.values())}")
    signals = [entry for entry in all_entries if entry["port"]]
    if len(signals) != SIGNAL_PADS:
        fail(f"{len(signals)} signal pads, the specification has {SIGNAL_PADS}")
    for net, count in SUPPLY_COUNTS.items():
        found = sum(1 for entry in all_entries if entry["supply"] == net)
        if found != count:
            fail(f"{found} {net} pads, the specification has {count}")
    for net in ("VDD", "VSS"):
        for side, count in CORE_SUPPLY_SIDES.items():
            found = sum(1 for _, entry in sides[side] if entry["supply"] == net)
            if found != count:
                fail(f"{found} {net} pads on the {side} side, the specification has {count}")
    for net in ("IOVDD", "IOVSS"):
        for side in SIDE_COUNTS:
            count = IO_SUPPLY_SIDES.get(side, 0)
            found = sum(1 for _, entry in sides[side] if entry["supply"] == net)
            if found != count:
                fail(f"{found} {net} pads on the {side} side, the specification has {count}")
    ports = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
    for port in ports:
        places = ports_seen.get(port, [])
        if len(places) != 1:
            fail(f"port {port} has {len(places)} pads")
    for side, patterns in PORT_SIDES.items():
        for _, entry in sides[side]:
            if entry["port"] and not any(port_matches(pattern, entry["port"]) for pattern in patterns):
                fail(f"port {entry['port']} is on the {side} side, the specification puts it elsewhere")
    half_height = (die.yMin() + die.yMax()) / 2
    for side in ("west", "east"):
        for _, entry in sides[side]:
            name = entry["port"] or entry["supply"]
            if name in MID_HEIGHT and abs(entry["centre"][1] - half_height) > MID_HEIGHT_TOLERANCE * die.dy():
                fail(f"{name} on the {side} side is not at mid-height")
    if len(corners) != 4:
        fail(f"{len(corners)} corner cells, expected 4")
    if failures:
        report(f"{len(failures)} failures, {arguments.output} not written")
        return 1

    # Write the document
    die_width = microns(die.dx(), units)
    die_height = microns(die.dy(), units)
    introduction = (
        f"This file is generated by ``scripts/write_pinout.py`` from the final database of run "
        f"``{arguments.run}``, and ``make handoff`` writes it again. Edit the script or the "
        f"floorplan, not this file."
    )
    layout = (
        f"The die is {die_width:,.2f} um by {die_height:,.2f} um with {len(all_entries)} pads, "
        f"{len(signals)} signal pads and {len(all_entries) - len(signals)} supply pads. "
        f"Coordinates are the centres of the bond pads in um, with the origin at the south-west "
        f"corner of the die. Each side is listed in order from its first corner, and positions "
        f"count from 0. Every pad cell is tied to all four supply rings (VDD, VSS, IOVDD and "
        f"IOVSS), so the supply column lists only the net that a supply pad brings in."
    )
    lines = ["================", "Lough-PMX pinout", "================", ""]
    lines += textwrap.wrap(introduction, 76) + [""] + textwrap.wrap(layout, 76) + [""]
    summary = []
    for side in ("west", "east", "north", "south"):
        summary.append((side.capitalize(), len(sides[side]),
                        sum(1 for _, entry in sides[side] if entry["port"]),
                        sum(1 for _, entry in sides[side] if entry["supply"]), ORDER[side]))
    lines += table(["Side", "Pads", "Signal", "Supply", "Order"], summary)
    for side in ("west", "east", "north", "south"):
        title = f"{side.capitalize()} side"
        lines += ["", title, "=" * len(title), ""]
        rows = []
        for position, (_, entry) in enumerate(sorted(sides[side], key=lambda item: item[0])):
            rows.append((
                position,
                f"``{entry['port']}``" if entry["port"] else "",
                entry["direction"],
                entry["supply"],
                f"``{entry['master']}``",
                f"{microns(entry['centre'][0], units):.2f}",
                f"{microns(entry['centre'][1], units):.2f}",
                f"``{entry['inst']}``",
            ))
        lines += table(["Position", "Port", "Direction", "Supply", "Pad cell", "X (um)", "Y (um)",
                        "Instance"], rows)
    lines += ["", "Corners", "=======", "",
              f"Each corner of the ring holds one ``{CORNER_MASTER}`` cell, which has no bond pad.", ""]
    rows = []
    for inst in sorted(corners, key=lambda inst: corner_name(inst.getBBox(), die)):
        box = inst.getBBox()
        rows.append((corner_name(box, die),
                     f"{microns(box.xMin(), units):.2f}", f"{microns(box.yMin(), units):.2f}",
                     f"{microns(box.xMax(), units):.2f}", f"{microns(box.yMax(), units):.2f}",
                     f"``{inst.getName()}``"))
    lines += table(["Corner", "X min (um)", "Y min (um)", "X max (um)", "Y max (um)", "Instance"], rows)
    lines.append("")

    partial = arguments.output + ".partial"
    with open(partial, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(partial, arguments.output)
    report(f"wrote {arguments.output}: {len(all_entries)} pads, {len(signals)} signal, "
           f"{len(all_entries) - len(signals)} supply, {len(corners)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
