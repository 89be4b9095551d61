#!/usr/bin/env python3
# ==============================================================
# path_summary.py  one line for each path of a timing report
# ==============================================================

import argparse
import re
import sys


class ReportError(Exception):
    pass


def unit_of(name):
    """The RTL unit of a cell or pin name, with bus and array indices dropped."""
    name = name.replace("\\", "")
    parts = name.split(".")
    unit = ".".join(parts[:-1]) if len(parts) > 1 else "top"
    return re.sub(r"\[\d+\]", "", unit)


def clock_arrival(lines, start):
    """Clock arrival at the register pin: the Time column of its clock pin line."""
    for line in lines[start:]:
        fields = line.split()
        if len(fields) >= 4 and re.search(r"/(CLK|clk)$", fields[-2]) and "(" in fields[-1]:
            return float(fields[-4])
    return None


def parse(path):
    with open(path) as handle:
        text = handle.read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        lines = block.splitlines()
        start = lines[0].split()[1]
        end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
        slack_line = next((line for line in lines if line.strip().endswith(("slack (MET)", "slack (VIOLATED)"))), None)
        split = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
        if end_line is None or slack_line is None or split is None:
            raise ReportError("a path from %s has no endpoint, arrival or slack line" % start)
        end = end_line.split()[1]
        slack = float(slack_line.split()[0])
        arrival = float(lines[split].split()[0])
        launch = clock_arrival(lines, 0)
        capture = clock_arrival(lines, split)
        if launch is not None and launch > arrival:
            launch = None
        paths.append({"start": start, "end": end, "slack": slack, "arrival": arrival,
                      "launch": launch, "capture": capture, "start_line": lines[0], "end_line": end_line})
    if not paths:
        raise ReportError("no path in %s" % path)
    return paths


def main():
    parser = argparse.ArgumentParser(description="Summarise the paths of a timing report, one line each.")
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--scale", type=float, default=1.0, help="factor to ps, 1000 for a report in ns")
    args = parser.parse_args()
    try:
        paths = parse(args.report)
    except (OSError, ReportError, ValueError) as error:
        print("FAIL path_summary: %s" % error)
        return 1
    for item in paths:
        for key in ("slack", "arrival", "launch", "capture"):
            if item[key] is not None:
                item[key] *= args.scale
    paths.sort(key=lambda item: item["slack"])
    print("%8s %8s %8s  %-34s %s" % ("slack", "launch", "capture", "from unit", "endpoint"))
    for item in paths[:args.count]:
        launch = "%8.1f" % item["launch"] if item["launch"] is not None else "    port"
        capture = "%8.1f" % item["capture"] if item["capture"] is not None else "    port"
        print("%8.1f %s %s  %-34s %s" % (item["slack"], launch, capture, unit_of(item["start"]),
                                          item["end"].replace("\\", "")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
