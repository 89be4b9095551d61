#!/usr/bin/env python3
# ==============================================================
# grade_design.py  design description of a speed grade
# ==============================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Write design.json of a speed grade to stdout.")
    parser.add_argument("--base", required=True, help="design.json of the release")
    parser.add_argument("--period-ns", required=True, type=float, help="functional clock period of the grade")
    args = parser.parse_args()

    with open(args.base) as stream:
        design = json.load(stream)

    # The grade changes the functional clock alone; the scan clock is not
    # a design clock here.
    clocks = design["clocks"]
    if len(clocks) != 1 or clocks[0]["port"] != "clk":
        print("grade_design: expected the one clock clk in %s" % args.base, file=sys.stderr)
        return 1
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
