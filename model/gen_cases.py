#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py    Test vectors and expected results for the testbench
# ==============================================================================

import argparse
import math
import pathlib
import random
import sys
import tempfile

import smp_model as model
from smp_model import (KIND_BEAT, KIND_IDLE, KIND_RESET, KIND_DRAIN, KIND_RESET_AFTER, KIND_END,
                       OP_SITE_SET, OP_TWIDDLE_WRITE, OP_READBACK, OP_IDENTITY)

CASE_DIR   = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
FULL_RATE  = 4998
RESET_WAKE = 8

# Two-lane derivative: planned N = 4,096 record time and case folder
FULL_RATE_LANES2 = 7814
LANES2_DIR       = CASE_DIR / "lanes2"

# ------------------------------------------------------------------------------
# Packets
# ------------------------------------------------------------------------------

def packet(words, tid, command, gaps=None):
    items = []
    for index, data in enumerate(words):
        if gaps and index:
            pause = gaps(index)
            if pause:
                items.append(idle(pause))
        user = (2 if index == 0 else 0) | command
        items.append((KIND_BEAT, data, tid, int(index == len(words) - 1), user))
    return items


def idle(cycles):
    return (KIND_IDLE, cycles, 0, 0, 0)


def reset(cycles=16):
    return (KIND_RESET, cycles, 0, 0, 0)


def drain():
    return (KIND_DRAIN, 0, 0, 0, 0)


def reset_after(beats, cycles=16):
    return (KIND_RESET_AFTER, beats | cycles << 32, 0, 0, 0)


def site_set(tid, log2n, m, harm, reserved=0):
    return packet([OP_SITE_SET | log2n << 16 | m << 32 | harm << 48 | reserved], tid, 1)


def twiddle_write(rows=None, data_beats=model.TWIDDLE_ROWS, tid=0, gaps=None):
    rows = rows or model.table_rows(model.standard_table())
    data = [rows[index % len(rows)] for index in range(data_beats)]
    return packet([OP_TWIDDLE_WRITE] + data, tid, 1, gaps)


def readback(first, count, tid=0):
    return packet([OP_READBACK | first << 16 | count << 32], tid, 1)


def identity(tid=0):
    return packet([OP_IDENTITY], tid, 1)


def opening(lanes):
    """The bench bounds record times by four lanes until it reads the identity word."""
    return [] if lanes == 4 else identity(0)


def full_rate(lanes):
    return FULL_RATE if lanes == 4 else FULL_RATE_LANES2


def record_beats(samples):
    return [sum((samples[4 * j + i] & 0xFFFF) << (16 * i) for i in range(4)) for j in range(len(samples) // 4)]


def record(samples, tid, gaps=None):
    return packet(record_beats(samples), tid, 0, gaps)


def random_gaps(seed, chance, longest):
    generator = random.Random(seed)
    return lambda index: generator.randint(1, longest) if generator.random() < chance else 0


# ------------------------------------------------------------------------------
# Signals
# ------------------------------------------------------------------------------

def clip(value):
    return max(-32768, min(32767, value))


def tone(size, m, amplitude, phase=0.0, harmonics=(), noise=0.0, seed=0, offset=0.0):
    generator = random.Random(seed)
    samples = []
    for i in range(size):
        value = offset + amplitude * math.cos(2 * math.pi * m * i / size + phase)
        for h, level_dbc, harmonic_phase in harmonics:
            value += amplitude * 10 ** (level_dbc / 20) * math.cos(2 * math.pi * h * m * i / size + harmonic_phase)
        if noise:
            value += generator.gauss(0.0, noise)
        samples.append(clip(round(value)))
    return samples


def tones(size, parts):
    parts = list(parts)
    samples = []
    for i in range(size):
        value = sum(amplitude * math.cos(2 * math.pi * k * i / size + phase) for k, amplitude, phase in parts)
        samples.append(clip(round(value)))
    return samples


def nyquist_spur(size, m, phase=0.3):
    base = tone(size, m, 16384, phase)
    return [clip(value + (16 if i % 2 == 0 else -16)) for i, value in enumerate(base)]


def full_scale_pattern(size):
    return [(32767, 0, 32767, -16384)[i % 4] for i in range(size)]


def run_record(samples, log2n, m, harm):
    engine = model.Engine()
    engine.twiddle_rows = model.table_rows(model.standard_table())
    stream, _ = engine.run(record_beats(samples), log2n)
    powers = model.stream_powers(stream, 1 << log2n)
    return powers, model.metrics(powers, 1 << log2n, m, harm)


def clipped_thd_tone(log2n, m):
    """A full-scale tone with a second harmonic of 1 or 2 LSB of power, so THD clips."""
    # Rounding a pure cosine gives odd harmonics only, so bin 2M would hold exactly zero.
    for level in range(-130, -100, 2):
        for step in range(12):
            harmonic = (2, level, 0.5 * step)
            samples = tone(1 << log2n, m, 32767, 0.25, (harmonic,))
            _, result = run_record(samples, log2n, m, 1)
            if result["Ph"] > 0 and result["FLAGS"] & 2:
                return samples, harmonic
    raise model.ModelError("no second harmonic gives a clipped THD")


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

WORKLOAD_SITES = [
    # site, LOG2N, M, HARM, amplitude, harmonics, noise, offset
    (0, 12, 401,  9, 29000, ((2, -72, 0.4), (3, -80, 1.1), (5, -90, 2.0)), 3.0, 0),
    (1, 12, 1,    3, 20000, ((2, -60, 0.0),), 30.0, 0),
    (2, 12, 2047, 9, 32000, ((2, -65, 0.7), (3, -75, 0.2)), 1.5, 0),
    (3, 12, 1365, 5, 12000, (), 10.0, 200),
]


def setup(sites):
    items = twiddle_write()
    for site in sites:
        items += site_set(*site[:4])
    return items


def workload_records(seed):
    items, notes = [], []
    for tid, log2n, m, harm, amplitude, harmonics, noise, offset in WORKLOAD_SITES:
        samples = tone(1 << log2n, m, amplitude, 0.1 * tid + seed, harmonics, noise, seed * 16 + tid, offset)
        items += record(samples, tid)
        notes.append("site %d: N = %d, M = %d, HARM = %d, amplitude %d, noise %.1f LSB rms%s"
                     % (tid, 1 << log2n, m, harm, amplitude, noise,
                        ", DC offset %d" % offset if offset else ""))
    return items, notes


def case_workload(lanes):
    items, notes = workload_records(1)
    text = ("The twiddle table and sites 0 to 3 are set and the identity word is read, then four "
            "N = 4,096 records are sent back to back. Each record is a coherent tone with harmonics and "
            "Gaussian noise. The testbench takes the record cycles and the lane count from this case.")
    return opening(lanes) + setup(WORKLOAD_SITES) + identity(0) + items, text, notes


def case_quarter(lanes):
    records, notes = workload_records(2)
    gap = 4 * full_rate(lanes) - 1024
    items = opening(lanes) + setup(WORKLOAD_SITES)
    items += records[:1024] + [idle(gap)] + records[1024:2048] + [idle(gap)]
    text = ("The set-up of the workload case, then two N = 4,096 records (sites 0 and 1), each followed by "
            "%d idle cycles so that a record starts every %d cycles, a quarter of the full record rate."
            % (gap, 4 * full_rate(lanes)))
    return items, text, notes[:2]


def case_idle(lanes):
    items = opening(lanes) + setup(WORKLOAD_SITES) + [drain(), idle(20000)]
    text = ("The set-up of the workload case, a drain, then 20,000 idle cycles with both streams quiet.")
    return items, text, []


SIZES_SITES = [
    # site, LOG2N, M, HARM, amplitude, harmonics, noise
    (4, 10, 1,    9, 25000, ((2, -50, 0.3), (3, -60, 0.9), (10, -70, 0.1)), 2.0),
    (5, 10, 511,  9, 30000, ((2, -55, 1.3), (3, -65, 0.5), (4, -70, 2.2)), 2.0),
    (6, 10, 171,  0, 8000,  ((2, -40, 0.0),), 50.0),
    (7, 11, 3,    2, 31000, ((2, -58, 0.6), (3, -66, 0.1)), 1.0),
    (8, 11, 1023, 9, 27000, ((2, -62, 0.2), (7, -70, 1.7)), 4.0),
]


def case_sizes(lanes):
    items = opening(lanes) + setup(SIZES_SITES)
    notes = []
    for tid, log2n, m, harm, amplitude, harmonics, noise in SIZES_SITES:
        size = 1 << log2n
        items += record(tone(size, m, amplitude, 0.2 * tid, harmonics, noise, 100 + tid), tid)
        items += readback(0, 100, tid) + readback(100, size // 2 + 1 - 100, tid)
        notes.append("site %d: N = %d, M = %d, HARM = %d, amplitude %d, noise %.1f LSB rms, "
                     "READBACK of bins 0 to 99 and 100 to %d" % (tid, size, m, harm, amplitude, noise, size // 2))
    text = ("The twiddle table and sites 4 to 8 are set, then N = 1,024 and N = 2,048 records with tones at "
            "the lowest and highest M, with and without harmonics. Every bin 0 to N/2 is read back after "
            "each record in two READBACK commands.")
    return items, text, notes


def case_commands(lanes):
    tone_1024 = tone(1024, 511, 20000, 0.5, ((2, -60, 0.0),), 5.0, 300)
    other_1024 = tone(1024, 3, 15000, 1.0, ((3, -50, 0.0),), 8.0, 301)
    zeros = [0] * 1024

    # IDENTITY comes first at every lane count
    items = []
    items += identity(0)
    items += readback(0, 1)
    items += record(zeros, 5)

    # SITE_SET field checks
    items += site_set(1, 9, 3, 0) + site_set(1, 13, 3, 0) + site_set(1, 0, 2, 12)
    items += site_set(1, 10, 2, 0) + site_set(1, 10, 0, 0) + site_set(1, 10, 512, 0)
    items += site_set(1, 10, 1023, 0) + site_set(1, 10, 4, 10)
    items += site_set(1, 10, 3, 10) + site_set(1, 10, 3, 15)
    items += site_set(1, 10, 511, 9, reserved=0x5A50_A000_A5A0_3C00)
    items += site_set(1, 10, 4, 0)
    items += identity(3)

    # Records against an EMPTY and a PARTIAL table
    items += record(tone_1024, 1)
    items += twiddle_write(data_beats=100) + identity(0)
    items += record(tone_1024, 1)
    items += twiddle_write(data_beats=0)
    items += twiddle_write(data_beats=266) + identity(0)
    cut = twiddle_write(data_beats=256)[:51]
    items += cut + identity(0)[:1]
    items += [(KIND_BEAT, 0x1234_5678_9ABC_DEF0 + i, 0, int(i == 4), 1) for i in range(5)]
    items += identity(0)
    items += twiddle_write() + identity(0)

    # Record and READBACK ranges
    items += record(tone_1024, 1) + identity(0)
    items += readback(0, 0) + readback(513, 1) + readback(500, 14) + readback(4095, 4095)
    items += readback(512, 1) + readback(500, 13, 2)

    # Unknown opcodes and wrong lengths
    items += packet([0x00], 0, 1) + packet([0x05], 9, 1) + packet([0xFF | 0xDEAD << 16], 0, 1)
    items += packet([0x85 | 1 << 32], 0, 1)
    items += packet([OP_SITE_SET | 10 << 16 | 3 << 32, 0], 1, 1)
    items += packet([OP_READBACK | 7 << 16 | 2 << 32, 0], 0, 1)
    items += packet([OP_IDENTITY, 0, 0], 0, 1)
    items += readback(0, 4)

    # Beats outside a packet
    items += [(KIND_BEAT, 0xFFFF_0000_FFFF_0000, 1, 0, 0), (KIND_BEAT, 0x1, 1, 1, 1), (KIND_BEAT, 0x2, 0, 1, 0)]
    items += identity(0)

    # Records of the wrong length
    items += packet(record_beats(tone_1024)[:100], 1, 0)
    items += readback(0, 1)
    items += packet(record_beats(tone_1024) + [0] * 5, 1, 0)
    items += packet(record_beats(tone_1024)[:1], 1, 0) + packet(record_beats(tone_1024)[:1], 7, 0)

    # Unknown and known opcodes over several beats, with idle cycles between them
    items += packet([0x85, 0, 0], 0, 1)
    items += packet([OP_IDENTITY, 0, 0, 0], 0, 1, lambda index: 2)
    items += packet([OP_IDENTITY, 0, 0], 0, 1)[:2] + identity(0) + identity(0)

    # A first beat inside a record
    items += record(tone_1024, 1)[:50]
    items += site_set(1, 11, 5, 1)
    items += [(KIND_BEAT, i, 1, 0, 0) for i in range(20)]
    items += identity(0)

    # SITE_SET and TWIDDLE_WRITE after a record
    items += site_set(1, 10, 3, 2)
    later = record(other_1024, 1)
    items += later[:1] + [(kind, data, 6, last, user | (index & 1))
                          for index, (kind, data, _, last, user) in enumerate(later) if index]
    items += twiddle_write() + readback(1, 4, 1)

    text = ("Command and error handling from reset on sites 1 and 5 with N = 1,024: IDENTITY in each "
            "twiddle state, READBACK before any record (NO_POWERS), a record for an unset site, SITE_SET "
            "with each invalid field and field order, a rejected SITE_SET that leaves the site as it was, "
            "records against an EMPTY and a PARTIAL table, short, empty, long and cut TWIDDLE_WRITE "
            "packets, READBACK ranges including bin N/2, unknown opcodes, commands and records of the "
            "wrong length (one-beat records for a set and an unset site among them), commands of "
            "several beats with idle cycles between them, a first beat inside a command, beats outside "
            "a packet, a first beat inside a record (FRAMING), and SITE_SET and TWIDDLE_WRITE after a "
            "record. The last record has other s_axis_tid and s_axis_tuser[0] values on its later "
            "beats, which must be ignored.")
    return items, text, []


def case_backpressure(lanes):
    sites = [(0, 10, 101, 4), (1, 11, 333, 2)]
    items = opening(lanes) + twiddle_write(gaps=random_gaps(500, 0.3, 3))
    for site in sites:
        items += site_set(*site)
    items += record(tone(1024, 101, 24000, 0.7, ((2, -55, 0.0),), 4.0, 501), 0, random_gaps(502, 0.2, 4))
    items += readback(0, 513) + identity(0)
    items += record(tone(2048, 333, 28000, 1.9, ((3, -63, 0.0),), 2.0, 503), 1, random_gaps(504, 0.1, 6))
    items += readback(900, 125, 1) + identity(1)
    text = ("A TWIDDLE_WRITE and records of N = 1,024 and N = 2,048 with idle cycles inside the packets "
            "(s_axis_tvalid low between beats), READBACK of 513 and 125 bins and IDENTITY. The testbench "
            "also drives m_axis_tready at random in this case.")
    return items, text, ["site 0: N = 1,024, M = 101, HARM = 4", "site 1: N = 2,048, M = 333, HARM = 2"]


def case_resets(lanes):
    site = (0, 10, 77, 3)
    samples = tone(1024, 77, 26000, 0.4, ((2, -60, 0.5),), 3.0, 600)
    beats = record(samples, 0)

    items = opening(lanes) + setup([site]) + identity(0)

    # Reset inside a TWIDDLE_WRITE, later rows arrive after it
    cut = twiddle_write()
    items += cut[:101] + [reset(16)] + cut[101:]
    items += identity(0)
    items += record(samples, 0)

    # Reset inside a record
    items += setup([site]) + beats + readback(0, 10)
    items += beats[:100] + [reset(16)] + beats[100:]
    items += readback(0, 1) + identity(0)

    # Reset in the middle of a READBACK response
    items += setup([site]) + beats
    items += readback(0, 101)
    received = model.Block(lanes).run_items(items)
    items += [reset_after(sum(1 for item in received if item[0] == KIND_BEAT) - 101 + 40, 20)]
    items += identity(0)

    # Reset while the record is computed
    items += setup([site]) + beats + [reset(40)]
    items += identity(0) + readback(0, 1)

    # Recovery, and a long reset between packets
    items += setup([site]) + beats + readback(0, 3)
    items += [drain(), reset(100)] + identity(0)

    text = ("Resets of 16 to 100 cycles on site 0 with N = 1,024: inside a TWIDDLE_WRITE (its remaining "
            "rows follow the reset and must be dropped), inside a record, in the middle of a 101-beat "
            "READBACK response (after 40 of its data beats were received), while a record is being "
            "computed, and between packets. The packet after each reset starts in the first cycle after "
            "rst_n rises. The state after each reset is read with IDENTITY, READBACK and records.")
    return items, text, ["site 0: N = 1,024, M = 77, HARM = 3"]


# Log operand records: N = 1,024, M = 37, HARM = 2, with the tone, both
# harmonics and a spur at bin 300. The amplitudes were searched with the model
# so that the five log operands of these records reach every mantissa of the
# log2 table that the other cases leave out.
LOG_SITE   = (1, 10, 37, 2)
LOG_BINS   = (37, 74, 111, 300)
LOG_PHASES = (0.3, 1.1, 2.0, 0.7)
LOG_RECORDS = [
    # tone, second harmonic, third harmonic, spur
    (15838.937, 844.802, 275.253, 126.535),
    (16085.259, 962.656, 395.820, 234.745),
    (19143.600, 715.201, 258.976, 201.601),
    (17927.333, 914.682, 267.721, 300.832),
    (20822.729, 984.767, 526.787, 124.410),
    (19442.506, 730.430, 414.768, 233.621),
    (19921.991, 827.671, 431.698, 144.982),
    (17483.136, 810.135, 529.680, 142.090),
    (19388.519, 831.397, 344.616, 322.572),
    (19198.280, 720.897, 454.256, 209.402),
    (19307.221, 961.604, 874.589, 129.879),
    (15351.479, 983.691, 650.326, 581.749),
    (18417.755, 751.141, 367.646, 206.300),
    (17119.484, 838.758, 226.261, 124.654),
    (19170.950, 916.905, 344.627, 150.202),
    (15970.799, 881.576, 509.980, 157.670),
    (16559.047, 951.953, 350.519, 160.106),
    (20157.452, 901.126, 362.056, 183.308),
    (21172.310, 761.969, 668.185, 401.252),
    (16036.316, 818.975, 761.984, 148.718),
    (15368.530, 921.350, 320.003, 163.456),
    (15789.198, 873.433, 422.108, 277.822),
    (15419.619, 779.227, 300.189, 463.471),
    (16134.073, 946.590, 642.391, 165.608),
    (21073.021, 832.610, 716.232, 145.221),
    (15689.267, 974.301, 729.002, 159.692),
    (17839.379, 704.366, 252.984, 269.886),
    (19683.706, 718.754, 668.552, 158.874),
    (19816.445, 947.668, 341.656, 164.824),
    (18072.960, 759.288, 683.332, 130.842),
    (20948.249, 985.790, 830.124, 161.888),
    (20131.429, 885.089, 478.921, 137.052),
    (16068.985, 826.442, 320.018, 168.660),
    (18644.097, 957.345, 775.286, 243.044),
    (15470.543, 719.456, 669.329, 201.284),
    (18360.762, 977.460, 907.932, 141.621),
    (17956.531, 737.385, 221.716, 542.589),
    (17332.532, 773.986, 468.135, 135.173),
]


def case_extremes(lanes):
    sites = [(9, 10, 3, 2), (10, 10, 77, 0), (11, 10, 155, 1),
             (12, 10, 1, 1), (13, 11, 1, 1), (14, 12, 1, 1),
             (15, 12, 1023, 9), (0, 12, 1001, 5), LOG_SITE]
    items = opening(lanes) + setup(sites)
    pure, harmonic = clipped_thd_tone(10, 155)

    items += record([0] * 1024, 9)
    items += record([-32768] * 1024, 9)
    items += readback(0, 1, 9) + readback(256, 1, 9) + readback(512, 1, 9)
    items += record(tone(1024, 77, 32767, 0.25), 10)
    items += record(pure, 11)

    for tid, log2n in ((12, 10), (13, 11), (14, 12)):
        size = 1 << log2n
        items += record(full_scale_pattern(size), tid)
        items += readback(0, 1, tid) + readback(size // 4, 1, tid) + readback(size // 2, 1, tid)

    items += record(tone(4096, 1023, 32767, 0.05), 15)
    items += record(nyquist_spur(4096, 1001), 0)

    for amplitudes in LOG_RECORDS:
        items += record(tones(1024, zip(LOG_BINS, amplitudes, LOG_PHASES)), LOG_SITE[0])

    text = ("Records at the limits of the number formats: all zero and all -32768 (N = 1,024), a "
            "full-scale pure tone with HARM = 0 (THD from a zero harmonic power), a full-scale tone with "
            "HARM = 1 and a second harmonic at %d dBc, whose THD is below -128 dB and clipped, a full-scale period-4 pattern with "
            "power in bins 0, N/4 and N/2 for each N with READBACK of those three bins, a full-scale sine "
            "at N = 4,096, and a tone of amplitude 16,384 with +16/-16 alternating at fs/2 "
            "(SFDR 57.2 dB with bin N/2 weighted once). %d N = 1,024 records with a tone, two "
            "harmonics and a spur at chosen levels follow, whose five log operands between them reach "
            "every entry of the log2 fraction table." % (harmonic[1], len(LOG_RECORDS)))
    notes = ["site %d: N = %d, M = %d, HARM = %d" % (tid, 1 << log2n, m, harm) for tid, log2n, m, harm in sites]
    return items, text, notes


# ------------------------------------------------------------------------------
# Overrange records
# ------------------------------------------------------------------------------
# A group of records is appended to six of the cases, each after an
# IDENTITY of its own. Each group gives its items, its text, its site notes
# and the (status, OVERRANGE) of each of its result packets, which the
# generator checks against the model.

# Records without a full-scale sample stay within +-32,000
CLEAN_LIMIT = 32000
FLAG_SITE   = (2, 10, 77, 3)


def clean_tone(size, m, seed, amplitude=24000):
    samples = tone(size, m, amplitude, 0.1 * seed, ((2, -60, 0.3),), 4.0, 900 + seed)
    return [max(-CLEAN_LIMIT, min(CLEAN_LIMIT, value)) for value in samples]


def with_code(samples, beat, lane, code):
    samples = list(samples)
    samples[4 * beat + lane] = model.signed(code, 16)
    return samples


def site_note(site):
    tid, log2n, m, harm = site
    return "site %d: N = {:,}, M = %d, HARM = %d".format(1 << log2n) % (tid, m, harm)


def flag_positions(code, places, seed):
    """One record on FLAG_SITE for each (beat, lane), then a clean record."""
    tid, log2n, m, _ = FLAG_SITE
    items = identity(0) + site_set(*FLAG_SITE)
    for index, (beat, lane) in enumerate(places):
        items += record(with_code(clean_tone(1 << log2n, m, seed + index), beat, lane, code), tid)
    items += record(clean_tone(1 << log2n, m, seed + len(places)), tid)
    results = [(model.OK, 1)] * len(places) + [(model.OK, 0)]
    return items, [site_note(FLAG_SITE)], results


def flag_sizes(lanes):
    items, notes, results = flag_positions(0x7FFF, [(255, 3), (0, 0), (85, 1), (170, 2)], 100)
    text = ("Overrange records: after an IDENTITY, four N = 1,024 records on site 2 each hold one sample "
            "of code 0x7FFF, in lane 3 of the last beat, lane 0 of the first beat, lane 1 of beat 85 and "
            "lane 2 of beat 170, and all other samples within +-%d. Each result must carry OVERRANGE, "
            "the second one from its first beat alone. A clean record follows and must not." % CLEAN_LIMIT)
    return items, text, notes, results


def flag_extremes(lanes):
    items, notes, results = flag_positions(0x8000, [(255, 0), (0, 1), (100, 2), (200, 3)], 110)
    text = ("Overrange records: after an IDENTITY, four N = 1,024 records on site 2 each hold one sample "
            "of code 0x8000, in lane 0 of the last beat, lane 1 of the first beat, lane 2 of beat 100 and "
            "lane 3 of beat 200, and all other samples within +-%d. Each result must carry OVERRANGE, and "
            "the clean record that follows must not." % CLEAN_LIMIT)
    return items, text, notes, results


def flag_commands(lanes):
    tid, log2n, m, _ = FLAG_SITE
    size = 1 << log2n
    full = [32767 if index % 2 else -32768 for index in range(size)]
    full_beats = record_beats(full)
    items = identity(0) + site_set(*FLAG_SITE)
    items += record(with_code(clean_tone(size, m, 120), 128, 2, 0x8000), tid)
    items += record(full, 5)
    items += packet(full_beats[:100], tid, 0)
    items += record(clean_tone(size, m, 121), tid)
    items += record(with_code(clean_tone(size, m, 122), 255, 1, 0x7FFF), tid)
    items += record(with_code(clean_tone(size, m, 123), 10, 0, 0x7FFF), tid)[:60] + identity(0)
    items += packet(record_beats(clean_tone(size, m, 124)) + full_beats[:5], tid, 0)
    items += record(clean_tone(size, m, 125), tid)
    results = [(model.OK, 1), (model.SITE_UNSET, 0), (model.LENGTH, 0), (model.OK, 0),
               (model.OK, 1), (model.FRAMING, 0), (model.LENGTH, 0), (model.OK, 0)]
    text = ("Overrange records: after an IDENTITY, an N = 1,024 record on site 2 with 0x8000 in lane 2 of "
            "beat 128 sets OVERRANGE. A record full of 0x7FFF and 0x8000 on the unset site 5 follows while "
            "the flag register is still set, then 100 such beats on site 2 (LENGTH) and a clean record. "
            "A record with 0x7FFF in lane 1 of its last beat sets the flag again, one with 0x7FFF in beat "
            "10 is cut after 60 beats by an IDENTITY (FRAMING), and a clean record with five full-scale "
            "beats past its end (LENGTH) and a clean record close the group. No rejected result may carry "
            "OVERRANGE, and neither may the clean records.")
    return items, text, [site_note(FLAG_SITE)], results


def flag_resets(lanes):
    tid, log2n, m, _ = FLAG_SITE
    size = 1 << log2n
    setup_items = twiddle_write() + site_set(*FLAG_SITE)
    items = identity(0) + setup_items
    items += record(with_code(clean_tone(size, m, 130), 0, 0, 0x7FFF), tid)[:100] + [reset(16)]
    items += setup_items
    items += record(clean_tone(size, m, 131), tid)
    items += record(with_code(clean_tone(size, m, 132), 255, 2, 0x8000), tid)
    items += record(with_code(clean_tone(size, m, 133), 128, 3, 0x7FFF), tid) + [reset(40)]
    items += setup_items + identity(0)
    items += record(clean_tone(size, m, 134), tid)
    results = [(model.OK, 0), (model.OK, 1), (model.OK, 1), (model.OK, 0)]
    text = ("Overrange records: after an IDENTITY and a new set-up, an N = 1,024 record on site 2 with "
            "0x7FFF in lane 0 of its first beat is cut by a reset after 100 beats, and the clean record "
            "after the next set-up must have OVERRANGE zero. A record with 0x8000 in lane 2 of its last "
            "beat completes with the flag, one with 0x7FFF in lane 3 of beat 128 is cut by a reset while "
            "it is computed, and the clean record after the next set-up must have the flag zero.")
    return items, text, [site_note(FLAG_SITE)], results


def flag_backpressure(lanes):
    tid, log2n, m, _ = FLAG_SITE
    size = 1 << log2n
    records = [((0, 0, 0x8000), 1), (None, 0), ((255, 3, 0x7FFF), 1), ((255, 1, 0x8000), 1), (None, 0)]
    items = identity(0) + site_set(*FLAG_SITE)
    results = []
    for index, (place, flag) in enumerate(records):
        samples = clean_tone(size, m, 140 + index)
        if place:
            samples = with_code(samples, *place)
        items += record(samples, tid, random_gaps(540 + index, 0.2, 4))
        results.append((model.OK, flag))
    text = ("Overrange records: after an IDENTITY, five N = 1,024 records on site 2 with idle cycles "
            "inside the packets. The first has 0x8000 in lane 0 of its first beat, the third 0x7FFF in "
            "lane 3 of its last beat and the fourth 0x8000 in lane 1 of its last beat, and those three "
            "must carry OVERRANGE. The second and the fifth are clean and must not.")
    return items, text, [site_note(FLAG_SITE)], results


REWRITE_FLAG_SITES = [(5, 12, 401, 5), (6, 11, 333, 2), (7, 10, 77, 3)]


def flag_twiddle_rewrite(lanes):
    items = identity(0)
    for site in REWRITE_FLAG_SITES:
        items += site_set(*site)
    places = [(1023, 1, 0x7FFF), (0, 2, 0x8000), None]
    for index, (site, place) in enumerate(zip(REWRITE_FLAG_SITES, places)):
        tid, log2n, m, _ = site
        samples = clean_tone(1 << log2n, m, 150 + index)
        if place:
            samples = with_code(samples, *place)
        items += record(samples, tid)
    results = [(model.OK, 1), (model.OK, 1), (model.OK, 0)]
    text = ("Overrange records: after an IDENTITY, an N = 4,096 record with 0x7FFF in lane 1 of its last "
            "beat and an N = 2,048 record with 0x8000 in lane 2 of its first beat must both carry "
            "OVERRANGE, and a clean N = 1,024 record after them must not.")
    return items, text, [site_note(site) for site in REWRITE_FLAG_SITES], results


FLAG_GROUPS = {
    "sizes":           flag_sizes,
    "commands":        flag_commands,
    "backpressure":    flag_backpressure,
    "resets":          flag_resets,
    "extremes":        flag_extremes,
    "twiddle_rewrite": flag_twiddle_rewrite,
}


def record_results(output):
    """(status, OVERRANGE) of every record result in the output."""
    return [(data & 0xFF, data >> 44 & 1) for kind, data, _, _, user in output
            if kind == KIND_BEAT and user == 2]


def with_flag_group(name, items, text, notes, lanes):
    """The case's items and notes with its overrange group, the group's text and its results."""
    if name not in FLAG_GROUPS:
        return items, notes, None, []
    group_items, group_text, group_notes, results = FLAG_GROUPS[name](lanes)
    return items + group_items, notes + group_notes, group_text, results


def check_flag_group(name, output, results):
    got = record_results(output)[len(record_results(output)) - len(results):]
    if got != results:
        raise model.ModelError("%s: the overrange records give (status, OVERRANGE) %s, the group intends %s"
                               % (name, got, results))
    if results and (model.OK, 1) not in results:
        raise model.ModelError("%s: no overrange record carries the flag" % name)


CASES = {
    "workload":     case_workload,
    "quarter":      case_quarter,
    "idle":         case_idle,
    "sizes":        case_sizes,
    "commands":     case_commands,
    "backpressure": case_backpressure,
    "resets":       case_resets,
    "extremes":     case_extremes,
}


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def cycle_estimate(items, lanes=model.LANES):
    """Walk the input at one beat a cycle, with s_axis_tready low until each response has left."""
    block = model.Block(lanes)
    now = ready = 0
    for item in items:
        kind, data = item[0], item[1]
        if kind == KIND_BEAT:
            now = max(now, ready) + 1
            sent, records = len(block.output), len(block.records)
            block.run_items([item], end=False)
            if len(block.output) > sent:
                ready = now + 6 + len(block.output) - sent
                if len(block.records) > records:
                    n = block.records[-1]["log2n"] - 1
                    ready += 4 + n * (model.pass_length(n, lanes) + 9) + (1 << n) // 2 + 13 + 16
        elif kind == KIND_IDLE:
            now += data & 0xFFFFFFFF
        elif kind == KIND_DRAIN:
            now = max(now, ready)
        elif kind == KIND_RESET:
            now += (data & 0xFFFFFFFF) + RESET_WAKE
            ready = now
            block.run_items([item], end=False)
        elif kind == KIND_RESET_AFTER:
            now = max(now, ready) + (data >> 32) + RESET_WAKE
            ready = now
            block.run_items([item], end=False)
    return max(now, ready)


def describe(name, items, output, block, text, notes, lanes=model.LANES, flag_text=None):
    lines = [name, "=" * len(name), ""]
    if lanes == 4:
        lines += ["Generated by model/gen_cases.py from fixed seeds. Do not edit.", ""]
    else:
        lines += ["Generated by model/gen_cases.py --lanes 2 from fixed seeds. Do not edit.", ""]
        lines += wrap("Case of the two-lane derivative (SMP_LANES=2). The expected results come from the "
                      "model at two lanes, and the case begins with IDENTITY, because the testbench bounds "
                      "record times by four lanes until it reads the lane count.") + [""]
    lines += wrap(text) + [""]
    if flag_text:
        lines += wrap(flag_text) + [""]
    if notes:
        lines += ["Sites:", ""] + ["- " + note for note in notes] + [""]
    if block.records:
        lines += ["Completed records (dB):", "",
                  "  site   N      M     SPUR  SNR       THD       SINAD     SFDR      FLAGS"]
        for entry in block.records:
            result = entry["metrics"]
            lines.append("  %-5d  %-5d  %-4d  %-4d  %-8.3f  %-8.3f  %-8.3f  %-8.3f  0x%X"
                         % (entry["tid"], 1 << entry["log2n"], entry["m"], result["SPUR"],
                            result["SNR"] / 256, result["THD"] / 256, result["SINAD"] / 256,
                            result["SFDR"] / 256, result["FLAGS"]))
        lines.append("")
    beats_in = sum(1 for item in items if item[0] == KIND_BEAT)
    beats_out = sum(1 for item in output if item[0] == KIND_BEAT)
    lines.append("Input beats %d, expected output beats %d, about %d cycles with m_axis_tready high."
                 % (beats_in, beats_out, cycle_estimate(items, lanes)))
    if flag_text:
        lines += wrap("OVERRANGE of the result packets in order: %s."
                      % " ".join(str(flag) for _, flag in record_results(output)))
    return "\n".join(lines) + "\n"


def wrap(text, width=78):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = word if not line else line + " " + word
    return lines + [line] if line else lines


def hex_text(items):
    return "".join("%020x\n" % model.pack_item(item) for item in items)


def check_opening(name, items, lanes):
    if lanes != 4 and items[:1] != identity(0)[:1]:
        raise model.ModelError("case %s does not begin with IDENTITY at %d lanes" % (name, lanes))


def build(name, lanes=model.LANES):
    items, text, notes = CASES[name](lanes)
    check_opening(name, items, lanes)
    return case_files(name, items, text, notes, lanes)


def case_files(name, items, text, notes, lanes, generator="model/gen_cases.py"):
    """The three files of a case, with its overrange group appended, and its cycle estimate."""
    items, notes, flag_text, results = with_flag_group(name, items, text, notes, lanes)
    items = items + [(KIND_END, 0, 0, 0, 0)]
    block = model.Block(lanes)
    output = block.run_items(items)
    check_flag_group(name, output, results)
    description = describe(name, items, output, block, text, notes, lanes, flag_text)
    description = description.replace("model/gen_cases.py", generator, 1)
    return {
        name + ".in.hex":  hex_text(items),
        name + ".out.hex": hex_text(output),
        name + ".txt":     description,
    }, cycle_estimate(items, lanes)


def write_files(directory, files, check):
    """Writes the case files, or with check lists those that differ from them."""
    different = []
    for file_name, text in files.items():
        path = directory / file_name
        if check:
            if not path.is_file() or path.read_text() != text:
                different.append(file_name)
        else:
            directory.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    return different


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors and expected results.")
    parser.add_argument("--lanes", type=int, choices=(4, 2), default=4, help="lane count of the design")
    parser.add_argument("--out", help="directory for the case files (default %s, or %s with two lanes)"
                        % (CASE_DIR, LANES2_DIR))
    parser.add_argument("--check", action="store_true", help="compare the directory with fresh vectors")
    parser.add_argument("cases", nargs="*", metavar="CASE", help="cases to build (default all)")
    args = parser.parse_args()
    unknown = [name for name in args.cases if name not in CASES]
    if unknown:
        parser.error("unknown case %s (cases: %s)" % (", ".join(unknown), ", ".join(CASES)))

    directory = pathlib.Path(args.out or (CASE_DIR if args.lanes == 4 else LANES2_DIR))
    different = []
    total = 0
    for name in args.cases or list(CASES):
        files, cycles = build(name, args.lanes)
        total += cycles
        different += write_files(directory, files, args.check)
        print("gen_cases: %-12s about %6d cycles" % (name, cycles))

    print("gen_cases: about %d cycles in all" % total)
    if args.check:
        if different:
            print("gen_cases: out of date in %s: %s" % (directory, ", ".join(different)))
            return 1
        print("gen_cases: %s matches the generator" % directory)
    return 0


if __name__ == "__main__":
    sys.exit(main())
