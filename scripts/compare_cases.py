#!/usr/bin/env python3
# ==============================================================================
# compare_cases.py    Cases of release 2.0 against release 1.5
# ==============================================================================

import argparse
import difflib
import pathlib
import sys

KIND_BEAT, KIND_RESET, KIND_END = 0x00, 0x02, 0xFF
OP_IDENTITY = 0x04
OVERRANGE   = 1 << 44
VERSIONS    = (0x01, 0x02)
FULL_SCALE  = (0x7FFF, 0x8000)
NEW_PREFIX  = "overrange_"
OLD_PREFIX  = "eco1_"
TOTALS_LINE = "Input beats "


def read(path):
    return [int(line, 16) for line in path.read_text().split()]


def kind(word):
    return word >> 72


def data(word):
    return word & (1 << 64) - 1


def user(word):
    return word >> 69 & 3


def is_result_head(word):
    return kind(word) == KIND_BEAT and user(word) == 2


def is_identity_header(word):
    return kind(word) == KIND_BEAT and user(word) == 3 and data(word) & 0xFFFF == OP_IDENTITY


def is_identity_word(previous, word):
    return previous is not None and is_identity_header(previous) and data(word) >> 48 == 0x534D


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def compare_inputs(before, after):
    """Faults and the appended items: the old input less its end must begin the new one."""
    faults = []
    if not before or kind(before[-1]) != KIND_END or not after or kind(after[-1]) != KIND_END:
        return ["an input does not end with the end marker"], []
    body = before[:-1]
    if after[:len(body)] != body:
        line = next(index for index, (old, new) in enumerate(zip(body, after)) if old != new) + 1
        return ["input line %d changed" % line], []
    added = after[len(body):-1]
    if added:
        first = added[0]
        if not (kind(first) == KIND_RESET or (kind(first) == KIND_BEAT and user(first) == 3
                                               and data(first) & 0xFF == OP_IDENTITY)):
            faults.append("the appended items begin with neither a reset nor an IDENTITY")
        samples = [data(word) >> (16 * lane) & 0xFFFF for word in added
                   if kind(word) == KIND_BEAT and not user(word) & 1 for lane in range(4)]
        if not any(sample in FULL_SCALE for sample in samples):
            faults.append("the appended records hold no full-scale sample")
    return faults, added


def appended_records(added):
    return sum(1 for word in added if kind(word) == KIND_BEAT and user(word) == 2)


# ------------------------------------------------------------------------------
# Expected outputs
# ------------------------------------------------------------------------------

def compare_outputs(before, after):
    """Faults and counts: the old output less its end, with version 0x02 and bit 44, must begin
    the new one, and what follows may set bit 44 of a result head only with status OK."""
    counts = dict(identities=0, flagged=0, results=0, tail=0, tail_results=0, tail_flagged=0)
    if not before or kind(before[-1]) != KIND_END or not after or kind(after[-1]) != KIND_END:
        return ["an output does not end with the end marker"], counts
    body = before[:-1]
    if len(after) - 1 < len(body):
        return ["%d items against %d" % (len(after), len(before))], counts

    faults = []
    previous = None
    for line, (old, new) in enumerate(zip(body, after), 1):
        if is_identity_word(previous, old):
            if old >> 8 & 0xFF != VERSIONS[0] or new ^ old != (VERSIONS[0] ^ VERSIONS[1]) << 8:
                faults.append("line %d: identity word %016x became %016x" % (line, data(old), data(new)))
            counts["identities"] += 1
        elif new != old:
            if is_result_head(old) and new ^ old == OVERRANGE and data(old) & 0xFF == 0:
                counts["flagged"] += 1
            else:
                faults.append("line %d: %020x became %020x" % (line, old, new))
        counts["results"] += is_result_head(old)
        previous = old

    tail = after[len(body):-1]
    counts["tail"] = len(tail)
    previous = after[len(body) - 1] if body else None
    for line, word in enumerate(tail, len(body) + 1):
        if is_identity_word(previous, word) and data(word) >> 8 & 0xFF != VERSIONS[1]:
            faults.append("line %d: appended identity word %016x has another version" % (line, data(word)))
        if is_result_head(word):
            counts["tail_results"] += 1
            if word & OVERRANGE:
                counts["tail_flagged"] += 1
                if data(word) & 0xFF:
                    faults.append("line %d: bit 44 on a result with status 0x%02x" % (line, data(word) & 0xFF))
        previous = word
    return faults, counts


# ------------------------------------------------------------------------------
# Descriptions
# ------------------------------------------------------------------------------

def compare_texts(before, after):
    """Faults and the counts of added lines: lines may only be added, and the totals line changed."""
    old, new = before.splitlines(), after.splitlines()
    faults, added, changed = [], 0, 0
    for tag, old_start, old_end, new_start, new_end in difflib.SequenceMatcher(None, old, new, False).get_opcodes():
        if tag == "equal":
            continue
        if tag == "insert":
            added += new_end - new_start
            continue
        removed = old[old_start:old_end]
        if tag == "replace" and removed[0].startswith(TOTALS_LINE) and old_end - old_start == 1 \
                and new[new_start].startswith(TOTALS_LINE):
            changed += 1
            added += new_end - new_start - 1
            continue
        faults.append("description line %d '%s' removed or changed" % (old_start + 1, removed[0][:40]))
    return faults, added, changed


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def compare_case(name, before, after, eco1):
    faults, lines = [], []
    input_faults, added = compare_inputs(read(before / (name + ".in.hex")), read(after / (name + ".in.hex")))
    output_faults, counts = compare_outputs(read(before / (name + ".out.hex")), read(after / (name + ".out.hex")))
    text_faults, text_added, text_changed = compare_texts((before / (name + ".txt")).read_text(),
                                                          (after / (name + ".txt")).read_text())
    faults += input_faults + output_faults + text_faults
    if bool(added) != bool(counts["tail"]):
        faults.append("%d items appended to the input and %d to the output" % (len(added), counts["tail"]))

    lines.append("%-20s %3d identity words 0x01 to 0x02, %3d of %3d results gain bit 44; appended %5d input "
                 "items, %2d records, %2d results, %2d with bit 44; description +%d lines, %d changed"
                 % (name, counts["identities"], counts["flagged"], counts["results"], len(added),
                    appended_records(added), counts["tail_results"], counts["tail_flagged"], text_added,
                    text_changed))

    if eco1:
        reference = read(eco1 / (name + ".out.hex"))
        if read(after / (name + ".out.hex"))[:len(reference) - 1] != reference[:-1]:
            faults.append("the output of the release input differs from %s" % (eco1 / (name + ".out.hex")))
        else:
            lines.append("%-20s output of the release input equal to ECO 1's" % "")
    return faults, lines


def compare_new_case(name, after, eco1):
    faults = []
    missing = [suffix for suffix in (".in.hex", ".out.hex", ".txt") if not (after / (name + suffix)).is_file()]
    if missing:
        return ["no %s" % ", ".join(name + suffix for suffix in missing)], []
    if not name.startswith(NEW_PREFIX):
        faults.append("a new case that is not an overrange case")
    flagged = sum(1 for word in read(after / (name + ".out.hex")) if is_result_head(word) and word & OVERRANGE)
    note = "new case, %d results with bit 44" % flagged
    if eco1 and name.startswith(NEW_PREFIX):
        reference = OLD_PREFIX + name[len(NEW_PREFIX):]
        for suffix in (".in.hex", ".out.hex"):
            if (after / (name + suffix)).read_bytes() != (eco1 / (reference + suffix)).read_bytes():
                faults.append("%s differs from %s" % (name + suffix, eco1 / (reference + suffix)))
        if not faults:
            note += ", input and output equal to %s byte for byte" % reference
    return faults, ["%-20s %s" % (name, note)]


def names(folder):
    return sorted(path.name[:-len(".out.hex")] for path in folder.glob("*.out.hex"))


def main():
    parser = argparse.ArgumentParser(description="Check that the cases changed only in the identity version, "
                                     "bit 44 and the appended overrange records.")
    parser.add_argument("--before", required=True, help="cases of release 1.5")
    parser.add_argument("--after", required=True, help="cases of release 2.0")
    parser.add_argument("--eco1", help="ECO 1's cases, written by its patched model, to compare byte for byte")
    args = parser.parse_args()
    before, after = pathlib.Path(args.before), pathlib.Path(args.after)
    eco1 = pathlib.Path(args.eco1) if args.eco1 else None

    old_names, new_names = names(before), names(after)
    if not old_names:
        print("compare_cases: FAIL, no cases in %s" % before)
        return 1

    failed = False
    for name in sorted(set(old_names) | set(new_names)):
        if name not in new_names:
            faults, lines = ["missing from %s" % after], ["%-20s missing" % name]
        elif name in old_names:
            faults, lines = compare_case(name, before, after, eco1)
        else:
            faults, lines = compare_new_case(name, after, eco1)
        print("compare_cases: " + "\n  ".join(lines + faults[:10]))
        failed |= bool(faults)

    print("compare_cases: %s %s" % ("FAIL" if failed else "PASS", after))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
