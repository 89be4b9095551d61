#!/usr/bin/env python3
# ==============================================================
# check_sram_lead.py  SRAM clock lead over the registers at SS
# ==============================================================

import argparse
import re
import sys

LEAD_MIN_PS = 50.0
SRAMS = 20


def main():
    parser = argparse.ArgumentParser(description="Checks that every SRAM clock leads the registers' mean arrival.")
    parser.add_argument("report", help="the final stage's SRAM clock report (6_final_sram_clocks.txt)")
    parser.add_argument("--least", type=float, default=LEAD_MIN_PS, help="least lead in ps")
    parser.add_argument("--srams", type=int, default=SRAMS, help="SRAMs that the report must list")
    args = parser.parse_args()

    leads = {}
    mean = None
    try:
        with open(args.report) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print("FAIL check_sram_lead: %s" % error)
        return 1
    for line in lines[1:]:
        match = re.match(r"^(\S+)\s+([-\d.]+)\s+([-\d.]+)$", line.strip())
        mean_match = re.match(r"^register mean\s+([-\d.]+)$", line.strip())
        if mean_match:
            mean = float(mean_match.group(1))
        elif match:
            leads[match.group(1).replace("\\", "")] = float(match.group(3))
        elif line.strip():
            print("FAIL check_sram_lead: cannot read the line %r of %s" % (line, args.report))
            return 1
    if mean is None or len(leads) != args.srams:
        print("FAIL check_sram_lead: %s holds %d SRAMs and %s register mean, expected %d and one"
              % (args.report, len(leads), "a" if mean is not None else "no", args.srams))
        return 1

    short = sorted((lead, name) for name, lead in leads.items() if lead < args.least)
    least, name = min((lead, name) for name, lead in leads.items())
    most = max(leads.values())
    for lead, sram in short:
        print("FAIL check_sram_lead: %s leads by %.1f ps, under %.0f ps" % (sram, lead, args.least))
    verdict = "FAIL" if short else "PASS"
    print("%s check_sram_lead: %d SRAMs lead the register mean of %.1f ps by %.1f to %.1f ps (least %s), at least %.0f ps"
          % (verdict, len(leads), mean, least, most, name, args.least))
    return 1 if short else 0


if __name__ == "__main__":
    sys.exit(main())
