#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    print(f"FAIL spef connected: {message}")
    sys.exit(1)


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def pin_name(names, pin):
    instance, _, port = pin.partition(":")
    return f"{names.get(instance, instance)}:{port}" if port else names.get(pin, pin)


def check_net(name, pins, edges):
    parent = {}
    for first, second in edges:
        parent[find(parent, first)] = find(parent, second)
    groups = {}
    for pin in pins:
        groups.setdefault(find(parent, pin), []).append(pin)
    return list(groups.values())


def main():
    parser = argparse.ArgumentParser(description="Check that every net of a SPEF joins all of its pins.")
    parser.add_argument("spef", nargs="+", help="SPEF files to read")
    parser.add_argument("--report", required=True, help="report to write")
    args = parser.parse_args()

    lines = []
    faults = 0
    for path in args.spef:
        names = {}
        nets = 0
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        with handle:
            section = None
            net = None
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "*NAME_MAP":
                    section = "names"
                    continue
                if section == "names" and head.startswith("*") and head[1:].isdigit():
                    names[head] = words[1]
                    continue
                if head == "*D_NET":
                    section = "net"
                    net = {"name": names.get(words[1], words[1]), "pins": [], "edges": []}
                    continue
                if net is None:
                    continue
                if head in ("*CONN", "*CAP", "*RES"):
                    section = head
                    continue
                if head == "*END":
                    nets += 1
                    if len(net["pins"]) > 1:
                        groups = check_net(net["name"], net["pins"], net["edges"])
                        if len(groups) > 1:
                            faults += 1
                            split = " | ".join(" ".join(pin_name(names, pin) for pin in group) for group in groups)
                            lines.append(f"FAIL {path}: net {net['name']} splits into {len(groups)} groups: {split}")
                    net = None
                    section = None
                    continue
                if section == "*CONN":
                    if head not in ("*I", "*P") or len(words) < 2:
                        fail(f"{path} line {number}: cannot read the connection '{line.strip()}'")
                    net["pins"].append(words[1])
                elif section == "*RES":
                    if len(words) < 4:
                        fail(f"{path} line {number}: cannot read the resistor '{line.strip()}'")
                    net["edges"].append((words[1], words[2]))
            if net is not None:
                fail(f"{path}: the net {net['name']} has no *END")
        if nets == 0:
            fail(f"{path} holds no net")
        lines.append(f"{path}: {nets} nets read")

    verdict = f"FAIL spef connected: {faults} split nets" if faults else "PASS spef connected: every net joins all of its pins"
    lines.append(verdict)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith(("FAIL", "PASS"))))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
