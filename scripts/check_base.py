#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare a layout build with the recorded SHA-256 of its base files.")
    parser.add_argument("--sums", required=True, help="sha256sum file, paths relative to the build folder")
    parser.add_argument("--build", required=True, help="build folder of the layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    faults = 0
    entries = [line for line in pathlib.Path(args.sums).read_text().splitlines() if line.strip()]
    if not entries:
        lines.append(f"FAIL base: {args.sums} lists no file")
        faults += 1
    for number, line in enumerate(entries, 1):
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            lines.append(f"FAIL base: {args.sums} line {number}: cannot read '{line}'")
            faults += 1
            continue
        wanted, name = fields
        path = pathlib.Path(args.build) / name
        if not path.is_file():
            lines.append(f"FAIL base: {path} is missing")
            faults += 1
            continue
        actual = sha256(path)
        if actual == wanted:
            lines.append(f"PASS base: {name} {actual}")
        else:
            lines.append(f"FAIL base: {path} has SHA-256 {actual}, the record has {wanted}")
            faults += 1

    verdict = f"FAIL base check: {faults} faults" if faults else f"PASS base check: {len(entries)} files"
    lines.append(verdict)
    pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
