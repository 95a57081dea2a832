import argparse
import re
import sys

import odb
from openroad import Design, Tech

UTILIZATION = (62.0, 66.0)       # the specification's 64%, within two points either way
CHANNEL_UM = 12.0
M7_RESERVED = 1.0 / 3.0
TOP_LAYER = {"part": "M6", "top": "M7"}
PHYSICAL = re.compile(r"^(FILLER|DECAP)")

# Pin sides: a name pattern and the edge that it must stand on
PART_SIDES = [
    (r"^(req|ret)_", "north"),
    (r"^lane_", "south"),
]
TOP_SIDES = [
    (r"^(req|ret)\d_", "north"),
    (r"^lp_", "south"),
    (r"^(reg_|pwr_|clk$|rclk$|rst_n$|rrst_n$|scan_)", "west"),
]
FACING = {"part": r"reorder", "top": r"."}      # macros that must stand in facing pairs
PAIRED_MASTERS = {"part": "fakeregfile_128x64", "top": "fakeram_256x128"}
BANK_ORIENTATIONS = {"R0", "MY"}


def plain_name(inst):
    return inst.getName().replace("\\", "")


class Report:
    def __init__(self):
        self.misses = []

    def item(self, ok, text):
        print(f"{'ok  ' if ok else 'MISS'} {text}")
        if not ok:
            self.misses.append(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="the technology LEF first")
    parser.add_argument("--settings", action="append", default=[], help="layout scripts that set routing layers")
    args = parser.parse_args()

    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    if block is None:
        print(f"FAIL no design in {args.def_file}")
        sys.exit(1)
    unplaced = [i.getName() for i in block.getInsts() if not i.isPlaced()]
    report = Report()
    dbu = block.getDbUnitsPerMicron()
    um = lambda value: value / dbu
    die = block.getDieArea()
    core = block.getCoreArea()
    report.item(not unplaced, f"placement: {len(unplaced)} unplaced instances {' '.join(unplaced[:5])}")

    # UTILIZATION
    # Cells, taps and macros over the core; fill and decaps are left out.
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not PHYSICAL.match(master.getName()):
            area += master.getWidth() * master.getHeight()
    core_area = core.dx() * core.dy()
    utilization = 100.0 * area / core_area
    if args.level == "part":
        low, high = UTILIZATION
        report.item(low <= utilization <= high,
                    f"utilization {utilization:.1f}% of a {um(core.dx()):.1f} x {um(core.dy()):.1f} um core "
                    f"(target 64%, {low:.0f} to {high:.0f}%)")
    else:
        print(f"     utilization {utilization:.1f}% (no target at the top)")

    # CHANNELS
    # Two hard blocks face each other across a gap where their spans overlap and no
    # other block lies between; the gap is a channel where the overlap is at least as
    # long as the gap is wide. A channel wider than 12 um needs a placement region.
    blocks = [i for i in block.getInsts() if i.getMaster().isBlock()]
    regions = [box for region in block.getRegions() for box in region.getBoundaries()]

    def covered(x0, y0, x1, y1):
        need = (x1 - x0) * (y1 - y0)
        if need <= 0:
            return True
        pieces = []
        for box in regions:
            a0, b0 = max(x0, box.xMin()), max(y0, box.yMin())
            a1, b1 = min(x1, box.xMax()), min(y1, box.yMax())
            if a1 > a0 and b1 > b0:
                pieces.append((a0, b0, a1, b1))
        xs = sorted({p[0] for p in pieces} | {p[2] for p in pieces})
        total = 0
        for left, right in zip(xs, xs[1:]):
            spans = sorted((p[1], p[3]) for p in pieces if p[0] <= left and p[2] >= right)
            end = None
            length = 0
            for low, high in spans:
                if end is None or low > end:
                    length += high - low
                    end = high
                elif high > end:
                    length += high - end
                    end = high
            total += (right - left) * length
        return total >= 0.99 * need

    channels = 0
    widest = 0.0
    for i, a in enumerate(blocks):
        for b in blocks[i + 1:]:
            ba, bb = a.getBBox(), b.getBBox()
            for axis in ("x", "y"):
                if axis == "x":
                    overlap = min(ba.yMax(), bb.yMax()) - max(ba.yMin(), bb.yMin())
                    left, right = (ba, bb) if ba.xMin() <= bb.xMin() else (bb, ba)
                    gap = right.xMin() - left.xMax()
                    rect = (left.xMax(), max(ba.yMin(), bb.yMin()), right.xMin(), min(ba.yMax(), bb.yMax()))
                else:
                    overlap = min(ba.xMax(), bb.xMax()) - max(ba.xMin(), bb.xMin())
                    low, high = (ba, bb) if ba.yMin() <= bb.yMin() else (bb, ba)
                    gap = high.yMin() - low.yMax()
                    rect = (max(ba.xMin(), bb.xMin()), low.yMax(), min(ba.xMax(), bb.xMax()), high.yMin())
                if overlap <= 0 or gap <= 0 or overlap < gap:
                    continue
                between = False
                for c in blocks:
                    if c in (a, b):
                        continue
                    bc = c.getBBox()
                    if bc.xMin() < rect[2] and bc.xMax() > rect[0] and bc.yMin() < rect[3] and bc.yMax() > rect[1]:
                        between = True
                        break
                if between:
                    continue
                channels += 1
                if um(gap) > CHANNEL_UM + 1e-6:
                    inside = covered(*rect)
                    report.item(inside, f"channel of {um(gap):.2f} um between {plain_name(a)} and {plain_name(b)}"
                                        f"{' inside a placement region' if inside else ', with no placement region'}")
                else:
                    widest = max(widest, um(gap))
    print(f"     {channels} channels between {len(blocks)} hard blocks, widest plain one {widest:.2f} um")

    # PIN SIDES
    def side(bterm):
        box = bterm.getBBox()
        if box.yMax() >= die.yMax():
            return "north"
        if box.yMin() <= die.yMin():
            return "south"
        if box.xMin() <= die.xMin():
            return "west"
        if box.xMax() >= die.xMax():
            return "east"
        return "inside"

    pins = [t for t in block.getBTerms() if t.getSigType() not in ("POWER", "GROUND")]
    unplaced_pins = [t.getName() for t in pins if not t.getBPins()]
    report.item(not unplaced_pins, f"pins: {len(unplaced_pins)} unplaced {' '.join(unplaced_pins[:5])}")
    rules = PART_SIDES if args.level == "part" else TOP_SIDES
    wrong = {}
    for bterm in pins:
        if not bterm.getBPins():
            continue
        name = bterm.getName()
        for pattern, edge in rules:
            if re.search(pattern, name):
                if side(bterm) != edge:
                    wrong.setdefault(edge, []).append(f"{name} ({side(bterm)})")
                break
        else:
            if args.level == "top":
                wrong.setdefault("a stated edge", []).append(name)
    for pattern, edge in rules:
        report.item(edge not in wrong, f"pins on the {edge} edge: " + (" ".join(wrong[edge][:8]) + " are not"
                                                                       if edge in wrong else "all there"))
    if "a stated edge" in wrong:
        report.item(False, f"pins with no stated edge: {' '.join(wrong['a stated edge'][:8])}")

    def centre_x(bterm):
        box = bterm.getBBox()
        return (box.xMin() + box.xMax()) / 2

    if args.level == "part":
        # Lane k in the k-th of LANES equal parts of the south edge
        lane_pins = {}
        lanes = len([t for t in pins if re.match(r"^lane_req_valid(\[\d+\])?$", t.getName())])
        widths = {}
        for bterm in pins:
            match = re.match(r"^(lane_\w+?)(\[(\d+)\])?$", bterm.getName())
            if match:
                widths[match.group(1)] = widths.get(match.group(1), 0) + 1
        for bterm in pins:
            match = re.match(r"^(lane_\w+?)(\[(\d+)\])?$", bterm.getName())
            if not match or not bterm.getBPins() or lanes == 0:
                continue
            bit = int(match.group(3) or 0)
            lane = bit // (widths[match.group(1)] // lanes)
            lane_pins.setdefault(lane, []).append(bterm)
        part_width = die.dx() / max(lanes, 1)
        for lane in range(lanes):
            outside = [t.getName() for t in lane_pins.get(lane, [])
                       if not (die.xMin() + lane * part_width <= centre_x(t) <= die.xMin() + (lane + 1) * part_width)]
            report.item(not outside and lane in lane_pins,
                        f"lane {lane}: {len(lane_pins.get(lane, []))} pins, "
                        + (f"{len(outside)} outside its part of the south edge ({' '.join(outside[:4])})"
                           if outside else f"all within {um(lane * part_width):.1f} to "
                                           f"{um((lane + 1) * part_width):.1f} um"))
    else:
        # Link pins of partitions 0 to 3 from west to east
        spans = {}
        for bterm in pins:
            match = re.match(r"^(req|ret)(\d)_", bterm.getName())
            if match and bterm.getBPins():
                low, high = spans.get(int(match.group(2)), (None, None))
                x = centre_x(bterm)
                spans[int(match.group(2))] = (x if low is None else min(low, x), x if high is None else max(high, x))
        order = all(p in spans for p in range(4)) and all(spans[p][1] < spans[p + 1][0] for p in range(3))
        report.item(order, "link pins in partition order from west to east: " +
                    " ".join(f"{p}: {um(spans[p][0]):.1f}-{um(spans[p][1]):.1f}" for p in sorted(spans)))

    # MACROS
    # The side of a macro that holds its signal pins, from the placed pin shapes.
    def pin_side(inst):
        xs = []
        ys = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = iterm.getBBox()
            xs.append((box.xMin() + box.xMax()) / 2)
            ys.append((box.yMin() + box.yMax()) / 2)
        if not xs:
            return None
        box = inst.getBBox()
        x = sum(xs) / len(xs)
        y = sum(ys) / len(ys)
        distances = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
        return min(distances, key=distances.get)

    paired = [i for i in blocks if i.getMaster().getName() == PAIRED_MASTERS[args.level]
              and re.search(FACING[args.level], i.getName())]
    if args.level == "top":
        wrong = [f"{plain_name(i)} {i.getOrient()}" for i in paired if i.getOrient() not in BANK_ORIENTATIONS]
        report.item(not wrong, f"bank orientations R0 and MY: {len(paired)} banks"
                               + (f", not {' '.join(wrong[:4])}" if wrong else ""))
    report.item(len(paired) > 0, f"{len(paired)} macros that stand in facing pairs")
    opposite = {"east": "west", "west": "east", "north": "south", "south": "north"}
    unpaired = []
    for inst in paired:
        facing = pin_side(inst)
        box = inst.getBBox()
        partner = None
        nearest = None
        for other in paired:
            if other is inst:
                continue
            ob = other.getBBox()
            if facing in ("east", "west"):
                overlap = min(box.yMax(), ob.yMax()) - max(box.yMin(), ob.yMin())
                gap = ob.xMin() - box.xMax() if facing == "east" else box.xMin() - ob.xMax()
                span = box.yMax() - box.yMin()
            else:
                overlap = min(box.xMax(), ob.xMax()) - max(box.xMin(), ob.xMin())
                gap = ob.yMin() - box.yMax() if facing == "north" else box.yMin() - ob.yMax()
                span = box.xMax() - box.xMin()
            if overlap >= span / 2 and gap >= 0 and (nearest is None or gap < nearest):
                nearest = gap
                partner = other
        if partner is None or pin_side(partner) != opposite.get(facing):
            unpaired.append(f"{plain_name(inst)} ({inst.getOrient()}, pins {facing})")
    report.item(not unpaired, "facing pairs: " + (f"{len(unpaired)} macros face no partner: {' '.join(unpaired[:4])}"
                                                 if unpaired else f"all {len(paired)} macros face a partner"))
    for inst in blocks:
        if inst not in paired:
            print(f"     {plain_name(inst)}: {inst.getMaster().getName()} {inst.getOrient()}, pins {pin_side(inst)}")

    # ROUTING LAYERS
    top_layer = tech.getDB().getTech().findLayer(TOP_LAYER[args.level])
    limit = top_layer.getRoutingLevel()
    over = {}
    routed = 0
    m7_spans = []
    m7 = tech.getDB().getTech().findLayer("M7")
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        routed += 1
        decoder.begin(wire)
        layer = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layer = decoder.getLayer()
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                layer = decoder.getTechVia().getTopLayer()
            elif opcode == odb.dbWireDecoder.VIA:
                layer = decoder.getVia().getTopLayer()
            else:
                if opcode == odb.dbWireDecoder.POINT and layer is not None and layer.getName() == "M7":
                    x = decoder.getPoint()[0]
                    half = m7.getWidth() // 2
                    m7_spans.append((x - half, x + half))
                continue
            if layer is not None and layer.getRoutingLevel() > limit:
                over.setdefault(layer.getName(), set()).add(net.getName())
    for bterm in pins:
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    over.setdefault(layer.getName(), set()).add(bterm.getName())

    settings = []
    variables = {}
    for path in args.settings:
        try:
            with open(path) as script:
                for line in script:
                    match = re.search(r"set_routing_layers\b.*-signal\s+\S+-(\$?[\w:()]+)", line)
                    if match:
                        settings.append((path, match.group(1)))
                    match = re.match(r"\s*set\s+(\w+)\s+(M\d+)\s*$", line)
                    if match:
                        variables[match.group(1)] = match.group(2)
        except OSError as error:
            report.item(False, f"cannot read {path}: {error.strerror}")
    for path, layer in settings:
        layer = variables.get(layer.lstrip("$"), layer)
        found = tech.getDB().getTech().findLayer(layer)
        report.item(found is not None and found.getRoutingLevel() <= limit,
                    f"{path} routes signals to {layer}")
    report.item(not over, f"signal routing up to {TOP_LAYER[args.level]}: {routed} routed nets"
                          + "".join(f", {len(nets)} on {name} ({' '.join(sorted(nets)[:3])})"
                                    for name, nets in sorted(over.items())))
    if routed == 0 and not settings:
        report.item(False, "no routed net and no routing layer setting to judge")

    # M7 RESERVATION
    # A track counts as used where a wire, a strap or a via on M7 comes closer to it
    # than a wire's half width and spacing.
    if args.level == "top":
        for net in block.getNets():
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if sbox.isVia():
                        via = sbox.getTechVia() or sbox.getBlockVia()
                        x, y = sbox.getViaXY()
                        for box in via.getBoxes():
                            if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
                                m7_spans.append((x + box.xMin(), x + box.xMax()))
                    elif sbox.getTechLayer() is not None and sbox.getTechLayer().getName() == "M7":
                        m7_spans.append((sbox.xMin(), sbox.xMax()))
        for inst in blocks:
            transform = inst.getTransform()
            for box in inst.getMaster().getObstructions():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
                    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    m7_spans.append((min(c.x() for c in corners), max(c.x() for c in corners)))
        grid = block.findTrackGrid(m7)
        tracks = [x for x in (grid.getGridX() if grid else []) if die.xMin() <= x <= die.xMax()]
        report.item(len(tracks) > 0, f"M7 track grid: {len(tracks)} tracks")
        keep = m7.getWidth() // 2 + m7.getSpacing()
        spans = sorted((low - keep, high + keep) for low, high in m7_spans)
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        used = 0
        index = 0
        for x in sorted(tracks):
            while index < len(merged) and merged[index][1] <= x:
                index += 1
            if index < len(merged) and merged[index][0] < x:
                used += 1
        free = len(tracks) - used
        share = free / len(tracks) if tracks else 0.0
        report.item(share >= M7_RESERVED, f"M7 tracks free of wires and straps: {free} of {len(tracks)}, "
                                          f"{100 * share:.1f}% (at least a third)")

    if report.misses:
        print(f"FAIL floorplan {args.level}: {len(report.misses)} misses")
        sys.exit(1)
    print(f"PASS floorplan {args.level}")


main()
