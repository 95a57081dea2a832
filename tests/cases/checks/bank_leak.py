#!/usr/bin/env python3

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as rtl:
    text = rtl.read()
text, count = re.subn(r"(\.local_write\s*\()\s*(slot_write\[g\])\s*\)", r"\g<1>\g<2> | part_idle[0])", text)
if count != 1:
    print(f"FAIL no local write enable of the groups in {source}")
    sys.exit(1)
with open(target, "w") as rtl:
    rtl.write(text)
