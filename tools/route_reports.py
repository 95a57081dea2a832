#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys

# LOG LINES
CALL_END = re.compile(r"^\[INFO LPN-0001\] detailed_route: wall ")
ROUTER_LINE = re.compile(r"^\[(INFO|WARNING|ERROR)\s+DRT-\d+\]")
COUNT = re.compile(r"^\[INFO DRT-0199\]\s+Number of violations = (\d+)\.$")
COMPLETE = re.compile(r"^\[INFO DRT-0198\] Complete detail routing\.$")
TABLE_HEAD = re.compile(r"^Viol/Layer((?:\s+\S+)+)$")
TABLE_ROW = re.compile(r"^(\S(?:.*?\S)?)((?:\s+\d+)+)$")
LEFT_DETAIL = re.compile(r"^  \S")
UNCOUNTED = re.compile(
    r"^\[INFO DRT-9951\] Not counted as violations: (\d+) loops, (\d+) vias beside their pins, (\d+) faults on "
    r"fixed wire, on nets of under two pins or above the top layer \(check_wiring lists these three\), (\d+) as "
    r"told by DRT-9828 and 9916\.$")
UNWIRED = re.compile(r"^\[WARNING DRT-\d+\] (\d+) pieces of ports or MUSTJOIN pins are not wired to their net")
LEFT_OVER = re.compile(r"^\[WARNING DRT-9910\] (\d+) violations are left after \d+ rounds; ")
WIRE = re.compile(r"^Total wire length = (\d+) um\.$")
VIAS = re.compile(r"^Total number of vias = (\d+)\.$")
WROTE = re.compile(r"^wrote (\S+) sha256=([0-9a-f]{64}) generated-by: ")

# Lines of the summary that carry no figure of their own
PLAIN = [re.compile(pattern) for pattern in (
    r"^$",
    r"^\[INFO DRT-0267\] cpu time = ",
    r"^\[INFO DRT-9922\] \d+ um of the wire of nets with a non-default rule are written as TAPER\.$",
    r"^\[INFO DRT-9984\] Why: ",
    r"^Total wire length on LAYER \S+ = \d+ um\.$",
    r"^Up-via summary \(total \d+\):$",
    r"^-+$",
    r"^\s+\S+\s+\d+$",
    r"^\s+\d+$",
)]

UNCOUNTED_KINDS = ("loops", "vias beside pins", "wiring faults", "markers among cells or at blockages")

# DRC REPORT LINES
ENTRY_TYPE = re.compile(r"^violation type: (\S.*)$")
ENTRY_SOURCES = re.compile(r"^\tsrcs:( .*)?$")
ENTRY_BOX = re.compile(r"^\tbbox = \(\s*-?[\d.]+,\s*-?[\d.]+\s*\) - \(\s*-?[\d.]+,\s*-?[\d.]+\s*\) on Layer \S+$")

# SUMMARY LINES
SUMMARY = re.compile(r"^(router violations|nets routed again) (\d+)$")


class Unreadable(Exception):
    pass


def read_lines(path, what):
    if not os.path.isfile(path):
        raise Unreadable(f"no {what} {path}")
    try:
        with open(path, "rb") as handle:
            data = handle.read()
        return data, data.decode(errors="replace").split("\n")
    except OSError as error:
        raise Unreadable(f"cannot read {what} {path}: {error}")


# The end of the last detailed route in a stage's log: from the count before "Complete detail
# routing" to the call's closing line.
def read_log(path, report):
    _, lines = read_lines(path, "log")
    ends = [number for number, line in enumerate(lines) if CALL_END.match(line)]
    if not ends:
        raise Unreadable(f"{path} holds no finished detailed route")
    last = ends[-1]
    started = [number + 1 for number in range(last + 1, len(lines)) if ROUTER_LINE.match(lines[number])]
    if started:
        raise Unreadable(f"{path}:{started[0]}: a later detailed route has no end")
    first = ends[-2] + 1 if len(ends) > 1 else 0
    completes = [number for number in range(first, last) if COMPLETE.match(lines[number])]
    if len(completes) != 1:
        raise Unreadable(f"{path}: the last detailed route has {len(completes)} 'Complete detail routing' lines")
    counts = [number for number in range(first, completes[0]) if COUNT.match(lines[number])]
    if not counts:
        raise Unreadable(f"{path}: the last detailed route gives no count of violations")

    figures = {"violations": None, "types": {}, "uncounted": None, "unwired": 0, "left_over": None,
               "wire_um": None, "vias": None, "report_sha": None}
    layers = None
    in_left = False
    for number in range(counts[-1], last + 1):
        line = lines[number]
        where = f"{path}:{number + 1}"
        if layers is not None:
            row = TABLE_ROW.match(line)
            if row and len(row.group(2).split()) == layers:
                kind = row.group(1)
                figures["types"][kind] = figures["types"].get(kind, 0) + sum(map(int, row.group(2).split()))
                continue
            layers = None
        if in_left and LEFT_DETAIL.match(line):
            continue
        in_left = False

        if match := COUNT.match(line):
            figures["violations"] = int(match.group(1))
            figures["types"] = {}
        elif match := TABLE_HEAD.match(line):
            layers = len(match.group(1).split())
        elif line.startswith("Violations left: "):
            in_left = True
        elif match := UNCOUNTED.match(line):
            figures["uncounted"] = dict(zip(UNCOUNTED_KINDS, map(int, match.groups())))
        elif match := UNWIRED.match(line):
            figures["unwired"] += int(match.group(1))
        elif match := LEFT_OVER.match(line):
            figures["left_over"] = int(match.group(1))
        elif match := WIRE.match(line):
            figures["wire_um"] = int(match.group(1))
        elif match := VIAS.match(line):
            figures["vias"] = int(match.group(1))
        elif match := WROTE.match(line):
            if os.path.basename(match.group(1)) != os.path.basename(report):
                raise Unreadable(f"{where}: the route wrote {match.group(1)}, not a {os.path.basename(report)}")
            figures["report_sha"] = match.group(2)
        elif COMPLETE.match(line) or CALL_END.match(line) or any(pattern.match(line) for pattern in PLAIN):
            pass
        else:
            raise Unreadable(f"{where}: cannot parse '{line}'")
    if figures["wire_um"] is None or figures["vias"] is None:
        raise Unreadable(f"{path}: the last detailed route gives no wire length or via count")
    return figures


# The router's DRC report: three lines to a violation
def read_report(path):
    data, lines = read_lines(path, "report")
    if lines and lines[-1] == "":
        lines.pop()
    types = {}
    for number in range(0, len(lines), 3):
        entry = lines[number:number + 3]
        match = ENTRY_TYPE.match(entry[0])
        if not match:
            raise Unreadable(f"{path}:{number + 1}: cannot parse '{entry[0]}'")
        if len(entry) < 3:
            raise Unreadable(f"{path}: ends inside violation {number // 3 + 1} (line {number + len(entry)})")
        for offset, pattern in ((1, ENTRY_SOURCES), (2, ENTRY_BOX)):
            if not pattern.match(entry[offset]):
                raise Unreadable(f"{path}:{number + offset + 1}: cannot parse '{entry[offset]}'")
        types[match.group(1)] = types.get(match.group(1), 0) + 1
    return types, hashlib.sha256(data).hexdigest()


# The stage's own route.txt
def read_summary(path):
    _, lines = read_lines(path, "summary")
    if lines and lines[-1] == "":
        lines.pop()
    figures = {}
    for number, line in enumerate(lines):
        match = SUMMARY.match(line)
        if not match or match.group(1) in figures:
            raise Unreadable(f"{path}:{number + 1}: cannot parse '{line}'")
        figures[match.group(1)] = int(match.group(2))
    if "router violations" not in figures:
        raise Unreadable(f"{path} has no 'router violations' line")
    return figures


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def judge(name, log, report, summary):
    try:
        route = read_log(log, report)
        types, report_sha = read_report(report)
        stated = read_summary(summary)
    except Unreadable as error:
        print(f"FAIL {name}: {error}")
        return False

    violations = route["violations"]
    opens = route["types"].get("Open", 0)
    uncounted = route["uncounted"] or dict.fromkeys(UNCOUNTED_KINDS, 0)
    entries = sum(types.values())
    misses = []
    if violations:
        kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(route["types"].items()))
        misses.append(f"{plural(violations, 'router violation')} ({kinds})")
    if opens or types.get("Open", 0):
        misses.append(f"{plural(max(opens, types.get('Open', 0)), 'open')} (unrouted or partly routed nets)")
    if route["unwired"]:
        misses.append(f"{route['unwired']} port or MUSTJOIN pieces not wired")
    if any(uncounted.values()):
        kinds = ", ".join(f"{count} {kind}" for kind, count in uncounted.items() if count)
        misses.append(f"markers that the router does not count ({kinds})")
    if route["left_over"] is not None and route["left_over"] != violations:
        misses.append(f"the log leaves {route['left_over']} violations after counting {violations}")
    if stated["router violations"] != violations:
        misses.append(f"route.txt gives {stated['router violations']} violations, the log {violations}")
    if entries != violations:
        misses.append(f"drc.rpt holds {entries} violations, the log {violations}")
    if route["report_sha"] is None:
        misses.append("the log does not show drc.rpt written")
    elif route["report_sha"] != report_sha:
        misses.append("drc.rpt is not the file that the router wrote")

    rerouted = stated.get("nets routed again")
    figures = (f"{plural(violations, 'violation')}, {opens} open, {sum(uncounted.values())} uncounted; "
               f"drc.rpt {entries}, route.txt {stated['router violations']}; "
               f"{route['wire_um']} um, {route['vias']} vias"
               + ("" if rerouted is None else f", {plural(rerouted, 'net')} routed again"))
    if misses:
        print(f"MISS {name}: {'; '.join(misses)} [{figures}]")
        return False
    print(f"ok   {name}: {figures}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", nargs=4, action="append", required=True,
                        metavar=("NAME", "LOG", "DRC_REPORT", "ROUTE_TXT"))
    stages = parser.parse_args().stage
    failed = [stage[0] for stage in stages if not judge(*stage)]
    if failed:
        print(f"FAIL route reports: {len(failed)} of {len(stages)} stages ({', '.join(failed)})")
        sys.exit(1)
    print(f"PASS route reports: {plural(len(stages), 'stage')}")


if __name__ == "__main__":
    main()
