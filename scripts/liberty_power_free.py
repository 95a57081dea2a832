#!/usr/bin/env python3
"""Copy a Liberty view without its power groups, so that a macro counts only the power given to it."""
import re
import sys

DROPPED_GROUPS = re.compile(r"^\s*(internal_power|leakage_power)\s*\(")
DROPPED_LINES = re.compile(r"^\s*cell_leakage_power\s*:")


def strip(lines):
    depth = 0
    kept = []
    dropped = 0
    for line in lines:
        if depth == 0 and DROPPED_GROUPS.match(line):
            depth = line.count("{") - line.count("}")
            dropped += 1
            if depth <= 0:
                raise SystemExit(f"unbalanced group on one line: {line.strip()}")
            continue
        if depth > 0:
            depth += line.count("{") - line.count("}")
            continue
        if DROPPED_LINES.match(line):
            dropped += 1
            continue
        kept.append(line)
    if depth != 0:
        raise SystemExit("unterminated power group at the end of the file")
    return kept, dropped


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        kept, dropped = strip(handle.readlines())
    if dropped == 0:
        raise SystemExit(f"{source}: no power group found")
    with open(target, "w") as handle:
        handle.writelines(kept)
    print(f"{target}: {dropped} power groups left out")


if __name__ == "__main__":
    main()
