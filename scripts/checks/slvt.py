#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, Flat, fail, read_modules  # noqa: E402

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
LIMIT_PCT = 25.0


def count(path, top, boxes):
    flat = Flat(read_modules([path]), top, boxes=boxes)
    total = 0
    slvt = 0
    instances = {}
    for name, cell in flat.cells.items():
        if cell in boxes:
            instances[cell] = instances.get(cell, 0) + 1
            continue
        if MACRO.match(cell):
            continue
        flavour = KIT_CELL.search(cell)
        if not flavour:
            raise CheckError(f"{path}: {name} is of cell {cell}, which is neither a kit cell nor a macro")
        if PHYSICAL.match(cell):
            continue
        total += 1
        slvt += flavour.group(1) == "SL"
    return total, slvt, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="MODULE=NETLIST",
                        help="each level's final netlist, the top last")
    args = parser.parse_args()

    levels = []
    for item in args.level:
        module, _, path = item.partition("=")
        if not path:
            fail(f"--level {item} is not MODULE=NETLIST")
        levels.append((module, path))
    names = [module for module, _ in levels]

    misses = 0
    figures = {}
    try:
        for module, path in levels:
            total, slvt, instances = count(path, module, [n for n in names if n != module])
            if total == 0:
                raise CheckError(f"{path}: no standard cells in {module}")
            share = 100.0 * slvt / total
            figures[module] = (total, slvt, instances)
            verdict = "ok" if share <= LIMIT_PCT else "MISS"
            misses += verdict == "MISS"
            print(f"{module}: {slvt} SLVT of {total} cells, {share:.1f}% {verdict}")
    except CheckError as error:
        fail(error)

    # Whole design: the top's own cells plus each instance of a lower level.
    top = names[-1]
    total, slvt, instances = figures[top]
    for module, copies in instances.items():
        total += copies * figures[module][0]
        slvt += copies * figures[module][1]
    if len(names) > 1:
        for module in names[:-1]:
            if module not in instances:
                fail(f"{top} holds no instance of {module}")
        share = 100.0 * slvt / total
        verdict = "ok" if share <= LIMIT_PCT else "MISS"
        misses += verdict == "MISS"
        print(f"design: {slvt} SLVT of {total} cells, {share:.1f}% {verdict}")

    if misses:
        print(f"FAIL slvt: {misses} over {LIMIT_PCT:.0f}%")
        sys.exit(1)
    print("PASS slvt")


if __name__ == "__main__":
    main()
