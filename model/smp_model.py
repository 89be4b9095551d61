#!/usr/bin/env python3
# ==============================================================================
# smp_model.py    Bit-exact model of the spectral metrics processor
# ==============================================================================

import argparse
import sys

from log2_table import T2

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

LANES        = 4
SITES        = 16
VERSION      = 0x02
IDENTITY_TAG = 0x534D
TWIDDLE_ROWS = 256
SET_A, SET_B = 0, 1

OP_SITE_SET      = 0x01
OP_TWIDDLE_WRITE = 0x02
OP_READBACK      = 0x03
OP_IDENTITY      = 0x04
COMMAND_BEATS    = {OP_SITE_SET: 1, OP_TWIDDLE_WRITE: 1 + TWIDDLE_ROWS, OP_READBACK: 1, OP_IDENTITY: 1}

OK                 = 0x00
LENGTH             = 0x01
SITE_UNSET         = 0x02
BAD_N              = 0x03
BAD_M              = 0x04
BAD_HARM           = 0x05
TWIDDLE_INCOMPLETE = 0x06
BAD_OPCODE         = 0x07
RANGE              = 0x08
NO_POWERS          = 0x09
FRAMING            = 0x0A

EMPTY, PARTIAL, COMPLETE = 0, 1, 2

# Planned pipeline depths, used for the access timeline only
LOAD_LATENCY  = 4
LANE_LATENCY  = 8
TURNAROUND    = 1
SPLIT_LATENCY = 12

# Vector file kinds
KIND_BEAT, KIND_IDLE, KIND_RESET, KIND_DRAIN, KIND_RESET_AFTER, KIND_END = 0x00, 0x01, 0x02, 0x03, 0x04, 0xFF

# Sample codes that set OVERRANGE
FULL_SCALE = (0x7FFF, 0x8000)


class ModelError(Exception):
    pass


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

def rhe(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_width(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ModelError("%s = %d does not fit %d bits" % (what, value, bits))
    return value


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# ------------------------------------------------------------------------------
# Bank maps
# ------------------------------------------------------------------------------

def bank(a):
    return (a & 7) ^ ((a >> 3) & 7) ^ ((a >> 6) & 7) ^ ((a >> 9) & 3)


def bank_last(a, n):
    return bank(a) ^ (((a >> (n - 1)) & 1) << ((n + 1) % 3))


def row(a):
    return (a >> 3) & 0xFF


# ------------------------------------------------------------------------------
# Twiddle table
# ------------------------------------------------------------------------------

def standard_table():
    import math
    table = []
    for k in range(2 * TWIDDLE_ROWS):
        angle = 2 * math.pi * k / 4096
        re = min(round(32768 * math.cos(angle)), 32767)
        im = max(round(-32768 * math.sin(angle)), -32768)
        table.append((re, im))
    return table


def table_rows(table):
    rows = []
    for r in range(TWIDDLE_ROWS):
        (re0, im0), (re1, im1) = table[2 * r], table[2 * r + 1]
        rows.append((re0 & 0xFFFF) | (im0 & 0xFFFF) << 16 | (re1 & 0xFFFF) << 32 | (im1 & 0xFFFF) << 48)
    return rows


def row_entries(word):
    return ((signed(word, 16), signed(word >> 16, 16)), (signed(word >> 32, 16), signed(word >> 48, 16)))


def twiddle(e, table):
    if not 0 <= e < 2048:
        raise ModelError("twiddle exponent %d out of range" % e)
    quadrant, e1 = e >> 10, e & 1023

    if e1 == 0:
        wr, wi = 32768, 0
    elif e1 < 512:
        wr, wi = table[e1]
    elif e1 == 512:
        wr, wi = 23170, -23170
    else:
        tr, ti = table[1024 - e1]
        wr, wi = -ti, -tr

    if quadrant:
        wr, wi = wi, -wr
    return wr, wi


# ------------------------------------------------------------------------------
# Pass schedule
# ------------------------------------------------------------------------------

def spread_bits(s, lanes):
    r = s % 3
    t1, t2 = [bit for bit in (0, 1, 2) if bit != r]
    return (r, t1, t2, (s, t1, t2) if lanes == 4 else (s, t1))


def pass_cycles(n, s, lanes=LANES, bank_map=bank):
    """Yield (cycle, swap, [(lane, u, v)]) for the pass with span bit s."""
    if lanes not in (2, 4):
        raise ModelError("LANES must be 4 or 2")
    r, t1, t2, spread = spread_bits(s, lanes)
    free = [bit for bit in range(n) if bit not in spread]

    for cycle in range(1 << len(free)):
        base = 0
        for index, bit in enumerate(free):
            base |= ((cycle >> index) & 1) << bit
        swap = (bank_map(base) >> r) & 1

        pairs = []
        for combo in range(lanes):
            u = base | (combo & 1) << t1
            if lanes == 4:
                u |= (combo >> 1 & 1) << t2
            v = u | 1 << s
            unit = bank_map(u)
            if lanes == 4:
                lane = (unit >> t2 & 1) << 1 | (unit >> t1 & 1)
            else:
                lane = unit >> t1 & 1
            pairs.append((lane, u, v))
        pairs.sort()
        yield cycle, swap, pairs


def pass_length(n, lanes=LANES):
    return (1 << n) // (2 * lanes)


# ------------------------------------------------------------------------------
# Engine: loader, passes, split, powers, readback
# ------------------------------------------------------------------------------

class Engine:

    def __init__(self, lanes=LANES, bank_map=bank, last_map=bank_last, trace=None):
        self.lanes = lanes
        self.bank_map = bank_map
        self.last_map = last_map
        self.trace = trace
        self.sets = [[[None] * 256 for _ in range(8)] for _ in range(2)]
        self.twiddle_rows = [None] * TWIDDLE_ROWS

    # Bank access
    def read(self, cycle, unit_set, unit, address, tag):
        if self.trace is not None:
            self.trace.append((cycle, unit_set, unit, row(address), "read", tag, address))
        return self.sets[unit_set][unit][row(address)]

    def write(self, cycle, unit_set, unit, address, value, tag):
        if self.trace is not None:
            self.trace.append((cycle, unit_set, unit, row(address), "write", tag, address))
        self.sets[unit_set][unit][row(address)] = value

    def table(self):
        if None in self.twiddle_rows:
            raise ModelError("twiddle RAM read before it was written")
        entries = []
        for word in self.twiddle_rows:
            entries.extend(row_entries(word))
        return entries

    # Loader
    def load(self, beats):
        for beat_index, data in enumerate(beats):
            cycle = beat_index + LOAD_LATENCY
            for half in range(2):
                sample_re = signed(data >> (32 * half), 16)
                sample_im = signed(data >> (32 * half + 16), 16)
                address = 2 * beat_index + half
                self.write(cycle, SET_A, self.bank_map(address), address,
                           (sample_re << 7, sample_im << 7), "load")
        return len(beats) - 1 + LOAD_LATENCY

    # Radix-2 passes
    def passes(self, n, start):
        table = self.table()
        cycle0 = start
        for p in range(n):
            s = n - 1 - p
            source, target = p & 1, 1 - (p & 1)
            last = s == 0
            r = s % 3
            for cycle, swap, pairs in pass_cycles(n, s, self.lanes, self.bank_map):
                read_cycle = cycle0 + cycle
                write_cycle = read_cycle + LANE_LATENCY
                for lane, u, v in pairs:
                    low, high = (v, u) if swap else (u, v)
                    if self.bank_map(low) >> r & 1 or not self.bank_map(high) >> r & 1:
                        raise ModelError("lane %d operands not in banks with bit %d clear and set" % (lane, r))
                    port0 = self.read(read_cycle, source, self.bank_map(low), low, "pass%d" % p)
                    port1 = self.read(read_cycle, source, self.bank_map(high), high, "pass%d" % p)
                    word_u, word_v = (port1, port0) if swap else (port0, port1)

                    w = twiddle((u & ((1 << s) - 1)) << (11 - s), table)
                    out_u, out_v = butterfly(word_u, word_v, w)

                    if last:
                        for address, value in ((u, out_u), (v, out_v)):
                            natural = bitrev(address, n)
                            self.write(write_cycle, target, self.last_map(natural, n), natural, value,
                                       "pass%d" % p)
                    else:
                        self.write(write_cycle, target, self.bank_map(u), u, out_u, "pass%d" % p)
                        self.write(write_cycle, target, self.bank_map(v), v, out_v, "pass%d" % p)
            cycle0 += pass_length(n, self.lanes) + LANE_LATENCY + TURNAROUND
        return cycle0, n & 1

    # Split pass and powers
    def split(self, n, log2n, start, source):
        table = self.table()
        size = 1 << n
        target = 1 - source
        stream = []
        held = None

        for k in range(size // 2 + 1):
            read_cycle = start + k
            write_cycle = read_cycle + SPLIT_LATENCY
            partner = (size - k) % size
            a_word = self.read(read_cycle, source, self.last_map(k, n), k, "split")
            if partner != k:
                b_word = self.read(read_cycle, source, self.last_map(partner, n), partner, "split")
            else:
                b_word = a_word

            x1, x2 = split_butterfly(a_word, b_word, twiddle(k << (12 - log2n), table))
            p1 = power(x1)
            p2 = power(x2)

            self.write(write_cycle, target, self.last_map(k, n), k, p1, "power")
            if k == 0:
                held = p2
                stream.append((0, p1, size, p2))
            elif k < size // 2:
                self.write(write_cycle, target, self.last_map(partner, n), partner, p2, "power")
                stream.append((k, p1, partner, p2))
            else:
                stream.append((k, p1, None, None))

        # Bin N/2 takes the row that Z[0] left, after the last split read
        self.write(start + size // 2 + SPLIT_LATENCY, source, self.last_map(0, n), 0, held, "power")
        return stream, start + size // 2 + SPLIT_LATENCY

    def run(self, beats, log2n):
        n = log2n - 1
        if len(beats) != 1 << (log2n - 2):
            raise ModelError("record of %d beats for LOG2N %d" % (len(beats), log2n))
        last_load = self.load(beats)
        split_start, source = self.passes(n, last_load + 1)
        stream, last_write = self.split(n, log2n, split_start, source)
        return stream, last_write

    def power_location(self, log2n, bin_index):
        n = log2n - 1
        source = n & 1
        if bin_index == 1 << n:
            return source, self.last_map(0, n), 0
        return 1 - source, self.last_map(bin_index, n), bin_index

    def readback(self, log2n, first, count, cycle=0):
        powers = []
        for index, bin_index in enumerate(range(first, first + count)):
            unit_set, unit, address = self.power_location(log2n, bin_index)
            powers.append(self.read(cycle + index, unit_set, unit, address, "readback"))
        return powers


def butterfly(word_u, word_v, w):
    (ur, ui), (vr, vi), (wr, wi) = word_u, word_v, w
    dr, di = ur - vr, ui - vi
    out_u = (check_width(rhe(ur + vr, 1), 24, "u'.re"), check_width(rhe(ui + vi, 1), 24, "u'.im"))
    out_v = (check_width(rhe(dr * wr - di * wi, 16), 24, "v'.re"),
             check_width(rhe(dr * wi + di * wr, 16), 24, "v'.im"))
    return out_u, out_v


def power(x):
    value = x[0] ** 2 + x[1] ** 2
    if value >= 1 << 47:
        raise ModelError("power %d reaches 2^47" % value)
    return value


def split_butterfly(a_word, b_word, w):
    (ar, ai), (br, bi), (wr, wi) = a_word, (b_word[0], -b_word[1]), w
    sr, si = ar + br, ai + bi
    dr, di = ar - br, ai - bi
    tr = dr * wi + di * wr
    ti = di * wi - dr * wr
    x1 = (check_width(rhe((sr << 15) + tr, 16), 25, "X1.re"), check_width(rhe((si << 15) + ti, 16), 25, "X1.im"))
    x2 = (check_width(rhe((sr << 15) - tr, 16), 25, "X2.re"), check_width(rhe((si << 15) - ti, 16), 25, "X2.im"))
    return x1, x2


# ------------------------------------------------------------------------------
# Metrics
# ------------------------------------------------------------------------------

def log2_fixed(x):
    if x < 1:
        raise ModelError("log2 of %d" % x)
    exponent = x.bit_length() - 1
    mantissa = (x << 8 >> exponent) - 256
    return 4096 * exponent + T2[mantissa]


def decibel(num, den):
    """Return (value in 1/256 dB, saturated)."""
    if num == 0:
        return -32768, True
    if den == 0:
        return 32767, True
    raw = (12330 * (log2_fixed(num) - log2_fixed(den)) + 32768) >> 16
    if raw > 32767:
        return 32767, True
    if raw < -32768:
        return -32768, True
    return raw, False


def harmonic_bins(m, harm, size):
    bins = []
    for h in range(2, harm + 2):
        f = h * m % size
        bins.append(size - f if f > size // 2 else f)
    return bins


def weighted_powers(powers, size):
    """powers[k] for k = 0 to N/2; returns Q with Q[0] unused."""
    half = size // 2
    return [0] + [2 * powers[k] for k in range(1, half)] + [powers[half]]


def metrics(powers, size, m, harm):
    q = weighted_powers(powers, size)
    harmonics = set(harmonic_bins(m, harm, size))

    signal = q[m]
    harmonic = sum(q[k] for k in harmonics)
    noise = sum(q[k] for k in range(1, size // 2 + 1) if k != m and k not in harmonics)
    spur_power, spur = -1, 0
    for k in range(1, size // 2 + 1):
        if k != m and q[k] > spur_power:
            spur_power, spur = q[k], k

    values = [decibel(signal, noise), decibel(harmonic, signal),
              decibel(signal, noise + harmonic), decibel(signal, spur_power)]
    return {
        "Ps": signal, "Ph": harmonic, "Pn": noise, "Pspur": spur_power, "SPUR": spur,
        "SNR": values[0][0], "THD": values[1][0], "SINAD": values[2][0], "SFDR": values[3][0],
        "FLAGS": sum(1 << index for index, (_, saturated) in enumerate(values) if saturated),
    }


def stream_powers(stream, size):
    powers = [None] * (size // 2 + 1)
    for bin0, p0, bin1, p1 in stream:
        powers[bin0] = p0
        if bin1 is not None:
            powers[bin1] = p1
    return powers


# ------------------------------------------------------------------------------
# Packet level
# ------------------------------------------------------------------------------

def full_scale(beats):
    return any(((data >> (16 * lane)) & 0xFFFF) in FULL_SCALE for data in beats for lane in range(4))


def pack_result(status, log2n=0, m=0, spur=0, flags=0, values=(0, 0, 0, 0), overrange=False):
    beat0 = status | flags << 8 | log2n << 16 | spur << 20 | m << 32 | int(overrange) << 44
    beat1 = 0
    for index, value in enumerate(values):
        beat1 |= (value & 0xFFFF) << (16 * index)
    return beat0, beat1


class Block:

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.engine = Engine(lanes)
        self.output = []
        self.records = []
        self.reset()

    def reset(self):
        self.sites = [None] * SITES
        self.twiddle_state = EMPTY
        self.powers_valid = False
        self.powers_log2n = 0
        self.packet = None

    # Output
    def send(self, tid, command, beats):
        for index, data in enumerate(beats):
            user = command | (2 if index == 0 else 0)
            self.output.append((KIND_BEAT, data, tid, int(index == len(beats) - 1), user))

    def respond(self, tid, opcode, status, first=0, data=()):
        header = opcode | status << 8 | first << 16 | len(data) << 32
        self.send(tid, 1, [header] + list(data))

    def marker(self, kind):
        self.output.append((kind, 0, 0, 0, 0))

    def beat_count(self):
        return sum(1 for item in self.output if item[0] == KIND_BEAT)

    # Input
    def accept(self, data, tid, last, user):
        if user & 2:
            if self.packet is not None:
                self.finish(framing=True)
                return
            self.start(data, tid, user & 1)
        elif self.packet is None:
            return
        else:
            self.packet["beats"].append(data)
            if self.packet["command"] and self.packet["opcode"] == OP_TWIDDLE_WRITE:
                index = len(self.packet["beats"]) - 2
                if index < TWIDDLE_ROWS:
                    self.engine.twiddle_rows[index] = data
        if last:
            self.finish(framing=False)

    def start(self, data, tid, command):
        packet = {"command": command, "tid": tid, "beats": [data], "opcode": data & 0xFF, "status": OK}
        if not command:
            self.powers_valid = False
            site = self.sites[tid]
            if site is None:
                packet["status"] = SITE_UNSET
            elif self.twiddle_state != COMPLETE:
                packet["status"] = TWIDDLE_INCOMPLETE
        elif packet["opcode"] == OP_TWIDDLE_WRITE:
            self.twiddle_state = PARTIAL
        self.packet = packet

    def finish(self, framing):
        packet, self.packet = self.packet, None
        if packet["command"]:
            self.finish_command(packet, framing)
        else:
            self.finish_record(packet, framing)

    def finish_record(self, packet, framing):
        tid = packet["tid"]
        site = self.sites[tid]
        log2n, m, harm = site if site is not None else (0, 0, 0)

        status = packet["status"]
        if framing:
            status = FRAMING
        elif status == OK and len(packet["beats"]) != 1 << (log2n - 2):
            status = LENGTH
        if status != OK:
            self.send(tid, 0, pack_result(status, log2n, m))
            return

        stream, _ = self.engine.run(packet["beats"], log2n)
        size = 1 << log2n
        powers = stream_powers(stream, size)
        result = metrics(powers, size, m, harm)
        overrange = full_scale(packet["beats"])
        self.records.append({"tid": tid, "log2n": log2n, "m": m, "harm": harm,
                             "powers": powers, "metrics": result, "overrange": overrange})
        self.powers_valid = True
        self.powers_log2n = log2n
        self.send(tid, 0, pack_result(OK, log2n, m, result["SPUR"], result["FLAGS"],
                                      (result["SNR"], result["THD"], result["SINAD"], result["SFDR"]),
                                      overrange))

    def finish_command(self, packet, framing):
        tid, header, opcode = packet["tid"], packet["beats"][0], packet["opcode"]
        first = (header >> 16) & 0xFFF if opcode == OP_READBACK else 0

        if framing:
            self.respond(tid, opcode, FRAMING, first)
            return
        if opcode not in COMMAND_BEATS:
            self.respond(tid, opcode, BAD_OPCODE)
            return

        if opcode == OP_TWIDDLE_WRITE:
            if len(packet["beats"]) == COMMAND_BEATS[opcode]:
                self.twiddle_state = COMPLETE
                self.respond(tid, opcode, OK)
            else:
                self.respond(tid, opcode, LENGTH)
            return

        if len(packet["beats"]) != COMMAND_BEATS[opcode]:
            self.respond(tid, opcode, LENGTH, first)
            return

        if opcode == OP_SITE_SET:
            self.respond(tid, opcode, self.site_set(tid, header))
        elif opcode == OP_READBACK:
            count = (header >> 32) & 0xFFF
            if not self.powers_valid:
                self.respond(tid, opcode, NO_POWERS, first)
            elif count == 0 or first + count > (1 << (self.powers_log2n - 1)) + 1:
                self.respond(tid, opcode, RANGE, first)
            else:
                powers = self.engine.readback(self.powers_log2n, first, count)
                data = [power | (first + index) << 48 for index, power in enumerate(powers)]
                self.respond(tid, opcode, OK, first, data)
        else:
            self.respond(tid, opcode, OK, 0, [self.identity()])

    def site_set(self, tid, header):
        log2n = (header >> 16) & 0xF
        m = (header >> 32) & 0xFFF
        harm = (header >> 48) & 0xF
        if log2n not in (10, 11, 12):
            return BAD_N
        if m % 2 == 0 or m >= 1 << (log2n - 1):
            return BAD_M
        if harm > 9:
            return BAD_HARM
        self.sites[tid] = (log2n, m, harm)
        return OK

    def identity(self):
        return (self.lanes | VERSION << 8 | self.twiddle_state << 16 | int(self.powers_valid) << 18
                | SITES << 24 | IDENTITY_TAG << 48)

    # Stream of a case
    def run_items(self, items, end=True):
        for kind, data, tid, last, user in items:
            if kind == KIND_BEAT:
                self.accept(data, tid, last, user)
            elif kind == KIND_IDLE:
                continue
            elif kind in (KIND_RESET, KIND_RESET_AFTER):
                if kind == KIND_RESET_AFTER and (data & 0xFFFFFFFF) > self.beat_count():
                    raise ModelError("reset after %d beats, only %d expected" % (data & 0xFFFFFFFF,
                                                                                 self.beat_count()))
                self.reset()
                self.marker(KIND_RESET)
            elif kind == KIND_DRAIN:
                self.marker(KIND_DRAIN)
            elif kind == KIND_END:
                break
            else:
                raise ModelError("unknown input kind 0x%02X" % kind)
        if end:
            self.marker(KIND_END)
        return self.output


def expected_output(items, lanes=LANES):
    return Block(lanes).run_items(items)


# ------------------------------------------------------------------------------
# Vector files
# ------------------------------------------------------------------------------

def pack_item(item):
    kind, data, tid, last, user = item
    return kind << 72 | (user & 3) << 69 | (last & 1) << 68 | (tid & 0xF) << 64 | (data & (1 << 64) - 1)


def unpack_item(word):
    return (word >> 72 & 0xFF, word & (1 << 64) - 1, word >> 64 & 0xF, word >> 68 & 1, word >> 69 & 3)


def write_hex(path, items):
    with open(path, "w") as stream:
        for item in items:
            stream.write("%020x\n" % pack_item(item))


def read_hex(path):
    with open(path) as stream:
        return [unpack_item(int(line, 16)) for line in stream if line.strip()]


def main():
    parser = argparse.ArgumentParser(description="Run the model on an input vector file.")
    parser.add_argument("input", help="NAME.in.hex")
    parser.add_argument("--out", help="write the expected output here")
    parser.add_argument("--compare", help="compare with this NAME.out.hex")
    args = parser.parse_args()

    output = expected_output(read_hex(args.input))
    if args.out:
        write_hex(args.out, output)
    if args.compare:
        reference = read_hex(args.compare)
        if reference != output:
            mismatch = next((i for i, (a, b) in enumerate(zip(reference, output)) if a != b),
                            min(len(reference), len(output)))
            print("smp_model: %s differs from the model at item %d" % (args.compare, mismatch))
            return 1
        print("smp_model: %s matches (%d items)" % (args.compare, len(output)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
