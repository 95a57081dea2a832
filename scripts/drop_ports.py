#!/usr/bin/env python3
"""Copy a flat Verilog netlist without the named output ports."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", action="append", required=True, help="output port to drop (repeatable)")
args = parser.parse_args()

text = open(args.netlist).read()
for port in args.port:
    name = re.escape(port)
    # Port list, declaration and the assigns that drive it
    text, listed = re.subn(r"(\(|,)\s*" + name + r"\s*(?=[,)])", lambda m: "" if m.group(1) == "," else "(", text, count=1)
    text = re.sub(r"\(\s*,", "(", text, count=1)
    text, declared = re.subn(r"^\s*output\s+(\[[^]]*\]\s*)?" + name + r"\s*;\n", "", text, flags=re.M)
    text = re.sub(r"^\s*assign\s+" + name + r"(\[\d+\])?\s*=[^;]*;\n", "", text, flags=re.M)
    # Cells that drive the port directly, such as buffers that repair put there, keep an open output.
    text = re.sub(r"(\.\w+\()\s*" + name + r"(\[\d+\])?\s*\)", r"\1)", text)
    if not listed or not declared:
        sys.exit(f"drop_ports: {port} is not an output port of {args.netlist}")
    if re.search(r"(?<!\.)\b" + name + r"\b", text):
        sys.exit(f"drop_ports: {port} is still used in {args.netlist} after its port was dropped")

with open(args.output, "w") as out:
    out.write(text)
