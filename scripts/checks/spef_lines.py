#!/usr/bin/env python3

import re
import sys

NAME = r"\S+"
NUMBER = r"-?[\d.]+(?:[eE][-+]?\d+)?"
HEADER = re.compile(r'^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|'
                    r'T_UNIT|C_UNIT|R_UNIT|L_UNIT)\b')
SECTION = re.compile(r"^\*(NAME_MAP|PORTS|CONN|CAP|RES|END|POWER_NETS|GROUND_NETS)\s*$")
MAPPED = re.compile(rf"^\*\d+\s+{NAME}$")
PORT = re.compile(rf"^{NAME}\s+[IOB](\s+\*[CLSD].*)?$")
NET = re.compile(rf"^\*D_NET\s+{NAME}\s+{NUMBER}$")
CONNECTION = re.compile(rf"^\*[PI]\s+{NAME}\s+[IOB](\s+\*[CLSD].*)?$")
NODE = re.compile(rf"^\*N\s+{NAME}\s+\*C\s+{NUMBER}\s+{NUMBER}$")
CAPACITANCE = re.compile(rf"^\d+\s+{NAME}(\s+{NAME})?\s+{NUMBER}$")
RESISTANCE = re.compile(rf"^\d+\s+{NAME}\s+{NAME}\s+{NUMBER}$")


def main():
    misses = 0
    for path in sys.argv[1:]:
        try:
            spef = open(path)
        except OSError as error:
            print(f"FAIL cannot read {path}: {error.strerror}")
            sys.exit(1)
        section = None
        nets = 0
        with spef:
            for number, line in enumerate(spef, 1):
                text = line.split("//")[0].strip()
                if not text or HEADER.match(text):
                    continue
                if SECTION.match(text):
                    section = text[1:]
                    continue
                if NET.match(text):
                    section = "D_NET"
                    nets += 1
                    continue
                allowed = {
                    "NAME_MAP": [MAPPED],
                    "PORTS": [PORT],
                    "CONN": [CONNECTION, NODE],
                    "CAP": [CAPACITANCE],
                    "RES": [RESISTANCE],
                }.get(section, [])
                if not any(pattern.match(text) for pattern in allowed):
                    misses += 1
                    if misses <= 10:
                        print(f"MISS {path}:{number}: cannot parse '{text[:80]}'")
        print(f"{path}: {number} lines, {nets} nets")
        if nets == 0:
            misses += 1
            print(f"MISS {path}: no net")
    if misses:
        print(f"FAIL SPEF: {misses} lines not read")
        sys.exit(1)


if __name__ == "__main__":
    main()
