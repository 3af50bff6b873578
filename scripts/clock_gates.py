#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", re.MULTILINE)
CLOCK_GATE = "sg13g2_slgcp_1"
REGISTER = re.compile(r"^sg13g2_s?dfr")
# Cells that pass a clock on unchanged in sense: buffers and delay cells, and inverters in pairs.
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
SPARE = re.compile(r"^spare_g\d+_")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI"}


def fail(message):
    print("clock gates: FAIL " + message)
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read the netlist: %s" % error)
    body = re.search(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if body is None:
        fail("%s holds no module" % path)
    ports = {match.group(2) for match in PORT.finditer(body.group(2))}
    instances = []
    for match in INSTANCE.finditer(body.group(2)):
        cell, name, pins = match.groups()
        if cell in {"input", "output", "inout", "wire", "assign", "module"}:
            continue
        connections = {pin: (net or "").strip() for pin, net in CONNECTION.findall(pins)}
        if not connections:
            fail("instance %s of %s has no connections" % (name, cell))
        instances.append((cell, name.strip(), connections))
    if not instances:
        fail("%s has no instances" % path)
    return body.group(1), ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    module, ports, instances = read_netlist(arguments.netlist)
    drivers = {}
    for cell, name, connections in instances:
        for pin, net in connections.items():
            if pin in OUTPUTS and net:
                if net in drivers:
                    fail("net %s has two drivers, %s and %s" % (net, drivers[net][1], name))
                drivers[net] = (cell, name, connections)

    # Walk back from each register's clock pin to its port, noting the first clock gate on the way.
    counts = {}
    gates = 0
    spares = 0
    for cell, name, connections in instances:
        if cell == CLOCK_GATE:
            gates += 1
        if not REGISTER.match(cell):
            continue
        net = connections.get("CLK")
        if not net:
            fail("register %s has no clock" % name)
        # A spare flop's clock is tied low until a metal fix takes it.
        if SPARE.match(name) and net in drivers and TIE.match(drivers[net][0]):
            spares += 1
            continue
        gated = False
        inversions = 0
        for _ in range(64):
            if net in ports:
                break
            if net not in drivers:
                fail("clock net %s of %s has no driver and is no port" % (net, name))
            source_cell, source_name, source_pins = drivers[net]
            if source_cell == CLOCK_GATE:
                gated = True
                net = source_pins.get("CLK")
            elif PASSING.match(source_cell):
                inversions += source_cell.startswith("sg13g2_inv")
                net = source_pins.get("A")
            else:
                fail("the clock of %s passes through %s (%s)" % (name, source_name, source_cell))
        else:
            fail("the clock of %s reaches no port" % name)
        if inversions % 2:
            fail("the clock of %s is inverted" % name)
        entry = counts.setdefault(net, [0, 0])
        entry[0] += 1
        entry[1] += gated

    if not counts:
        fail("%s has no registers" % module)
    print("%s: %d clock gates" % (module, gates))
    print("%-10s %9s %9s %7s" % ("clock", "registers", "gated", "share"))
    total = [0, 0]
    for port in sorted(counts):
        registers, gated = counts[port]
        total[0] += registers
        total[1] += gated
        print("%-10s %9d %9d %6.1f%%" % (port, registers, gated, 100.0 * gated / registers))
    print("%-10s %9d %9d %6.1f%%" % ("all", total[0], total[1], 100.0 * total[1] / total[0]))
    print("spare flops with a tied clock, left out: %d" % spares)


if __name__ == "__main__":
    main()
