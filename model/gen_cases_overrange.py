#!/usr/bin/env python3
# ==============================================================================
# gen_cases_overrange.py    Test cases of the OVERRANGE flag
# ==============================================================================

import argparse
import pathlib
import sys

import gen_cases as cases
import smp_model as model
from gen_cases import CLEAN_LIMIT

# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------

SAMPLE_SITES = [
    # site, LOG2N, M, HARM
    (0, 10, 77, 3),
    (1, 11, 333, 2),
    (2, 12, 401, 5),
]
NEAR_CODES = (0x7FFE, 0x8001, 0xFFFF, 0x0000)


def site_of(log2n):
    return next(site for site in SAMPLE_SITES if site[1] == log2n)


def clean(log2n, seed, amplitude=24000):
    return cases.clean_tone(1 << log2n, site_of(log2n)[2], seed, amplitude)


def beat_index(log2n, position):
    beats = 1 << (log2n - 2)
    return {"first": 0, "middle": beats // 2, "last": beats - 1}[position]


def with_code(samples, log2n, position, lane, code):
    return cases.with_code(samples, beat_index(log2n, position), lane, code)


def flagged(log2n, seed, position="middle", lane=1, code=0x7FFF):
    return with_code(clean(log2n, seed), log2n, position, lane, code)


def setup():
    items = cases.twiddle_write()
    for site in SAMPLE_SITES:
        items += cases.site_set(*site)
    return items


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
# Each case gives its items, its text and the OVERRANGE bit of every result
# packet in order, which the generator compares with the model.

def lanes_case(code):
    items = setup() + cases.identity(0)
    flags = []
    seed = 0
    for position in ("first", "middle", "last"):
        for lane in range(4):
            items += cases.record(flagged(10, seed, position, lane, code), 0)
            flags.append(1)
            seed += 1
    items += cases.record(clean(10, seed), 0)
    flags.append(0)
    text = ("Twelve N = 1,024 records on site 0, each with one sample of code 0x%04X and all others "
            "within +-%d. The sample is in lane 0, 1, 2 and 3 of the first beat, then of beat 128, "
            "then of the last beat (255). Every result must carry OVERRANGE. A record without "
            "full-scale samples follows and must not." % (code, CLEAN_LIMIT))
    return items, text, flags


def case_code_7fff():
    return lanes_case(0x7FFF)


def case_code_8000():
    return lanes_case(0x8000)


def case_sizes():
    order = [(12, 1), (11, 0), (10, 1), (12, 0), (11, 1), (10, 0)]
    items = setup() + cases.identity(0)
    flags = []
    for seed, (log2n, flag) in enumerate(order):
        code = 0x8000 if seed % 4 == 0 else 0x7FFF
        samples = flagged(log2n, seed, "last", 3 - seed % 4, code) if flag else clean(log2n, seed)
        items += cases.record(samples, site_of(log2n)[0])
        flags.append(flag)
    text = ("Records of N = 4,096, 2,048 and 1,024, each once with a full-scale sample in the last "
            "beat and once without, so that the passes end in both bank sets. The records are sent "
            "back to back, each offered while the one before is computed and held off by "
            "s_axis_tready until its result has left, and every change of size is also a change of "
            "OVERRANGE in one direction or the other.")
    return items, text, flags


def case_clear():
    items = setup() + cases.identity(0)
    items += cases.record(flagged(10, 30, "last", 0, 0x8000), 0)
    items += cases.record(clean(10, 31), 0)
    items += cases.record(flagged(10, 32, "first", 3, 0x7FFF), 0)
    items += cases.readback(0, 4) + cases.identity(0)
    items += cases.record(clean(10, 33), 0)
    items += cases.record(flagged(12, 34, "last", 2, 0x7FFF), 2)
    items += cases.record(clean(10, 35), 0)
    flags = [1, 0, 1, 0, 1, 0]
    text = ("N = 1,024 records on site 0 alternate between a full-scale sample and none. The first "
            "has it in the last beat and the next record must clear the flag at its first beat. The "
            "third has it in the first beat, where the set must win over the clear. A READBACK and "
            "an IDENTITY come between two records, and an N = 4,096 record with the flag is followed "
            "by a clean N = 1,024 record.")
    return items, text, flags


def case_long():
    items = setup() + cases.identity(0)
    items += cases.record(flagged(12, 70, "first", 0, 0x7FFF), 2)
    items += cases.record(clean(12, 71), 2)
    samples = with_code(clean(11, 72), 11, "first", 2, 0x0000)
    samples[4 * 100 + 2] = model.signed(0x8000, 16)
    items += cases.record(samples, 1)
    items += cases.record(clean(11, 73), 1)
    items += cases.record(flagged(12, 74, "middle", 3, 0x8000), 2)
    flags = [1, 0, 1, 0, 1]
    text = ("Long records with one full-scale sample early or in the middle: N = 4,096 with 0x7FFF in "
            "lane 0 of beat 0, N = 2,048 with 0x8000 in lane 2 of beat 100, and N = 4,096 with 0x8000 "
            "in lane 3 of beat 512, each but the last followed by a clean record of the same length. "
            "A flag that is cleared again at a later multiple of 256 beats, where a beat count of "
            "eight bits wraps, misses the first two.")
    return items, text, flags


def case_rejected():
    full = [32767 if index % 2 else -32768 for index in range(1024)]
    full_beats = cases.record_beats(full)
    items = cases.site_set(1, 10, 3, 2)
    items += cases.record(full, 1)
    items += setup() + cases.site_set(1, 10, 3, 2)
    items += cases.record(flagged(10, 40, "middle", 2, 0x8000), 0)
    items += cases.record(full, 5)
    items += cases.packet(full_beats[:100], 1, 0)
    items += cases.record(clean(10, 41), 0)
    items += cases.packet(full_beats + full_beats[:5], 1, 0)
    items += cases.record(clean(10, 42), 0)
    items += cases.record(full, 1)[:60] + cases.identity(0) + cases.identity(0)
    items += cases.record(clean(10, 43), 0)
    flags = [0, 1, 0, 0, 0, 0, 0, 0, 0]
    text = ("Records full of 0x7FFF and 0x8000 that are rejected: against an EMPTY twiddle table "
            "(TWIDDLE_INCOMPLETE), on the unset site 5 (SITE_UNSET) right after an accepted record "
            "with a full-scale sample, which leaves the flag register set, a record of 100 beats and "
            "one of 261 beats (LENGTH, both partly or wholly loaded), and one cut after 60 beats by "
            "the first beat of an IDENTITY (FRAMING). Every rejected result must have OVERRANGE "
            "zero, and the clean record after each must have it zero too.")
    return items, text, flags


def case_reset():
    items = setup() + cases.identity(0)
    items += cases.record(clean(10, 50), 0)
    beats = cases.record(flagged(10, 51, "first", 0, 0x7FFF), 0)
    items += beats[:100] + [cases.reset(16)]
    items += setup()
    items += cases.record(clean(10, 52), 0)
    items += cases.record(flagged(11, 53, "middle", 1, 0x8000), 1)
    items += cases.record(flagged(10, 54, "last", 3, 0x7FFF), 0) + [cases.reset(40)]
    items += setup() + cases.identity(0)
    items += cases.record(clean(10, 55), 0)
    flags = [0, 0, 1, 1, 0]
    text = ("The first record after the power-on reset has no full-scale sample. A record with 0x7FFF "
            "in its first beat is cut by a reset after 100 beats, and after a new set-up a clean record "
            "must have OVERRANGE zero. A record with the flag completes, then one with a full-scale "
            "sample is cut by a reset while it is computed, and the clean record after the next set-up "
            "must have it zero.")
    return items, text, flags


def case_near():
    codes = list(NEAR_CODES)
    for bit in range(16):
        for code in (0x7FFF, 0x8000):
            if code ^ (1 << bit) not in codes:
                codes.append(code ^ (1 << bit))

    items = setup() + cases.identity(0)
    items += cases.record(flagged(10, 60, "middle", 0, 0x7FFF), 0)
    flags = [1]

    # Near codes at the start, middle and end of a record
    for position in ("first", "middle", "last"):
        samples = clean(10, 61)
        step = -1 if position == "last" else 1
        for offset in range(len(codes)):
            beat = beat_index(10, position) + step * offset
            for lane in range(4):
                samples[4 * beat + lane] = model.signed(codes[(offset + lane) % len(codes)], 16)
        items += cases.record(samples, 0)
        flags.append(0)

    # Tone clipped one code inside full scale, all -1 and all zero
    tone = cases.tone(1024, 77, 40000, 0.2)
    items += cases.record([max(-32767, min(32766, value)) for value in tone], 0)
    items += cases.record([-1] * 1024, 0)
    items += cases.record([0] * 1024, 0)
    flags += [0, 0, 0]
    text = ("After a record with a full-scale sample, N = 1,024 records hold codes next to full scale "
            "that must not set OVERRANGE: 0x7FFE, 0x8001, 0xFFFF, 0x0000 and every code one bit "
            "away from 0x7FFF or 0x8000, each in every lane, in the first 32 beats, in beats 128 to 159 "
            "and in the last 32 beats, then a tone of amplitude 40,000 clipped to -32,767 and 32,766, a "
            "record of -1 and a record of zero.")
    return items, text, flags


def case_all():
    items, flags = [], []
    for name, case in PARTS.items():
        part_items, _, part_flags = case()
        if items:
            items.append(cases.reset(16))
        items += part_items
        flags += part_flags
    text = ("The eight cases above in one run, in the order %s, each after a reset of 16 cycles but "
            "the first, so that each starts as it does alone." % ", ".join(PARTS))
    return items, text, flags


PARTS = {
    "overrange_code_7fff": case_code_7fff,
    "overrange_code_8000": case_code_8000,
    "overrange_sizes":     case_sizes,
    "overrange_clear":     case_clear,
    "overrange_rejected":  case_rejected,
    "overrange_reset":     case_reset,
    "overrange_near":      case_near,
    "overrange_long":      case_long,
}
CASES = dict(PARTS, overrange_all=case_all)


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def build(name, lanes=model.LANES):
    items, text, flags = CASES[name]()
    items = cases.opening(lanes) + items
    cases.check_opening(name, items, lanes)
    items = items + [(model.KIND_END, 0, 0, 0, 0)]
    block = model.Block(lanes)
    output = block.run_items(items)
    got = [flag for _, flag in cases.record_results(output)]
    if got != flags:
        raise model.ModelError("%s: OVERRANGE of the results is %s, the case intends %s" % (name, got, flags))
    if 1 not in got:
        raise model.ModelError("%s: no result carries OVERRANGE, so the flag-low control would pass" % name)

    notes = ["site %d: N = {:,}, M = %d, HARM = %d".format(1 << log2n) % (tid, m, harm)
             for tid, log2n, m, harm in SAMPLE_SITES]
    description = cases.describe(name, items, output, block, text, notes, lanes)
    description = description.replace("model/gen_cases.py", "model/gen_cases_overrange.py", 1)
    description += "OVERRANGE of the result packets in order: %s.\n" % " ".join(str(flag) for flag in got)
    return {
        name + ".in.hex":  cases.hex_text(items),
        name + ".out.hex": cases.hex_text(output),
        name + ".txt":     description,
    }, cases.cycle_estimate(items, lanes)


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the OVERRANGE flag.")
    parser.add_argument("--lanes", type=int, choices=(4, 2), default=4, help="lane count of the design")
    parser.add_argument("--out", help="directory for the case files (default %s, or %s with two lanes)"
                        % (cases.CASE_DIR, cases.LANES2_DIR))
    parser.add_argument("--check", action="store_true", help="compare the directory with fresh vectors")
    parser.add_argument("--list", action="store_true", help="print the case names and stop")
    args = parser.parse_args()

    if args.list:
        print("\n".join(CASES))
        return 0

    directory = pathlib.Path(args.out or (cases.CASE_DIR if args.lanes == 4 else cases.LANES2_DIR))
    different = []
    for name in CASES:
        files, cycles = build(name, args.lanes)
        different += cases.write_files(directory, files, args.check)
        print("gen_cases_overrange: %-19s about %6d cycles" % (name, cycles))

    if args.check:
        if different:
            print("gen_cases_overrange: out of date in %s: %s" % (directory, ", ".join(different)))
            return 1
        print("gen_cases_overrange: %s matches the generator" % directory)
    return 0


if __name__ == "__main__":
    sys.exit(main())
