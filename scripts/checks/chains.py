#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import (CLAMP, CheckError, Flat, fail, pin_directions, read_lef_pins, read_modules,  # noqa: E402
                     read_port_directions, verdict, walk)

MAX_FLOPS = 1100             # about 1,000 by the plan, with room for the stitch step's rounding
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB\dx)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, action="append")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--box", help="module of a lower level, passed through by its own chains")
    parser.add_argument("--box-ports", help="Verilog or LEF that declares the lower level's ports")
    parser.add_argument("--box-chains", help="the lower level's chain table, written by this script")
    parser.add_argument("--stitch", help="the stitch step's list of chain members, one 'chain flop' a line")
    parser.add_argument("--json", help="write the chain table here")
    parser.add_argument("--plusargs", help="write the shift bench's chain arguments here")
    args = parser.parse_args()

    try:
        directions, _ = read_lef_pins(args.lef)
        boxes = [args.box] if args.box else []
        box_directions = read_port_directions(args.box_ports, args.box) if args.box else {}
        if args.box and not box_directions:
            raise CheckError(f"no ports of {args.box} in {args.box_ports}")
        box_chains = {}
        if args.box_chains:
            with open(args.box_chains) as table:
                box_chains = {row["index"]: row for row in json.load(table)["chains"]}
        flat = Flat(read_modules(args.netlist), args.top, boxes=boxes)
    except (CheckError, OSError, ValueError, KeyError) as error:
        fail(error)

    _, drivers = pin_directions(flat, directions, box_directions)

    def output_net(path):
        pins = flat.pins[path]
        for name in ("QN", "Q", "Y", "GCLK"):
            if name in pins:
                return flat.find(pins[name])
        return None

    # CLOCK DOMAINS

    def clock_of(path):
        net = flat.net_of(path, "CLK")
        for _ in range(200):
            if net in flat.port_bits:
                return flat.port_bits[net][0][0]
            driver = drivers.get(net)
            if driver is None:
                return "none"
            cell = flat.cells[driver[0]]
            pins = flat.pins[driver[0]]
            if cell.startswith("ICG") and "CLK" in pins:
                net = flat.find(pins["CLK"])
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and "A" in pins:
                net = flat.find(pins["A"])
            else:
                return f"{cell} {driver[0]}"
        return "loop"

    # CHAIN TRACE

    def next_stops(net):
        """Scan inputs and scan outputs that a net reaches through buffers, inverters, latches and clamps."""
        stops = []
        frontier = [(net, 0)]
        for net, parity in walk(frontier, key=lambda item: item[0]):
            for bit, port_direction in flat.port_bits.get(net, []):
                if port_direction == "output" and bit.startswith("scan_out"):
                    stops.append(("port", bit, parity))
            for load, pin in flat.loads.get(net, []):
                cell = flat.cells[load]
                if cell in boxes:
                    if pin.startswith("scan_in"):
                        stops.append(("box", (load, pin), parity))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", load, parity))
                elif (BUFFER.match(cell) or LATCH.match(cell)) and pin in ("A", "D"):
                    frontier.append((output_net(load), parity))
                elif INVERTER.match(cell) and pin == "A":
                    frontier.append((output_net(load), parity ^ 1))
                elif cell.startswith("AND2") and CLAMP.search(load) and pin == "A":
                    frontier.append((output_net(load), parity))
        return stops

    misses = []
    chains = []
    on_chain = {}
    scan_inputs = [bit for net, bits in flat.port_bits.items() for bit, d in bits
                   if d == "input" and (bit == "scan_in" or bit.startswith("scan_in["))]

    def index_of(bit):
        match = PORT_BIT.match(bit)
        return int(match.group(2)) if match else 0

    for scan_in in sorted(scan_inputs, key=index_of):
        index = index_of(scan_in)
        net = flat.find(scan_in)
        flops = []
        passes = []
        length = 0
        parity = 0
        end = None
        while end is None:
            stops = next_stops(net)
            if len(stops) != 1:
                where = "ends" if not stops else f"forks to {len(stops)} stops"
                misses.append(f"chain {index} {where} after {length} flops, at net {net}")
                break
            kind, stop, hop_parity = stops[0]
            parity ^= hop_parity
            if kind == "port":
                end = stop
            elif kind == "box":
                box, pin = stop
                box_index = index_of(pin)
                row = box_chains.get(box_index)
                if row is None:
                    misses.append(f"chain {index} enters {box}.{pin}, which has no chain table entry")
                    break
                length += row["length"]
                parity ^= row["invert"]
                passes.append(f"{box}.{box_index}")
                expected = f"{index // len(box_chains)}"
                if box_index != index % len(box_chains) or not box.endswith(expected):
                    misses.append(f"chain {index} runs through {box}.{pin}, not chain "
                                  f"{index % len(box_chains)} of the partition {expected}")
                net = flat.net_of(box, pin.replace("scan_in", "scan_out"))
            else:
                if stop in on_chain:
                    misses.append(f"chain {index} meets {stop} a second time")
                    break
                on_chain[stop] = index
                flops.append(stop)
                length += 1
                parity ^= 1 if "QN" in flat.pins[stop] else 0
                net = output_net(stop)
        domains = sorted({clock_of(flop) for flop in flops})
        row = {"index": index, "scan_in": scan_in, "scan_out": end, "length": length, "flops": len(flops),
               "invert": parity, "clocks": domains, "through": passes}
        chains.append(row)
        if end is not None and index_of(end) != index:
            misses.append(f"chain {index} comes out at {end}")
        if length == 0:
            misses.append(f"chain {index} holds no flop")
        if len(flops) > MAX_FLOPS:
            misses.append(f"chain {index} holds {len(flops)} flops, over {MAX_FLOPS}")
        if len(domains) > 1:
            misses.append(f"chain {index} mixes clocks {' '.join(domains)}")
        if passes and flops:
            misses.append(f"chain {index} runs through {' '.join(passes)} and own flops alike")

    if not scan_inputs:
        misses.append(f"{args.top} has no scan_in port")

    # The stitch step's own list must give the same chains in the same order.
    if args.stitch:
        listed = {}
        try:
            with open(args.stitch) as stitch:
                for number, line in enumerate(stitch, 1):
                    words = line.split()
                    if len(words) != 2 or not words[0].isdigit():
                        fail(f"{args.stitch}:{number}: cannot parse '{line.strip()}'")
                    listed.setdefault(int(words[0]), []).append(words[1].replace("\\", ""))
        except OSError as error:
            fail(f"cannot read {args.stitch}: {error.strerror}")
        traced = {}
        for flop, index in on_chain.items():
            traced.setdefault(index, []).append(flop)
        for index in sorted(set(listed) | set(traced)):
            if listed.get(index, []) != [f for f in traced.get(index, [])]:
                misses.append(f"chain {index} differs from the stitch list "
                              f"({len(traced.get(index, []))} traced, {len(listed.get(index, []))} listed)")

    # Every flop on a chain
    flops = [path for path, cell in flat.cells.items() if FLOP.match(cell)]
    loose = [path for path in flops if path not in on_chain]
    for path in loose[:20]:
        misses.append(f"flop {path} ({flat.cells[path]}) is on no chain")
    if len(loose) > 20:
        misses.append(f"... {len(loose) - 20} more flops on no chain")

    print(f"{'chain':>5} {'in':<14} {'out':<14} {'length':>7} {'invert':>6}  clocks")
    for row in chains:
        print(f"{row['index']:>5} {row['scan_in']:<14} {str(row['scan_out']):<14} {row['length']:>7} "
              f"{row['invert']:>6}  {' '.join(row['clocks']) or '-'} {' '.join(row['through'])}")
    longest = max((row["flops"] for row in chains), default=0)
    print(f"chains: {len(chains)}, flops: {len(flops)}, on chains: {len(on_chain)}, longest own chain: {longest}")

    if args.json:
        with open(args.json, "w") as out:
            json.dump({"top": args.top, "chains": chains}, out, indent=1)
    if args.plusargs:
        with open(args.plusargs, "w") as out:
            out.write(f"+chains={len(chains)}\n")
            for position, row in enumerate(chains):
                out.write(f"+chain{position}_port={row['index']}\n")
                out.write(f"+chain{position}_length={row['length']}\n")
                out.write(f"+chain{position}_invert={row['invert']}\n")

    verdict("chains", misses)


if __name__ == "__main__":
    main()
