#!/usr/bin/env python3
# TopMetal2 line pairs for scripts/check_topmetal2_spacing
#
# Writes one small GDS per case into the given folder and prints each
# case's name with the outcome that the check must give (pass or fail).
# The cases sit on either side of each of the rule's three bounds: the
# space of 5.0 um, the width of 5.0 um and the parallel run of 50.0 um, and
# one is the shape that flow/ring.tcl leaves: a 7 um line with 5 um tabs
# 2 um from the 10 um line beside it.

import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def line_pair(width_a, width_b, space, run, tabs=()):
    """Two horizontal lines: a below b, each tab (x, width, height) on a's top edge."""
    boxes = [db.DBox(0, 0, run, width_a), db.DBox(0, width_a + space, run, width_a + space + width_b)]
    for x, width, height in tabs:
        boxes.append(db.DBox(x, width_a, x + width, width_a + height))
    return boxes


CASES = [
    ("ring_2um", "fail", line_pair(10, 10, 2, 600)),
    ("ring_4.99um", "fail", line_pair(10, 10, 4.99, 600)),
    ("ring_5um", "pass", line_pair(10, 10, 5, 600)),
    ("one_wide", "fail", line_pair(10, 5, 2, 600)),
    ("both_5um_wide", "pass", line_pair(5, 5, 2, 600)),
    ("run_50um", "pass", line_pair(10, 10, 2, 50)),
    ("run_51um", "fail", line_pair(10, 10, 2, 51)),
    ("trimmed_with_tabs", "pass", line_pair(7, 10, 5, 600, [(20, 5, 3), (102, 5, 3), (184, 5, 3)])),
    ("tab_55um", "fail", line_pair(7, 10, 5, 600, [(20, 55, 3)])),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: topmetal2_lines.py FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for name, outcome, boxes in CASES:
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("lough_pmx")
        layer = layout.layer(*TOPMETAL2)
        for box in boxes:
            top.shapes(layer).insert(box)
        layout.write(os.path.join(folder, name + ".gds"))
        print(name, outcome)


if __name__ == "__main__":
    main()
