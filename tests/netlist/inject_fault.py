#!/usr/bin/env python3
import argparse
import os
import re
import sys

STATEMENT = re.compile(r"^[ \t]*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        for match in STATEMENT.finditer(self.text):
            cell, name, body = match.group(1), match.group(2), match.group(3)
            pins = {pin: net for pin, net in PIN.findall(body)}
            self.instances[name] = (cell, pins, match.span())
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS or (cell.startswith("RM_") and "DOUT" in pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def pins(self, name):
        return self.instances[name][1]

    # Scan data loads of a net, through buffers and inverters on the way.
    def scan_loads(self, net):
        found = []
        pending = [net]
        while pending:
            for name, pin in self.loads.get(pending.pop(), []):
                if SCAN_FLOP.match(self.cell(name)) and pin == "SCD":
                    found.append(name)
                elif BUFFER.match(self.cell(name)):
                    pins = self.pins(name)
                    pending.append(pins["X"] if "X" in pins else pins["Y"])
        return found

    def chain(self, index):
        flops = []
        net = "scan_in[%d]" % index
        while True:
            loads = self.scan_loads(net)
            if not loads:
                break
            if len(loads) > 1:
                sys.exit("net %s feeds %d scan inputs" % (net, len(loads)))
            flops.append(loads[0])
            net = self.pins(loads[0])["Q"]
            if len(flops) > len(self.instances):
                sys.exit("chain %d loops" % index)
        return flops

    # The register behind an output port, through its buffers.
    def port_register(self, port):
        net = port
        for _ in range(16):
            if net not in self.drivers:
                sys.exit("no driver found for %s" % net)
            name, _ = self.drivers[net]
            if SCAN_FLOP.match(self.cell(name)):
                return name
            if not BUFFER.match(self.cell(name)):
                sys.exit("%s is driven by %s (%s), not by a register" % (port, name, self.cell(name)))
            net = self.pins(name)["A"]
        sys.exit("no register found behind %s" % port)

    def set_pin(self, edits, name, pin, net):
        start, end = self.instances[name][2]
        statement = edits.get(name, self.text[start:end])
        pattern = re.compile(r"\.%s\(\s*[^()]*?\s*\)" % pin)
        if len(pattern.findall(statement)) != 1:
            sys.exit("%s has no single pin %s" % (name, pin))
        # An escaped name ends at white space, so it keeps the space before the parenthesis.
        text = net + " " if net.startswith("\\") else net
        edits[name] = pattern.sub(lambda _: ".%s(%s)" % (pin, text), statement)

    def write(self, path, edits):
        spans = sorted((self.instances[name][2], statement) for name, statement in edits.items())
        pieces = []
        position = 0
        for (start, end), statement in spans:
            pieces.append(self.text[position:start])
            pieces.append(statement)
            position = end
        pieces.append(self.text[position:])
        with open(path, "w") as stream:
            stream.write("".join(pieces))


def swap_scan_inputs(netlist, arguments):
    flops = netlist.chain(arguments.chain)
    if len(flops) < 3:
        sys.exit("chain %d has only %d flops" % (arguments.chain, len(flops)))
    position = len(flops) // 2
    first, second = flops[position], flops[position + 1]
    first_net, second_net = netlist.pins(first)["SCD"], netlist.pins(second)["SCD"]
    edits = {}
    netlist.set_pin(edits, first, "SCD", second_net)
    netlist.set_pin(edits, second, "SCD", first_net)
    netlist.write(arguments.output, edits)
    print("chain %d (%d flops): scan inputs of flops %d and %d swapped (%s, %s)" %
          (arguments.chain, len(flops), position + 1, position + 2, first, second))


def open_reset(netlist, arguments):
    register = netlist.port_register(arguments.port)
    edits = {}
    netlist.set_pin(edits, register, "RESET_B", "")
    netlist.write(arguments.output, edits)
    print("%s: reset pin of %s left open" % (arguments.port, register))


def unswept_hit_map(arguments):
    os.makedirs(arguments.output, exist_ok=True)
    found = False
    for path in arguments.files:
        text = open(path).read()
        if os.path.basename(path) == "brx_hitmap.sv":
            sweep_write = re.compile(r"(if \(sweep_busy_q\) begin\s*\n(?:.*\n)*?\s*write_enable_q <= )1'b1;")
            if len(sweep_write.findall(text)) != 1:
                sys.exit("%s: no single sweep write enable found" % path)
            text = sweep_write.sub(r"\g<1>1'b0;", text)
            found = True
        with open(os.path.join(arguments.output, os.path.basename(path)), "w") as stream:
            stream.write(text)
    if not found:
        sys.exit("brx_hitmap.sv is not among the design files")
    print("brx_hitmap.sv: the sweep no longer writes the hit map")


def main():
    parser = argparse.ArgumentParser()
    faults = parser.add_subparsers(dest="fault", required=True)

    swap = faults.add_parser("swap-scan-inputs", help="netlist: swap the scan inputs of two neighbours in a chain")
    swap.add_argument("--netlist", required=True)
    swap.add_argument("--output", required=True)
    swap.add_argument("--chain", type=int, required=True)

    reset = faults.add_parser("open-reset", help="netlist: leave the reset pin of the register behind a port open")
    reset.add_argument("--netlist", required=True)
    reset.add_argument("--output", required=True)
    reset.add_argument("--port", required=True)

    sweep = faults.add_parser("unswept-hit-map", help="RTL: copy the design with a sweep that skips the hit map")
    sweep.add_argument("--output", required=True, help="folder for the copy")
    sweep.add_argument("files", nargs="+")

    arguments = parser.parse_args()
    if arguments.fault == "swap-scan-inputs":
        swap_scan_inputs(Netlist(arguments.netlist), arguments)
    elif arguments.fault == "open-reset":
        open_reset(Netlist(arguments.netlist), arguments)
    else:
        unswept_hit_map(arguments)


if __name__ == "__main__":
    main()
