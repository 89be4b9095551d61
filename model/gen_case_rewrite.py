#!/usr/bin/env python3
# ==============================================================================
# gen_case_rewrite.py    Test case that rewrites the twiddle table between records
# ==============================================================================

import argparse
import pathlib
import sys

import gen_cases
import smp_model as model
from gen_cases import identity, opening, readback, record, site_set, tone, twiddle_write

NAME = "twiddle_rewrite"

# ------------------------------------------------------------------------------
# Tables and records
# ------------------------------------------------------------------------------

# Table B is the standard table with re and im scaled by 7/8. Entry 4 then
# differs by 4,096 in re, so one stale read moves the result packet.
TABLE_A = model.standard_table()
TABLE_B = [(round(re * 7 / 8), round(im * 7 / 8)) for re, im in TABLE_A]
TABLES  = {"A": TABLE_A, "B": TABLE_B}

SITES = [
    # site, LOG2N, M, HARM, amplitude, harmonics, noise
    (0, 10, 37,  3, 24000, ((2, -70, 0.4),), 1.0),
    (1, 12, 401, 5, 28000, ((3, -75, 1.2),), 1.0),
    (2, 11, 203, 4, 26000, ((2, -72, 2.1),), 1.0),
]

# Each step is a table to write or the site of a record
STEPS = [("table", "A"), ("record", 0), ("table", "B"), ("record", 1),
         ("record", 0), ("table", "A"), ("record", 2)]


def site(tid):
    return next(entry for entry in SITES if entry[0] == tid)


def samples(tid, index):
    _, log2n, m, _, amplitude, harmonics, noise = site(tid)
    return tone(1 << log2n, m, amplitude, 0.3 * tid + 0.1 * index, harmonics, noise, 700 + 10 * tid + index)


# ------------------------------------------------------------------------------
# Twiddle reads of a record
# ------------------------------------------------------------------------------

def table_reads(log2n, lanes=model.LANES):
    """(lane, table index) of every table entry that the model reads, in its order."""
    n = log2n - 1
    reads = []

    def add(lane, e):
        e1 = e & 1023
        if e1 not in (0, 512):
            reads.append((lane, e1 if e1 < 512 else 1024 - e1))

    for p in range(n):
        s = n - 1 - p
        for _, _, pairs in model.pass_cycles(n, s, lanes):
            for lane, u, _ in pairs:
                add(lane, (u & ((1 << s) - 1)) << (11 - s))

    # The split pass runs on lane 0 alone
    for k in range((1 << n) // 2 + 1):
        add(0, k << (12 - log2n))
    return reads


class ReadSequence:
    """Table seen by the engine, which gives the entry of each read in turn."""

    def __init__(self, values):
        self.values = values
        self.position = 0

    def __getitem__(self, index):
        expected, value = self.values[self.position]
        if index != expected:
            raise model.ModelError("table read %d is entry %d, the schedule gives %d"
                                   % (self.position, index, expected))
        self.position += 1
        return value


class HeldEngine(model.Engine):

    def __init__(self, sequence, lanes=model.LANES):
        super().__init__(lanes)
        self.sequence = sequence

    def table(self):
        return self.sequence


class HeldRows:
    """One twiddle unit per lane with the row hold, with or without the clear on a table write."""

    def __init__(self, clear_on_write, lanes=model.LANES):
        self.clear_on_write = clear_on_write
        self.lanes = lanes
        self.held = [None] * lanes
        self.table = None

    def write(self, table):
        self.table = table
        if self.clear_on_write:
            self.held = [None] * self.lanes

    def run(self, beats, log2n):
        values, stale = [], 0
        for lane, index in table_reads(log2n, self.lanes):
            row = index >> 1
            if self.held[lane] is None or self.held[lane][0] != row:
                self.held[lane] = (row, (self.table[2 * row], self.table[2 * row + 1]))
            entry = self.held[lane][1][index & 1]
            stale += entry != self.table[index]
            values.append((index, entry))

        sequence = ReadSequence(values)
        stream, _ = HeldEngine(sequence, self.lanes).run(beats, log2n)
        if sequence.position != len(values):
            raise model.ModelError("the engine read %d of %d scheduled entries" % (sequence.position, len(values)))
        return model.stream_powers(stream, 1 << log2n), stale


# ------------------------------------------------------------------------------
# Case
# ------------------------------------------------------------------------------

def case(lanes=model.LANES):
    items = opening(lanes)
    count = {}
    sites_set = False
    for kind, value in STEPS:
        if kind == "table":
            items += twiddle_write(model.table_rows(TABLES[value]))
            if not sites_set:
                for entry in SITES:
                    items += site_set(*entry[:4])
                sites_set = True
            items += identity(0)
        else:
            index = count.get(value, 0)
            count[value] = index + 1
            items += record(samples(value, index), value)
            items += readback(0, (1 << (site(value)[1] - 1)) + 1, value)

    text = ("The twiddle table is written with table A, the standard table, and a record of N = 1,024 "
            "leaves lane 0 holding row 2, the row of its last split read (k = 255). Table B, the "
            "standard table with re and im scaled by 7/8, is then written and an N = 4,096 record "
            "follows, whose first lane 0 read is row 2 again. A second N = 1,024 record with table B, "
            "a rewrite of table A and an N = 2,048 record repeat this the other way round. Every bin "
            "0 to N/2 of each record is read back. A twiddle unit that kept its held row across a "
            "table write would take row 2 of the old table for the first read of each record after "
            "a rewrite.")
    return items, text, held_notes(lanes)


def held_notes(lanes=model.LANES):
    """Run each record with and without the clear, and require a new result after every rewrite."""
    cleared, kept = HeldRows(True, lanes), HeldRows(False, lanes)
    notes, count, rewritten = [], {}, False
    for kind, value in STEPS:
        if kind == "table":
            rewritten = cleared.table is not None
            cleared.write(TABLES[value])
            kept.write(TABLES[value])
            current = value
            continue

        tid, log2n, m, harm = site(value)[:4]
        index = count.get(value, 0)
        count[value] = index + 1
        beats = gen_cases.record_beats(samples(value, index))

        reference = model.Engine(lanes)
        reference.twiddle_rows = model.table_rows(TABLES[current])
        stream, _ = reference.run(beats, log2n)
        expected = model.stream_powers(stream, 1 << log2n)

        powers, _ = cleared.run(beats, log2n)
        if powers != expected:
            raise model.ModelError("the held rows with the clear differ from the model on site %d" % tid)
        stale_powers, stale = kept.run(beats, log2n)

        result = model.metrics(expected, 1 << log2n, m, harm)
        stale_result = model.metrics(stale_powers, 1 << log2n, m, harm)
        fields = ("SPUR", "SNR", "THD", "SINAD", "SFDR", "FLAGS")
        changed = [field for field in fields if result[field] != stale_result[field]]
        bins = sum(1 for a, b in zip(expected, stale_powers) if a != b)

        if rewritten and (not stale or not changed):
            raise model.ModelError("site %d after the rewrite: %d stale reads, result fields changed: %s"
                                   % (tid, stale, ", ".join(changed) or "none"))
        if not rewritten and (stale or bins):
            raise model.ModelError("site %d gets stale reads without a rewrite" % tid)

        note = "site %d: N = %d, M = %d, HARM = %d, table %s" % (tid, 1 << log2n, m, harm, current)
        if rewritten:
            note += (", %d stale read without the clear, which changes %d of %d powers and gives "
                     "SNR %.3f, SFDR %.3f in place of %.3f, %.3f"
                     % (stale, bins, len(expected), stale_result["SNR"] / 256, stale_result["SFDR"] / 256,
                        result["SNR"] / 256, result["SFDR"] / 256))
        notes.append(note)
        rewritten = False
    return notes


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def build(lanes=model.LANES):
    items, text, notes = case(lanes)
    gen_cases.check_opening(NAME, items, lanes)
    return gen_cases.case_files(NAME, items, text, notes, lanes, "model/gen_case_rewrite.py")


def main():
    parser = argparse.ArgumentParser(description="Write the twiddle rewrite case.")
    parser.add_argument("--lanes", type=int, choices=(4, 2), default=4, help="lane count of the design")
    parser.add_argument("--out", help="directory for the case files (default %s, or %s with two lanes)"
                        % (gen_cases.CASE_DIR, gen_cases.LANES2_DIR))
    parser.add_argument("--check", action="store_true", help="compare the directory with fresh vectors")
    args = parser.parse_args()

    directory = pathlib.Path(args.out or (gen_cases.CASE_DIR if args.lanes == 4 else gen_cases.LANES2_DIR))
    files, cycles = build(args.lanes)
    different = gen_cases.write_files(directory, files, args.check)
    print("gen_case_rewrite: %s about %d cycles" % (NAME, cycles))

    if args.check:
        if different:
            print("gen_case_rewrite: out of date in %s: %s" % (directory, ", ".join(different)))
            return 1
        print("gen_case_rewrite: %s matches the generator" % directory)
    return 0


if __name__ == "__main__":
    sys.exit(main())
