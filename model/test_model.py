#!/usr/bin/env python3
# ==============================================================================
# test_model.py    Checks of the model against independent references
# ==============================================================================

import math
import pathlib
import random
import subprocess
import sys
import unittest

import numpy as np

import gen_cases
import smp_model as model
from log2_table import T2

HERE = pathlib.Path(__file__).resolve().parent

# Largest difference between |X| of the model and of a float FFT, in LSB of X. The Q1.15
# twiddles add an error that scales with the largest bin of the record.
SPECTRUM_FLOOR    = 4.0
SPECTRUM_RELATIVE = 2.0 ** -15
# Fixed-point logarithm and dB against float on the same powers
LOG_TOLERANCE_DB = 0.05
# Metrics of noisy tones against a float FFT of the record
FLOAT_TOLERANCE_DB = 0.1


# ------------------------------------------------------------------------------
# Independent reference, vectorized with int64
# ------------------------------------------------------------------------------

def rhe_array(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    return quotient + ((remainder > half) | ((remainder == half) & (quotient & 1 == 1)))


def twiddle_circle(table):
    """W_4096^e for e = 0 to 2,047, built octant by octant."""
    real = np.zeros(2048, np.int64)
    imag = np.zeros(2048, np.int64)
    for e in range(2048):
        octant, offset = (e >> 9) & 1, e & 511
        if octant == 0:
            w = (32768, 0) if offset == 0 else table[offset]
        else:
            w = (23170, -23170) if offset == 0 else (-table[512 - offset][1], -table[512 - offset][0])
        if e >= 1024:
            w = (w[1], -w[0])
        real[e], imag[e] = w
    return real, imag


def reference_powers(samples, log2n, table):
    size = len(samples)
    words = size // 2
    n = log2n - 1
    w_real, w_imag = twiddle_circle(table)
    x = np.array(samples, np.int64)
    re, im = x[0::2] << 7, x[1::2] << 7

    for s in range(n - 1, -1, -1):
        index = np.arange(words)
        low = index[(index >> s) & 1 == 0]
        high = low | (1 << s)
        e = (low & ((1 << s) - 1)) << (11 - s)
        wr, wi = w_real[e], w_imag[e]
        dr, di = re[low] - re[high], im[low] - im[high]
        re_low, im_low = rhe_array(re[low] + re[high], 1), rhe_array(im[low] + im[high], 1)
        re[high] = rhe_array(dr * wr - di * wi, 16)
        im[high] = rhe_array(dr * wi + di * wr, 16)
        re[low], im[low] = re_low, im_low

    order = np.array([int(format(k, "0%db" % n)[::-1], 2) for k in range(words)])
    zr, zi = re[order], im[order]

    k = np.arange(words // 2 + 1)
    partner = (words - k) % words
    ar, ai = zr[k], zi[k]
    br, bi = zr[partner], -zi[partner]
    sr, si, dr, di = ar + br, ai + bi, ar - br, ai - bi
    e = k << (12 - log2n)
    wr, wi = w_real[e], w_imag[e]
    tr, ti = dr * wi + di * wr, di * wi - dr * wr
    x1r, x1i = rhe_array((sr << 15) + tr, 16), rhe_array((si << 15) + ti, 16)
    x2r, x2i = rhe_array((sr << 15) - tr, 16), rhe_array((si << 15) - ti, 16)

    powers = np.zeros(words + 1, np.int64)
    powers[k] = x1r ** 2 + x1i ** 2
    middle = k[1:-1]
    powers[words - middle] = (x2r ** 2 + x2i ** 2)[1:-1]
    powers[words] = x2r[0] ** 2 + x2i[0] ** 2
    return [int(value) for value in powers]


def float_metrics(q, size, m, harm):
    harmonics = set(model.harmonic_bins(m, harm, size))
    bins = range(1, size // 2 + 1)
    signal = q[m]
    harmonic = sum(q[k] for k in harmonics)
    noise = sum(q[k] for k in bins if k != m and k not in harmonics)
    spur = max(q[k] for k in bins if k != m)
    ratio = lambda num, den: 10 * math.log10(num / den)
    return {"SNR": ratio(signal, noise), "THD": ratio(harmonic, signal) if harmonic else None,
            "SINAD": ratio(signal, noise + harmonic), "SFDR": ratio(signal, spur)}


def model_run(samples, log2n, m=1, harm=0):
    return gen_cases.run_record(samples, log2n, m, harm)


def noise_record(size, seed, sigma=8000.0):
    generator = random.Random(seed)
    return [gen_cases.clip(round(generator.gauss(0.0, sigma))) for _ in range(size)]


TABLE = model.standard_table()


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class LogarithmTest(unittest.TestCase):

    def test_table(self):
        self.assertEqual(len(T2), 256)
        for m, value in enumerate(T2):
            self.assertEqual(value, math.floor(4096 * math.log2(1 + m / 256) + 0.5))
        self.assertEqual((T2[0], T2[128], T2[255]), (0, 2396, 4084))

    def test_log2(self):
        self.assertEqual(model.log2_fixed(1), 0)
        self.assertEqual(model.log2_fixed(2), 4096)
        self.assertEqual(model.log2_fixed(3), 4096 + T2[128])
        self.assertEqual(model.log2_fixed(1 << 63), 63 * 4096)
        generator = random.Random(7)
        for _ in range(2000):
            x = generator.randrange(1, 1 << 64)
            self.assertLess(abs(model.log2_fixed(x) / 4096 - math.log2(x)), 0.006)

    def test_decibel(self):
        self.assertEqual(model.decibel(0, 5), (-32768, True))
        self.assertEqual(model.decibel(0, 0), (-32768, True))
        self.assertEqual(model.decibel(5, 0), (32767, True))
        self.assertEqual(model.decibel(12345, 12345), (0, False))
        self.assertEqual(model.decibel(1 << 47, 1), (32767, True))
        self.assertEqual(model.decibel(1, 1 << 47), (-32768, True))
        generator = random.Random(8)
        for _ in range(2000):
            num, den = generator.randrange(1, 1 << 50), generator.randrange(1, 1 << 50)
            value, saturated = model.decibel(num, den)
            self.assertFalse(saturated)
            self.assertLess(abs(value / 256 - 10 * math.log10(num / den)), LOG_TOLERANCE_DB)


class TwiddleTest(unittest.TestCase):

    def test_constants(self):
        self.assertEqual(model.twiddle(0, TABLE), (32768, 0))
        self.assertEqual(model.twiddle(512, TABLE), (23170, -23170))
        self.assertEqual(model.twiddle(1024, TABLE), (0, -32768))
        self.assertEqual(model.twiddle(1536, TABLE), (-23170, -23170))

    def test_circle(self):
        real, imag = twiddle_circle(TABLE)
        for e in range(2048):
            self.assertEqual(model.twiddle(e, TABLE), (real[e], imag[e]))
            ideal = 32768 * complex(math.cos(2 * math.pi * e / 4096), -math.sin(2 * math.pi * e / 4096))
            self.assertLessEqual(abs(complex(real[e], imag[e]) - ideal), 1.0)

    def test_rows(self):
        entries = []
        for word in model.table_rows(TABLE):
            entries.extend(model.row_entries(word))
        self.assertEqual(entries, TABLE)


class SpectrumTest(unittest.TestCase):

    def records(self, log2n):
        size = 1 << log2n
        return [
            noise_record(size, log2n),
            gen_cases.full_scale_pattern(size),
            [-32768] * size,
            gen_cases.tone(size, size // 2 - 1, 32767, 0.3),
            gen_cases.tone(size, 5, 20000, 1.0, ((2, -40, 0.0),), 50.0, log2n),
        ]

    def test_bit_exact(self):
        for log2n in (10, 11, 12):
            for samples in self.records(log2n):
                powers, _ = model_run(samples, log2n)
                self.assertEqual(powers, reference_powers(samples, log2n, TABLE), "N = %d" % (1 << log2n))

    def test_float_fft(self):
        for log2n in (10, 11, 12):
            size = 1 << log2n
            for samples in self.records(log2n):
                powers, _ = model_run(samples, log2n)
                ideal = np.abs(np.fft.rfft(np.array(samples, float))) * 256 / size
                error = np.max(np.abs(np.sqrt(np.array(powers, float)) - ideal))
                self.assertLess(error, SPECTRUM_FLOOR + SPECTRUM_RELATIVE * np.max(ideal), "N = %d" % size)

    def test_two_lanes(self):
        samples = noise_record(4096, 3)
        engine = model.Engine(lanes=2)
        engine.twiddle_rows = model.table_rows(TABLE)
        stream, _ = engine.run(gen_cases.record_beats(samples), 12)
        self.assertEqual(model.stream_powers(stream, 4096), model_run(samples, 12)[0])

    def test_readback_locations(self):
        for log2n in (10, 11, 12):
            size = 1 << log2n
            engine = model.Engine()
            engine.twiddle_rows = model.table_rows(TABLE)
            samples = gen_cases.full_scale_pattern(size)
            stream, _ = engine.run(gen_cases.record_beats(samples), log2n)
            self.assertEqual(engine.readback(log2n, 0, size // 2 + 1), model.stream_powers(stream, size))


class MetricsTest(unittest.TestCase):

    def test_log_path(self):
        for log2n, m, harm in ((10, 1, 9), (11, 1023, 9), (12, 401, 3)):
            size = 1 << log2n
            samples = gen_cases.tone(size, m, 25000, 0.2, ((2, -60, 0.1), (3, -70, 0.2)), 4.0, m)
            powers, result = model_run(samples, log2n, m, harm)
            expected = float_metrics(model.weighted_powers(powers, size), size, m, harm)
            for name, value in expected.items():
                self.assertLess(abs(result[name] / 256 - value), LOG_TOLERANCE_DB, name)
            q = model.weighted_powers(powers, size)
            spurs = [k for k in range(1, size // 2 + 1) if k != m]
            self.assertEqual(result["SPUR"], min(spurs, key=lambda k: (-q[k], k)))

    def test_float_record(self):
        for log2n, m, harm in ((10, 171, 5), (11, 3, 2), (12, 2047, 9)):
            size = 1 << log2n
            samples = gen_cases.tone(size, m, 20000, 0.7, ((2, -55, 0.3), (3, -62, 1.2)), 20.0, size + m)
            _, result = model_run(samples, log2n, m, harm)
            spectrum = np.abs(np.fft.rfft(np.array(samples, float)) * 256 / size) ** 2
            expected = float_metrics(list(model.weighted_powers(list(spectrum), size)), size, m, harm)
            for name, value in expected.items():
                self.assertLess(abs(result[name] / 256 - value), FLOAT_TOLERANCE_DB, name)

    def test_nyquist_weight(self):
        samples = gen_cases.nyquist_spur(4096, 1001)
        powers, result = model_run(samples, 12, 1001, 5)
        self.assertEqual(result["SPUR"], 2048)
        self.assertLess(abs(result["SFDR"] / 256 - 10 * math.log10(2 ** 19)), LOG_TOLERANCE_DB)
        self.assertAlmostEqual(10 * math.log10(powers[1001] / powers[2048]), 54.19, delta=0.05)

    def test_zero_record(self):
        _, result = model_run([0] * 1024, 10, 3, 2)
        self.assertEqual(result["FLAGS"], 0xF)
        self.assertEqual(result["SPUR"], 1)
        self.assertEqual((result["SNR"], result["THD"], result["SINAD"], result["SFDR"]), (-32768,) * 4)

    def test_harmonic_folding(self):
        self.assertEqual(model.harmonic_bins(511, 9, 1024), [2, 509, 4, 507, 6, 505, 8, 503, 10])
        for size in (1024, 2048, 4096):
            for m in range(1, size // 2, 2):
                bins = model.harmonic_bins(m, 9, size)
                self.assertEqual(len(set(bins)), 9)
                self.assertFalse(set(bins) & {0, m, size // 2})


class PacketTest(unittest.TestCase):

    def respond(self, items):
        return [item for item in model.expected_output(items) if item[0] == model.KIND_BEAT]

    def test_statuses(self):
        output = self.respond(gen_cases.readback(0, 1) + gen_cases.record([0] * 1024, 2)
                              + gen_cases.site_set(2, 10, 3, 0) + gen_cases.record([0] * 1024, 2))
        self.assertEqual([item[1] >> 8 & 0xFF for item in output[:1]], [model.NO_POWERS])
        self.assertEqual(output[1][1] & 0xFF, model.SITE_UNSET)
        self.assertEqual(output[4][1] & 0xFF, model.TWIDDLE_INCOMPLETE)

    def test_framing(self):
        items = gen_cases.twiddle_write()[:10] + gen_cases.identity(4) + gen_cases.identity(5)
        output = self.respond(items)
        self.assertEqual(len(output), 3)
        self.assertEqual((output[0][1] & 0xFFFF, output[0][2]), (model.OP_TWIDDLE_WRITE | model.FRAMING << 8, 0))
        self.assertEqual(output[2][1] >> 16 & 3, model.PARTIAL)
        self.assertEqual(output[2][2], 5)

    def test_identity(self):
        output = self.respond(gen_cases.identity(0))
        self.assertEqual(output[1][1], 0x534D_0000_1000_0204)

    def test_overrange(self):
        site = gen_cases.site_set(2, 10, 3, 0)
        table = gen_cases.twiddle_write()
        for code, flag in ((0x7FFF, 1), (0x8000, 1), (0x7FFE, 0), (0x8001, 0), (0xFFFF, 0), (0x0000, 0)):
            for position in (0, 513, 1022, 1023):
                samples = [100] * 1024
                samples[position] = model.signed(code, 16)
                output = self.respond(table + site + gen_cases.record(samples, 2))
                self.assertEqual(output[-2][1] >> 44, flag, "code 0x%04X at sample %d" % (code, position))

    def test_overrange_rejected(self):
        samples = [32767] * 1024
        unset = self.respond(gen_cases.record(samples, 2))
        short = self.respond(gen_cases.twiddle_write() + gen_cases.site_set(2, 10, 3, 0)
                             + gen_cases.packet(gen_cases.record_beats(samples)[:10], 2, 0))
        self.assertEqual(unset[0][1] & 0xFF, model.SITE_UNSET)
        self.assertEqual(short[-2][1] & 0xFF, model.LENGTH)
        self.assertEqual(unset[0][1] >> 44, 0)
        self.assertEqual(short[-2][1] >> 44, 0)

    def test_overrange_sequence(self):
        clean = [100] * 1024
        first = [-32768] + clean[1:]
        last = clean[:-1] + [32767]
        items = gen_cases.twiddle_write() + gen_cases.site_set(2, 10, 3, 0)
        items += gen_cases.record(last, 2) + gen_cases.record(clean, 2) + gen_cases.record(last, 2)
        items += gen_cases.record(first, 2) + gen_cases.record(first, 2)[:20] + gen_cases.identity(0)
        items += gen_cases.record(clean, 2)
        for lanes in (4, 2):
            output = [item for item in model.expected_output(items, lanes) if item[0] == model.KIND_BEAT]
            results = [(data & 0xFF, data >> 44) for _, data, _, _, user in output if user == 2]
            self.assertEqual(results, [(model.OK, 1), (model.OK, 0), (model.OK, 1), (model.OK, 1),
                                       (model.FRAMING, 0), (model.OK, 0)], "%d lanes" % lanes)


class ToolTest(unittest.TestCase):

    def run_script(self, *arguments):
        return subprocess.run([sys.executable, str(HERE / arguments[0])] + list(arguments[1:]),
                              capture_output=True, text=True).returncode

    def test_bank_check(self):
        self.assertEqual(self.run_script("bank_check.py"), 0)
        self.assertEqual(self.run_script("bank_check.py", "--bad-map", "no-top"), 1)
        self.assertEqual(self.run_script("bank_check.py", "--bad-map", "split-b"), 1)

    def test_generated_files(self):
        self.assertEqual(self.run_script("log2_table.py", "--check"), 0)
        self.assertEqual(self.run_script("gen_cases.py", "--check"), 0)
        self.assertEqual(self.run_script("gen_cases_overrange.py", "--check"), 0)


class LaneCountTest(unittest.TestCase):

    def test_two_lane_cases(self):
        output = model.expected_output(gen_cases.identity(0), lanes=2)
        self.assertEqual(output[1][1], model.IDENTITY_TAG << 48 | model.SITES << 24 | model.VERSION << 8 | 2)

        items = gen_cases.setup(gen_cases.WORKLOAD_SITES[:1])
        gen_cases.check_opening("set-up", gen_cases.opening(2) + items, 2)
        with self.assertRaises(model.ModelError):
            gen_cases.check_opening("set-up", items, 2)

        # Estimated time of one N = 4,096 record against the planned full rate and the bench bound
        samples = gen_cases.tone(4096, 401, 20000, 0.1)
        for lanes, full_rate in ((4, gen_cases.FULL_RATE), (2, gen_cases.FULL_RATE_LANES2)):
            alone = gen_cases.cycle_estimate(items, lanes)
            record = gen_cases.cycle_estimate(items + gen_cases.record(samples, 0), lanes) - alone
            self.assertLessEqual(abs(record - full_rate), 16, "%d lanes" % lanes)
            self.assertLessEqual(record, 1024 + 11 * 4096 // (4 * lanes) + 1024 + 150, "%d lanes" % lanes)


if __name__ == "__main__":
    unittest.main(verbosity=2)
