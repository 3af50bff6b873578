#!/usr/bin/env python3
import argparse
import re
import sys

BUS = re.compile(r"^(\w+)\[(\d+)\]$")
# Statements inside a pin or the obstruction that carry nothing the summary needs.
SKIPPED = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL",
           "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR", "ANTENNADIFFAREA",
           "SHAPE"}


def fail(message):
    print("abstract pins: FAIL " + message)
    sys.exit(1)


def statements(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read the abstract: %s" % error)
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            yield number, line.rstrip(";").split()


def read_abstract(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    for number, words in statements(path):
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                fail("%s line %d: a second macro %s" % (path, number, words[1]))
            macro = words[1]
        elif macro is None or keyword in {"FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"}:
            continue
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
            pin = None
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "PORT":
            layer = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if layer is None:
                fail("%s line %d: a rectangle before any layer" % (path, number))
            box = tuple(float(value) for value in words[1:5])
            if section == "pin" and pin is not None:
                pin["shapes"].append((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                fail("%s line %d: a rectangle outside a pin or the obstruction" % (path, number))
        elif keyword == "END":
            if len(words) > 1 and words[1] in pins:
                pin = None
                section = None
            elif len(words) > 1 and words[1] == macro:
                break
            elif len(words) == 1 and section == "obs":
                section = None
        elif keyword in SKIPPED:
            continue
        else:
            fail("%s line %d is not understood: %s" % (path, number, " ".join(words)))
    if macro is None:
        fail("%s holds no macro" % path)
    if size is None:
        fail("macro %s has no size" % macro)
    if not pins:
        fail("macro %s has no pins" % macro)
    for name, entry in pins.items():
        if not entry["shapes"]:
            fail("pin %s has no shape" % name)
        if entry["direction"] is None:
            fail("pin %s has no direction" % name)
    return macro, size, pins, obstructions


def edge_of(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    edges = []
    if abs(x0) < 1e-6:
        edges.append(("west", (y0 + y1) / 2))
    if abs(x1 - width) < 1e-6:
        edges.append(("east", (y0 + y1) / 2))
    if abs(y0) < 1e-6:
        edges.append(("south", (x0 + x1) / 2))
    if abs(y1 - height) < 1e-6:
        edges.append(("north", (x0 + x1) / 2))
    return edges


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def signal_groups(pins, size):
    groups = {}
    order = []
    for name, entry in pins.items():
        if entry["use"] in {"POWER", "GROUND"}:
            continue
        if len(entry["shapes"]) != 1:
            fail("signal pin %s has %d shapes, not one" % (name, len(entry["shapes"])))
        layer, box = entry["shapes"][0]
        edges = edge_of(box, size)
        if len(edges) != 1:
            fail("signal pin %s is not on exactly one edge of the die" % name)
        edge, along = edges[0]
        match = BUS.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in groups:
            groups[base] = []
            order.append(base)
        groups[base].append((bit, entry["direction"].lower(), edge, layer, along, box))
    rows = []
    for base in order:
        members = sorted(groups[base], key=lambda member: member[4])
        if len({(member[1], member[2], member[3]) for member in members}) != 1:
            fail("pins of %s differ in direction, edge or layer" % base)
        _, direction, edge, layer, _, box = members[0]
        positions = [member[4] for member in members]
        bits = [member[0] for member in members]
        if bits[0] is None:
            label = "``%s``" % base
        else:
            label = "``%s[%d:%d]``" % (base, max(bits), min(bits))
        if len(members) > 1:
            steps = [b - a for a, b in zip(positions, positions[1:])]
            span = "%.2f to %.2f" % (positions[0], positions[-1])
            ordered = bits in (sorted(bits), sorted(bits, reverse=True))
            order_note = "%d first" % bits[0] if ordered else "mixed"
            if max(steps) - min(steps) < 0.005:
                pitch = "%.2f" % steps[0]
            else:
                pitch = "%.2f to %.2f" % (min(steps), max(steps))
        else:
            span = "%.2f" % positions[0]
            order_note = ""
            pitch = ""
        pin_size = "%.2f x %.2f" % (box[2] - box[0], box[3] - box[1])
        rows.append((label, direction, edge, layer, len(members), span, pitch, order_note, pin_size))
    edge_rank = {"west": 0, "south": 1, "north": 2, "east": 3}
    rows.sort(key=lambda row: (edge_rank[row[2]], float(row[5].split()[0])))
    return table(("Group", "Dir", "Edge", "Layer", "Pins", "Position (um)", "Pitch (um)", "Bit order",
                  "Pin (um)"), rows)


def supply_straps(pins):
    rows = []
    for name, entry in pins.items():
        if entry["use"] not in {"POWER", "GROUND"}:
            continue
        layers = {layer for layer, _ in entry["shapes"]}
        if len(layers) != 1:
            fail("supply pin %s is on %s, not on one layer" % (name, ", ".join(sorted(layers))))
        boxes = sorted((box for _, box in entry["shapes"]), key=lambda box: box[0])
        widths = {round(box[2] - box[0], 3) for box in boxes}
        if len(widths) != 1:
            fail("straps of %s have widths %s" % (name, sorted(widths)))
        centres = [(box[0] + box[2]) / 2 for box in boxes]
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(steps) > 1:
            fail("straps of %s are not evenly spaced: %s" % (name, sorted(steps)))
        pitch = "%.2f" % steps.pop() if steps else ""
        low = min(box[1] for box in boxes)
        high = max(box[3] for box in boxes)
        rows.append((name, entry["use"].lower(), layers.pop(), len(boxes), "%.2f" % widths.pop(), pitch,
                     "%.2f to %.2f" % (centres[0], centres[-1]), "%.2f to %.2f" % (low, high)))
    if not rows:
        fail("the abstract has no supply pins")
    return table(("Net", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres x (um)", "y (um)"), rows)


def obstruction_table(obstructions, size):
    if not obstructions:
        fail("the abstract has no obstruction")
    rows = []
    for layer, boxes in obstructions.items():
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        whole = abs(x0) < 1e-6 and abs(y0) < 1e-6 and abs(x1 - size[0]) < 1e-6 and abs(y1 - size[1]) < 1e-6
        rows.append((layer, len(boxes), "%.2f %.2f %.2f %.2f" % (x0, y0, x1, y1), "yes" if whole else "no"))
    return table(("Layer", "Rectangles", "Extent (um)", "Whole die"), rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    arguments = parser.parse_args()

    macro, size, pins, obstructions = read_abstract(arguments.lef)
    tables = [signal_groups(pins, size), supply_straps(pins), obstruction_table(obstructions, size)]
    print("macro %s, die %.2f x %.2f um, %d pins" % (macro, size[0], size[1], len(pins)))
    for text in tables:
        print()
        print(text)


if __name__ == "__main__":
    main()
