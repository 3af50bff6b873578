#!/usr/bin/env python3
import argparse
import json
import math
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict

TREE_SECTIONS = {
    "design": ["design", "instances"],
    "clocks": ["clock", "port", "period_ns", "registers", "sram_pins", "gates"],
    "cells": ["cell", "master", "clock", "level", "role", "gate", "driver", "fanout", "span_um", "gates", "registers",
              "sram_pins"],
    "gates": ["gate", "master", "clock", "level", "enable_pin", "enable_net", "test_pin", "test_net", "registers",
              "sram_pins", "units"],
    "sinks": ["sink", "pin", "master", "kind", "clock", "level", "gate", "driver"],
    "others": ["pin", "master", "clock", "driver"],
}
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
FIGURES = {"clock tree": "clock_power_mw", "registers": "sequential_power_mw", "logic": "combinational_power_mw",
           "SRAMs": "macro_power_mw"}
PARTS = list(FIGURES)
ROLES = ["trunk", "tap", "balance", "gate_feed", "gate", "gated_tree", "tree", "leaf"]
SECTIONS = ["POWER BY PART", "POWER BY UNIT", "CLOCK GATES", "REGISTERS ON NO GATE", "CLOCK TREE BY ROLE AND LEVEL",
            "SRAMS", "LARGEST CAUSES"]
TOLERANCE = 0.001
CLOCK_TOLERANCE = 0.01

# Q changes per cycle of a register's own clock, as the upper edges of the histogram's bins.
TOGGLE_BINS = [(0.0, "never"), (0.001, "<=1/1000"), (0.01, "<=1/100"), (0.1, "<=1/10"), (math.inf, ">1/10")]
RARE = 0.01
# A gate whose enable is high this often, and an SRAM whose enable is, count among the causes.
OPEN_GATE = 0.25
DUTY_BINS = [(0.0, 0.01), (0.01, 0.1), (0.1, 0.5), (0.5, math.inf)]
HELD_ENABLE = 0.25
CAUSES_LISTED = 12
GROUPS_LISTED = 30


class Failure(Exception):
    pass


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


# INPUTS
def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")


def read_tree(path):
    lines = read_lines(path)
    sections = {}
    index = 0
    while index < len(lines):
        match = re.fullmatch(r"section (\w+)", lines[index])
        index += 1
        if not match:
            continue
        title = match.group(1)
        if title not in TREE_SECTIONS or title in sections:
            raise Failure(f"{path}: unexpected section {title}")
        header = lines[index].split("\t") if index < len(lines) else []
        if header != TREE_SECTIONS[title]:
            raise Failure(f"{path}: section {title} has the columns {' '.join(header)}")
        rows = []
        index += 1
        while index < len(lines) and lines[index]:
            fields = lines[index].split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path} line {index + 1}: cannot read '{lines[index]}'")
            rows.append(dict(zip(header, fields)))
            index += 1
        sections[title] = rows
    missing = [title for title in TREE_SECTIONS if title not in sections]
    if missing:
        raise Failure(f"{path}: no section {', '.join(missing)}")
    if not sections["cells"] or not sections["sinks"]:
        raise Failure(f"{path}: the clock networks hold no cell or no clock pin")
    return sections


def read_power(path):
    power = {}
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != POWER_HEADER:
        raise Failure(f"{path}: not a power table with the columns {' '.join(POWER_HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(POWER_HEADER):
                raise ValueError
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise Failure(f"{path} line {number}: cannot read '{line}'")
        if fields[0] in power:
            raise Failure(f"{path} line {number}: {fields[0]} is listed twice")
        power[fields[0]] = (fields[1], *values)
    return power


# The sign-off run adds the SRAMs' access power per macro to its figures only, so it goes onto each instance's
# internal power here, for the rows to add up to the run's total.
def add_macro_power(path, power):
    try:
        added = tomllib.load(open(path, "rb")).get("power", {}).get("macro_mw", {})
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    total = 0.0
    for cell, milliwatts in added.items():
        names = [name for name, row in power.items() if row[0] == cell]
        if not names:
            raise Failure(f"{path}: the power table has no instance of {cell}")
        for name in names:
            row = power[name]
            power[name] = (cell, row[1] + milliwatts / 1e3, *row[2:4], row[4] + milliwatts / 1e3)
            total += milliwatts
    return total


# The table's keys are Tcl words in double quotes. The lines that follow it apply the table and are not read.
def read_activity(path):
    activity = {}
    lines = read_lines(path)
    code = False
    for number, line in enumerate(lines, 1):
        if not line.startswith('set "::so::activity('):
            if not activity:
                raise Failure(f"{path} line {number}: cannot read '{line}'")
            code = True
            continue
        match = ACTIVITY.fullmatch(line)
        if code or not match:
            raise Failure(f"{path} line {number}: cannot read '{line}'")
        try:
            density, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise Failure(f"{path} line {number}: cannot read '{line}'")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, duty)
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_figures(path):
    try:
        figures = json.load(open(path))["figures"]
        return {key: float(figures[key]) for key in ["power_mw", *FIGURES.values()]}
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no power figure {error}")


# DESIGN MODEL
class Design:
    def __init__(self, tree, power, activity):
        self.power = power
        self.activity = activity
        self.cells = {row["cell"]: row for row in tree["cells"]}
        self.gates = {row["gate"]: row for row in tree["gates"]}
        self.sinks = tree["sinks"]
        self.others = tree["others"]
        self.registers = {row["sink"]: row for row in self.sinks if row["kind"] == "register"}
        self.srams = sorted({row["sink"] for row in self.sinks if row["kind"] == "sram"})

        expected = int(tree["design"][0]["instances"])
        if len(power) != expected:
            raise Failure(f"the power table lists {len(power)} instances, and the layout holds {expected}")
        for name in [*self.cells, *self.registers, *self.srams]:
            if name not in power:
                raise Failure(f"the power table has no row for {name}")

        self.frequency = {}
        for clock in tree["clocks"]:
            frequency = 1e9 / float(clock["period_ns"])
            density = self.pin(clock["port"])[0]
            if abs(density / 2.0 - frequency) > CLOCK_TOLERANCE * frequency:
                raise Failure(f"{clock['port']} has {density:.4g} transitions per second, and its clock "
                              f"{clock['clock']} runs at {frequency:.4g} Hz, so the density is not per second")
            self.frequency[clock["clock"]] = frequency

        self.part = {}
        for name in power:
            if name in self.cells:
                self.part[name] = "clock tree"
            elif name in self.registers:
                self.part[name] = "registers"
            elif name in self.srams:
                self.part[name] = "SRAMs"
            else:
                self.part[name] = "logic"

        self.children = defaultdict(list)
        for name, cell in self.cells.items():
            self.children[cell["driver"]].append(name)
        self.sinks_of = defaultdict(list)
        for row in self.sinks:
            self.sinks_of[row["driver"]].append(row["sink"])
        self.units_below = {}
        for name in reversed(list(self.cells)):
            units = {unit_of(sink) for sink in self.sinks_of[name]}
            for child in self.children[name]:
                units |= self.units_below[child]
            self.units_below[name] = units

    def pin(self, name):
        if name not in self.activity:
            raise Failure(f"no activity for {name}")
        return self.activity[name]

    def total(self, name):
        return self.power[name][4]

    def watts(self, names):
        return sum(self.total(name) for name in names)

    # A clock cell belongs to the unit that its name or every clock pin below it names.
    def unit(self, name):
        if name in self.cells and "." not in name:
            units = self.units_below[name]
            return next(iter(units)) if len(units) == 1 else "(shared)"
        return unit_of(name)

    def below(self, name):
        found = []
        for child in self.children[name]:
            found.append(child)
            found.extend(self.below(child))
        return found

    def changes(self, register):
        row = self.registers[register]
        return self.pin(f"{register}.Q")[0] / self.frequency[row["clock"]]


# REPORT
def mw(watts):
    return f"{1e3 * watts:.3f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    text = [any(not re.fullmatch(r"[-+]?[\d.]*%?", str(row[column])) for row in rows) for column in range(len(header))]
    lines = []
    for row in [header, *rows]:
        cells = [str(value).ljust(width) if left else str(value).rjust(width)
                 for value, width, left in zip(row, widths, text)]
        lines.append("  ".join(cells).rstrip())
    return lines


class Report:
    def __init__(self):
        self.lines = []
        self.sums = {}

    # The amounts are the rows that split the whole design between them, and the total row is their sum.
    def section(self, title, note, header, rows, amounts):
        total = sum(amounts)
        rows = rows + [["total", *[""] * (len(header) - 2), mw(total)]]
        self.lines += ["", title, *note, ""]
        self.lines += table(header, rows)
        self.sums[title] = 1e3 * total


def part_rows(design, parts, width, labels=None):
    rows = []
    amounts = []
    for part in parts:
        watts = design.watts(name for name, owner in design.part.items() if owner == part)
        rows.append([(labels or {}).get(part, part), *[""] * (width - 2), mw(watts)])
        amounts.append(watts)
    return rows, amounts


def part_section(report, design, figures):
    rows = []
    amounts = []
    total = design.watts(design.power)
    for part in PARTS:
        names = [name for name, owner in design.part.items() if owner == part]
        columns = [sum(design.power[name][index] for name in names) for index in (1, 2, 3)]
        watts = design.watts(names)
        rows.append([part, len(names), *[mw(value) for value in columns], f"{figures[FIGURES[part]]:.3f}",
                     f"{100 * watts / total:.1f}", mw(watts)])
        amounts.append(watts)
        if abs(1e3 * watts - figures[FIGURES[part]]) > TOLERANCE * figures["power_mw"]:
            raise Failure(f"{part} sums to {mw(watts)} mW, and the sign-off run gives {figures[FIGURES[part]]:.3f} mW")
    report.section("POWER BY PART",
                   ["Clock tree: every cell on the clock networks. Registers and SRAMs: the cells of the clock pins.",
                    "Logic: every other cell. The sign-off column is the run's own split of the same total."],
                   ["part", "cells", "internal mW", "switching mW", "leakage mW", "sign-off mW", "share %",
                    "power mW"], rows, amounts)


def unit_section(report, design):
    split = defaultdict(lambda: defaultdict(float))
    counts = Counter()
    for name, part in design.part.items():
        unit = design.unit(name)
        split[unit][part] += design.total(name)
        counts[unit] += part == "registers"
    rows = []
    for unit in sorted(split, key=lambda unit: -sum(split[unit].values())):
        rows.append([unit, counts[unit], *[mw(split[unit][part]) for part in PARTS], mw(sum(split[unit].values()))])
    report.section("POWER BY UNIT",
                   ["A unit is a top-level instance. A clock cell outside every unit counts to the unit whose clock",
                    "pins it alone serves, and to (shared) where it serves several."],
                   ["unit", "registers", *[f"{part} mW" for part in PARTS], "power mW"], rows,
                   [sum(parts.values()) for parts in split.values()])


def gate_figures(design, gate):
    row = design.gates[gate]
    density, duty = design.pin(f"{gate}.{row['enable_pin']}")
    padding = []
    driver = design.cells[gate]["driver"]
    while driver in design.cells and design.cells[driver]["role"] == "balance":
        padding.append(driver)
        driver = design.cells[driver]["driver"]
    tree = design.below(gate)
    registers = [sink for sink, register in design.registers.items() if register["gate"] == gate]
    return {"duty": duty, "changes": density / design.frequency[row["clock"]], "padding": design.watts(padding),
            "gate": design.total(gate), "tree": design.watts(tree), "registers": design.watts(registers),
            "cells": [*padding, gate, *tree, *registers]}


def gate_section(report, design):
    figures = {gate: gate_figures(design, gate) for gate in design.gates}
    for entry in figures.values():
        entry["power"] = entry["padding"] + entry["gate"] + entry["tree"] + entry["registers"]
    rows = []
    for gate in sorted(figures, key=lambda gate: -figures[gate]["power"]):
        entry = figures[gate]
        rows.append([gate, design.gates[gate]["units"], f"{entry['duty']:.3f}", f"{entry['changes']:.4f}",
                     mw(entry["padding"]), f"{1e6 * entry['gate']:.1f}", mw(entry["tree"]), mw(entry["registers"]),
                     mw(entry["power"])])
    rows.append([f"all {len(figures)} gates", sum(int(design.gates[gate]["registers"]) for gate in figures), "", "",
                 *[mw(sum(entry[key] for entry in figures.values())) for key in ("padding",)],
                 f"{1e6 * sum(entry['gate'] for entry in figures.values()):.1f}",
                 *[mw(sum(entry[key] for entry in figures.values())) for key in ("tree", "registers", "power")]])
    covered = {name for entry in figures.values() for name in entry["cells"]}
    amounts = [entry["power"] for entry in figures.values()]
    labels = {"clock tree": "clock tree above the gates", "registers": "registers on no gate"}
    for part in PARTS:
        watts = design.watts(name for name, owner in design.part.items() if owner == part and name not in covered)
        rows.append([labels.get(part, part), *[""] * 7, mw(watts)])
        amounts.append(watts)
    report.section("CLOCK GATES",
                   ["Enable: duty and changes per cycle of the gate's enable pin. Padding: the balance buffers in",
                    "series ahead of the gate, which run on every edge. Tree: the buffers below the gate.",
                    "Registers: those whose nearest gate it is."],
                   ["gate", "registers by unit", "enable duty", "enable changes", "padding mW", "gate uW", "tree mW",
                    "registers mW", "power mW"], rows, amounts)
    rows = []
    for low, high in DUTY_BINS:
        group = [entry for entry in figures.values() if low <= entry["duty"] < high]
        rows.append([f"{low:.2f} to {high:.2f}" if high <= 1 else f"{low:.2f} and over", len(group),
                     sum(int(design.gates[gate]["registers"]) for gate, entry in figures.items() if entry in group),
                     *[mw(sum(entry[key] for entry in group)) for key in ("padding", "gate", "tree", "registers",
                                                                         "power")]])
    report.lines += ["", "The same gates by the duty of their enable:", ""]
    report.lines += table(["enable duty", "gates", "registers", "padding mW", "gates mW", "tree mW", "registers mW",
                           "power mW"], rows)
    rows = []
    for gate in sorted(figures, key=lambda gate: -figures[gate]["power"]):
        if figures[gate]["duty"] < OPEN_GATE:
            continue
        groups = defaultdict(list)
        for name, register in design.registers.items():
            if register["gate"] == gate:
                groups[group_of(name)].append(name)
        for group in sorted(groups, key=lambda group: -design.watts(groups[group])):
            names = groups[group]
            rows.append([gate, group, len(names), f"{statistics.mean(design.changes(name) for name in names):.4f}",
                         mw(design.watts(names))])
            gate = ""
    report.lines += ["", f"The registers behind the gates that are open in at least {100 * OPEN_GATE:.0f}% of cycles, "
                     "by name without bit indices:", ""]
    report.lines += table(["gate", "registers", "count", "mean changes", "power mW"], rows)
    return figures


def group_of(register):
    return re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "[]", register))


def histogram(values):
    counts = [0] * len(TOGGLE_BINS)
    for value in values:
        counts[next(index for index, (edge, label) in enumerate(TOGGLE_BINS) if value <= edge)] += 1
    return counts


def register_row(design, label, names):
    if not names:
        return [label, 0, "-", "-", *[0] * len(TOGGLE_BINS), mw(0.0)]
    changes = [design.changes(name) for name in names]
    return [label, len(names), f"{1e6 * statistics.median(design.total(name) for name in names):.2f}",
            f"{statistics.mean(changes):.4f}", *histogram(changes), mw(design.watts(names))]


def register_section(report, design):
    by_unit = defaultdict(list)
    for name, row in design.registers.items():
        if row["gate"] == "-":
            by_unit[unit_of(name)].append(name)
    ungated = [name for names in by_unit.values() for name in names]
    gated = [name for name, row in design.registers.items() if row["gate"] != "-"]
    rows = [register_row(design, unit, by_unit[unit]) for unit in sorted(by_unit, key=lambda unit:
                                                                        -design.watts(by_unit[unit]))]
    rows.append(register_row(design, "all on no gate", ungated))
    rows.append(register_row(design, "registers behind a gate", gated))
    amounts = [design.watts(ungated), design.watts(gated)]
    width = 5 + len(TOGGLE_BINS)
    more, watts = part_rows(design, ["clock tree", "logic", "SRAMs"], width)
    report.section("REGISTERS ON NO GATE",
                   ["Changes: Q transitions per cycle of the register's own clock (density / frequency). A register",
                    "on no gate takes every clock edge. The middle columns count registers by changes per cycle."],
                   ["unit", "registers", "median uW", "mean changes", *[label for edge, label in TOGGLE_BINS],
                    "power mW"], rows + more, amounts + watts)
    rare = [name for name in ungated if design.changes(name) <= RARE]
    report.lines += ["", f"{len(rare)} registers on no gate change in at most 1 of {round(1 / RARE)} cycles and take "
                     f"{mw(design.watts(rare))} mW."]
    groups = defaultdict(list)
    for name in ungated:
        groups[group_of(name)].append(name)
    rows = [register_row(design, group, groups[group])
            for group in sorted(groups, key=lambda group: -design.watts(groups[group]))[:GROUPS_LISTED]]
    report.lines += ["", f"The {GROUPS_LISTED} largest groups of registers on no gate, by name without bit indices:",
                     ""]
    report.lines += table(["registers", "count", "median uW", "mean changes", *[label for edge, label in TOGGLE_BINS],
                           "power mW"], rows)
    return by_unit


def name_group(name):
    if "." in name:
        return "(inside units)"
    return re.split(r"\d", name, maxsplit=1)[0].rstrip("_") + ("*" if re.search(r"\d", name) else "")


def masters_of(design, names):
    counts = Counter(design.power[name][0].replace("sg13g2_", "") for name in names)
    return " ".join(f"{master} x{count}" for master, count in sorted(counts.items()))


def tree_section(report, design):
    by_role = defaultdict(list)
    by_level = defaultdict(list)
    by_name = defaultdict(list)
    for name, cell in design.cells.items():
        if cell["role"] not in ROLES:
            raise Failure(f"clock cell {name} has the unknown role {cell['role']}")
        by_role[cell["role"]].append(name)
        by_level[(cell["role"], int(cell["level"]))].append(name)
        by_name[name_group(name)].append(name)
    def row(label, level, names):
        gated = [name for name in names if design.cells[name]["gate"] != "-"]
        return [label, level, len(names), masters_of(design, names), mw(design.watts(gated)), mw(design.watts(names))]

    rows = []
    for role in ROLES:
        rows.append(row(role, "", by_role[role]))
        for key in sorted(key for key in by_level if key[0] == role):
            rows.append(row("", key[1], by_level[key]))
    amounts = [design.watts(by_role[role]) for role in ROLES]
    more, watts = part_rows(design, ["registers", "logic", "SRAMs"], 6)
    report.section("CLOCK TREE BY ROLE AND LEVEL",
                   ["Roles come from the structure. trunk: gates and ungated clock pins below. tap: the first buffer",
                    "under the trunk and, on a gate tap, those above the gate feeds. balance: a buffer with a single",
                    "clock load within 50 um. gate_feed: its loads past balance buffers are all gates. gated_tree:",
                    "below a gate. tree: other buffers on no gate. leaf: drives register or SRAM clock pins.",
                    "Level: cells from the clock port, the first buffer being 1. Below gates: the part of the power",
                    "drawn by cells with a gate above them."],
                   ["role", "level", "cells", "masters", "below gates mW", "power mW"], rows + more, amounts + watts)
    rows = []
    for group in sorted(by_name, key=lambda group: -design.watts(by_name[group])):
        names = by_name[group]
        roles = Counter(design.cells[name]["role"] for name in names)
        rows.append([group, len(names), masters_of(design, names),
                     " ".join(f"{role} {count}" for role, count in sorted(roles.items())), mw(design.watts(names))])
    report.lines += ["", "The same cells by name, as the clock tree stage and the tree builder name them:", ""]
    report.lines += table(["name", "cells", "masters", "roles", "power mW"], rows)
    return by_role


def sram_ports(design, sram):
    ports = []
    for row in design.sinks:
        if row["sink"] == sram:
            match = re.fullmatch(r"(\w+)_CLK", row["pin"])
            if not match:
                raise Failure(f"SRAM clock pin {sram}/{row['pin']} is not named PORT_CLK")
            ports.append(match.group(1))
    return sorted(ports)


def bus_changes(design, sram, name, frequency):
    prefix = f"{sram}.{name}["
    densities = [value[0] for key, value in design.activity.items() if key.startswith(prefix)]
    if not densities:
        raise Failure(f"no activity for {sram}.{name}")
    return statistics.mean(densities) / frequency


def sram_section(report, design):
    rows = []
    amounts = []
    held = {}
    for sram in design.srams:
        frequency = design.frequency[next(row["clock"] for row in design.sinks if row["sink"] == sram)]
        amounts.append(design.total(sram))
        for index, port in enumerate(sram_ports(design, sram)):
            enable_density, enable_duty = design.pin(f"{sram}.{port}_MEN")
            address = bus_changes(design, sram, f"{port}_ADDR", frequency)
            per_access = f"{address / enable_duty:.2f}" if enable_duty > 0 else "no access"
            run = f"{2 * enable_duty * frequency / enable_density:.0f}" if enable_density > 0 else "-"
            rows.append([sram if not index else "", port, f"{enable_duty:.4f}", run,
                         f"{design.pin(f'{sram}.{port}_REN')[1]:.4f}", f"{design.pin(f'{sram}.{port}_WEN')[1]:.4f}",
                         f"{address:.5f}", per_access, f"{bus_changes(design, sram, f'{port}_DIN', frequency):.5f}",
                         "" if index else mw(design.total(sram))])
            held[sram] = max(held.get(sram, 0.0), enable_duty)
    more, watts = part_rows(design, ["clock tree", "registers", "logic"], 10)
    report.section("SRAMS",
                   ["MEN, REN, WEN: duty of the port's enables. MEN run: mean cycles from MEN rising to falling.",
                    "Address and data in: changes per cycle of one bit, the mean over the bus. Per access: address",
                    "changes per bit per cycle with MEN high. Above 1, the address moves while the memory is idle."],
                   ["sram", "port", "MEN duty", "MEN run", "REN duty", "WEN duty", "address changes",
                    "per access", "data in changes", "power mW"], rows + more, amounts + watts)
    return held


# Each cell counts towards the first cause that claims it, so that no two causes overlap.
def cause_section(report, design, gates, by_unit, by_role, held):
    candidates = []
    for unit, names in by_unit.items():
        rare = {name for name in names if design.changes(name) <= RARE}
        leaves = [name for name in by_role["leaf"] if design.sinks_of[name] and set(design.sinks_of[name]) <= rare]
        if rare:
            candidates.append((f"{unit}: {len(rare)} registers on no gate that change in at most 1 of "
                               f"{round(1 / RARE)} cycles, and {len(leaves)} leaf buffers that drive only them",
                               [*rare, *leaves]))
    balance = by_role["balance"]
    candidates.append((f"balance buffers: {len(balance)} buffers that each drive a single clock load", balance))
    for gate, entry in gates.items():
        if entry["duty"] >= OPEN_GATE:
            candidates.append((f"{gate}: enable high in {100 * entry['duty']:.1f}% of cycles, "
                               f"{design.gates[gate]['registers']} registers", entry["cells"]))
    for sram, duty in held.items():
        if duty >= HELD_ENABLE:
            candidates.append((f"{sram}: enabled in {100 * duty:.1f}% of cycles", [sram]))
    distribution = [name for role in ("trunk", "tap", "gate_feed", "tree") for name in by_role[role]]
    distribution += [name for name in by_role["leaf"] if design.cells[name]["gate"] == "-"]
    candidates.append(("clock distribution on no gate: trunk, taps, gate feeds, tree and leaf buffers",
                       distribution))

    claimed = set()
    causes = []
    for label, names in candidates:
        own = [name for name in names if name not in claimed]
        claimed.update(own)
        causes.append((design.watts(own), label))
    causes.sort(reverse=True)
    listed = causes[:CAUSES_LISTED]
    rows = [[f"{index}.", label, mw(watts)] for index, (watts, label) in enumerate(listed, 1)]
    smaller = sum(watts for watts, label in causes[CAUSES_LISTED:])
    rest = design.watts(design.power) - design.watts(claimed)
    rows.append(["", f"{len(causes) - len(listed)} smaller causes of the same kinds", mw(smaller)])
    rows.append(["", "everything else", mw(rest)])
    report.section("LARGEST CAUSES",
                   [f"The causes listed take {mw(sum(watts for watts, label in listed))} mW. A cell counts once,",
                    "towards the first cause that claims it in the order: registers, balance buffers, gates, SRAMs,",
                    "distribution."],
                   ["", "cause", "power mW"], rows, [watts for watts, label in listed] + [smaller, rest])


# CHECK
# The written report must hold every section once, and the rows of each must add up to the sign-off total.
def check(report, path, reference):
    text = open(path).read().splitlines()
    rows = []
    failures = []
    for title in SECTIONS:
        if text.count(title) != 1 or title not in report.sums:
            failures.append(f"the report holds section {title} {text.count(title)} times")
            continue
        difference = (report.sums[title] - reference) / reference
        rows.append([title, f"{report.sums[title]:.3f}", f"{reference:.3f}", f"{100 * difference:+.4f}%"])
        if not abs(difference) <= TOLERANCE:
            failures.append(f"{title} adds up to {report.sums[title]:.3f} mW, not to the sign-off total of "
                            f"{reference:.3f} mW")
    lines = ["", "CHECK", f"The rows of each section must add up to the sign-off total within {100 * TOLERANCE:.1f}%.",
             ""]
    lines += table(["section", "sum mW", "sign-off mW", "difference"], rows)
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"{len(SECTIONS) - len(failures)} passed, {len(failures)} failed")
    with open(path, "a") as stream:
        stream.write("\n".join(lines) + "\n")
    if failures:
        raise Failure(failures[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--added")
    arguments = parser.parse_args()

    try:
        tree = read_tree(arguments.tree)
        power = read_power(arguments.instances)
        added = add_macro_power(arguments.added, power) if arguments.added else 0.0
        activity = read_activity(arguments.activity)
        figures = read_figures(arguments.figures)
        design = Design(tree, power, activity)
        total = 1e3 * design.watts(design.power)
        if abs(total - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
            raise Failure(f"the power table sums to {total:.3f} mW, and the sign-off run gives "
                          f"{figures['power_mw']:.3f} mW")

        report = Report()
        report.lines = [f"power table {arguments.instances}", f"activity {arguments.activity}",
                        f"clock networks {arguments.tree}",
                        f"sign-off total {figures['power_mw']:.3f} mW, power table {total:.3f} mW, "
                        f"{len(design.cells)} clock cells, {len(design.gates)} gates, {len(design.registers)} "
                        f"registers, {len(design.srams)} SRAMs"]
        if arguments.added:
            report.lines.append(f"SRAM access power added from {arguments.added}: {added:.3f} mW")
        if design.others:
            report.lines.append(f"{len(design.others)} clock loads are neither clock pins nor clock cells and count "
                                f"as logic: {', '.join(row['pin'] for row in design.others[:5])}")
        part_section(report, design, figures)
        unit_section(report, design)
        gates = gate_section(report, design)
        by_unit = register_section(report, design)
        by_role = tree_section(report, design)
        held = sram_section(report, design)
        cause_section(report, design, gates, by_unit, by_role, held)
        with open(arguments.output, "w") as stream:
            stream.write("\n".join(report.lines) + "\n")
        check(report, arguments.output, figures["power_mw"])
    except Failure as failure:
        print(f"FAIL power breakdown: {failure}")
        return 1
    print(f"power breakdown: {total:.3f} mW, and every one of the {len(SECTIONS)} sections adds up to it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
