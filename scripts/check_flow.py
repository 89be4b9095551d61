#!/usr/bin/env python3
# ==============================================================
# check_flow.py  flow results held to slack, DRC and routing
# ==============================================================

import argparse
import fnmatch
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CheckError(Exception):
    pass


# The corners at which sign-off times mode shift
SHIFT_CORNERS = ("SS", "FF", "TT")


# ---------------------------------------------------------------
# Pending list
# ---------------------------------------------------------------

def pending_keys(path):
    keys = []
    if not os.path.exists(path):
        return keys
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


def listed(keys, check):
    return any(fnmatch.fnmatch(check, key) or fnmatch.fnmatch(check, key + ":*")
               or key.startswith(check + ":") for key in keys)


# ---------------------------------------------------------------
# Readers
# ---------------------------------------------------------------

def summary_value(path, label):
    with open(path) as handle:
        for line in handle:
            if line.startswith(label):
                fields = line[len(label):].split()
                if not fields:
                    raise CheckError(f"{path}: no value after '{label}'")
                return float(fields[-1])
    raise CheckError(f"{path}: no line '{label}'")


def drc_count(path):
    count = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                count += 1
    return count


def unrouted_nets(path):
    # Every net of the NETS section with two or more connections must carry
    # routed wiring; a net of one connection is left out.
    section = False
    unrouted = []
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not section:
                if re.match(r"^NETS\s+\d+\s*;", text):
                    section = True
                continue
            if text.startswith("END NETS"):
                return unrouted
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            match = re.match(r"^-\s+(\S+)", body)
            if not match:
                raise CheckError(f"{path}: unparsed NETS statement '{body[:80]}'")
            pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", body.split("+")[0]))
            if pins >= 2 and "ROUTED" not in body:
                unrouted.append(match.group(1))
    raise CheckError(f"{path}: no END NETS")


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds the flow's results to slack, DRC and routing.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "smp"))
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    summary = os.path.join(args.build, "6_final_summary.txt")
    # The ECO's own detailed route, when it ran, gives the last markers
    drc = os.path.join(args.build, "5_eco_drc.rpt")
    if not os.path.exists(drc):
        drc = os.path.join(args.build, "5_route_drc.rpt")
    layout = os.path.join(args.build, "6_final.def")
    shift = os.path.join(args.build, "6_final_shift.txt")

    results = []
    try:
        setup = summary_value(summary, "setup WNS, slow (ps)")
        hold = summary_value(summary, "hold WNS, all (ps)")
        results.append(("setup", setup >= 0, f"WNS {setup:+.1f} ps at the slow corner", "smp:slack"))
        results.append(("hold", hold >= 0, f"WNS {hold:+.1f} ps over all corners", "smp:slack"))
        # Mode func holds scan_en at 0; mode shift is timed at each
        # corner by the final stage (flow/shift_timing.tcl)
        for tag in SHIFT_CORNERS:
            for check in ("setup", "hold"):
                value = summary_value(shift, f"shift {check} WNS, {tag} (ps)")
                results.append((f"shift {check}", value >= 0, f"WNS {value:+.1f} ps in mode shift at {tag}", "smp:slack"))
        markers = drc_count(drc)
        results.append(("router DRC", markers == 0, f"{markers} markers in {os.path.basename(drc)}", "smp:routing"))
        missing = unrouted_nets(layout)
        shown = ", ".join(missing[:5])
        results.append(("routing", not missing, f"{len(missing)} signal nets without wiring {shown}".strip(), "smp:routing"))
    except (OSError, CheckError) as error:
        print(f"FAIL check_flow: {error}")
        return 1

    failed = 0
    for name, passed, text, key in results:
        if passed:
            state = "PASS"
        elif listed(keys, key):
            state = "OPEN"
        else:
            state = "FAIL"
            failed += 1
        print(f"  {state:5} {name:12} {text}")
    if failed:
        print(f"FAIL check_flow: {failed} of {len(results)} checks")
        return 1
    print(f"PASS check_flow: {len(results)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
