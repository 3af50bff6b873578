#!/usr/bin/env python3
import argparse
import re
import sys

SECTIONS = ["SRAM PORTS", "TABLE REGISTERS", "HIT MAP LOOP"]
CLASSES = ["read", "address", "data", "enable"]
TABLE_GROUPS = ["twiddle_address", "twiddle_weight", "sine_index", "sine_value"]
LOOP_PATHS = ["loop", "unit"]
LATENCY_LIMIT = 8


class Unreadable(Exception):
    pass


def read_corner(path, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or not lines[0].startswith(f"corner {corner},"):
        raise Unreadable(f"{path}: not a {corner} corner report")
    verdict = re.fullmatch(r"(\d+) measured, (\d+) failed", lines[-1] if lines else "")
    if not verdict or verdict.group(2) != "0":
        raise Unreadable(f"{path}: the measurement did not finish clean ({lines[-1] if lines else 'empty'})")

    sections = {}
    index = 0
    while index < len(lines):
        if lines[index] in SECTIONS:
            title = lines[index]
            header = lines[index + 1].split()
            rows = []
            index += 2
            while index < len(lines) and lines[index].strip():
                fields = lines[index].split()
                if len(fields) != len(header):
                    raise Unreadable(f"{path}: {title}: cannot read '{lines[index]}'")
                rows.append(dict(zip(header, fields)))
                index += 1
            sections[title] = rows
        index += 1
    for title in SECTIONS:
        if not sections.get(title):
            raise Unreadable(f"{path}: no {title} section, or an empty one")
    return sections


def number(row, key, where):
    try:
        return float(row[key])
    except (KeyError, ValueError):
        raise Unreadable(f"{where}: no figure for {key}")


def keyed(rows, key, expected, where):
    found = {row[key]: row for row in rows}
    missing = [name for name in expected if name not in found]
    if missing:
        raise Unreadable(f"{where}: no row for {', '.join(missing)}")
    return found


def read_schedule(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    patterns = {
        "worst": r"butterfly read to write-back, most cycles: (\d+) \(limit (\d+)\)",
        "pass": r"pass length, cycles: (\d+) to (\d+)",
        "gap": r"last write-back to the next pass's first read, fewest cycles: (\d+)",
        "transform": r"transform cycles: (\d+)",
        "verdict": r"PASS fft_schedule\b",
    }
    figures = {}
    for name, pattern in patterns.items():
        match = re.search(pattern, text)
        if not match:
            raise Unreadable(f"{path}: no line matches '{pattern}'")
        figures[name] = [int(value) for value in match.groups()]
    figures["latencies"] = [(int(cycles), int(words)) for cycles, words in
                            re.findall(r"latency (\d+) cycles: (\d+) words", text)]
    if not figures["latencies"]:
        raise Unreadable(f"{path}: no latency counts")
    if figures["worst"][1] != LATENCY_LIMIT:
        raise Unreadable(f"{path}: the bench ran with a limit of {figures['worst'][1]}, not {LATENCY_LIMIT}")
    return figures


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def signed(value):
    return f"{value:+.3f}"


def summary(slow, fast, schedule, paths):
    out = []
    macros = [row["instance"] for row in slow["SRAM PORTS"] if row["class"] == "read"]
    ports = {}
    for corner, sections in (("slow", slow), ("fast", fast)):
        for row in sections["SRAM PORTS"]:
            ports[corner, row["instance"], row["class"]] = row
    for macro in macros:
        for corner in ("slow", "fast"):
            for kind in CLASSES:
                if (corner, macro, kind) not in ports:
                    raise Unreadable(f"{paths[corner]}: no {kind} row for {macro}")

    out.append("SRAM read data: setup at the slow corner, hold at the fast corner, routed wire of the read nets")
    out.append("")
    reach = [key for key in slow["SRAM PORTS"][0] if re.fullmatch(r"over_\d+um", key)]
    if len(reach) != 1:
        raise Unreadable(f"{paths['slow']}: SRAM PORTS has no column for the capture reach")
    rows = []
    for macro in macros:
        read = ports["slow", macro, "read"]
        where = f"{paths['slow']}: {macro} read"
        rows.append([f"``{macro}``", read["pins"], signed(number(read, "setup_ns", where)),
                     signed(number(ports["fast", macro, "read"], "hold_ns", f"{paths['fast']}: {macro} read")),
                     f"{number(read, 'wire_max_um', where):.1f}", f"{number(read, 'wire_mean_um', where):.1f}",
                     f"{number(read, 'span_um', where):.1f}", f"{number(read, reach[0], where):.0f}",
                     f"{number(read, 'depth', where):.0f}"])
    over = reach[0].replace("over_", "Over ").replace("um", " um")
    out.append(table(["Macro", "Pins", "Setup (ns)", "Hold (ns)", "Wire worst (um)", "Wire mean (um)",
                      "Farthest load (um)", over, "Cells between"], rows))
    out.append("")

    out.append("SRAM inputs: worst setup (slow) / hold (fast) slack in ns")
    out.append("")
    rows = []
    for macro in macros:
        row = [f"``{macro}``"]
        for kind in CLASSES[1:]:
            setup = number(ports["slow", macro, kind], "setup_ns", f"{paths['slow']}: {macro} {kind}")
            hold = number(ports["fast", macro, kind], "hold_ns", f"{paths['fast']}: {macro} {kind}")
            row.append(f"{signed(setup)} / {signed(hold)}")
        rows.append(row)
    out.append(table(["Macro", "Address", "Data", "Enables"], rows))
    out.append("")

    out.append("Table registers: fanout, slew and setup at the slow corner, hold at the fast corner")
    out.append("")
    groups_slow = keyed(slow["TABLE REGISTERS"], "group", TABLE_GROUPS, paths["slow"])
    groups_fast = keyed(fast["TABLE REGISTERS"], "group", TABLE_GROUPS, paths["fast"])
    rows = []
    for group in TABLE_GROUPS:
        row = groups_slow[group]
        where = f"{paths['slow']}: {group}"
        hold = min(number(groups_fast[group], "hold_from", f"{paths['fast']}: {group}"),
                   number(groups_fast[group], "hold_into", f"{paths['fast']}: {group}"))
        rows.append([group, row["bits"], row["fanout"], row["loads"], row["bits_fed"],
                     f"{number(row, 'slew_ps', where):.0f}", f"{number(row, 'wire_um', where):.0f}",
                     signed(number(row, "setup_from", where)), signed(number(row, "setup_into", where)),
                     signed(hold)])
    out.append(table(["Group", "Bits", "Fanout", "Loads", "Bits fed", "Slew (ps)", "Wire (um)", "Setup from (ns)",
                      "Setup into (ns)", "Hold (ns)"], rows))
    out.append("")

    out.append("Hit map update register: setup at the slow corner, hold at the fast corner")
    out.append("")
    loop_slow = keyed(slow["HIT MAP LOOP"], "path", LOOP_PATHS, paths["slow"])
    loop_fast = keyed(fast["HIT MAP LOOP"], "path", LOOP_PATHS, paths["fast"])
    rows = []
    for path in LOOP_PATHS:
        row = loop_slow[path]
        where = f"{paths['slow']}: hit map {path}"
        rows.append([path, row["paths"], signed(number(row, "setup_ns", where)),
                     signed(number(loop_fast[path], "hold_ns", f"{paths['fast']}: hit map {path}")), row["depth"],
                     row["max_depth"], f"``{row['startpoint']}``"])
    out.append(table(["Paths", "Count", "Setup (ns)", "Hold (ns)", "Cells, worst", "Cells, most", "Worst from"],
                     rows))
    out.append("")

    out.append("Butterfly schedule in the unit bench")
    out.append("")
    worst, limit = schedule["worst"]
    rows = [["Read to write-back, most cycles", f"{worst} (limit {limit})"]]
    rows += [[f"Words at {cycles} cycles", str(words)] for cycles, words in schedule["latencies"]]
    low, high = schedule["pass"]
    rows.append(["Pass length (cycles)", str(low) if low == high else f"{low} to {high}"])
    rows.append(["Last write-back to next pass's first read (cycles)", str(schedule["gap"][0])])
    rows.append(["Transform, block end to threshold pass end (cycles)", str(schedule["transform"][0])])
    out.append(table(["Figure", "Value"], rows))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    paths = {"slow": args.slow, "fast": args.fast}
    try:
        slow = read_corner(args.slow, "slow")
        fast = read_corner(args.fast, "fast")
        schedule = read_schedule(args.schedule)
        text = summary(slow, fast, schedule, paths)
    except Unreadable as error:
        print(f"FAIL known risks: {error}")
        return 1
    with open(args.output, "w") as output:
        output.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
