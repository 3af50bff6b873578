#!/usr/bin/env python3
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

SOURCES = ["rtl", "tb", "model", "tests", "design.json"]
CASE_ROOT = '"tests/cases/"'


def fail(message):
    print(f"FAIL eco source: {message}")
    sys.exit(1)


def run(command, what):
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    print(result.stderr, end="")
    if result.returncode != 0:
        fail(f"{what} ended with exit code {result.returncode}")


def main():
    parser = argparse.ArgumentParser(description="Make the patched copy of the frozen sources that a change is built from.")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the repository root")
    parser.add_argument("--patch", action="append", default=[], help="patch for patch -p1, applied in the order given")
    parser.add_argument("--cases", nargs="*", default=[], help="cases that the copy's generator writes again")
    args = parser.parse_args()

    # COPY
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    ignore = shutil.ignore_patterns("__pycache__", ".pytest_cache")
    for source in SOURCES:
        path = pathlib.Path(source)
        if path.is_dir():
            shutil.copytree(path, out / source, ignore=ignore)
        else:
            shutil.copy2(path, out / source)

    # PATCHES
    # No fuzz is allowed, so a patch that no longer fits the frozen sources stops the build.
    for patch in args.patch:
        run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(out),
             "-i", str(pathlib.Path(patch).resolve())], f"patch {patch}")
    rejects = sorted(str(path) for path in out.rglob("*.rej"))
    if rejects:
        fail(f"rejected hunks in {', '.join(rejects)}")

    # CASES
    if args.cases:
        run([sys.executable, str(out / "model" / "generate_cases.py"), *args.cases], "the case generator")

    # DESIGN DESCRIPTION
    # Sign-off and the benches run from the repository root, so the copy's design.json and the bench's case folder
    # name the copy by its path from there. The specification and the flow stay those of the repository.
    design = json.loads((out / "design.json").read_text())
    prefix = out.as_posix()
    moved = lambda paths: [f"{prefix}/{path}" for path in paths]
    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    bench = design["bench"]
    bench_files = list(bench["files"])
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench["inc"])
    bench["data"] = moved(bench["data"])
    design["model"] = f"{prefix}/{design['model']}"
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    found = 0
    for name in bench_files:
        path = out / name
        text = path.read_text()
        found += text.count(CASE_ROOT)
        path.write_text(text.replace(CASE_ROOT, f'"{prefix}/tests/cases/"'))
    if found != 1:
        fail(f"the bench names its case folder {CASE_ROOT} {found} times, not once")

    print(f"eco source: {out} from {len(args.patch)} patches, cases written again: {' '.join(args.cases) or 'none'}")


if __name__ == "__main__":
    main()
