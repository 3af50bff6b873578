#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import tkinter
import zlib

DIRECTIONS = {"Metal2": "vertical", "Metal3": "horizontal", "Metal4": "vertical", "Metal5": "horizontal"}
PITCH_UM = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
MACRO_COLOUR = (90, 90, 90)


def read_adjustments(settings):
    tcl = tkinter.Tcl()
    tcl.eval("source {%s}" % settings)
    words = tcl.splitlist(tcl.eval("set route_adjustments"))
    return {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}


def read_def(path):
    """Die area and the boxes of the placed blocks, in database units."""
    units = 1000
    die = None
    macros = []
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        die = tuple(int(value) for value in match.groups())
    for name, x, y, orient in re.findall(r"- \S+ (RM_IHPSG13_\w+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        macros.append((name, int(x), int(y), orient))
    return units, die, macros


def macro_sizes(names):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = {}
    for name in names:
        with open(os.path.join(kit, name + ".lef")) as stream:
            match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", stream.read())
        sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_segments(path):
    """Wire segments of the global routes by layer: x0, y0, x1, y1 at routing-cell centres, in database units."""
    segments = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 6 and words[2] == words[5] and words[2] in DIRECTIONS:
                x0, y0, x1, y1 = int(words[0]), int(words[1]), int(words[3]), int(words[4])
                if (x0, y0) != (x1, y1):
                    segments.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), words[2]))
    return segments


def colour(ratio):
    """Blue through green and yellow to red at full use."""
    stops = [(0.0, (20, 30, 120)), (0.4, (30, 150, 60)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    ratio = max(0.0, min(1.0, ratio))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the use of each global-routing cell, the busiest layer's "
                                     "wire demand over its adjusted track capacity, from the global routes.")
    parser.add_argument("--segments", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--scale", type=int, default=2, help="pixels per routing cell")
    args = parser.parse_args()

    adjustments = read_adjustments(args.settings)
    units, die, macros = read_def(args.def_file)
    segments = read_segments(args.segments)
    if die is None or not segments:
        print("congestion map: no die area in %s or no wire in %s" % (args.def_file, args.segments))
        return 1

    # The routing cell is the shortest step of any wire. A wire uses one track on each cell edge that it crosses,
    # which is booked to the cell west or south of that edge.
    cell = min(max(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in segments)
    columns = (die[2] - die[0] + cell - 1) // cell
    rows = (die[3] - die[1] + cell - 1) // cell
    demand = {layer: [0] * (columns * rows) for layer in DIRECTIONS}
    for x0, y0, x1, y1, layer in segments:
        first_column, last_column = (x0 - die[0]) // cell, (x1 - die[0]) // cell
        first_row, last_row = (y0 - die[1]) // cell, (y1 - die[1]) // cell
        if DIRECTIONS[layer] == "horizontal":
            for column in range(first_column, last_column):
                demand[layer][first_row * columns + column] += 1
        else:
            for row in range(first_row, last_row):
                demand[layer][row * columns + first_column] += 1

    capacity = {layer: cell / units / PITCH_UM[layer] * (1.0 - adjustments.get(layer, 0.0)) for layer in DIRECTIONS}
    usage = [max(demand[layer][index] / capacity[layer] for layer in DIRECTIONS) for index in range(columns * rows)]

    sizes = macro_sizes({name for name, _, _, _ in macros})
    blocked = set()
    for name, x, y, orient in macros:
        width, height = sizes[name]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        for row in range((y - die[1]) // cell, (y + int(height * units) - die[1]) // cell):
            for column in range((x - die[0]) // cell, (x + int(width * units) - die[0]) // cell):
                blocked.add(row * columns + column)

    width, height = columns * args.scale, rows * args.scale
    pixels = []
    for pixel_row in range(height):
        row = rows - 1 - pixel_row // args.scale
        for pixel_column in range(width):
            index = row * columns + pixel_column // args.scale
            pixels.append(MACRO_COLOUR if index in blocked else colour(usage[index]))
    write_png(args.png, pixels, width, height)

    open_cells = [usage[index] for index in range(columns * rows) if index not in blocked]
    bands = [(0.5, "over 50%"), (0.8, "over 80%"), (1.0, "at or over 100%")]
    with open(args.report, "w") as stream:
        stream.write("routing cell %.2f um, %d x %d cells, %d wire segments\n" % (cell / units, columns, rows,
                                                                           len(segments)))
        for layer in DIRECTIONS:
            stream.write("%-7s capacity %.1f tracks a cell after adjustment %.2f\n" % (
                layer, capacity[layer], adjustments.get(layer, 0.0)))
        for limit, label in bands:
            stream.write("cells %-16s %6d (%.2f%%)\n" % (label, sum(1 for value in open_cells if value >= limit),
                                                         100.0 * sum(1 for value in open_cells if value >= limit) / len(open_cells)))
        stream.write("busiest cell %.0f%%\n" % (100.0 * max(open_cells)))
    print("congestion map: %s, busiest cell %.0f%%" % (args.png, 100.0 * max(open_cells)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
