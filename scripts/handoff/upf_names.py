#!/usr/bin/env python3
"""Hold a UPF's names to the netlist and abstract it is handed off with: every domain element,
isolation signal and supply port must exist, and every interface cell must be a kit cell."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("upf")
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", required=True, help="the level's abstract")
parser.add_argument("--cell-lef", action="append", default=[])
args = parser.parse_args()

text = open(args.upf).read().replace("\\\n", " ")
netlist = open(args.netlist).read()
lef = open(args.lef).read()
cells = set()
for path in args.cell_lef:
    cells.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))

top_match = re.search(r"^set_design_top\s+(\S+)", text, re.M)
if not top_match:
    print("UPF FAIL: no set_design_top")
    sys.exit(1)
top = top_match.group(1)
module = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", netlist, re.M | re.S)
if not module:
    print(f"UPF FAIL: module {top} is not in {args.netlist}")
    sys.exit(1)
body = module.group(1)

misses = []
checked = 0
for line in text.splitlines():
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    elements = re.search(r"-elements\s+\{([^}]*)\}", line)
    if elements:
        for name in elements.group(1).split():
            checked += 1
            if not re.search(r"\s" + re.escape(name) + r"\s*\(", body):
                misses.append(f"element {name} is no instance of {top}")
    signal = re.search(r"-isolation_signal\s+\{?([^}\s]+)", line)
    if signal:
        checked += 1
        name = signal.group(1)
        if not re.search(r"\b" + re.escape(name) + r"\b", body):
            misses.append(f"isolation signal {name} is not in {top}")
    lib_cells = re.search(r"-lib_cells\s+\{([^}]*)\}", line)
    if lib_cells:
        for name in lib_cells.group(1).split():
            checked += 1
            if name not in cells:
                misses.append(f"interface cell {name} is no kit cell")
            elif not re.search(r"^\s*" + re.escape(name) + r"\s", body, re.M):
                misses.append(f"interface cell {name} is never placed in {top}")
    if words[0] == "create_supply_port":
        checked += 1
        if not re.search(r"^\s*PIN\s+" + re.escape(words[1]) + r"\s*$", lef, re.M):
            misses.append(f"supply port {words[1]} is no pin of the abstract")

if checked == 0:
    print("UPF FAIL: nothing to check")
    sys.exit(1)
for miss in misses:
    print(f"MISS {miss}")
print(f"UPF {'FAIL' if misses else 'PASS'}: {checked} names checked, {len(misses)} missing")
sys.exit(1 if misses else 0)
