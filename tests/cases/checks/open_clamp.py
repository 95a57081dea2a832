#!/usr/bin/env python3
"""Copy the top's RTL with one clamp held open, a bad input for the power-off bench."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("clamp")
args = parser.parse_args()

with open(args.source) as rtl:
    text = rtl.read()
pattern = r"(" + re.escape(args.clamp) + r"\s*\([^;]*?\.open\s*\()([^()]*)(\))"
text, count = re.subn(pattern, r"\g<1>1'b1\g<3>", text)
if count != 1:
    print(f"FAIL no clamp {args.clamp} in {args.source}")
    sys.exit(1)
with open(args.target, "w") as rtl:
    rtl.write(text)
