#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import tkinter

# TARGETS
UTILIZATION = 0.54
ASPECT = 4.0
CHANNEL_UM = 40.0
PIN_BAND_UM = 30.0
SCAN_CHAINS = 8
LINK_CHAIN = 7
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"
ORIENT_DEF = {"R0": "N", "MX": "FS"}
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
CLOCK_GATE = "sg13g2_slgcp_1"
FILL_CELL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
SPARE_MIX = {"sg13g2_inv_1": 2, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_a21oi_1": 2, "sg13g2_xor2_1": 1,
             "sg13g2_mux2_1": 1, "sg13g2_dfrbp_1": 1, "sg13g2_buf_2": 1}
SPARE_TIE = "sg13g2_tielo"
SPARE_TIE_FANOUT = 8
SPARE_NAME = re.compile(r"^spare_(g\d+)_(\w+)_(\d+)$")


def plain(name):
    return name.replace("\\", "")


def read_settings(paths):
    """The shared settings, with a level's own read on top."""
    tcl = tkinter.Tcl()
    for path in paths:
        tcl.eval("source {%s}" % path)

    def value(name):
        return tcl.eval("set %s" % name)

    def table(name):
        return [list(tcl.splitlist(row)) for row in tcl.splitlist(value(name))]

    settings = {
        "core_utilization": float(value("core_utilization")),
        "core_aspect": float(value("core_aspect")),
        "macro_channel": float(value("macro_channel")),
        "pin_band": float(value("pin_band")),
        "signal_layers": value("signal_layers"),
        "clock_layers": value("clock_layers"),
        "scan_chains": int(value("scan_chains")),
        "scan_link_chain": int(value("scan_link_chain")),
        "butterfly_slices": value("butterfly_slices"),
        "mixer_slices": value("mixer_slices"),
        "region_density_limit": float(value("region_density_limit")),
        "frozen_core": [float(size) for size in tcl.splitlist(value("frozen_core"))],
        "macro_plan": table("macro_plan"),
        "spare_mix": {cell: int(count) for cell, count in zip(*[iter(tcl.splitlist(value("spare_mix")))] * 2)},
        "spare_tie": value("spare_tie"),
        "spare_tie_fanout": int(value("spare_tie_fanout")),
        "pin_plan": [row[:3] + [list(tcl.splitlist(row[3]))] for row in table("pin_plan")],
        "region_plan": [(row[0], list(tcl.splitlist(row[1])),
                         [[float(share) for share in tcl.splitlist(box)] for box in tcl.splitlist(row[2])])
                        for row in table("region_plan")],
    }
    return settings


def read_lef(paths):
    """Size and pin directions of every cell and macro."""
    cells = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    cells[name]["block"] = True
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


def read_def(path):
    """Components, pins, nets, rows, blockages and special wiring layers of a DEF file."""
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "special_layers": set(),
              "net_layers": set(), "units": 1000, "die": None}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if not text.endswith(";"):
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    if section == "COMPONENTS" and words[0] == "-":
        name, master = plain(words[1]), words[2]
        place = None
        for status in ("PLACED", "FIXED", "FIRM"):
            if status in words:
                at = words.index(status)
                place = (status, int(words[at + 2]), int(words[at + 3]), words[at + 5])
        design["components"][name] = {"master": master, "place": place}
    elif section == "PINS" and words[0] == "-":
        name = plain(words[1])
        pin = {"net": plain(words[4]) if len(words) > 4 else name, "layer": None, "rect": None, "at": None,
               "use": None}
        if "USE" in words:
            pin["use"] = words[words.index("USE") + 1]
        if "LAYER" in words:
            at = words.index("LAYER")
            pin["layer"] = words[at + 1]
            numbers = [int(word) for word in words[at + 2:at + 12] if re.fullmatch(r"-?\d+", word)]
            pin["rect"] = tuple(numbers[:4])
        for status in ("PLACED", "FIXED", "FIRM"):
            if status in words:
                at = words.index(status)
                pin["at"] = (int(words[at + 2]), int(words[at + 3]))
        design["pins"].setdefault(name, []).append(pin)
    elif section == "NETS" and words[0] == "-":
        name = plain(words[1])
        connections = []
        head = words[:words.index("+")] if "+" in words else words
        for match in re.finditer(r"\( (\S+) (\S+) \)", " ".join(head)):
            connections.append((plain(match.group(1)), match.group(2)))
        design["nets"][name] = connections
        for at, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and at + 1 < len(words):
                design["net_layers"].add(words[at + 1])
    elif section == "SPECIALNETS":
        for at, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and at + 1 < len(words):
                design["special_layers"].add(words[at + 1])
    elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        density = None
        if "PARTIAL" in words:
            density = float(words[words.index("PARTIAL") + 1])
        design["blockages"].append({"rect": tuple(numbers[-4:]), "partial": density})


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def core_box(design, cells):
    rows = design["rows"]
    if not rows:
        return None
    row_height = round(cells["sg13g2_inv_1"]["size"][1] * design["units"])
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[3] * row[4] for row in rows), max(row[1] + row_height for row in rows))


def cell_box(design, cells, name):
    component = design["components"][name]
    width, height = cells[component["master"]]["size"]
    units = design["units"]
    _, x, y, orient = component["place"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def check_settings(check, settings):
    check.expect(math.isclose(settings["core_utilization"], UTILIZATION),
                 "settings: core utilization %.3f, the target is %.2f" % (settings["core_utilization"], UTILIZATION))
    check.expect(math.isclose(settings["core_aspect"], ASPECT),
                 "settings: aspect %.2f, the target is %.1f" % (settings["core_aspect"], ASPECT))
    check.expect(settings["macro_channel"] >= CHANNEL_UM,
                 "settings: macro channel %.1f um, under %.0f um" % (settings["macro_channel"], CHANNEL_UM))
    check.expect(settings["pin_band"] >= PIN_BAND_UM,
                 "settings: pin band %.1f um, under %.0f um" % (settings["pin_band"], PIN_BAND_UM))
    for key in ("signal_layers", "clock_layers"):
        low, _, high = settings[key].partition("-")
        check.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                     "settings: %s %s leave Metal1 to Metal5" % (key, settings[key]))
    check.expect(settings["scan_chains"] == SCAN_CHAINS,
                 "settings: %d scan chains, the target is %d" % (settings["scan_chains"], SCAN_CHAINS))
    check.expect(settings["scan_link_chain"] == LINK_CHAIN,
                 "settings: link_clk chain %d, the target is %d" % (settings["scan_link_chain"], LINK_CHAIN))
    check.expect(settings["spare_mix"] == SPARE_MIX and settings["spare_tie"] == SPARE_TIE and
                 settings["spare_tie_fanout"] == SPARE_TIE_FANOUT,
                 "settings: the spare mix or ties differ from the plan")


def report_utilization(design, cells, core):
    """Cells without fill, and macros, over the core area of the layout."""
    area = 0.0
    for component in design["components"].values():
        if component["place"] and not FILL_CELL.match(component["master"]):
            size = cells[component["master"]]["size"]
            area += size[0] * size[1]
    units = design["units"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    print("utilization: %.2f%% of the core in %s" % (100 * area / core_area, "cells and macros, fill left out"))


def check_outline(check, floorplan, cells, settings):
    core = core_box(floorplan, cells)
    if not check.expect(core is not None, "floorplan: no rows"):
        return None
    units = floorplan["units"]
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    area = 0.0
    for component in floorplan["components"].values():
        size = cells[component["master"]]["size"]
        area += size[0] * size[1]
    utilization = area / (width * height)
    # Once the outline is frozen it no longer follows the netlist, so the core is held to the frozen outline and the
    # utilization that the RTL now gives in it is reported against the 54% that sized it.
    frozen = settings["frozen_core"]
    if frozen:
        check.expect(abs(width - frozen[0]) < 0.005 and abs(height - frozen[1]) < 0.005,
                     "floorplan: core %.2f x %.2f um, the frozen outline is %.2f x %.2f um" % (
                         width, height, frozen[0], frozen[1]))
        print("note: utilization %.2f%% in the frozen outline, which was sized for %.0f%%" % (
            100 * utilization, 100 * UTILIZATION))
    else:
        check.expect(abs(utilization - UTILIZATION) <= 0.005,
                     "floorplan: utilization %.2f%%, the target is %.0f%%" % (100 * utilization, 100 * UTILIZATION))
    check.expect(abs(width / height - ASPECT) <= 0.02 * ASPECT,
                 "floorplan: core %.1f x %.1f um has aspect %.2f, the target is %.1f:1" % (
                     width, height, width / height, ASPECT))
    print("outline: core %.2f x %.2f um, utilization %.2f%% at the floorplan" % (width, height, 100 * utilization))
    return core


def check_macros(check, design, cells, settings, core):
    units = design["units"]
    width = core[2] - core[0]
    boxes = {}
    planned = set()
    for wrapper, master, edge, share, orient in settings["macro_plan"]:
        name = wrapper + ".u_macro"
        planned.add(name)
        component = design["components"].get(name)
        if not check.expect(component is not None, "macros: %s is missing" % name):
            continue
        check.expect(component["master"] == master, "macros: %s is a %s, the plan has %s" % (
            name, component["master"], master))
        if not check.expect(component["place"] is not None, "macros: %s is not placed" % name):
            continue
        check.expect(component["place"][0] in ("FIXED", "FIRM"), "macros: %s is not fixed" % name)
        check.expect(component["place"][3] == ORIENT_DEF[orient], "macros: %s has orientation %s, the plan has %s" % (
            name, component["place"][3], orient))
        box = cell_box(design, cells, name)
        boxes[name] = box
        flush = box[1] == core[1] if edge == "south" else box[3] == core[3]
        check.expect(flush, "macros: %s is not flush with the %s core edge" % (name, edge))
        target = core[0] + float(share) * width
        check.expect(abs(box[0] - target) <= 0.48 * units, "macros: %s starts at %.2f um, the plan has %.2f um" % (
            name, box[0] / units, target / units))
        check.expect(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
                     "macros: %s lies outside the core" % name)
        # The band may be laid in pieces around the capture registers: its depth is the farthest edge of a piece
        # that spans the macro's width, counted from the macro's pin edge, and a piece must start at that edge.
        reach = (PIN_BAND_UM + 10) * units
        band = [blockage for blockage in design["blockages"] if blockage["partial"] is not None and
                blockage["rect"][0] <= box[0] and blockage["rect"][2] >= box[2] and
                (box[3] <= blockage["rect"][1] <= box[3] + reach if edge == "south" else
                 box[1] - reach <= blockage["rect"][3] <= box[1])]
        at_edge = any(b["rect"][1] == box[3] if edge == "south" else b["rect"][3] == box[1] for b in band)
        depth = max([b["rect"][3] - box[3] if edge == "south" else box[1] - b["rect"][1] for b in band],
                    default=0) / units if at_edge else 0
        check.expect(depth >= PIN_BAND_UM, "macros: %s has a pin band of %.1f um, under %.0f um" % (
            name, depth, PIN_BAND_UM))
    for name, component in design["components"].items():
        if cells[component["master"]]["block"]:
            check.expect(name in planned, "macros: %s is not in the macro plan" % name)
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            gap = max(gap_x, gap_y) / units
            check.expect(gap >= CHANNEL_UM, "macros: %s and %s are %.1f um apart, under %.0f um" % (
                names[first], names[second], gap, CHANNEL_UM))


def pin_side(design, pin):
    x0, y0, x1, y1 = design["die"]
    x, y = pin["at"]
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pins(check, design, settings):
    x0, y0, x1, y1 = design["die"]
    planned = {}
    for edge, start, end, patterns in settings["pin_plan"]:
        for pattern in patterns:
            regex = glob_regex(pattern)
            matches = [name for name in design["pins"] if regex.match(name)]
            check.expect(matches, "pins: %s matches no port" % pattern)
            for name in matches:
                planned[name] = (edge, float(start), float(end))
    for name, shapes in design["pins"].items():
        for pin in shapes:
            if pin["use"] in ("POWER", "GROUND"):
                check.expect(pin["layer"] == SUPPLY_LAYER, "pins: supply pin %s is on %s, not %s" % (
                    name, pin["layer"], SUPPLY_LAYER))
                continue
            check.expect(pin["layer"] in SIGNAL_LAYERS, "pins: %s is on %s" % (name, pin["layer"]))
            if not check.expect(name in planned, "pins: %s is not in the pin plan" % name):
                continue
            if not check.expect(pin["at"] is not None, "pins: %s is not placed" % name):
                continue
            edge, start, end = planned[name]
            side = pin_side(design, pin)
            check.expect(side == edge, "pins: %s is on the %s edge, the plan has %s" % (name, side, edge))
            if side in ("south", "north"):
                share = (pin["at"][0] - x0) / (x1 - x0)
            else:
                share = (pin["at"][1] - y0) / (y1 - y0)
            check.expect(start - 0.002 <= share <= end + 0.002, "pins: %s lies at %.3f of its edge, outside %.2f to %.2f"
                         % (name, share, start, end))


def check_layers(check, design):
    check.expect(FORBIDDEN_LAYER not in design["special_layers"], "layers: the supply grid draws on %s" % FORBIDDEN_LAYER)
    check.expect(SUPPLY_LAYER in design["special_layers"], "layers: the supply grid has no %s" % SUPPLY_LAYER)
    for layer in design["net_layers"]:
        check.expect(layer in SIGNAL_LAYERS, "layers: a signal net is routed on %s" % layer)


def check_scan(check, design, cells):
    """Traces each chain from its scan input to the next one, and each flop's clock back to a port."""
    components = design["components"]
    loads = {}
    drivers = {}
    port_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_of.setdefault(net, []).append(pin)
                continue
            direction = cells[components[instance]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def clock_port(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            if net in port_of:
                return port_of[net][0]
            if net not in drivers:
                return None
            instance, _ = drivers[net]
            master = components[instance]["master"]
            if master == CLOCK_GATE:
                net = pin_net.get((instance, "CLK"))
            elif CLOCK_PASS.match(master):
                net = pin_net.get((instance, "A"))
            else:
                return None
        return None

    def next_stops(net):
        """Scan inputs and output ports that a net reaches through buffers and inverters, which repair may put in."""
        stops = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            stops.extend(("PORT", port) for port in port_of.get(current, []) if port.startswith("scan_out"))
            for instance, pin in loads.get(current, []):
                master = components[instance]["master"]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    stops.append((instance, pin))
                elif PASS_THROUGH.match(master):
                    output = [p for p, d in cells[master]["pins"].items() if d == "OUTPUT"]
                    if output and (instance, output[0]) in pin_net:
                        pending.append(pin_net[(instance, output[0])])
        return stops

    flops = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}
    chained = {}
    for chain in range(SCAN_CHAINS):
        port = "scan_in[%d]" % chain
        pins = design["pins"].get(port)
        if not check.expect(pins, "scan: no port %s" % port):
            continue
        net = pins[0]["net"]
        members = []
        ended = False
        for _ in range(len(flops) + 1):
            stops = next_stops(net)
            flop_stops = [stop for stop in stops if stop[0] != "PORT"]
            port_stops = [stop for stop in stops if stop[0] == "PORT"]
            if port_stops:
                check.expect(port_stops[0][1] == "scan_out[%d]" % chain and not flop_stops,
                             "scan: chain %d ends at %s" % (chain, port_stops[0][1]))
                ended = True
                break
            if not check.expect(len(flop_stops) == 1, "scan: chain %d forks or breaks after %d flops" % (
                    chain, len(members))):
                break
            flop = flop_stops[0][0]
            if not check.expect(flop not in chained, "scan: %s is in two chains" % flop):
                break
            chained[flop] = chain
            members.append(flop)
            net = pin_net.get((flop, "Q"))
        if not check.expect(ended and members, "scan: chain %d does not reach scan_out[%d]" % (chain, chain)):
            continue
        clocks = {clock_port(flop) for flop in members}
        expected = "link_clk" if chain == LINK_CHAIN else "core_clk"
        check.expect(clocks == {expected}, "scan: chain %d holds registers of %s, the target is %s alone" % (
            chain, ", ".join(sorted(str(clock) for clock in clocks)), expected))
        check.expect("stage1_q" not in members[-1], "scan: chain %d ends on the synchronizer stage %s" % (
            chain, members[-1]))
        print("scan: chain %d  %-8s %5d flops" % (chain, expected, len(members)))
    missing = flops - set(chained)
    check.expect(not missing, "scan: %d scan flops are in no chain, such as %s" % (
        len(missing), ", ".join(sorted(missing)[:3])))


def slice_label(name, butterfly, mixer):
    if butterfly.match(name):
        return "butterfly"
    if mixer.match(name):
        return "lane %s mixer" % re.search(r"g_lane\[(\d+)\]", name).group(1)
    return None


def slice_boxes(design, cells, settings):
    """The area of each slice's registers: the butterfly's, and each lane's mixer."""
    butterfly = glob_regex(settings["butterfly_slices"])
    mixer = glob_regex(settings["mixer_slices"])
    boxes = {}
    for name, component in design["components"].items():
        if not component["place"] or not SCAN_FLOP.match(component["master"]):
            continue
        label = slice_label(name, butterfly, mixer)
        if not label:
            continue
        box = cell_box(design, cells, name)
        old = boxes.get(label, box)
        boxes[label] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    return boxes


def band_boxes(design, cells, settings):
    """The pin band in front of each macro's pin edge."""
    depth = round(settings["pin_band"] * design["units"])
    boxes = {}
    for wrapper, _, edge, _, _ in settings["macro_plan"]:
        name = wrapper + ".u_macro"
        if name not in design["components"] or not design["components"][name]["place"]:
            continue
        x0, y0, x1, y1 = cell_box(design, cells, name)
        boxes["pin band of " + name] = (x0, y1, x1, y1 + depth) if edge == "south" else (x0, y0 - depth, x1, y0)
    return boxes


def read_taken(path):
    """Spares that a metal-only change took, from its change record ('take NAME KIND MASTER')."""
    taken = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0] != "take":
                continue
            if len(fields) != 4 or not SPARE_NAME.match(fields[1]):
                raise SystemExit("FAIL %s line %d: cannot read %r" % (path, number, line.rstrip()))
            taken.add(fields[1])
    return taken


def read_spare_groups(path):
    """The number of groups that the spare stage placed, from its report."""
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^spares: (\d+) groups,", line)
            if match:
                return int(match.group(1))
    raise SystemExit("FAIL %s gives no group count" % path)


def check_spares(check, design, cells, settings, expected, taken=frozenset()):
    """Spare groups by kind against the plan, their ties, and their places clear of pin bands and slices. A spare
    that a metal-only change took keeps its kind and place, and is let off its tie and open output."""
    check.expect(all(name in design["components"] for name in taken),
                 "spares: the change record takes %s, which the layout lacks" % ", ".join(
                     sorted(name for name in taken if name not in design["components"])))
    groups = {}
    for name, component in design["components"].items():
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    check.expect(len(groups) == expected, "spares: %d groups, the spare stage placed %d" % (len(groups), expected))

    drivers = {}
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN" or instance not in design["components"]:
                continue
            direction = cells[design["components"][instance]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = instance
            else:
                loads.setdefault(net, []).append(instance)
    pin_net = {(instance, pin): net for net, connections in design["nets"].items() for instance, pin in connections}

    keep_out = dict(slice_boxes(design, cells, settings))
    keep_out.update(band_boxes(design, cells, settings))
    kinds = {}
    for group in sorted(groups):
        counts = {}
        inputs = 0
        for name in groups[group]:
            component = design["components"][name]
            master = component["master"]
            counts[master] = counts.get(master, 0) + 1
            kinds[master] = kinds.get(master, 0) + 1
            check.expect(SPARE_NAME.match(name).group(2) == master[len("sg13g2_"):],
                         "spares: %s is a %s" % (name, master))
            if not check.expect(component["place"] and component["place"][0] == "FIXED", "spares: %s is not fixed" % name):
                continue
            box = cell_box(design, cells, name)
            for label, area in keep_out.items():
                check.expect(box[2] <= area[0] or area[2] <= box[0] or box[3] <= area[1] or area[3] <= box[1],
                             "spares: %s lies in the %s" % (name, label))
            if master == SPARE_TIE:
                net = next((net for (instance, _), net in pin_net.items() if instance == name), None)
                fanout = len(loads.get(net, []))
                group_taken = any(other in taken for other in groups[group])
                check.expect((0 < fanout or group_taken) and fanout <= SPARE_TIE_FANOUT,
                             "spares: %s drives %d inputs" % (name, fanout))
                continue
            if name in taken:
                inputs += sum(1 for pin, direction in cells[master]["pins"].items()
                              if direction == "INPUT" and pin not in ("VDD", "VSS"))
                continue
            for pin, direction in cells[master]["pins"].items():
                if direction == "INPUT" and pin not in ("VDD", "VSS"):
                    inputs += 1
                    tie = drivers.get(pin_net.get((name, pin)), "")
                    check.expect(tie.startswith("spare_%s_%s_" % (group, SPARE_TIE[len("sg13g2_"):])),
                                 "spares: %s/%s is not tied in its own group" % (name, pin))
                elif direction == "OUTPUT" and (name, pin) in pin_net:
                    check.expect(len(design["nets"][pin_net[(name, pin)]]) == 1,
                                 "spares: %s/%s is connected" % (name, pin))
        ties = counts.pop(SPARE_TIE, 0)
        for master, count in sorted(SPARE_MIX.items()):
            check.expect(counts.get(master, 0) == count, "spares: group %s holds %d %s, the plan has %d" % (
                group, counts.get(master, 0), master, count))
        check.expect(set(counts) <= set(SPARE_MIX), "spares: group %s holds %s" % (
            group, ", ".join(sorted(set(counts) - set(SPARE_MIX)))))
        check.expect(ties == -(-inputs // SPARE_TIE_FANOUT), "spares: group %s has %d ties for %d inputs" % (
            group, ties, inputs))
    area = sum(count * cells[master]["size"][0] * cells[master]["size"][1] for master, count in kinds.items())
    print("spares: %d groups, %d cells, %.1f um2 (%s), %d taken" % (len(groups), sum(kinds.values()), area, ", ".join(
        "%d %s" % (kinds[master], master) for master in sorted(kinds)), len(taken)))


def glob_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


def check_slices(check, design, cells, settings, report):
    """Each sliced register lies within two rows of the rows that the slice stage gave its bit."""
    rows = {}
    with open(report) as stream:
        for line in stream:
            match = re.match(r"^(.+?)\s+bit\s+(\d+)\s+rows\s+(\d+) to\s+(\d+)", line)
            if match:
                rows[(match.group(1).strip(), int(match.group(2)))] = (int(match.group(3)), int(match.group(4)))
    if not check.expect(rows, "slices: %s lists no slice" % report):
        return
    row_height = round(cells["sg13g2_inv_1"]["size"][1] * design["units"])
    butterfly = glob_regex(settings["butterfly_slices"])
    mixer = glob_regex(settings["mixer_slices"])
    worst = 0
    counted = 0
    for name, component in design["components"].items():
        bit = re.search(r"\[(\d+)\][^\[\]]*$", name)
        if not bit or not component["place"] or not SCAN_FLOP.match(component["master"]):
            continue
        label = slice_label(name, butterfly, mixer)
        if not label:
            continue
        span = rows.get((label, int(bit.group(1))))
        if not check.expect(span is not None, "slices: %s has no slice in %s" % (name, report)):
            continue
        row = component["place"][2] // row_height
        distance = max(span[0] - row, row - span[1], 0)
        worst = max(worst, distance)
        counted += 1
        check.expect(distance <= 2, "slices: %s lies %d rows from its slice" % (name, distance))
    check.expect(counted > 0, "slices: no sliced register found")
    print("slices: %d registers, at most %d rows from their slice" % (counted, worst))


def region_density(design, cells, settings, core, report):
    """Cell area per region over the region's free area: cells placed there, and cells of the region's own units."""
    units = design["units"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    macros = [cell_box(design, cells, name) for name, component in design["components"].items()
              if cells[component["master"]]["block"] and component["place"]]
    standard = []
    for instance, component in design["components"].items():
        cell = cells[component["master"]]
        if cell["block"] or not component["place"] or FILL_CELL.match(component["master"]):
            continue
        x0, y0, x1, y1 = cell_box(design, cells, instance)
        standard.append((instance, cell["size"][0] * cell["size"][1], (x0 + x1) / 2, (y0 + y1) / 2))
    lines = ["%-10s %12s %12s %9s %12s %9s" % ("region", "free um2", "placed um2", "placed", "planned um2", "planned")]
    over = []
    for name, unit_names, shares in settings["region_plan"]:
        boxes = [(core[0] + left * width, core[1] + bottom * height, core[0] + right * width, core[1] + top * height)
                 for left, right, bottom, top in shares]
        area = 0.0
        for box in boxes:
            area += (box[2] - box[0]) * (box[3] - box[1])
            for macro in macros:
                overlap_x = max(0, min(box[2], macro[2]) - max(box[0], macro[0]))
                overlap_y = max(0, min(box[3], macro[3]) - max(box[1], macro[1]))
                area -= overlap_x * overlap_y
        free = area / units / units
        placed = planned = 0.0
        for instance, size, x, y in standard:
            if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes):
                placed += size
            if any(instance.startswith(unit + ".") or instance.startswith(unit + "[") for unit in unit_names):
                planned += size
        lines.append("%-10s %12.0f %12.0f %8.1f%% %12.0f %8.1f%%" % (
            name, free, placed, 100 * placed / free, planned, 100 * planned / free))
        if planned / free > settings["region_density_limit"]:
            over.append("%s planned at %.1f%% of its free area" % (name, 100 * planned / free))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if report:
        with open(report, "w") as stream:
            stream.write(text)
    return over


def main():
    parser = argparse.ArgumentParser(description="Holds the placed layout and the flow settings to the floorplan and "
                                     "scan targets, and reports the density of each region.")
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF written after placement repair")
    parser.add_argument("--settings", nargs="+", default=[os.path.join(os.path.dirname(__file__), "..", "flow",
                        "settings.tcl")], help="the shared settings, then a level's own")
    parser.add_argument("--density", help="file for the region-density report")
    parser.add_argument("--slices", help="slice report of the slice stage; each sliced register is held to it")
    parser.add_argument("--spares", help="report of the spare stage, whose group count the layout must have")
    parser.add_argument("--lef", nargs="*", help="LEF files; default the kit's cells and SRAMs")
    parser.add_argument("--taken", help="change record of a metal-only change, whose taken spares leave their ties")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lef = args.lef or [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + [
        os.path.join(kit, "sg13g2_sram", "lef", name) for name in sorted(os.listdir(os.path.join(kit, "sg13g2_sram", "lef")))]
    cells = read_lef(lef)
    settings = read_settings(args.settings)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    check = Checker()

    check_settings(check, settings)
    core = check_outline(check, floorplan, cells, settings)
    if core is not None:
        check_macros(check, placed, cells, settings, core)
        # The region budgets are reported, not held: the outline is sized by utilization alone.
        for message in region_density(placed, cells, settings, core, args.density):
            print("note: region " + message)
        report_utilization(placed, cells, core)
    check_pins(check, placed, settings)
    check_layers(check, placed)
    check_scan(check, placed, cells)
    if check.expect(args.spares and os.path.exists(args.spares), "spares: no report of the spare stage (%s)" % args.spares):
        check_spares(check, placed, cells, settings, read_spare_groups(args.spares),
                     read_taken(args.taken) if args.taken else frozenset())
    if args.slices:
        check_slices(check, placed, cells, settings, args.slices)

    for message in check.failures:
        print("FAIL " + message)
    print("%d passed, %d failed" % (check.passes, len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
