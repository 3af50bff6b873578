#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
CASES = os.path.join(ROOT, "tests", "cases", "check_floorplan")


# Options that every run of the check takes: the settings and the spare stage's report of the layout under test.
CHECK_OPTIONS = []


def run_check(floorplan, placed, slices=None):
    command = [sys.executable, CHECK, "--floorplan", floorplan, "--placed", placed] + CHECK_OPTIONS
    if slices:
        command += ["--slices", slices]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def expect_failure(label, floorplan, placed, message, clean_output="", slices=None):
    code, output = run_check(floorplan, placed, slices)
    caught = code == 1 and ("FAIL " + message) in output and ("FAIL " + message) not in clean_output
    print("%s %s" % ("caught" if caught else "MISSED", label))
    if not caught:
        print(output[-2000:])
    return caught


def main():
    parser = argparse.ArgumentParser(description="Runs the floorplan check on layouts with known faults.")
    parser.add_argument("layout", nargs="*", help="floorplan DEF, placed DEF and slice report of a build")
    parser.add_argument("--settings", nargs="+", help="the shared settings, then the level's own")
    parser.add_argument("--spares", help="report of the build's spare stage")
    parser.add_argument("--prefix", default="", help="instance path of the block in the level's netlist")
    arguments = parser.parse_args()
    if arguments.settings:
        CHECK_OPTIONS.extend(["--settings"] + arguments.settings)
    if arguments.spares:
        CHECK_OPTIONS.extend(["--spares", arguments.spares])
    prefix = re.escape(arguments.prefix)
    results = []

    # A small hand-written layout with one input stream pin on the north edge.
    case = os.path.join(CASES, "wrong_edge.def")
    results.append(expect_failure("input stream pin on the north edge", case, case,
                                  "pins: s_axis_tdata[0] is on the north edge, the plan has south"))

    # Faults put one at a time into a placed layout, where one is given. Each must bring a failure that the layout
    # as it stands does not show.
    if len(arguments.layout) >= 2:
        floorplan, placed = arguments.layout[:2]
        slices = arguments.layout[2] if len(arguments.layout) > 2 else None
        _, clean_output = run_check(floorplan, placed, slices)
        with open(placed) as stream:
            text = stream.read()
        faults = [
            ("transform memory 0 turned to R0",
             re.sub(r"(- %su_fft\.u_mem0\.u_macro RM_\S+ \+ \w+ \( \d+ \d+ \)) FS" % prefix, r"\1 N", text, count=1),
             "macros: %su_fft.u_mem0.u_macro has orientation N, the plan has MX" % arguments.prefix),
            ("scan chain 3 cut behind its input pin",
             re.sub(r"(- scan_in\[3\] \( PIN scan_in\[3\] \)) \( \S+ \S+ \)", r"\1", text, count=1),
             "scan: chain 3 forks or breaks after 0 flops"),
        ]
        if slices:
            moved = re.search(r"- (%su_fft\.pipe\S*) sg13g2_sdf\S+ \+ FIXED \( (\d+) (\d+) \)" % prefix, text)
            if moved:
                name, x, y = moved.groups()
                name = name.replace("\\", "")
                faults.append(("butterfly register %s moved ten rows north" % name,
                               text.replace(moved.group(0), moved.group(0).replace(
                                   "( %s %s )" % (x, y), "( %s %d )" % (x, int(y) + 10 * 3780))),
                               "slices: %s lies" % name))
        # One spare taken out with its connections, and one moved onto a capture register in a pin band.
        missing = "spare_g05_nand2_1_1"
        without = re.sub(r"^ *- %s sg13g2_nand2_1 .*;\n" % missing, "", text, count=1, flags=re.MULTILINE)
        without = re.sub(r" \( %s \w+ \)" % missing, "", without)
        faults.append(("spare %s taken out" % missing, without,
                       "spares: group g05 holds 1 sg13g2_nand2_1, the plan has 2"))
        capture = re.search(r"- %sg_lane\\\[0\\\]\.u_lane\.read_q\S+ sg13g2_sdf\S+ \+ FIXED \( (\d+) (\d+) \)" % prefix,
                            text)
        spare = re.search(r"(- spare_g00_inv_1_0 sg13g2_inv_1 \+ FIXED \( )\d+ \d+( \))", text)
        if capture and spare:
            faults.append(("spare spare_g00_inv_1_0 moved into a pin band",
                           text.replace(spare.group(0), spare.group(1) + "%s %s" % capture.groups() + spare.group(2)),
                           "spares: spare_g00_inv_1_0 lies in the pin band of %sg_set[0].u_state_mem.u_macro"
                           % arguments.prefix))
        else:
            faults.append(("spare moved into a pin band", text, ""))
        with tempfile.TemporaryDirectory() as folder:
            # The floorplan without its top row, whose core is then one row short of the frozen outline.
            with open(floorplan) as stream:
                floorplan_text = stream.read()
            rows = re.findall(r"^ROW .*;\n", floorplan_text, flags=re.MULTILINE)
            top = max(int(row.split()[4]) for row in rows) if rows else None
            if top is not None:
                short = os.path.join(folder, "short.def")
                with open(short, "w") as stream:
                    stream.write("".join(line for line in floorplan_text.splitlines(keepends=True)
                                         if not (line.startswith("ROW ") and int(line.split()[4]) == top)))
                results.append(expect_failure("floorplan one row short of the frozen outline", short, placed,
                                              "floorplan: core", clean_output, slices))
            else:
                print("MISSED floorplan one row short: no rows in %s" % floorplan)
                results.append(False)
            for label, faulty, message in faults:
                if faulty == text:
                    print("MISSED %s: the fault could not be put in" % label)
                    results.append(False)
                    continue
                path = os.path.join(folder, "faulty.def")
                with open(path, "w") as stream:
                    stream.write(faulty)
                results.append(expect_failure(label, floorplan, path, message, clean_output, slices))

    print("%d passed, %d failed" % (results.count(True), results.count(False)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
