#!/usr/bin/env python3
import argparse
import os
import re
import sys

CHAINS = 8
LINK_CHAIN = 7
CHAIN_LINE = re.compile(r"^chain (\d+)\s+(core_clk|link_clk)\s+(\d+) flops\s+first (\S+)\s+last (\S+)\s*$")
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdfrbpq?_\d)\s+(\\\S+|\S+)\s*\(", re.MULTILINE)


def fail(message):
    print("scan chains: FAIL " + message)
    sys.exit(1)


def read_report(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read the stitch report: %s" % error)
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            fail("%s line %d is not a chain line: %s" % (path, number, line))
        index, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
        if index in chains:
            fail("chain %d is listed twice" % index)
        expected_clock = "link_clk" if index == LINK_CHAIN else "core_clk"
        if clock != expected_clock:
            fail("chain %d is on %s, not %s" % (index, clock, expected_clock))
        if length < 1:
            fail("chain %d has no flops" % index)
        chains[index] = length
    if sorted(chains) != list(range(CHAINS)):
        fail("the report lists chains %s, not 0 to %d" % (sorted(chains), CHAINS - 1))
    return [chains[index] for index in range(CHAINS)]


def count_scan_flops(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read the netlist: %s" % error)
    top = os.environ.get("DESIGN_TOP", "syenite_brx")
    if not re.search(r"^module %s\b" % re.escape(top), text, re.MULTILINE):
        fail("%s holds no module %s" % (path, top))
    return len(SCAN_FLOP.findall(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--output", required=True, help="argument file with one +chainN=LENGTH plusarg a line")
    arguments = parser.parse_args()

    lengths = read_report(arguments.report)
    flops = count_scan_flops(arguments.netlist)
    if flops != sum(lengths):
        fail("the netlist has %d scan flops, the chains of the report hold %d" % (flops, sum(lengths)))

    with open(arguments.output, "w") as stream:
        for index, length in enumerate(lengths):
            stream.write("+chain%d=%d\n" % (index, length))
    print("scan chains: %d flops in %d chains (%s)" % (flops, CHAINS, " ".join(str(length) for length in lengths)))


if __name__ == "__main__":
    main()
