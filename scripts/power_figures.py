#!/usr/bin/env python3
import argparse
import json
import sys

PARTS = {"clock tree": "clock_power_mw", "registers": "sequential_power_mw", "logic": "combinational_power_mw",
         "SRAMs": "macro_power_mw"}
KINDS = {"internal": "internal_power_mw", "switching": "switching_power_mw", "leakage": "leakage_power_mw"}
# The parts must add up to the total this closely, in mW.
SUM_TOLERANCE = 0.001


class Failure(Exception):
    pass


def read_power(path):
    try:
        power = json.load(open(path))["checks"]["power"]
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path}: no power check")
    if power.get("status") != "pass":
        failed = next((item for item in power.get("items", []) if item.get("status") != "pass"), {})
        raise Failure(f"{path}: the power check is {power.get('status')}: {failed.get('text', power.get('error', ''))}")
    try:
        figures = {name: float(entry["value"]) for name, entry in power["figures"].items()}
    except (KeyError, TypeError, ValueError, AttributeError):
        raise Failure(f"{path}: cannot read the power check's figures")
    missing = [name for name in ["power_mw", "workload_ns", *PARTS.values(), *KINDS.values()] if name not in figures]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    return figures, total.partition(" on the ")[2]


def main():
    parser = argparse.ArgumentParser(description="Print the power figures of a sign-off run.")
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("--label", default="power")
    arguments = parser.parse_args()
    try:
        figures, total = read_power(arguments.report)
        parts = sum(figures[name] for name in PARTS.values()) + figures.get("pad_power_mw", 0.0)
        if abs(parts - figures["power_mw"]) > SUM_TOLERANCE:
            raise Failure(f"{arguments.report}: the parts add up to {parts:.4f} mW and the total is "
                          f"{figures['power_mw']:.4f} mW")
    except Failure as failure:
        print(f"FAIL {arguments.label}: {failure}")
        return 1
    print(f"{arguments.label}: {figures['power_mw']:.3f} mW over {figures['workload_ns'] / 1e3:.3f} us ({total})")
    print("  " + ", ".join(f"{part} {figures[name]:.3f}" for part, name in PARTS.items()) + " mW")
    # The power that the configuration adds to the macros (power.macro_mw) is in the total and the SRAMs, and in
    # none of the kinds.
    added = figures["power_mw"] - sum(figures[name] for name in KINDS.values())
    print("  " + ", ".join(f"{kind} {figures[name]:.3f}" for kind, name in KINDS.items()) + f", added {added:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
