#!/usr/bin/env python3
"""Read a handed-off GDS back with KLayout and compare its outline with the abstract."""
import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--width", type=float, required=True, help="abstract width, um")
parser.add_argument("--height", type=float, required=True, help="abstract height, um")
parser.add_argument("--child", action="append", default=[],
                    help="NAME=COUNT: a cell that must be placed COUNT times")
parser.add_argument("--filled", action="append", default=[],
                    help="a placed cell that must hold shapes (a hardened block merged in)")
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
failures = []
if tops != [args.top]:
    failures.append(f"top cells {tops}, expected [{args.top}]")
    top = layout.cell(args.top)
else:
    top = layout.top_cell()
if top is None:
    print(f"READBACK FAIL: no cell {args.top}")
    sys.exit(1)

box = top.dbbox()
layers = len(layout.layer_indexes())
if abs(box.width() - args.width) > 0.5 or abs(box.height() - args.height) > 0.5:
    failures.append(f"outline {box.width():.3f} x {box.height():.3f} um against the abstract's "
                    f"{args.width:.3f} x {args.height:.3f}")

# Placements and shapes of the named cells
counts = {}
for inst in top.each_inst():
    name = inst.cell.name
    counts[name] = counts.get(name, 0) + (inst.size() if inst.is_regular_array() else 1)
children = []
for item in args.child:
    name, expected = item.split("=")
    cell = layout.cell(name)
    shapes = 0
    if cell is not None:
        shapes = sum(1 for index in layout.layer_indexes() if not cell.begin_shapes_rec(index).at_end())
    placed = counts.get(name, 0)
    children.append(f"{name} placed {placed}, shapes on {shapes} layers")
    if placed != int(expected):
        failures.append(f"{name} placed {placed} times, expected {expected}")
    if name in args.filled and shapes == 0:
        failures.append(f"{name} holds no shapes")

summary = (f"{args.top}: {box.width():.3f} x {box.height():.3f} um, {layers} layers, "
           f"{len(counts)} kinds of cell placed in it" + (", " + ", ".join(children) if children else ""))
if failures:
    print(f"READBACK FAIL: {summary}; " + "; ".join(failures))
    sys.exit(1)
print(f"READBACK {summary}")
