#!/usr/bin/env python3
# ==============================================================
# path_classes.py  setup endpoints of a timing report by class
# ==============================================================

import argparse
import re
import sys

from path_summary import ReportError, parse

# First match wins; the name is that of the specification's budget table.
# Each test takes the path's start and end names and its Startpoint and
# Endpoint lines.
CLASSES = [
    ("port input",          lambda start, end, path: "input port" in path[0]),
    ("port output",         lambda start, end, path: "output port" in path[1]),
    ("SRAM read",           lambda start, end, path: "u_ram" in start),
    ("SRAM write",          lambda start, end, path: "u_ram" in end or "u_ram_gate" in end),
    ("power unit add",      lambda start, end, path: ".u_power" in end),
    ("sequencer bank row",  lambda start, end, path: "u_sequencer.bank_row" in end),
    ("lane multiplier",     lambda start, end, path: "u_lane.product" in end),
    ("lane add",            lambda start, end, path: re.search(r"u_lane\.(sum|diff)_", end) is not None),
    ("lane round",          lambda start, end, path: "_round." in end),
    ("metrics",             lambda start, end, path: end.startswith("u_metrics")),
    ("twiddle",             lambda start, end, path: "u_twiddle" in end),
    ("other",               lambda start, end, path: True),
]


def main():
    parser = argparse.ArgumentParser(description="Worst setup slack, failing endpoints and clock skew of each path class.")
    parser.add_argument("report", help="report_checks output, one path for each endpoint")
    parser.add_argument("--period", type=float, required=True, help="clock period in ps")
    args = parser.parse_args()

    try:
        found = parse(args.report)
    except (ReportError, OSError, ValueError) as error:
        print("path_classes: %s" % error, file=sys.stderr)
        return 1

    by_class = {name: [] for name, _ in CLASSES}
    for path in found:
        lines = (path["start_line"], path["end_line"])
        name = next(name for name, test in CLASSES if test(path["start"], path["end"], lines))
        by_class[name].append(path)

    print("%-20s %7s %9s %8s %9s %9s  %s" % ("class", "paths", "worst", "failing", "data", "skew", "worst endpoint"))
    for name, members in by_class.items():
        if not members:
            continue
        worst = min(members, key=lambda path: path["slack"])
        launch = worst["launch"] if worst["launch"] is not None else 0.0
        data = worst["arrival"] - launch
        skew = "" if worst["capture"] is None or worst["launch"] is None else \
            "%+9.1f" % (worst["capture"] - args.period - worst["launch"])
        print("%-20s %7d %9.1f %8d %9.1f %9s  %s" % (name, len(members), worst["slack"],
                                                     sum(1 for path in members if path["slack"] < 0), data, skew,
                                                     worst["end"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
