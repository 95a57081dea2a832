#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import (CLAMP, CheckError, Flat, fail, pin_directions, read_lef_pins, read_modules,  # noqa: E402
                     read_port_directions, walk)

PASS_CELL = re.compile(r"^(BUF|HB\dx|INV|CKINV)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, action="append", help="the top's netlist")
    parser.add_argument("--top", default="rgr_top")
    parser.add_argument("--part", default="rgr_part", help="module of the partition")
    parser.add_argument("--part-ports", required=True, help="Verilog or LEF that declares the partition's ports")
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs for pin directions")
    args = parser.parse_args()

    try:
        modules = read_modules(args.netlist)
        directions, _ = read_lef_pins(args.lef)
        part_directions = read_port_directions(args.part_ports, args.part)
        if not part_directions:
            raise CheckError(f"no ports of {args.part} in {args.part_ports}")
        flat = Flat(modules, args.top, boxes=[args.part])
    except CheckError as error:
        fail(error)

    direction, drivers = pin_directions(flat, directions, part_directions)

    def is_clamp(path):
        return flat.cells[path].startswith("AND2x") and CLAMP.search(path)

    parts = sorted(p for p, cell in flat.cells.items() if cell == args.part)
    if not parts:
        fail(f"no instance of {args.part} in {args.top}")

    part_output_nets = set()
    for part in parts:
        for pin, net in flat.pins[part].items():
            if part_directions.get(pin.split("[")[0]) == "output":
                part_output_nets.add(flat.find(net))

    misses = []
    clamps = {}
    for part in parts:
        outputs = [pin for pin in flat.pins[part] if part_directions.get(pin.split("[")[0]) == "output"]
        count = 0
        unloaded = []
        for pin in outputs:
            start = flat.find(flat.pins[part][pin])
            if len(flat.loads.get(start, [])) <= 1 and start not in flat.port_bits:
                unloaded.append(pin)
            if start.startswith("1'b"):
                misses.append(f"{part}.{pin} is tied to a constant")
                continue
            frontier = [start]
            for net in walk(frontier):
                for bit, port_direction in flat.port_bits.get(net, []):
                    misses.append(f"{part}.{pin} reaches port {bit} without a clamp")
                for load, load_pin in flat.loads.get(net, []):
                    if direction(load, load_pin) == "output":
                        continue
                    cell = flat.cells[load]
                    if is_clamp(load) and load_pin == "A":
                        clamps.setdefault(load, []).append(f"{part}.{pin}")
                        count += 1
                    elif PASS_CELL.match(cell):
                        frontier.append(flat.net_of(load, "Y"))
                    elif load == part:
                        misses.append(f"{part}.{pin} feeds back into {part}.{load_pin} without a clamp")
                    else:
                        misses.append(f"{part}.{pin} reaches {cell} {load}/{load_pin} without a clamp")
        print(f"{part}: {len(outputs)} output bits, {count} clamps, {len(unloaded)} unloaded "
              f"{' '.join(unloaded[:8])}")

    # Each clamp serves one output and closes on a signal of the top.
    for clamp, sources in sorted(clamps.items()):
        if len(sources) > 1:
            misses.append(f"clamp {clamp} serves {len(sources)} outputs")
        enable = flat.net_of(clamp, "B")
        if enable.startswith("1'b"):
            misses.append(f"clamp {clamp} has its enable tied to {enable}")
            continue
        frontier = [enable]
        for net in walk(frontier):
            if net in part_output_nets:
                misses.append(f"clamp {clamp} has an enable that depends on {net}, a partition output")
                break
            driver = drivers.get(net)
            if driver is None or driver[0] in parts:
                continue
            cell = flat.cells[driver[0]]
            if re.match(r"^(S?DFF|SDF|DFF|DHL|DLL|ICG)", cell):
                continue
            for pin, other in flat.pins[driver[0]].items():
                if direction(driver[0], pin) == "input":
                    frontier.append(flat.find(other))

    for miss in misses[:50]:
        print(f"MISS {miss}")
    if len(misses) > 50:
        print(f"MISS ... {len(misses) - 50} more")
    print(f"clamps: {len(clamps)} cells on {len(parts)} partitions, {len(misses)} misses")
    if misses:
        sys.exit(1)
    print("PASS clamps")


if __name__ == "__main__":
    main()
