#!/usr/bin/env python3
import argparse
import sys


def scale(source, target, factor):
    section = None
    nets = 0
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            words = line.split()
            if not words:
                out.write(line)
                continue
            if words[0] == "*D_NET":
                words[2] = "%g" % (float(words[2]) * factor)
                line = " ".join(words) + "\n"
                section = None
                nets += 1
            elif words[0] in ("*CAP", "*RES"):
                section = words[0]
            elif words[0] in ("*CONN", "*END"):
                section = None
            elif section and words[0].isdigit():
                words[-1] = "%g" % (float(words[-1]) * factor)
                line = " ".join(words) + "\n"
            out.write(line)
    return nets


def main():
    parser = argparse.ArgumentParser(description="Scales every resistance and capacitance of a SPEF file by one factor.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()
    if args.factor <= 0:
        parser.error("the factor must be positive")
    nets = scale(args.source, args.target, args.factor)
    if not nets:
        print("scale_spef: %s holds no net" % args.source)
        return 1
    print("scale_spef: %d nets scaled by %g" % (nets, args.factor))
    return 0


if __name__ == "__main__":
    sys.exit(main())
