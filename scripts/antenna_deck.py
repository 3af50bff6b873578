#!/usr/bin/env python3
import argparse
import json
import re
import sys
import xml.etree.ElementTree as ET
from collections import Counter

RATIO_RULES = ("Ant_a", "Ant_b", "Ant_c", "Ant_d", "Ant_e", "Ant_f")


class Failure(Exception):
    pass


# The stricter copy keeps the deck and takes the router's antenna margin off every ratio that the deck holds, so that
# a net passes only with the headroom that the layout's antenna repair aims at.
def make_strict(arguments):
    values = json.load(open(arguments.values))
    rules = values.get("drc_rules", {})
    missing = [rule for rule in RATIO_RULES if rule not in rules]
    if missing:
        raise Failure(f"{arguments.values} has no {', '.join(missing)}")
    if not 0 < arguments.margin < 100:
        raise Failure(f"a margin of {arguments.margin}% is not between 0 and 100")
    for rule in RATIO_RULES:
        rules[rule] = float(rules[rule]) * (1 - arguments.margin / 100)
    json.dump(values, open(arguments.output, "w"), indent=1)
    print(f"stricter values: {arguments.output}, " +
          ", ".join(f"{rule} {rules[rule]:g}" for rule in RATIO_RULES))


# Every item of a report is a violation. A report that cannot be read, or a run log without the deck's last rule,
# fails as well.
def read_report(path, log):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        raise Failure(f"{path}: {error}")
    try:
        text = open(log).read()
    except OSError as error:
        raise Failure(f"{log}: {error.strerror}")
    if not re.search(r"Executing rule Ant\.i\b", text):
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
    strict.add_argument("values")
    strict.add_argument("output")
    strict.add_argument("--margin", type=float, required=True)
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
