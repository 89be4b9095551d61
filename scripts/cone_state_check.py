#!/usr/bin/env python3
# ==============================================================
# cone_state_check.py  every register bit lies in the paired state
# ==============================================================

import argparse
import json
import re
import sys

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre"}


def main():
    parser = argparse.ArgumentParser(description="Fail if a flip-flop bit of the miter is left out of orig_state and mut_state.")
    parser.add_argument("json", help="Yosys JSON of the flattened miter, as pair_state.py writes it")
    parser.add_argument("state", help="connect lines of pair_state.py")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    module = json.load(open(args.json))["modules"][args.top]
    names = module["netnames"]
    covered = set()
    for line in open(args.state):
        match = re.match(r"connect -set (orig|mut)_state\[\d+:\d+\] (\S+)$", line.strip())
        if match and match.group(2) in names:
            covered.update(bit for bit in names[match.group(2)]["bits"] if isinstance(bit, int))

    flops = 0
    missing = []
    for name, cell in module["cells"].items():
        if cell["type"] not in FLOPS:
            continue
        for bit in cell["connections"]["Q"]:
            flops += 1
            if bit not in covered:
                missing.append(name)
    if missing:
        print(f"FAIL cone_state_check: {len(missing)} of {flops} flip-flop bits are outside the state, in {', '.join(sorted(set(missing))[:6])}")
        return 1
    print(f"cone_state_check: all {flops} flip-flop bits lie in the paired state")
    return 0


if __name__ == "__main__":
    sys.exit(main())
