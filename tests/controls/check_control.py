#!/usr/bin/env python3
# ==============================================================================
# check_control.py    Verdict on one run of the flag-low control
# ==============================================================================

import re
import sys

BEAT = re.compile(r"^\s+(want|got)\s+tdata=([0-9a-fA-F]{16}) (tid=\S+ tlast=\S+ tuser=\S+)$")


def main():
    path = sys.argv[1]
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream]
    text = [line for line in lines if line.strip() and not line.startswith("- ")]
    last = text[-1] if text else "(empty log)"

    beats = [BEAT.match(line) for line in lines]
    beats = [(match.group(1), int(match.group(2), 16), match.group(3)) for match in beats if match]
    pairs = list(zip(beats[0::2], beats[1::2]))
    mismatches = sum(1 for line in lines if line.startswith("BENCH MISMATCH"))
    errors = [line for line in lines if line.startswith("BENCH ERROR")]
    summary = next((line for line in lines if re.match(r"^BENCH \d+ of \d+ result beats differ", line)), "")

    faults = []
    if last != "BENCH FAIL":
        faults.append("last line is '%s'" % last)
    if not mismatches:
        faults.append("no BENCH MISMATCH line")
    if errors:
        faults.append("%d BENCH ERROR lines, first: %s" % (len(errors), errors[0]))
    if len(pairs) != mismatches or any(want[0] != "want" or got[0] != "got" for want, got in pairs):
        faults.append("%d mismatches and %d want/got pairs" % (mismatches, len(pairs)))
    for want, got in pairs:
        if want[1] ^ got[1] != 1 << 44 or want[2] != got[2]:
            faults.append("mismatch outside bit 44: want %016x %s, got %016x %s" % (want[1], want[2], got[1], got[2]))
            break

    if faults:
        print("control FAIL %s: %s" % (path, "; ".join(faults)))
        return 1
    print("control %-44s %s, %s, bit 44 only" % (path, last, summary[len("BENCH "):]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
