#!/usr/bin/env python3
# ==============================================================
# cone_lane.py  lane 0 product cone for both W^512 digit words
# ==============================================================
"""Prove that lane 0's products agree for the two digit words of W^512.

The RTL of the macro is flattened in Yosys and mapped to gates, with the
adders kept as words. The twiddle words of lane 0 are followed to every
register they reach, which must be the lane's kept rows alone, and the kept
rows to the registers after them, which must read them only through the
totals. The product cone from the difference registers and the twiddle
registers to the totals is then cut, with the kept rows read as wires, and
each total is rewritten backwards into a polynomial over the bits of the
difference registers for each fixed twiddle word. Gates become their
polynomials over the integers (x AND y = xy, x XOR y = x + y - 2xy) and an
adder the sum of its operand words, all modulo 2^42. Two words give the
same totals for every difference exactly when their polynomials are equal,
because a multilinear polynomial with coefficients modulo 2^42 is zero as a
function only when every coefficient is zero. Where they differ, the inputs
of a least monomial of the difference, set to 1, give an operand that
tells them apart, and the gates are evaluated there to show it.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

WIDTH = 42
PARTS = (0, 1)
KEPT = ("kept_a", "kept_b", "kept_c", "kept_d")
GATES = ("$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NOT_", "$_MUX_")
ADDERS = ("$add", "$sub")
SEQUENTIAL = re.compile(r"DFF|DLATCH|_SR_|_FF_|^\$(dff|adff|sdff|aldff|dlatch|sr|ff|mem)", re.I)


class Broken(Exception):
    pass


# --------------------------------------------------------------
# Netlist
# --------------------------------------------------------------

class Netlist:
    def __init__(self, path, top):
        module = json.load(open(path))["modules"][top]
        self.names = module["netnames"]
        self.outputs = {bit for port in module["ports"].values() if port["direction"] == "output"
                        for bit in port["bits"] if isinstance(bit, int)}
        self.drivers = {}
        self.readers = {}
        self.cells = module["cells"]
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        if bit in self.drivers:
                            raise Broken(f"net {bit} has two drivers")
                        self.drivers[bit] = (name, pin)
                    else:
                        self.readers.setdefault(bit, []).append((name, pin))

    def bits(self, name):
        if name not in self.names:
            raise Broken(f"no net {name}")
        return self.names[name]["bits"]

    def name_of(self, bit):
        for name, net in self.names.items():
            if bit in net["bits"] and not net.get("hide_name"):
                return f"{name}[{net['bits'].index(bit)}]"
        return f"net {bit}"

    def sequential(self, cell):
        """Registers, latches and macros, whose outputs the cut does not follow."""
        kind = self.cells[cell]["type"]
        return bool(SEQUENTIAL.search(kind)) or not kind.startswith("$")

    def fan_out(self, starts, stops=()):
        """Sequential cells and output bits reached from the starts."""
        stops = set(stops)
        seen = set(starts)
        pending = list(starts)
        reached = set()
        outputs = set()
        while pending:
            bit = pending.pop()
            if bit in self.outputs:
                outputs.add(bit)
            for cell, pin in self.readers.get(bit, ()):
                if self.sequential(cell):
                    reached.add((cell, pin))
                    continue
                body = self.cells[cell]
                for out_pin, out_bits in body["connections"].items():
                    if body["port_directions"].get(out_pin) != "output":
                        continue
                    for out in out_bits:
                        if isinstance(out, int) and out not in seen and out not in stops:
                            seen.add(out)
                            pending.append(out)
        return reached, outputs

    def fan_in(self, roots):
        """Sequential cells whose outputs the roots read, and undriven bits."""
        seen = set()
        pending = [bit for bit in roots if isinstance(bit, int)]
        reached = set()
        undriven = set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit not in self.drivers:
                undriven.add(bit)
                continue
            cell, _ = self.drivers[bit]
            if self.sequential(cell):
                reached.add(cell)
                continue
            body = self.cells[cell]
            for pin, bits in body["connections"].items():
                if body["port_directions"].get(pin) != "output":
                    pending.extend(bit for bit in bits if isinstance(bit, int))
        return reached, undriven

    def flop_pins(self, cell):
        connections = self.cells[cell]["connections"]
        return connections.get("D", []), connections.get("Q", [])


# --------------------------------------------------------------
# Polynomials modulo 2^K over Boolean variables
# --------------------------------------------------------------

class Polynomial:
    def __init__(self, bits):
        self.mask = (1 << bits) - 1
        self.terms = {}
        self.uses = {}

    def add(self, monomial, coefficient):
        coefficient &= self.mask
        if not coefficient:
            return
        value = (self.terms.get(monomial, 0) + coefficient) & self.mask
        if value:
            if monomial not in self.terms:
                for variable in monomial:
                    self.uses.setdefault(variable, set()).add(monomial)
            self.terms[monomial] = value
        elif monomial in self.terms:
            del self.terms[monomial]
            for variable in monomial:
                self.uses[variable].discard(monomial)

    def take(self, variable):
        taken = []
        for monomial in list(self.uses.get(variable, ())):
            taken.append((monomial, self.terms.pop(monomial)))
            for other in monomial:
                self.uses[other].discard(monomial)
        self.uses.pop(variable, None)
        return taken


ONE = frozenset()


def multiply(left, right):
    result = {}
    for monomial_a, coefficient_a in left:
        for monomial_b, coefficient_b in right:
            monomial = monomial_a | monomial_b
            result[monomial] = result.get(monomial, 0) + coefficient_a * coefficient_b
    return [(monomial, coefficient) for monomial, coefficient in result.items() if coefficient]


def combine(*parts):
    result = {}
    for scale, terms in parts:
        for monomial, coefficient in terms:
            result[monomial] = result.get(monomial, 0) + scale * coefficient
    return [(monomial, coefficient) for monomial, coefficient in result.items() if coefficient]


class Cone:
    """The cone under some roots, with fixed, free and aliased bits."""

    def __init__(self, netlist, fixed, free, alias):
        self.netlist = netlist
        self.fixed = fixed
        self.free = set(free)
        self.alias = alias

    def resolve(self, bit):
        followed = set()
        while isinstance(bit, int) and bit in self.alias:
            if bit in followed:
                raise Broken("the kept rows read themselves")
            followed.add(bit)
            bit = self.alias[bit]
        if bit == "0" or bit == "1":
            return bit
        if not isinstance(bit, int):
            raise Broken(f"undefined bit {bit!r} in the cone")
        if bit in self.fixed:
            return str(self.fixed[bit])
        return bit

    def literal(self, bit):
        bit = self.resolve(bit)
        if bit == "0":
            return []
        if bit == "1":
            return [(ONE, 1)]
        return [(frozenset([bit]), 1)]

    def driver(self, bit):
        """(kind, cell) of a net inside the cone, or None for a free input."""
        if bit in self.free:
            return None
        if bit not in self.netlist.drivers:
            raise Broken(f"{self.netlist.name_of(bit)} has no driver")
        cell, _ = self.netlist.drivers[bit]
        kind = self.netlist.cells[cell]["type"]
        if kind in GATES or kind in ADDERS:
            return kind, cell
        raise Broken(f"the cone reads {self.netlist.name_of(bit)}, driven by {kind} {cell}")

    def sources(self, node):
        kind, key = node
        body = self.netlist.cells[key if kind == "adder" else self.netlist.drivers[key][0]]
        pins = ("A", "B") if kind == "adder" else [pin for pin in body["connections"] if pin != "Y"]
        result = []
        for pin in pins:
            for bit in body["connections"][pin]:
                bit = self.resolve(bit)
                if isinstance(bit, int):
                    found = self.driver(bit)
                    if found:
                        result.append(("adder", found[1]) if found[0] in ADDERS else ("gate", bit))
        return result

    def order(self, roots):
        """Nodes under the roots, each before the nodes it reads."""
        finished = []
        state = {}
        for root in roots:
            root = self.resolve(root)
            if not isinstance(root, int) or not self.driver(root):
                continue
            kind, cell = self.driver(root)
            start = ("adder", cell) if kind in ADDERS else ("gate", root)
            if start in state:
                continue
            state[start] = "open"
            stack = [(start, iter(self.sources(start)))]
            while stack:
                node, pending = stack[-1]
                for source in pending:
                    if state.get(source) == "open":
                        raise Broken("the cone holds a loop")
                    if source not in state:
                        state[source] = "open"
                        stack.append((source, iter(self.sources(source))))
                        break
                else:
                    stack.pop()
                    state[node] = "done"
                    finished.append(node)

        # Deepest first, so that the two outputs of each adder cell of the
        # tree are rewritten together and their products cancel early
        depth = {}
        for node in finished:
            depth[node] = 1 + max((depth[source] for source in self.sources(node)), default=0)
        return sorted(finished, key=lambda node: -depth[node])

    def gate(self, bit):
        body = self.netlist.cells[self.netlist.drivers[bit][0]]
        kind = body["type"]
        pins = body["connections"]
        a = self.literal(pins["A"][0])
        if kind == "$_NOT_":
            return combine((1, [(ONE, 1)]), (-1, a))
        b = self.literal(pins["B"][0])
        if kind == "$_AND_":
            return multiply(a, b)
        if kind == "$_OR_":
            return combine((1, a), (1, b), (-1, multiply(a, b)))
        if kind == "$_XOR_":
            return combine((1, a), (1, b), (-2, multiply(a, b)))
        if kind == "$_XNOR_":
            return combine((1, [(ONE, 1)]), (-1, a), (-1, b), (2, multiply(a, b)))
        s = self.literal(pins["S"][0])
        return combine((1, a), (-1, multiply(s, a)), (1, multiply(s, b)))

    def operand(self, cell, pin, width):
        bits = cell["connections"][pin]
        signed = int(str(cell["parameters"].get(f"{pin}_SIGNED", "0")), 2) != 0
        for index in range(width):
            if index < len(bits):
                yield 1 << index, bits[index]
            elif signed and bits:
                yield 1 << index, bits[-1]

    def adder(self, poly, name):
        """Replace the output word of an adder by the sum of its operands."""
        cell = self.netlist.cells[name]
        outputs = cell["connections"]["Y"]
        width = len(outputs)
        weights = []
        for index, bit in enumerate(outputs):
            total = 0
            for monomial, coefficient in poly.take(bit):
                if len(monomial) != 1:
                    raise Broken(f"bit {index} of adder {name} is read through a product of bits")
                total += coefficient
            weights.append(total & poly.mask)
        scale = weights[0]
        for index, weight in enumerate(weights):
            if (scale << index) & poly.mask != weight:
                raise Broken(f"adder {name} is not read as one word (bit {index})")
        if not scale:
            return
        # The carry out of the top bit weighs 2^width, which must vanish
        if (scale << width) & poly.mask:
            raise Broken(f"the carry out of adder {name} is not lost modulo 2^{WIDTH}")
        sign = -1 if cell["type"] == "$sub" else 1
        for weight, bit in self.operand(cell, "A", width):
            for monomial, coefficient in self.literal(bit):
                poly.add(monomial, scale * weight * coefficient)
        for weight, bit in self.operand(cell, "B", width):
            for monomial, coefficient in self.literal(bit):
                poly.add(monomial, sign * scale * weight * coefficient)

    def rewrite(self, word):
        """Polynomial over the free bits of the word's value modulo 2^42."""
        poly = Polynomial(WIDTH)
        for index, bit in enumerate(word):
            for monomial, coefficient in self.literal(bit):
                poly.add(monomial, coefficient << index)
        largest = len(poly.terms)
        for kind, key in self.order(word):
            if kind == "adder":
                self.adder(poly, key)
            elif poly.uses.get(key):
                replacement = self.gate(key)
                for monomial, coefficient in poly.take(key):
                    rest = monomial - {key}
                    for part, weight in replacement:
                        poly.add(rest | part, coefficient * weight)
            largest = max(largest, len(poly.terms))
        for monomial in poly.terms:
            for variable in monomial:
                if variable not in self.free:
                    raise Broken(f"{self.netlist.name_of(variable)} is left in the polynomial")
        return poly, largest

    def evaluate(self, word, values):
        """Value of a word with the free bits set, gate by gate."""
        memo = {}

        def value(bit):
            bit = self.resolve(bit)
            if bit in ("0", "1"):
                return int(bit)
            if bit in self.free:
                return values.get(bit, 0)
            if bit in memo:
                return memo[bit]
            stack = [bit]
            while stack:
                top = stack[-1]
                cell = self.netlist.cells[self.netlist.drivers[top][0]]
                pins = ("A", "B") if cell["type"] in ADDERS else [p for p in cell["connections"] if p != "Y"]
                missing = [self.resolve(b) for p in pins for b in cell["connections"][p]]
                missing = [b for b in missing if isinstance(b, int) and b not in self.free and b not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                stack.pop()
                if cell["type"] in ADDERS:
                    a = sum(w * value(b) for w, b in self.operand(cell, "A", len(cell["connections"]["Y"])))
                    b = sum(w * value(b) for w, b in self.operand(cell, "B", len(cell["connections"]["Y"])))
                    result = a - b if cell["type"] == "$sub" else a + b
                    for index, out in enumerate(cell["connections"]["Y"]):
                        memo[out] = (result >> index) & 1
                    continue
                inputs = {p: value(cell["connections"][p][0]) for p in pins}
                kind = cell["type"]
                memo[top] = {"$_AND_": lambda: inputs["A"] & inputs["B"],
                             "$_OR_": lambda: inputs["A"] | inputs["B"],
                             "$_XOR_": lambda: inputs["A"] ^ inputs["B"],
                             "$_XNOR_": lambda: 1 ^ inputs["A"] ^ inputs["B"],
                             "$_NOT_": lambda: 1 ^ inputs["A"],
                             "$_MUX_": lambda: inputs["B"] if inputs["S"] else inputs["A"]}[kind]()
            return memo[bit]

        return sum(value(bit) << index for index, bit in enumerate(word))


# --------------------------------------------------------------
# Digit words
# --------------------------------------------------------------

def pair_table(path):
    """{quadrant: ((re, im) of the original, (re, im) of the mutant)}."""
    text = open(path).read()
    words = {name: int(value, 16) for name, value in re.findall(r"localparam \[26:0\] (\w+)\s*=\s*27'h([0-9a-fA-F]+);", text)}

    def table(name):
        match = re.search(r"localparam \[4\*54-1:0\] %s\s*=\s*\{([^}]*)\};" % name, text)
        if not match:
            raise Broken(f"{path} has no {name}")
        items = [words[item.strip()] for item in match.group(1).split(",")]
        return {quadrant: (items[6 - 2 * quadrant], items[7 - 2 * quadrant]) for quadrant in range(4)}

    original, mutant = table("PAIR_ORIG"), table("PAIR_MUT")
    return {quadrant: (original[quadrant], mutant[quadrant]) for quadrant in range(4)}


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


# --------------------------------------------------------------
# Flow
# --------------------------------------------------------------

def elaborate(args):
    files = [line.strip() for line in open(args.files) if line.strip()]
    defines = " ".join(f"-D {item}" for item in args.define)
    script = [
        f"read_verilog -sv {defines} {' '.join(args.extra)} {' '.join(files)}",
        f"hierarchy -check -top {args.top}",
        "proc -norom",
        "flatten",
        "opt_expr",
        "opt_clean",
        "simplemap",
        "opt_clean",
        f"write_json {args.out}/top.json",
    ]
    with open(f"{args.out}/flatten.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    code = subprocess.call(["yosys", "-q", "-l", f"{args.out}/flatten.log", f"{args.out}/flatten.ys"],
                           stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if code:
        raise Broken(f"Yosys ended with exit {code} (see {args.out}/flatten.log)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("files", help="file list of the mutant RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="smp")
    parser.add_argument("--lane", default="u_engine.lanes[0]")
    parser.add_argument("--pairs", required=True, help="Verilog include with the W^512 digit words")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--extra", action="append", default=[], help="model files read before the RTL")
    parser.add_argument("--control", action="store_true",
                        help="raise digit 0 of the mutant's w_re in quadrant 0 from +2 to +1, which must differ")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    start = time.time()
    elaborate(args)
    netlist = Netlist(f"{args.out}/top.json", args.top)
    lane = f"{args.lane}.u_lane"
    twiddle = f"{args.lane}.u_twiddle"
    words = netlist.bits(f"{twiddle}.w_re") + netlist.bits(f"{twiddle}.w_im")
    kept_bits = {bit for part in PARTS for name in KEPT for bit in netlist.bits(f"{lane}.product[{part}].{name}")}
    after_bits = {bit for part in PARTS for name in ("high4", "sticky4")
                  for bit in netlist.bits(f"{lane}.product[{part}].{name}")}
    totals = {part: netlist.bits(f"{lane}.product[{part}].total") for part in PARTS}
    differences = netlist.bits(f"{lane}.diff_re2") + netlist.bits(f"{lane}.diff_im2")

    def register(cell):
        q_bits = netlist.flop_pins(cell)[1]
        return netlist.name_of(q_bits[0]) if q_bits else f"{netlist.cells[cell]['type']} {cell}"

    # The twiddle words reach the kept rows alone, at their D pins
    reached, outputs = netlist.fan_out(words)
    foreign = sorted(cell for cell, pin in reached
                     if pin != "D" or not set(netlist.flop_pins(cell)[1]) <= kept_bits)
    if foreign or outputs:
        raise Broken(f"the twiddle words of {args.lane} reach {len(foreign)} other registers and {len(outputs)} outputs: "
                     f"{' '.join(register(cell) for cell in foreign[:4])}")
    kept_cells = sorted(cell for cell, pin in reached)
    if not kept_cells:
        raise Broken("the twiddle words reach no register")
    print(f"fan-out: the twiddle words of {args.lane} reach {len(kept_cells)} register bits, all of them kept rows, "
          f"and no output")

    # The kept rows reach the next stage alone, and only through the totals
    kept_q = sorted(kept_bits)
    reached, outputs = netlist.fan_out(kept_q)
    foreign = sorted(cell for cell, pin in reached
                     if pin != "D" or not set(netlist.flop_pins(cell)[1]) <= after_bits)
    if foreign or outputs:
        raise Broken(f"the kept rows reach {len(foreign)} registers other than high4 and sticky4: "
                     f"{' '.join(register(cell) for cell in foreign[:4])}")
    total_bits = {bit for part in PARTS for bit in totals[part]}
    reached, outputs = netlist.fan_out(kept_q, stops=total_bits)
    if reached or outputs:
        raise Broken(f"the kept rows reach {len(reached)} register bits past the totals")
    print(f"fan-out: the kept rows reach high4 and sticky4 alone, through the totals")

    # The totals read the kept rows alone, so that they follow the rows'
    # load and not the difference registers of a later cycle
    reached, undriven = netlist.fan_in(total_bits)
    foreign = sorted(cell for cell in reached if not set(netlist.flop_pins(cell)[1]) <= kept_bits)
    if foreign or undriven:
        raise Broken(f"the totals read {len(foreign)} registers other than the kept rows and {len(undriven)} undriven bits: "
                     f"{' '.join(register(cell) for cell in foreign[:4])}")
    print(f"fan-in: the totals read the kept rows alone")

    # Kept rows read as wires, twiddle words fixed, difference bits free
    alias = {}
    for bit in kept_bits:
        cell, pin = netlist.drivers.get(bit, (None, None))
        if cell is None or pin != "Q" or not netlist.sequential(cell):
            raise Broken(f"{netlist.name_of(bit)} is not driven by a register")
        d_bits, q_bits = netlist.flop_pins(cell)
        alias[bit] = d_bits[q_bits.index(bit)]

    pairs = pair_table(args.pairs)
    if args.control:
        (original, (mutant_re, mutant_im)) = pairs[0]
        pairs = {0: (original, (mutant_re ^ 1, mutant_im))}

    def fixed_bits(re_word, im_word):
        return {bit: ((re_word if index < 27 else im_word) >> (index % 27)) & 1 for index, bit in enumerate(words)}

    status = 0
    for quadrant, (original, mutant) in sorted(pairs.items()):
        for part in PARTS:
            polys = []
            for side in (original, mutant):
                cone = Cone(netlist, fixed_bits(*side), differences, alias)
                polys.append(cone.rewrite(totals[part]))
            (first, largest_first), (second, largest_second) = polys
            label = f"quadrant {quadrant} {'re' if part == 0 else 'im'}: {original[0]:07x} {original[1]:07x} " \
                    f"against {mutant[0]:07x} {mutant[1]:07x}"
            difference = Polynomial(WIDTH)
            for monomial, coefficient in first.terms.items():
                difference.add(monomial, coefficient)
            for monomial, coefficient in second.terms.items():
                difference.add(monomial, -coefficient)
            largest = max(largest_first, largest_second)
            if not difference.terms:
                scales = [signed(first.terms.get(frozenset([differences[index]]), 0), WIDTH) for index in (0, 25)]
                print(f"{label}: equal totals {scales[0]} diff_re2 + {scales[1]} diff_im2, {len(first.terms)} terms, "
                      f"largest {largest}")
                continue
            status = 1
            least = min(difference.terms, key=len)
            values = {bit: 1 for bit in least}
            results = [Cone(netlist, fixed_bits(*side), differences, alias).evaluate(totals[part], values)
                       for side in (original, mutant)]
            operand_re = sum(values.get(bit, 0) << index for index, bit in enumerate(differences[:25]))
            operand_im = sum(values.get(bit, 0) << index for index, bit in enumerate(differences[25:]))
            print(f"{label}: totals differ, {len(difference.terms)} terms of difference, largest {largest}")
            print(f"{label}: diff_re2 {signed(operand_re, 25)} diff_im2 {signed(operand_im, 25)} gives totals "
                  f"{signed(results[0], WIDTH)} and {signed(results[1], WIDTH)}")
            if results[0] == results[1]:
                raise Broken("the evaluated totals agree where the polynomials differ")
    print(f"cone_lane: {'equal' if status == 0 else 'differs'} after {time.time() - start:.0f} s")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Broken as error:
        print(f"FAIL cone_lane: {error}")
        sys.exit(3)
