#!/usr/bin/env python3
# ==============================================================
# path_classes.py  setup endpoints of a timing report by class
# ==============================================================

import argparse
import re
import sys

from path_summary import ReportError

# First match wins; the name is that of the specification's budget table.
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


def clock_pin_time(lines):
    """Time at the first register clock pin among the lines."""
    for line in lines:
        fields = line.split()
        if len(fields) >= 4 and re.search(r"/(CLK|clk)$", fields[-2]) and "(" in fields[-1]:
            return float(fields[-4])
    return None


def paths(report):
    with open(report) as handle:
        text = handle.read()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        lines = block.splitlines()
        end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
        slack_line = next((line for line in lines if line.strip().endswith(("slack (MET)", "slack (VIOLATED)"))), None)
        split = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
        if end_line is None or slack_line is None or split is None:
            raise ReportError("a path from %s has no endpoint, arrival or slack line" % lines[0].split()[1])
        arrival = float(lines[split].split()[0])
        found.append({"start": lines[0].split()[1], "end": end_line.split()[1],
                      "kinds": (lines[0], end_line), "slack": float(slack_line.split()[0]),
                      "arrival": arrival, "launch": clock_pin_time(lines[:split]),
                      "capture": clock_pin_time(lines[split:])})
    if not found:
        raise ReportError("no path in %s" % report)
    return found


def main():
    parser = argparse.ArgumentParser(description="Worst setup slack, failing endpoints and clock skew of each path class.")
    parser.add_argument("report", help="report_checks output, one path for each endpoint")
    parser.add_argument("--period", type=float, required=True, help="clock period in ps")
    args = parser.parse_args()

    try:
        found = paths(args.report)
    except (ReportError, OSError) as error:
        print("path_classes: %s" % error, file=sys.stderr)
        return 1

    by_class = {name: [] for name, _ in CLASSES}
    for path in found:
        name = next(name for name, test in CLASSES if test(path["start"], path["end"], path["kinds"]))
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
