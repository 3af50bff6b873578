#!/usr/bin/env python3
import argparse
import csv
import os
import sys

# The straps are the block's supply pins, and every via between them and Metal5 carries current that enters there.
STRAP_LAYER = "TopMetal1"
BELOW = "Metal5"
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
           "Node1 Y location", "Current"]


def fail(message):
    print("supply current: FAIL " + message)
    sys.exit(1)


def read_straps(path, net):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read the abstract: %s" % error)
    straps = []
    inside = False
    layer = None
    for line in lines:
        words = line.strip().rstrip(";").split()
        if not words:
            continue
        if words[:2] == ["PIN", net]:
            inside = True
        elif inside and words[:2] == ["END", net]:
            break
        elif inside and words[0] == "LAYER":
            layer = words[1]
        elif inside and words[0] == "RECT" and layer == STRAP_LAYER:
            straps.append((float(words[1]), float(words[3])))
    if not straps:
        fail("the abstract has no %s straps of %s" % (STRAP_LAYER, net))
    return sorted(straps)


def strap_currents(path, straps):
    currents = [0.0] * len(straps)
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail("cannot read the current file: %s" % error)
    with stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != COLUMNS:
            fail("%s has the columns %s" % (path, reader.fieldnames))
        vias = 0
        for row in reader:
            if {row["Node0 Layer"], row["Node1 Layer"]} != {BELOW, STRAP_LAYER}:
                continue
            try:
                end = "Node0" if row["Node0 Layer"] == STRAP_LAYER else "Node1"
                x = float(row[end + " X location"])
                current = abs(float(row["Current"]))
            except ValueError:
                fail("%s line %d cannot be read" % (path, reader.line_num))
            found = [index for index, (x0, x1) in enumerate(straps) if x0 <= x <= x1]
            if len(found) != 1:
                fail("a via at x = %.3f um lies under %d straps" % (x, len(found)))
            currents[found[0]] += current
            vias += 1
    if not vias:
        fail("%s has no via between %s and %s" % (path, BELOW, STRAP_LAYER))
    return currents


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--ir", required=True, help="the folder with NET.current.csv of the sign-off IR run")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    rows = []
    for net in arguments.nets:
        straps = read_straps(arguments.lef, net)
        currents = strap_currents(os.path.join(arguments.ir, net + ".current.csv"), straps)
        worst = max(range(len(straps)), key=lambda index: currents[index])
        rows.append((net, len(straps), 1000 * sum(currents), 1000 * sum(currents) / len(straps),
                     1000 * currents[worst], (straps[worst][0] + straps[worst][1]) / 2,
                     1000 * min(currents)))
    print("%-4s %6s %9s %9s %9s %10s %9s" % ("net", "straps", "total mA", "mean mA", "most mA", "at x um",
                                             "least mA"))
    for row in rows:
        print("%-4s %6d %9.2f %9.3f %9.3f %10.2f %9.3f" % row)


if __name__ == "__main__":
    main()
