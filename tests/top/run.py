#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "top"
THREADS = 2
RUN_TIMEOUT = 240                     # seconds for one run
BUILD_TIMEOUT = 1800

# BENCHES
# Each bench is the sign-off bench of a level. The 3-lane level has no product and no sign-off bench of its own, so
# the 8-slot bench is built around a test top at LANES = 3.
BENCHES = {
    "brx": {"design": "design.json", "defines": []},
    "brx16": {"design": "syenite_brx16.json", "defines": []},
    "lanes3": {"design": "design.json", "defines": ["BRX_TOP=syenite_brx_lanes3", "BRX_LANES=3"],
               "extra": ["tests/top/syenite_brx_lanes3.sv"]},
}

# RUNS
# The 3-lane cases sit in tests/cases/lanes3/ and are named with their folder, since the 8-slot bench reads
# tests/cases/NAME.
RUNS = [
    ("brx", "+test=strong_sidelobes"),
    ("brx16", "+test=strong_sidelobes"),
    ("lanes3", "+test=lanes3/strong_sidelobes"),
    ("brx", "+test=fit_wrap_high"),
    ("brx", "+test=fit_wrap_low"),
    ("brx", "+test=fit_wrap_drift"),
    ("lanes3", "+test=lanes3/report_order"),
    ("brx", "+test=restart_ack"),
    ("brx", "+test=rate400_phase"),
]

CORE_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def case_folder(bench, plusargs):
    design = json.loads((ROOT / BENCHES[bench]["design"]).read_text())
    root = Path(design["bench"]["data"][0])
    name = next(arg.split("=", 1)[1] for arg in plusargs.split() if arg.startswith("+test="))
    return ROOT / root / name


def build_bench(bench, sram_dir):
    settings = BENCHES[bench]
    design = json.loads((ROOT / settings["design"]).read_text())
    top = design["bench"]["top"]
    work = BUILD / bench
    work.mkdir(parents=True, exist_ok=True)
    models = [sram_dir / f"{macro}.v" for macro in design["macros"]] + [sram_dir / name for name in CORE_CORES]
    missing = [str(path) for path in models if not path.is_file()]
    if missing:
        return None, f"missing SRAM models {missing}"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(THREADS),
               "-DFUNCTIONAL", "--top-module", top, "-Mdir", str(work), "-o", top]
    command += [f"-D{define}" for define in settings["defines"]]
    command += [str(path) for path in models] + [str(ROOT / "tests/unit/kit_cell_models.sv")]
    command += [str(ROOT / name) for name in design["files"] + settings.get("extra", []) + design["bench"]["files"]]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=BUILD_TIMEOUT)
    except FileNotFoundError:
        return None, "verilator not found"
    except subprocess.TimeoutExpired:
        return None, "build timed out"
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return None, f"build failed, see {work / 'build.log'}"
    return work / top, "built"


def run_one(binary, bench, plusargs, period):
    name = f"{bench}:{plusargs}"
    folder = case_folder(bench, plusargs)
    missing = [file for file in ("stimulus.hex", "expected.hex", "control.hex") if not (folder / file).is_file()]
    if missing:
        return name, False, f"case files missing in {folder.relative_to(ROOT)}: {', '.join(missing)}", 0.0
    log = BUILD / "logs" / (name.replace(":", "_").replace("+", "").replace("/", "_").replace(" ", "_") + ".log")
    log.parent.mkdir(parents=True, exist_ok=True)
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return name, False, f"timed out after {RUN_TIMEOUT} s", time.monotonic() - start
    seconds = time.monotonic() - start
    log.write_text(result.stdout + result.stderr)
    # Verilator's own closing lines start with "- " and are not the bench's.
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    last = lines[-1] if lines else "(no output)"
    failed_line = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    if result.returncode != 0:
        return name, False, f"exit {result.returncode}, last line: {last}", seconds
    if last != "BENCH PASS" or failed_line:
        return name, False, failed_line or last, seconds
    return name, True, "BENCH PASS", seconds


def fault_check(binary, period):
    """The runner must pass a good case and fail a missing one and one with a wrong expected word."""
    good = ("brx", "+test=short_fit")
    source = case_folder(*good)
    bad = BUILD / "fault" / "short_fit"
    bad.mkdir(parents=True, exist_ok=True)
    for file in ("stimulus.hex", "control.hex"):
        shutil.copy(source / file, bad / file)
    words = (source / "expected.hex").read_text().split()
    words[2] = f"{int(words[2], 16) ^ 1:016x}"
    (bad / "expected.hex").write_text("".join(word + "\n" for word in words))
    bad_name = os.path.relpath(bad, ROOT / "tests" / "cases")

    checks = [(good, True, "BENCH PASS"), (("brx", f"+test={bad_name}"), False, "BENCH FAIL: message report 0"),
              (("brx", "+test=no_such_case"), False, "case files missing")]
    failures = 0
    for (bench, plusargs), should_pass, reason in checks:
        name, passed, detail, _ = run_one(binary, bench, plusargs, period)
        if passed == should_pass and detail.startswith(reason):
            print(f"{'passed' if passed else 'caught'} {name}: {detail}")
        else:
            print(f"FAIL {name}: {'passed' if passed else 'failed'} with \"{detail}\", expected \"{reason}\"")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Build the level benches and run the project's own top-level cases.")
    parser.add_argument("runs", nargs="*", help="runs as BENCH:PLUSARGS (default: the whole table)")
    parser.add_argument("--jobs", type=int, default=THREADS, help="runs at a time")
    parser.add_argument("--fault", action="store_true", help="check that the runner fails on bad inputs")
    arguments = parser.parse_args()

    runs = []
    for text in arguments.runs:
        bench, _, plusargs = text.partition(":")
        runs.append((bench, plusargs))
    runs = [("brx", "")] if arguments.fault else runs or RUNS
    unknown = sorted({bench for bench, _ in runs if bench not in BENCHES})
    if unknown:
        print(f"FAIL: no bench {', '.join(unknown)}")
        return 1

    if "PDK_ROOT" not in os.environ:
        print("FAIL: PDK_ROOT is not set, so the SRAM models cannot be found")
        return 1
    if shutil.which("verilator") is None:
        print("FAIL: verilator not found")
        return 1
    sram_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    period = next(clock["period_ns"] for clock in json.loads((ROOT / "design.json").read_text())["clocks"]
                  if clock["port"] == "core_clk")

    # builds
    binaries = {}
    failures = 0
    for bench in dict.fromkeys(bench for bench, _ in runs):
        start = time.monotonic()
        binaries[bench], detail = build_bench(bench, sram_dir)
        print(f"{'built' if binaries[bench] else 'FAIL'} {bench} ({detail}, {time.monotonic() - start:.0f} s)")
        sys.stdout.flush()

    if arguments.fault:
        return 1 if binaries["brx"] is None or fault_check(binaries["brx"], period) else 0

    # runs
    def job(run):
        bench, plusargs = run
        if binaries[bench] is None:
            return f"{bench}:{plusargs}", False, "bench not built", 0.0
        return run_one(binaries[bench], bench, plusargs, period)

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        for name, passed, detail, seconds in pool.map(job, runs):
            print(f"{'PASS' if passed else 'FAIL'} {name} ({seconds:.1f} s): {detail}")
            failures += not passed
    print(f"{len(runs) - failures} of {len(runs)} runs passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
