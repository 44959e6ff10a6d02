#!/usr/bin/env python3
# Moved standard cell GDS

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a copy of a GDS with one standard cell moved")
parser.add_argument("source", help="GDS to copy")
parser.add_argument("target", help="GDS to write")
parser.add_argument("--master", default="sg13g2_nand2_1", help="cell to move (default sg13g2_nand2_1)")
parser.add_argument("--dx", type=float, default=2.4, help="move in x, um (default 2.4, 0 writes a plain copy)")
parser.add_argument("--top", default="lough_pmx", help="top cell (default lough_pmx)")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.cell(args.top)

# Move the lowest, leftmost instance of the master
if args.dx:
    instances = [inst for inst in top.each_inst() if inst.cell.name == args.master]
    if not instances:
        raise SystemExit("move_cell: no instance of %s in %s" % (args.master, args.top))
    inst = min(instances, key=lambda inst: (inst.dcplx_trans.disp.y, inst.dcplx_trans.disp.x))
    before = inst.dcplx_trans
    inst.dcplx_trans = db.DCplxTrans(args.dx, 0) * before
    print("move_cell: %s moved from %s to %s" % (args.master, before, inst.dcplx_trans), flush=True)

layout.write(args.target)
print("move_cell: wrote %s" % args.target, flush=True)
