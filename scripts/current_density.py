#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import os
import re
import sys

NETS = ("VDD", "VSS")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
BIN = 10.0
SLACK = 0.001
# The IR solver puts a via's nodes on its own grid, up to about 3 um from the cuts that the DEF places.
REACH = 3.0


Technology = collections.namedtuple("Technology", "kinds limits minimum_width cut_between vias units notes")


class Failure(Exception):
    pass


# TECHNOLOGY LEF
def read_lef(path):
    layers = []
    kinds = {}
    limits = {}
    minimum_width = {}
    vias = {}
    notes = []
    units = []
    block = None
    name = None
    ending = None
    via_layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line, _, comment = raw.partition("#")
            words = line.replace(";", " ; ").split()
            if "TEMPERATURE" in raw.upper():
                notes.append("line %d: %s" % (number, raw.strip()))
            if not words:
                continue
            keyword = words[0].upper()
            if block is None:
                if keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block, name, ending = keyword, None, keyword
                elif keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                    block, name, ending = keyword, words[1], words[1]
                    if keyword == "LAYER":
                        layers.append(name)
                    elif keyword == "VIA":
                        vias[name] = [None, 0, None]
                continue
            if keyword == "END" and words[1:2] == [ending]:
                block = None
            elif block == "UNITS":
                if keyword == "CURRENT" and (words[1].upper() != "MILLIAMPS" or float(words[2]) != 1):
                    raise Failure("%s:%d: current unit %s is not read" % (path, number, " ".join(words[1:3])))
                units.append(" ".join(words[:-1]))
            elif block == "VIA" and keyword == "LAYER":
                via_layer = words[1]
            elif block == "VIA" and keyword == "RECT" and kinds.get(via_layer) == "CUT":
                box = [float(value) for value in words[1:5]]
                entry = vias[name]
                entry[0] = via_layer
                entry[1] += 1
                entry[2] = box if entry[2] is None else [min(entry[2][0], box[0]), min(entry[2][1], box[1]),
                                                         max(entry[2][2], box[2]), max(entry[2][3], box[3])]
            elif block == "LAYER" and keyword == "TYPE":
                kinds[name] = words[1].upper()
            elif block == "LAYER" and keyword == "WIDTH" and len(words) == 3 and name not in minimum_width:
                minimum_width[name] = float(words[1])
            elif block == "LAYER" and keyword == "DCCURRENTDENSITY":
                if words[1].upper() != "AVERAGE" or len(words) != 4:
                    raise Failure("%s:%d: DCCURRENTDENSITY of %s is not a single average" % (path, number, name))
                unit = comment.strip().replace(" ", "")
                expected = "mA/um" if kinds.get(name) == "ROUTING" else "mA"
                if unit and unit != expected:
                    raise Failure("%s:%d: %s states its limit in %s, not %s" % (path, number, name, unit, expected))
                limits[name] = float(words[2])
    metals = [layer for layer in layers if kinds.get(layer) == "ROUTING"]
    cut_between = {}
    for lower, upper in zip(metals, metals[1:]):
        between = layers[layers.index(lower) + 1:layers.index(upper)]
        cuts = [layer for layer in between if kinds.get(layer) == "CUT"]
        if len(cuts) != 1:
            raise Failure("%s: no single cut layer between %s and %s" % (path, lower, upper))
        cut_between[(lower, upper)] = cuts[0]
    if not limits:
        raise Failure("%s has no DCCURRENTDENSITY" % path)
    return Technology(kinds, limits, minimum_width, cut_between, vias, units, notes)


# DEF SUPPLY WIRES AND VIAS
def read_def(path, lef_vias):
    units = None
    vias = dict(lef_vias)
    wires = collections.defaultdict(list)
    placed = collections.defaultdict(list)
    section = None
    text = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in ("VIAS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "VIAS":
                text += " " + line.strip()
                if line.rstrip().endswith(";"):
                    name, entry = def_via(text, units)
                    vias[name] = entry
                    text = ""
            elif section == "SPECIALNETS":
                special_wire(line, units, vias, wires, placed)
    if units is None or not wires:
        raise Failure("%s has no UNITS or no special wires" % path)
    return wires, placed


def def_via(text, units):
    words = text.replace(";", " ").split()
    name = words[1]
    if "+ ORIGIN" in text or "+ OFFSET" in text or "+ PATTERN" in text:
        raise Failure("via %s has an origin, offset or pattern, which is not read" % name)
    if "+ VIARULE" in text:
        cut_layer = words[words.index("LAYERS") + 2]
        cut_x, cut_y = (float(value) / units for value in words[words.index("CUTSIZE") + 1:][:2])
        space_x, space_y = (float(value) / units for value in words[words.index("CUTSPACING") + 1:][:2])
        rows, columns = (1, 1)
        if "ROWCOL" in words:
            rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:][:2])
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        return name, [cut_layer, rows * columns, [-half_x, -half_y, half_x, half_y]]
    return name, [None, 0, None]


def special_wire(line, units, vias, wires, placed):
    match = re.search(r"(?:\+ ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)?((?: \( \S+ \S+(?: \S+)? \))+)(?: (\S+))?\s*$",
                      line)
    if not match:
        return
    layer, width, points, via = match.groups()
    width = float(width) / units
    coordinates = []
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points):
        last = coordinates[-1] if coordinates else (None, None)
        coordinates.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
    if via:
        if via not in vias:
            raise Failure("special via %s has no definition" % via)
        x, y = coordinates[-1]
        cut_layer, cuts, box = vias[via]
        if cut_layer is None:
            raise Failure("special via %s is drawn, and only generated vias are read" % via)
        placed[cut_layer].append((x + box[0], y + box[1], x + box[2], y + box[3], cuts, len(placed[cut_layer])))
    if width > 0:
        for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
            wires[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), width))


def index(boxes, grow):
    table = collections.defaultdict(list)
    for box in boxes:
        for column in range(int(math.floor((box[0] - grow) / BIN)), int(math.floor((box[2] + grow) / BIN)) + 1):
            for row in range(int(math.floor((box[1] - grow) / BIN)), int(math.floor((box[3] + grow) / BIN)) + 1):
                table[(column, row)].append(box)
    return table


def near(table, x, y):
    return table.get((int(math.floor(x / BIN)), int(math.floor(y / BIN))), [])


def wire_width(table, x1, y1, x2, y2):
    widest = None
    for left, bottom, right, top, width in near(table, x1, y1):
        half = width / 2 + SLACK
        if y1 == y2 and bottom == top and abs(y1 - bottom) <= half:
            inside = left - half <= min(x1, x2) and max(x1, x2) <= right + half
        elif x1 == x2 and left == right and abs(x1 - left) <= half:
            inside = bottom - half <= min(y1, y2) and max(y1, y2) <= top + half
        else:
            inside = False
        if inside and (widest is None or width > widest):
            widest = width
    return widest


def via_at(table, nodes):
    best = None
    for x, y in nodes:
        column, row = int(math.floor(x / BIN)), int(math.floor(y / BIN))
        for step_x in (-1, 0, 1):
            for step_y in (-1, 0, 1):
                for box in table.get((column + step_x, row + step_y), []):
                    distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if distance <= REACH and (best is None or distance < best[0]):
                        best = (distance, box)
    return best[1] if best else None


# CURRENTS
def check_net(path, lef, wires, placed):
    kinds, limits, minimum_width, cut_between = lef[:4]
    wire_tables = {layer: index(boxes, 0.0) for layer, boxes in wires.items()}
    via_tables = {layer: index(boxes, SLACK) for layer, boxes in placed.items()}
    worst = {}
    counts = collections.Counter()
    bounded = collections.Counter()
    via_current = collections.defaultdict(float)
    via_where = {}
    if not os.path.isfile(path):
        raise Failure("%s is missing" % path)
    with open(path, newline="") as current_file:
        rows = csv.reader(current_file)
        if next(rows, None) != HEADER:
            raise Failure("%s: the header is not %s" % (path, ",".join(HEADER)))
        for number, row in enumerate(rows, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
                milliamperes = abs(float(amperes)) * 1000.0
            except ValueError:
                raise Failure("%s:%d: unreadable line %r" % (path, number, ",".join(row)))
            if not all(math.isfinite(value) for value in (x0, y0, x1, y1, milliamperes)):
                raise Failure("%s:%d: unreadable line %r" % (path, number, ",".join(row)))
            for layer in (layer0, layer1):
                if kinds.get(layer) != "ROUTING":
                    raise Failure("%s:%d: %s is not a routing layer of the LEF" % (path, number, layer))
            if layer0 == layer1:
                if layer0 not in limits:
                    raise Failure("%s:%d: %s has no DCCURRENTDENSITY" % (path, number, layer0))
                width = wire_width(wire_tables.get(layer0, {}), x0, y0, x1, y1)
                where = "%.3f, %.3f to %.3f, %.3f" % (x0, y0, x1, y1)
                if width is None and layer0 not in minimum_width:
                    raise Failure("%s:%d: %s has no WIDTH in the LEF" % (path, number, layer0))
                if width is None:
                    width = minimum_width[layer0]
                    bounded[layer0] += 1
                    where += ", minimum width"
                ratio = milliamperes / (limits[layer0] * width)
                counts[layer0] += 1
                where = "%.2f um wide, %s" % (width, where)
                if layer0 not in worst or ratio > worst[layer0][0]:
                    worst[layer0] = (ratio, milliamperes, where)
                continue
            pair = (layer0, layer1) if (layer0, layer1) in cut_between else (layer1, layer0)
            if pair not in cut_between:
                raise Failure("%s:%d: %s and %s are not adjacent metals" % (path, number, layer0, layer1))
            cut = cut_between[pair]
            if cut not in limits:
                raise Failure("%s:%d: %s has no DCCURRENTDENSITY" % (path, number, cut))
            box = via_at(via_tables.get(cut, {}), [(x0, y0), (x1, y1)])
            counts[cut] += 1
            if box is None:
                key = (cut, number)
                via_where[key] = (1, "1 cut, %.3f, %.3f, none in the DEF" % (x1, y1))
                bounded[cut] += 1
            else:
                key = (cut, box[5])
                via_where[key] = (box[4], "%d cuts, %.3f, %.3f" % (box[4], (box[0] + box[2]) / 2,
                                                               (box[1] + box[3]) / 2))
            via_current[key] += milliamperes
    if not counts:
        raise Failure("%s holds no segment" % path)
    for key, milliamperes in via_current.items():
        cut = key[0]
        cuts, where = via_where[key]
        ratio = milliamperes / (limits[cut] * cuts)
        if cut not in worst or ratio > worst[cut][0]:
            worst[cut] = (ratio, milliamperes, where)
    return worst, counts, bounded


def main():
    parser = argparse.ArgumentParser(
        description="Checks the supply currents of a sign-off IR run against the DC current limits of the "
        "technology LEF.")
    parser.add_argument("--run", required=True, help="the sign-off run's folder, which holds ir/NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the run read")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                      "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--report", help="also write the table here")
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        lef = read_lef(args.lef)
        wires, placed = read_def(args.def_file, lef.vias)
        lines.append("LEF units: %s, so limits are mA per um of width on a metal and mA per cut on a via"
                     % "; ".join(lef.units))
        lines.append("LEF temperature: %s" % ("; ".join(lef.notes) if lef.notes else "not stated"))
        lines.append("%-4s %-10s %8s %10s %7s  %s" % ("Net", "Layer", "Limit", "Worst mA", "Ratio", "Where"))
        for net in NETS:
            path = os.path.join(args.run, "ir", "%s.current.csv" % net)
            worst, counts, bounded = check_net(path, lef, wires, placed)
            for layer in sorted(worst, key=list(lef.kinds).index):
                ratio, milliamperes, where = worst[layer]
                verdict = "" if ratio <= 1 else "  OVER"
                failed |= ratio > 1
                lines.append("%-4s %-10s %8g %10.4f %7.4f  %s%s" % (net, layer, lef.limits[layer], milliamperes,
                                                                   ratio, where, verdict))
            for layer, count in sorted(bounded.items()):
                lines.append("%-4s %-10s %d of %d off the supply wires and vias of the DEF, taken at %s"
                             % (net, layer, count, counts[layer],
                                "one cut" if lef.kinds[layer] == "CUT" else "the minimum width"))
    except (OSError, Failure) as error:
        lines.append("FAIL current density: %s" % error)
        failed = True
    else:
        lines.append("FAIL current density: a ratio is over 1" if failed else
                     "PASS current density: every ratio of current to limit is at most 1")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
