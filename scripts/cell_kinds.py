#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
# Kinds as a metal-only fix would see them, in the order of the table: inverters, buffers and delay cells, 2-input
# nand and nor, 2-input and and or, 3 and 4 inputs, and-or-invert and or-and-invert, exclusive-or, multiplexers,
# flops, clock gates and ties.
KINDS = [
    ("inv", r"inv_\d+$"),
    ("buf", r"(buf|dlygate\w*)_\d+$"),
    ("nd/nr2", r"n(and|or)2b?_\d+$"),
    ("an/or2", r"(and|or)2_\d+$"),
    ("3-4in", r"n?(and|or)[34]b?_\d+$"),
    ("aoi", r"[ao]\d+[ao]i_\d+$"),
    ("xor", r"x\w*or\d_\d+$"),
    ("mux", r"mux\d_\d+$"),
    ("flop", r"s?df\w+_\d+$"),
    ("icg", r"slgcp_\d+$"),
    ("tie", r"tie(lo|hi)$"),
]


def kind_of(cell):
    name = cell[len("sg13g2_"):]
    for kind, pattern in KINDS:
        if re.match(pattern, name):
            return kind
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--units", nargs="+", required=True, help="instance prefixes, each a row")
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        print("cell kinds: FAIL cannot read the netlist: %s" % error)
        return 1
    counts = {unit: {} for unit in arguments.units}
    matched = 0
    for cell, name in INSTANCE.findall(text):
        name = name.lstrip("\\")
        for unit in arguments.units:
            if name.startswith(unit + "."):
                row = counts[unit]
                row[kind_of(cell)] = row.get(kind_of(cell), 0) + 1
                matched += 1
                break
    if not matched:
        print("cell kinds: FAIL no instance of %s in %s" % (", ".join(arguments.units), arguments.netlist))
        return 1

    columns = [kind for kind, _ in KINDS] + ["other"]
    print("%-12s %6s " % ("unit", "cells") + " ".join("%6s" % column for column in columns))
    for unit in arguments.units:
        row = counts[unit]
        total = sum(row.values())
        shares = " ".join("%5.1f%%" % (100.0 * row.get(column, 0) / total if total else 0) for column in columns)
        print("%-12s %6d %s" % (unit, total, shares))
    return 0


if __name__ == "__main__":
    sys.exit(main())
