#!/usr/bin/env python3
# ==============================================================================
# bank_check.py    Bank conflict enumeration for every record phase
# ==============================================================================

import argparse
import collections
import sys

import smp_model as model

SIZES = (10, 11, 12)


# ------------------------------------------------------------------------------
# Deliberately wrong maps, to show that the check fails
# ------------------------------------------------------------------------------

def bank_without_top(a):
    return (a & 7) ^ ((a >> 3) & 7) ^ ((a >> 6) & 7)


def last_under_b(a, n):
    return model.bank(a)


BAD_MAPS = {
    "no-top":  (bank_without_top, lambda a, n: bank_without_top(a) ^ (((a >> (n - 1)) & 1) << ((n + 1) % 3))),
    "split-b": (model.bank, last_under_b),
}


# ------------------------------------------------------------------------------
# Enumeration
# ------------------------------------------------------------------------------

def lane_choices(log2n, lanes, bank_map):
    """Banks each lane operand reads over all passes, keyed by (lane, port)."""
    n = log2n - 1
    choices = collections.defaultdict(set)
    duplicate_lanes = 0
    for p in range(n):
        s = n - 1 - p
        r = s % 3
        for _, swap, pairs in model.pass_cycles(n, s, lanes, bank_map):
            if len({lane for lane, _, _ in pairs}) != len(pairs):
                duplicate_lanes += 1
            for lane, u, v in pairs:
                low, high = (u, v) if not swap else (v, u)
                if bank_map(low) >> r & 1 or not bank_map(high) >> r & 1:
                    duplicate_lanes += 1
                choices[(lane, 0)].add(bank_map(low))
                choices[(lane, 1)].add(bank_map(high))
    return choices, duplicate_lanes


def enumerate_record(log2n, lanes, bank_map, last_map):
    trace = []
    engine = model.Engine(lanes, bank_map, last_map, trace)
    engine.twiddle_rows = model.table_rows(model.standard_table())
    beats = [0] * (1 << (log2n - 2))
    _, last_write = engine.run(beats, log2n)

    readback_start = last_write + 1
    engine.readback(log2n, 0, (1 << (log2n - 1)) + 1, readback_start)
    return trace, last_write


def phase_of(tag):
    return "pass" if tag.startswith("pass") else tag


def conflicts_in(trace):
    busy = collections.defaultdict(list)
    for cycle, unit_set, unit, unit_row, operation, tag, address in trace:
        busy[(cycle, unit_set, unit)].append((operation, tag, address, unit_row))
    return sorted((key, uses) for key, uses in busy.items() if len(uses) > 1)


def placement_errors(trace):
    """Every (set, bank, row) written in one phase must hold one address only."""
    owners = {}
    errors = 0
    for cycle, unit_set, unit, unit_row, operation, tag, address in trace:
        if operation != "write":
            continue
        key = (tag, unit_set, unit, unit_row)
        if owners.setdefault(key, address) != address:
            errors += 1
    return errors


def check(log2n, lanes, bank_map, last_map, verbose):
    trace, last_write = enumerate_record(log2n, lanes, bank_map, last_map)
    conflicts = conflicts_in(trace)
    misplaced = placement_errors(trace)
    choices, lane_errors = lane_choices(log2n, lanes, bank_map)

    counts = collections.Counter((phase_of(tag), operation) for _, _, _, _, operation, tag, _ in trace)
    by_phase = collections.Counter(phase_of(uses[0][1]) for _, uses in conflicts)
    widest = max(len(banks) for banks in choices.values())

    print("N=%-5d LANES=%d  cycles to last power write %5d  load %5d W  passes %6d R %6d W  "
          "split %5d R %5d W  readback %5d R  lane bank choices <= %d  conflicts %d%s"
          % (1 << log2n, lanes, last_write + 1, counts[("load", "write")],
             counts[("pass", "read")], counts[("pass", "write")],
             counts[("split", "read")], counts[("power", "write")], counts[("readback", "read")],
             widest, len(conflicts),
             "" if not conflicts else " (" + ", ".join("%s %d" % item for item in sorted(by_phase.items())) + ")"))

    for (cycle, unit_set, unit), uses in conflicts[:verbose]:
        print("    cycle %5d set %s bank %d: %s" % (cycle, "AB"[unit_set], unit,
              ", ".join("%s %s a=%d row %d" % use for use in uses)))

    failed = bool(conflicts) or misplaced or lane_errors
    if misplaced:
        print("    %d writes share a row of one bank within a phase" % misplaced)
    if lane_errors:
        print("    %d cycles give two pairs to one lane or a wrong swap" % lane_errors)
    if lanes == 4 and widest > 3:
        print("    a lane operand reaches %d banks, more than the three of the lane design" % widest)
        failed = True
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Enumerate every bank access of a record and fail on a conflict.")
    parser.add_argument("--bad-map", choices=sorted(BAD_MAPS),
                        help="use a wrong map (no-top: b without a[10:9], split-b: b in place of b')")
    parser.add_argument("--show", type=int, default=3, metavar="COUNT", help="conflicts to list per record")
    args = parser.parse_args()

    bank_map, last_map = BAD_MAPS[args.bad_map] if args.bad_map else (model.bank, model.bank_last)

    passed = True
    for lanes in (4, 2):
        for log2n in SIZES:
            # A map that breaks the lanes' bank pairs stops the schedule itself
            try:
                passed &= check(log2n, lanes, bank_map, last_map, args.show)
            except model.ModelError as error:
                print("N=%-5d LANES=%d  no schedule: %s" % (1 << log2n, lanes, error))
                passed = False

    print("bank_check: %s%s" % ("pass" if passed else "FAIL",
                                " (map %s)" % args.bad_map if args.bad_map else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
