#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ET
from collections import Counter

DIODE_LINE = """diode_presence = evaluate_nets(gate, { 'd' => diode }, "put('has_diode', area(d) > 0.16 ? 1 : 0)")"""
LOOP_LINE = "layers.each do |layer, ratio_name, var|"
LOOP_END = "  previous = layer\n"


class Failure(Exception):
    pass


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        raise Failure(f"the deck has {count} copies of {what}, not one")
    return text.replace(old, new)


# The kit's deck gives a gate the protection of any diffusion on its net, however high the layer that joins them. The
# stricter copy counts a diffusion only where the gate reaches it through Contact and Metal1, so a net that meets its
# diffusion on a higher layer is held to the ratios without a diode on every layer below.
def make_strict(arguments):
    text = open(arguments.deck).read()
    text = replace_once(text, DIODE_LINE + "\n", "", "the diode evaluation")
    text = replace_once(text, LOOP_LINE, "diode_presence = nil\n" + LOOP_LINE, "the layer loop")
    text = replace_once(text, LOOP_END, LOOP_END + "  " + DIODE_LINE + " if layer == :metal1_drw\n",
                        "the end of the layer loop")
    open(arguments.output, "w").write(text)
    print(f"stricter deck: {arguments.output}, diodes counted at Metal1")


# Every item of a report is a violation. A report that cannot be read, or a run log without the deck's last rule,
# fails as well.
def read_report(path, log):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        raise Failure(f"{path}: {error}")
    if not re.search(r"Executing rule Ant\.i\b", open(log).read()):
        raise Failure(f"{log}: the deck did not reach its last rule")
    categories = Counter()
    for item in root.iter("item"):
        categories[item.findtext("category", "").strip("'")] += 1
    return categories


def report(arguments):
    lines = []
    failures = 0
    for name, path, log in zip(arguments.names, arguments.reports, arguments.logs):
        categories = read_report(path, log)
        total = sum(categories.values())
        failures += total
        detail = ", ".join(f"{rule} {count}" for rule, count in sorted(categories.items())) or "none"
        lines.append(f"{'PASS' if total == 0 else 'FAIL'} {name}: {total} violations ({detail})")
    lines.append(f"{'PASS' if failures == 0 else 'FAIL'} antenna deck: {failures} violations")
    text = "\n".join(lines) + "\n"
    open(arguments.output, "w").write(text)
    print(text, end="")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    strict = commands.add_parser("strict")
    strict.add_argument("deck")
    strict.add_argument("output")
    counts = commands.add_parser("report")
    counts.add_argument("--names", nargs="+", required=True)
    counts.add_argument("--reports", nargs="+", required=True)
    counts.add_argument("--logs", nargs="+", required=True)
    counts.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "strict":
            make_strict(arguments)
            return 0
        if not len(arguments.names) == len(arguments.reports) == len(arguments.logs):
            raise Failure("give one name, report and log for each run")
        return report(arguments)
    except Failure as failure:
        print(f"FAIL antenna deck: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
