#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

ENABLES = ["MEN", "WEN", "REN"]
READ = (1, 0, 1)
WRITE = (1, 1, 0)
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
COUNT_HEADER = ["instance", "port", "men", "wen", "ren", "edges"]
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
# The engine's own figure for a macro, rebuilt from its rule, must match the power table this closely.
ENGINE_TOLERANCE = 0.002
# A counted enable's share of the edges against its duty in the sign-off activity.
DUTY_TOLERANCE = 0.002
WINDOW_TOLERANCE = 0.001


class Failure(Exception):
    pass


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")


# LIBERTY
def parse_groups(text, position=0, depth=0):
    statements = []
    name_pattern = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s*")
    while True:
        while position < len(text) and text[position] in " \t\r\n;":
            position += 1
        if position >= len(text):
            if depth:
                raise Failure("unbalanced braces")
            return statements, position
        if text[position] == "}":
            if not depth:
                raise Failure("unbalanced braces")
            return statements, position + 1
        match = name_pattern.match(text, position)
        if not match:
            raise Failure(f"cannot read '{text[position:position + 40].strip()}'")
        name = match.group(1)
        position = match.end()
        if text.startswith("(", position):
            end = text.index(")", position)
            arguments = text[position + 1:end].strip()
            position = end + 1
            while position < len(text) and text[position] in " \t":
                position += 1
            children = None
            if text.startswith("{", position):
                children, position = parse_groups(text, position + 1, depth + 1)
            statements.append((name, arguments, children))
        elif text.startswith(":", position):
            position += 1
            while text[position] in " \t":
                position += 1
            if text[position] == '"':
                end = text.index('"', position + 1)
                value = text[position + 1:end]
                position = end + 1
            else:
                end = min(index for index in (text.find(";", position), text.find("\n", position), len(text))
                          if index >= 0)
                value = text[position:end].strip()
                position = end
            statements.append((name, value, None))
        else:
            raise Failure(f"cannot read the statement {name}")


def pin_names(arguments):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", arguments)
    if not match:
        return [arguments]
    high, low = int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{match.group(1)}[{bit}]" for bit in range(high, low + step, step)]


def scalar_energy(group, cell, pin):
    children = group[2] or []
    values = [arguments for name, arguments, _ in children if name == "values"]
    if group[1].strip('"') != "scalar" or len(values) != 1:
        raise Failure(f"{cell} pin {pin}: only scalar energies are read, not a table {group[1]}")
    return float(values[0].strip().strip('"'))


def read_pins(statements, cell, pins):
    for name, arguments, children in statements:
        if name == "bus" and children is not None:
            read_pins(children, cell, pins)
        if name != "pin" or children is None:
            continue
        attributes = {key: value for key, value, grandchildren in children if grandchildren is None}
        for pin in pin_names(arguments):
            entry = pins.setdefault(pin, {"clock": False, "powers": []})
            entry["clock"] |= attributes.get("clock") == "true"
            for key, _, power in children:
                if key != "internal_power" or power is None:
                    continue
                when = next((value for k, value, c in power if k == "when" and c is None), "")
                energy = {k: scalar_energy((k, a, c), cell, pin) for k, a, c in power if k in ("rise_power", "fall_power")}
                entry["powers"].append({"when": when, "rise": energy.get("rise_power", 0.0),
                                        "fall": energy.get("fall_power", 0.0)})


def read_liberty(path):
    text = "\n".join(read_lines(path))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    try:
        statements, _ = parse_groups(text)
    except (Failure, ValueError, IndexError) as error:
        raise Failure(f"{path}: {error}")
    libraries = [s for s in statements if s[0] == "library" and s[2] is not None]
    if len(libraries) != 1:
        raise Failure(f"{path}: no library group")
    library = libraries[0]
    attributes = {key: value for key, value, children in library[2] if children is None}
    units = {key: arguments for key, arguments, children in library[2] if children is None and key == "capacitive_load_unit"}
    if attributes.get("voltage_unit") != "1V" or units.get("capacitive_load_unit", "").replace(" ", "") != "1,pf":
        raise Failure(f"{path}: energies are read in pJ, from 1V and pf units")
    cells = {}
    for name, arguments, children in library[2]:
        if name == "cell" and children is not None:
            pins = {}
            read_pins(children, arguments.strip('"'), pins)
            cells[arguments.strip('"')] = pins
    if not cells:
        raise Failure(f"{path}: no cell")
    return {"name": library[1], "voltage": attributes.get("nom_voltage"),
            "temperature": attributes.get("nom_temperature"), "cells": cells}


# CONDITIONS
def parse_condition(text):
    tokens = re.findall(r"[A-Za-z_]\w*(?:\[\d+\])?|[01]|[!&|*+^()']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Failure(f"cannot read the condition '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise Failure(f"cannot read the condition '{text}'")
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise Failure(f"cannot read the condition '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("&", "*", "^") or (peek() and peek() not in ("|", "+", ")")):
            operator = take() if peek() in ("&", "*", "^") else "&"
            node = ("xor" if operator == "^" else "and", node, primary())
        return node

    def expression():
        node = product()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, product())
        return node

    tree = expression()
    if position != len(tokens):
        raise Failure(f"cannot read the condition '{text}'")
    return tree


def condition_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(condition_pins(node) for node in tree[1:]))


def probability(tree, duty):
    kind = tree[0]
    if kind == "pin":
        return duty(tree[1])
    if kind == "constant":
        return float(tree[1])
    if kind == "not":
        return 1.0 - probability(tree[1], duty)
    first, second = probability(tree[1], duty), probability(tree[2], duty)
    if kind == "and":
        return first * second
    if kind == "or":
        return first + second - first * second
    return first * (1.0 - second) + second * (1.0 - first)


def holds(tree, values):
    return bool(probability(tree, lambda pin: float(values[pin])))


# COUNTING
def read_vcd(path, scope, instances, output):
    wanted = {}
    for instance in instances:
        for port in ("A", "B"):
            for signal in ["CLK"] + ENABLES:
                wanted[f"{scope}.{instance}.{port}_{signal}"] = (instance, port, signal)
    codes = defaultdict(list)
    found = set()
    stack = []
    time_scale = None
    value = {}
    end = 0
    lines = iter(read_lines(path))
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            unit = " ".join(words[1:-1]) if words[-1] == "$end" else next(lines).strip()
            match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", unit)
            if not match:
                raise Failure(f"{path}: cannot read the time scale '{unit}'")
            time_scale = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
        elif words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            name = ".".join(stack + [words[4]])
            if name in wanted:
                if words[2] != "1":
                    raise Failure(f"{path}: {name} is {words[2]} bits wide")
                codes[words[3]].append(wanted[name])
                found.add(wanted[name])
        elif words[0] == "$enddefinitions":
            break
    if time_scale is None:
        raise Failure(f"{path}: no time scale")
    for instance in instances:
        if (instance, "A", "CLK") not in found:
            raise Failure(f"{path}: no clock pin of {scope}.{instance}")
    ports = sorted({(instance, port) for instance, port, signal in found if signal == "CLK"})
    for instance, port in ports:
        for signal in ENABLES:
            if (instance, port, signal) not in found:
                raise Failure(f"{path}: {scope}.{instance} has no {port}_{signal}")

    counts = defaultdict(int)
    changes = []

    def settle():
        for code, new in changes:
            for key in codes[code]:
                if key[2] == "CLK" and value.get(key) == "0" and new == "1":
                    instance, port, _ = key
                    state = []
                    for signal in ENABLES:
                        bit = value.get((instance, port, signal))
                        if bit not in ("0", "1"):
                            raise Failure(f"{path}: {instance} {port}_{signal} is '{bit}' at a clock edge, {end} ps")
                        state.append(int(bit))
                    counts[(instance, port) + tuple(state)] += 1
        for code, new in changes:
            for key in codes[code]:
                value[key] = new
        changes.clear()

    for number, line in enumerate(lines, number + 1):
        if not line or line[0] == "$":
            continue
        if line[0] == "#":
            settle()
            end = int(line[1:])
        elif line[0] in "01xzXZ":
            if line[1:] in codes:
                changes.append((line[1:], line[0].lower()))
        elif line[0] in "bBrR":
            continue
        else:
            raise Failure(f"{path} line {number}: cannot read '{line}'")
    settle()

    with open(output, "w") as table:
        table.write(f"# duration_ns {end * time_scale:.3f}\n")
        table.write("\t".join(COUNT_HEADER) + "\n")
        for key in sorted(counts):
            table.write("\t".join(str(field) for field in key) + f"\t{counts[key]}\n")
    for instance, port in ports:
        edges = sum(count for key, count in counts.items() if key[:2] == (instance, port))
        reads = counts.get((instance, port) + READ, 0)
        writes = counts.get((instance, port) + WRITE, 0)
        print(f"{instance} {port}: {edges} edges, {reads} reads, {writes} writes")


def read_counts(path):
    lines = read_lines(path)
    match = re.fullmatch(r"# duration_ns (\d+\.?\d*)", lines[0]) if lines else None
    if not match:
        raise Failure(f"{path}: no duration on the first line")
    if len(lines) < 2 or lines[1].split("\t") != COUNT_HEADER:
        raise Failure(f"{path}: the second line is not the header {' '.join(COUNT_HEADER)}")
    counts = defaultdict(lambda: defaultdict(int))
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        try:
            instance, port = fields[0], fields[1]
            state = tuple(int(bit) for bit in fields[2:5])
            edges = int(fields[5])
            if len(fields) != 6 or port not in ("A", "B") or set(state) - {0, 1} or edges < 0:
                raise ValueError
        except (ValueError, IndexError):
            raise Failure(f"{path} line {number}: cannot read '{line}'")
        counts[(instance, port)][state] += edges
    return float(match.group(1)), counts


# SIGN-OFF RUN
def read_power_table(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != POWER_HEADER:
        raise Failure(f"{path}: the header is not {' '.join(POWER_HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(POWER_HEADER):
                raise ValueError
            rows[fields[0]] = (fields[1], float(fields[2]))
        except ValueError:
            raise Failure(f"{path} line {number}: cannot read '{line}'")
    return rows


def read_activity(path, prefixes):
    activity = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.fullmatch(line)
        if not match:
            raise Failure(f"{path} line {number}: cannot read '{line}'")
        name = match.group(1).replace("\\[", "[").replace("\\]", "]")
        if name.rsplit(".", 1)[0] in prefixes:
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_duration(path):
    try:
        figures = json.load(open(path))["figures"]
        return float(figures["workload_ns"])
    except (OSError, ValueError, KeyError, TypeError):
        raise Failure(f"{path}: no figure workload_ns")


# PRICING
def price(arguments):
    libraries = [read_liberty(path) for path in arguments.liberty]
    cells = {}
    for library in libraries:
        for cell, pins in library["cells"].items():
            cells[cell] = (library, pins)
    table = read_power_table(arguments.instances)
    macros = {instance: row for instance, row in table.items() if row[0] in cells}
    if not macros:
        raise Failure(f"{arguments.instances}: no instance of {', '.join(sorted(cells))}")
    activity = read_activity(arguments.activity, set(macros))
    duration, counts = read_counts(arguments.counts)
    window = read_duration(arguments.figures)
    if abs(duration - window) > WINDOW_TOLERANCE * window:
        raise Failure(f"the counted run lasts {duration:.3f} ns and the sign-off workload {window:.3f} ns")

    rows = []
    for instance in sorted(macros):
        cell, table_internal = macros[instance]
        library, pins = cells[cell]

        def duty(pin, instance=instance):
            name = f"{instance}.{pin}"
            if name not in activity:
                raise Failure(f"no activity for {name}")
            return activity[name][1]

        # The engine's rule: each condition weighed by the product of its pins' duties, the mean of the rise and
        # fall energies at each transition of the pin.
        engine_total = 0.0
        engine_access = defaultdict(float)
        for pin, entry in pins.items():
            for power in entry["powers"]:
                energy = (power["rise"] + power["fall"]) / 2
                if not energy:
                    continue
                name = f"{instance}.{pin}"
                if name not in activity:
                    raise Failure(f"no activity for {name}")
                weight = probability(parse_condition(power["when"]), duty) if power["when"] else 1.0
                watts = energy * 1e-12 * activity[name][0] * weight
                engine_total += watts
                if re.fullmatch(r"[A-Z]_CLK", pin):
                    engine_access[pin[0]] += watts
        if abs(engine_total - table_internal) > ENGINE_TOLERANCE * table_internal + 1e-9:
            raise Failure(f"{instance}: the engine's rule gives {engine_total * 1e3:.4f} mW of internal power and the "
                          f"power table {table_internal * 1e3:.4f} mW")

        ports = [pin[0] for pin, entry in pins.items() if re.fullmatch(r"[A-Z]_CLK", pin) and entry["powers"]]
        for port in sorted(ports):
            if (instance, port) not in counts:
                raise Failure(f"{arguments.counts}: no accesses counted for {instance} port {port}")
            states = counts[(instance, port)]
            clock = f"{port}_CLK"
            edges = sum(states.values())
            energy = 0.0
            for state, number in states.items():
                values = dict(zip((f"{port}_{signal}" for signal in ENABLES), state))
                for power in pins[clock]["powers"]:
                    tree = parse_condition(power["when"]) if power["when"] else ("constant", 1)
                    missing = condition_pins(tree) - set(values)
                    if missing:
                        raise Failure(f"{cell} {clock}: a condition names {', '.join(sorted(missing))}, which are not counted")
                    if holds(tree, values):
                        energy += number * (power["rise"] + power["fall"]) * 1e-12
            clock_rate = activity[f"{instance}.{clock}"][0] / 2
            if abs(edges / (duration * 1e-9) - clock_rate) > WINDOW_TOLERANCE * clock_rate:
                raise Failure(f"{instance} {clock}: {edges} edges counted, and the sign-off activity gives "
                              f"{clock_rate * duration * 1e-9:.0f}")
            for index, signal in enumerate(ENABLES):
                share = sum(number for state, number in states.items() if state[index]) / edges
                if abs(share - duty(f"{port}_{signal}")) > DUTY_TOLERANCE:
                    raise Failure(f"{instance} {port}_{signal}: high at {share:.5f} of the edges counted, and "
                                  f"{duty(f'{port}_{signal}'):.5f} of the time in the sign-off activity")

            def state_energy(state):
                values = dict(zip((f"{port}_{signal}" for signal in ENABLES), state))
                return sum(power["rise"] + power["fall"] for power in pins[clock]["powers"]
                           if holds(parse_condition(power["when"]) if power["when"] else ("constant", 1), values))

            rows.append({"instance": instance, "port": port, "cell": cell, "library": library["name"],
                         "reads": states.get(READ, 0), "writes": states.get(WRITE, 0),
                         "others": sum(n for s, n in states.items() if s not in (READ, WRITE) and state_energy(s)),
                         "read_pj": state_energy(READ), "write_pj": state_energy(WRITE),
                         "liberty_mw": energy / (duration * 1e-9) * 1e3,
                         "engine_mw": engine_access[port] * 1e3, "table_mw": table_internal * 1e3,
                         "rule_mw": engine_total * 1e3})

    by_cell = defaultdict(list)
    for row in rows:
        by_cell[row["cell"]].append(row)
    instances_of = defaultdict(set)
    for instance, (cell, _) in macros.items():
        instances_of[cell].add(instance)
    added = {}
    for cell, cell_rows in by_cell.items():
        added[cell] = sum(row["liberty_mw"] - row["engine_mw"] for row in cell_rows) / len(instances_of[cell])
    write_report(arguments.report, rows, added, instances_of, duration, libraries, arguments)
    write_toml(arguments.output, rows, added, duration, libraries, arguments)


def write_report(path, rows, added, instances_of, duration, libraries, arguments):
    lines = ["SRAM ACCESS POWER",
             f"workload {duration:.3f} ns, counts {arguments.counts}, sign-off run {arguments.run_name}",
             "libraries " + " ".join(sorted(library["name"] for library in libraries)),
             "",
             "BY PORT",
             "\t".join(["instance", "port", "cell", "reads", "writes", "other_accesses", "read_pj", "write_pj",
                        "liberty_mw", "engine_mw"])]
    for row in rows:
        lines.append("\t".join([row["instance"], row["port"], row["cell"], str(row["reads"]), str(row["writes"]),
                                str(row["others"]), f"{row['read_pj']:.4f}", f"{row['write_pj']:.4f}",
                                f"{row['liberty_mw']:.4f}", f"{row['engine_mw']:.4f}"]))
    lines += ["", "BY INSTANCE",
              "\t".join(["instance", "cell", "table_internal_mw", "rule_internal_mw", "missing_mw", "added_mw",
                         "share_error_mw"])]
    for instance in sorted({row["instance"] for row in rows}):
        own = [row for row in rows if row["instance"] == instance]
        missing = sum(row["liberty_mw"] - row["engine_mw"] for row in own)
        cell = own[0]["cell"]
        lines.append("\t".join([instance, cell, f"{own[0]['table_mw']:.4f}", f"{own[0]['rule_mw']:.4f}", f"{missing:.4f}",
                                f"{added[cell]:.4f}", f"{added[cell] - missing:+.4f}"]))
    liberty = sum(row["liberty_mw"] for row in rows)
    engine = sum(row["engine_mw"] for row in rows)
    total = sum(added[cell] * len(instances_of[cell]) for cell in added)
    lines += ["", "MACRO_MW"]
    lines += [f"{cell}\t{added[cell]:.5f}\t{len(instances_of[cell])} instances" for cell in sorted(added)]
    lines += ["", f"PASS sram access power: {liberty:.4f} mW by the Liberty energies against {engine:.4f} mW in the "
                  f"engine, {total:.4f} mW added"]
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(lines[-1])


def write_toml(path, rows, added, duration, libraries, arguments):
    corners = sorted({library["name"].rsplit("_bist_", 1)[-1] for library in libraries})
    lines = ["# Generated by scripts/sram_access.py (make sram-power): do not edit.",
             f"# The SRAMs' reads and writes in the {duration / 1e3:.3f} us workload at their Liberty energies "
             f"({', '.join(corners)}),",
             f"# less what the power engine gave their clock pins in the sign-off run {arguments.run_name}. Each value "
             "is the mean",
             "# over the instances of its macro, because it is added to every one of them. By instance, in mW:"]
    for instance in sorted({row["instance"] for row in rows}):
        missing = sum(row["liberty_mw"] - row["engine_mw"] for row in rows if row["instance"] == instance)
        lines.append(f"#   {instance:<34} {missing:.4f}")
    lines.append("[power]")
    lines += [f"macro_mw.{cell} = {added[cell]:.5f}" for cell in sorted(added)]
    with open(path, "w") as toml:
        toml.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    count = commands.add_parser("count")
    count.add_argument("--vcd", required=True)
    count.add_argument("--scope", required=True)
    count.add_argument("--output", required=True)
    count.add_argument("instances", nargs="+")
    priced = commands.add_parser("price")
    priced.add_argument("--counts", required=True)
    priced.add_argument("--instances", required=True)
    priced.add_argument("--activity", required=True)
    priced.add_argument("--figures", required=True)
    priced.add_argument("--run-name", required=True)
    priced.add_argument("--liberty", action="append", required=True)
    priced.add_argument("--output", required=True)
    priced.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "count":
            read_vcd(arguments.vcd, arguments.scope, arguments.instances, arguments.output)
        else:
            price(arguments)
    except Failure as failure:
        print(f"FAIL sram access power: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
