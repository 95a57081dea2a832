#!/usr/bin/env python3

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("instance", help="for example u_clamp_ret_valid")
parser.add_argument("pin", help="for example open")
parser.add_argument("value", help="for example 1'b1")
args = parser.parse_args()

with open(args.source) as rtl:
    text = rtl.read()
pattern = r"(\b" + re.escape(args.instance) + r"\s*\([^;]*?\." + re.escape(args.pin) + r"\s*\()([^()]*)(\))"
text, count = re.subn(pattern, lambda match: match.group(1) + args.value + match.group(3), text)
if count != 1:
    print(f"FAIL no pin {args.pin} of {args.instance} in {args.source}")
    sys.exit(1)
with open(args.target, "w") as rtl:
    rtl.write(text)
