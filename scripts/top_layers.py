import argparse
import os
import sys

import klayout.db as db

LAYERS = ["TopMetal1", "TopVia2", "TopMetal2"]


def fail(message):
    print("top layers: FAIL " + message)
    sys.exit(1)


# GDS numbers of each layer, every purpose, from the kit's map of layer names.
def layer_numbers(map_file):
    numbers = {name: set() for name in LAYERS}
    try:
        lines = open(map_file).read().splitlines()
    except OSError as error:
        fail("cannot read the layer map: %s" % error)
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[0] in numbers:
            numbers[words[0]].add((int(words[2]), int(words[3])))
    for name, found in numbers.items():
        if not found:
            fail("the layer map has no %s" % name)
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--map", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech",
                                                      "klayout", "tech", "sg13g2.map"))
    arguments = parser.parse_args()

    numbers = layer_numbers(arguments.map)
    if not os.path.isfile(arguments.gds):
        fail("no GDS %s" % arguments.gds)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (arguments.gds, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells" % (arguments.gds, len(tops)))
    top = tops[0]

    # Shapes of the whole hierarchy, the kit's cells and SRAMs included.
    counts = {}
    for name in LAYERS:
        region = db.Region()
        for layer, datatype in sorted(numbers[name]):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        box = region.bbox()
        extent = "" if region.is_empty() else "%.2f %.2f %.2f %.2f" % (
            box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu)
        counts[name] = region.count()
        print("%-10s %8d shapes  %s" % (name, region.count(), extent))
    if not counts["TopMetal1"]:
        fail("%s has nothing on TopMetal1, where the supply pins should be" % top.name)
    print("top cell %s" % top.name)


if __name__ == "__main__":
    main()
