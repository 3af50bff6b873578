#!/usr/bin/env python3
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "unit"

# Benches and their sources, relative to the repository root.
BENCHES = {
    "hitmap_forward_tb": [
        "tests/unit/hitmap_rule_pkg.sv",
        "tests/unit/kit_cell_models.sv",
        "rtl/brx_icg.sv",
        "rtl/brx_sram_2p_512x16.sv",
        "rtl/brx_hitmap.sv",
        "tests/unit/hitmap_forward_tb.sv",
    ],
    "hitmap_wrap_tb": [
        "tests/unit/hitmap_rule_pkg.sv",
        "tests/unit/kit_cell_models.sv",
        "rtl/brx_icg.sv",
        "rtl/brx_sram_2p_512x16.sv",
        "rtl/brx_hitmap.sv",
        "rtl/brx_cluster.sv",
        "tests/unit/hitmap_wrap_tb.sv",
    ],
    "cluster_mask_tb": [
        "tests/unit/kit_cell_models.sv",
        "rtl/brx_icg.sv",
        "rtl/brx_sram_2p_512x16.sv",
        "rtl/brx_hitmap.sv",
        "rtl/brx_cluster.sv",
        "tests/unit/cluster_mask_tb.sv",
    ],
    "out_fifo_tb": [
        "tests/unit/kit_cell_models.sv",
        "tests/unit/settling_sync.sv",
        "rtl/brx_rst_sync.sv",
        "rtl/brx_icg.sv",
        "rtl/brx_out_fifo.sv",
        "tests/unit/out_fifo_tb.sv",
    ],
    "reset_commit_tb": [
        "tests/unit/kit_cell_models.sv",
        "rtl/brx_sync.sv",
        "rtl/brx_rst_sync.sv",
        "rtl/brx_icg.sv",
        "rtl/brx_out_fifo.sv",
        "tests/unit/reset_commit_tb.sv",
    ],
    "fft_schedule_tb": [
        "tests/unit/kit_cell_models.sv",
        "rtl/brx_icg.sv",
        "rtl/brx_sram_1p_512x32.sv",
        "rtl/brx_twiddle_rom.sv",
        "rtl/brx_fft.sv",
        "tests/unit/fft_schedule_tb.sv",
    ],
    "lane_tb": [
        "tests/unit/kit_cell_models.sv",
        "rtl/brx_icg.sv",
        "rtl/brx_sine_quarter.sv",
        "rtl/brx_lane.sv",
        "tests/unit/lane_tb.sv",
    ],
}

SRAM_MODELS = [
    "RM_IHPSG13_2P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# Benches on other macros name their models here, and a bench with no macro an empty list.
BENCH_MODELS = {
    "fft_schedule_tb": [
        "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    ],
    "lane_tb": [],
}


def run_bench(top, sources, sram_dir, plusargs):
    work = BUILD / top
    work.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-DFUNCTIONAL", "--top-module", top, "-Mdir", str(work), "-o", top,
    ]
    command += [str(sram_dir / name) for name in BENCH_MODELS.get(top, SRAM_MODELS)]
    command += [str(ROOT / name) for name in sources]
    try:
        build = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    except FileNotFoundError:
        return False, "verilator not found"
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        return False, "build failed"

    try:
        result = subprocess.run([str(work / top)] + plusargs, cwd=ROOT, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return False, "timed out"
    (work / "run.log").write_text(result.stdout + result.stderr)
    # The simulator's own closing lines start with "- " and are left out.
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    for line in lines:
        print(f"  {line}")
    passed = result.returncode == 0 and bool(lines) and lines[-1].startswith("PASS")
    return passed, f"exit {result.returncode}"


def main():
    if "PDK_ROOT" not in os.environ:
        print("FAIL: PDK_ROOT is not set, so the SRAM models cannot be found")
        return 1
    sram_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = set(SRAM_MODELS).union(*BENCH_MODELS.values())
    missing = sorted(name for name in models if not (sram_dir / name).is_file())
    if missing:
        print(f"FAIL: missing SRAM models {missing}")
        return 1

    # Arguments that start with "+" go to every selected bench at run time.
    plusargs = [argument for argument in sys.argv[1:] if argument.startswith("+")]
    selected = [argument for argument in sys.argv[1:] if not argument.startswith("+")] or list(BENCHES)
    failures = 0
    for top in selected:
        if top not in BENCHES:
            print(f"FAIL {top}: no such bench")
            failures += 1
            continue
        print(f"{top}:")
        passed, detail = run_bench(top, BENCHES[top], sram_dir, plusargs)
        print(f"{'PASS' if passed else 'FAIL'} {top} ({detail})")
        failures += not passed
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
