# ==============================================================
# netlist_files.py  Liberty and gate-level Verilog readers
# ==============================================================

import glob
import gzip
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class ReadError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def kit_liberty(corner="TT"):
    """The kit's NLDM Liberty of every flavour at one corner, and the SRAM's."""
    folder = os.path.join(PLATFORM, "lib", "NLDM")
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_%s_%s_%s_nldm_2*.lib*" % (group, flavour, corner))))
            if not found:
                raise ReadError("no %s %s %s Liberty in %s" % (group, flavour, corner, folder))
            files.append(found[0])
    files.append(os.path.join(folder, "fakeram_256x64.lib"))
    return files


# ---------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class Liberty:
    def __init__(self):
        self.cells = {}

    def read(self, path):
        flavour = None
        for name in ("SLVT", "LVT", "RVT"):
            if "_%s_" % name in os.path.basename(path):
                flavour = name
                break
        stack = []
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                match = GROUP.match(line)
                if match:
                    kind, name = match.group(1), match.group(2)
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = {"name": name, "flavour": flavour, "area": 0.0, "pins": {},
                                "sequential": None, "clock_gate": False, "file": path}
                        self.cells[name] = cell
                    elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                        pin = {"direction": None, "function": None, "clock": False, "gate_out": False}
                        cell["pins"][name] = pin
                    elif kind in ("ff", "latch", "ff_bank", "latch_bank") and cell is not None and len(stack) == 3:
                        cell["sequential"] = kind
                    elif kind == "statetable" and cell is not None:
                        cell["sequential"] = cell["sequential"] or "statetable"
                    opens = line.count("{") - 1
                    closes = line.count("}")
                else:
                    opens = line.count("{")
                    closes = line.count("}")
                    attribute = ATTRIBUTE.match(line)
                    if attribute and cell is not None:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if len(stack) == 2 and key == "area":
                            cell["area"] = float(value)
                        elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                            cell["clock_gate"] = True
                        elif len(stack) == 3 and pin is not None and stack[-1] in ("pin", "bus"):
                            if key == "direction":
                                pin["direction"] = value
                            elif key == "function":
                                pin["function"] = value
                            elif key == "clock" and value == "true":
                                pin["clock"] = True
                            elif key == "clock_gate_out_pin" and value == "true":
                                pin["gate_out"] = True
                for _ in range(opens):
                    stack.append("?")
                for _ in range(closes):
                    if not stack:
                        raise ReadError("%s: unbalanced braces" % path)
                    kind = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                    if kind in ("pin", "bus") and len(stack) == 2:
                        pin = None
        if stack:
            raise ReadError("%s: file ends inside a group" % path)
        return self

    def kind(self, name):
        """buffer, inverter, flop, latch, clock_gate, macro or logic."""
        cell = self.cells[name]
        if cell["clock_gate"]:
            return "clock_gate"
        if cell["sequential"] == "ff":
            return "flop"
        if cell["sequential"] in ("latch", "statetable"):
            return "latch"
        inputs = [p for p, v in cell["pins"].items() if v["direction"] == "input"]
        outputs = [v for v in cell["pins"].values() if v["direction"] == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and outputs[0]["function"]:
            function = outputs[0]["function"].replace(" ", "")
            if function in (inputs[0], "(%s)" % inputs[0]):
                return "buffer"
            if function in ("!%s" % inputs[0], "(!%s)" % inputs[0], "%s'" % inputs[0]):
                return "inverter"
        return "logic"


# ---------------------------------------------------------------
# Verilog
# ---------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=~])
""", re.VERBOSE | re.DOTALL)


def verilog_tokens(text):
    position = 0
    tokens = []
    length = len(text)
    while position < length:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise ReadError("cannot read Verilog near %r" % text[position:position + 40])
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "line_comment", "block_comment", "attribute"):
            continue
        if kind == "directive":
            if not re.match(r"`(timescale|celldefine|endcelldefine|default_nettype)\b", match.group()):
                raise ReadError("unexpected directive %s" % match.group().strip())
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", text)
    if not match:
        value = int(text)
        return ["1'b%d" % ((value >> i) & 1) for i in range(31, -1, -1)]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        if base == 10 or len(set(digits.lower())) != 1:
            raise ReadError("constant %s with unknown bits" % text)
        return ["1'bx"] * width
    value = int(digits, base)
    return ["1'b%d" % ((value >> i) & 1) for i in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Netlist:
    """A flattened gate-level netlist: leaf instances with one net for each pin bit."""

    def __init__(self, path, leaf_pins, top=None):
        self.leaf_pins = leaf_pins          # cell -> {pin: width or None}
        self.modules = {}
        with open(path) as handle:
            tokens = verilog_tokens(handle.read())
        self._parse(tokens)
        if top is None:
            used = {cell for module in self.modules.values() for cell, _, _ in module.instances}
            tops = [name for name in self.modules if name not in used]
            if len(tops) != 1:
                raise ReadError("cannot tell the top among %s" % ", ".join(tops))
            top = tops[0]
        if top not in self.modules:
            raise ReadError("no module %s" % top)
        self.top = top
        self.parent = {}
        self.instances = {}                 # name -> (cell, {pin bit: net})
        self.ports = {}                     # port bit -> (direction, net)
        self._flatten()

    # -- parsing ---------------------------------------------------

    def _parse(self, tokens):
        self.tokens = tokens
        self.position = 0
        while self.position < len(tokens):
            kind, value = self._next()
            if value == "module":
                self._module()
            elif value in ("primitive",):
                raise ReadError("user primitive in a netlist")
            else:
                raise ReadError("unexpected %s outside a module" % value)

    def _next(self):
        if self.position >= len(self.tokens):
            raise ReadError("file ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def _expect(self, value):
        kind, got = self._next()
        if got != value:
            raise ReadError("expected %s, found %s" % (value, got))

    def _range(self):
        self._expect("[")
        msb = int(self._next()[1])
        self._expect(":")
        lsb = int(self._next()[1])
        self._expect("]")
        return (msb, lsb)

    def _module(self):
        module = Module(self._next()[1])
        if module.name in self.modules:
            raise ReadError("module %s defined twice" % module.name)
        self.modules[module.name] = module
        if self._peek() == "#":
            raise ReadError("parameters in netlist module %s" % module.name)
        if self._peek() == "(":
            self._next()
            direction = None
            width = None
            while self._peek() != ")":
                kind, value = self._next()
                if value in ("input", "output", "inout"):
                    direction = value
                    width = None
                    if self._peek() == "wire":
                        self._next()
                    if self._peek() == "[":
                        width = self._range()
                elif value == ",":
                    continue
                elif kind in ("name", "escaped"):
                    module.ports.append(value)
                    if direction:
                        module.directions[value] = direction
                        if width:
                            module.ranges[value] = width
                else:
                    raise ReadError("module %s: unexpected %s in ports" % (module.name, value))
            self._next()
        self._expect(";")
        while True:
            kind, value = self._next()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self._declaration(module, value)
            elif value == "assign":
                self._assign(module)
            elif kind in ("name", "escaped"):
                self._instance(module, value)
            else:
                raise ReadError("module %s: unexpected %s" % (module.name, value))

    def _declaration(self, module, keyword):
        width = None
        if self._peek() in ("wire", "reg"):
            self._next()
        if self._peek() == "[":
            width = self._range()
        while True:
            kind, name = self._next()
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if width:
                module.ranges[name] = width
            if keyword in ("supply0", "supply1"):
                module.assigns.append(([(name, None)], [("1'b0" if keyword == "supply0" else "1'b1", None)]))
            separator = self._next()[1]
            if separator == ";":
                return
            if separator == "=":
                raise ReadError("module %s: net declaration with a value" % module.name)
            if separator != ",":
                raise ReadError("module %s: unexpected %s in a declaration" % (module.name, separator))

    def _expression(self):
        """A list of references (name, select) or constants, most significant first."""
        kind, value = self._next()
        if value == "{":
            parts = []
            while True:
                if self._peek() and re.match(r"^\d+$", self._peek()) and \
                        self.tokens[self.position + 1][1] == "{":
                    count = int(self._next()[1])
                    self._next()
                    inner = self._expression_list("}")
                    parts.extend(inner * count)
                    self._expect("}")
                else:
                    parts.extend(self._expression())
                separator = self._next()[1]
                if separator == "}":
                    return parts
                if separator != ",":
                    raise ReadError("unexpected %s in a concatenation" % separator)
        if kind == "number":
            return [(bit, None) for bit in constant_bits(value)]
        if kind in ("name", "escaped"):
            if self._peek() == "[":
                self._next()
                first = int(self._next()[1])
                if self._peek() == ":":
                    self._next()
                    second = int(self._next()[1])
                    self._expect("]")
                    return [(value, (first, second))]
                self._expect("]")
                return [(value, first)]
            return [(value, None)]
        raise ReadError("cannot read the expression at %s" % value)

    def _expression_list(self, closing):
        parts = []
        while True:
            parts.extend(self._expression())
            if self._peek() == ",":
                self._next()
                continue
            if self._peek() == closing:
                return parts
            raise ReadError("unexpected %s in a replication" % self._peek())

    def _assign(self, module):
        while True:
            left = self._expression()
            self._expect("=")
            if self._peek() == "~":
                raise ReadError("module %s: logic in an assign" % module.name)
            right = self._expression()
            module.assigns.append((left, right))
            separator = self._next()[1]
            if separator == ";":
                return
            if separator != ",":
                raise ReadError("module %s: unexpected %s after assign" % (module.name, separator))

    def _instance(self, module, cell):
        if self._peek() == "#":
            raise ReadError("module %s: parameters on instance of %s" % (module.name, cell))
        name = self._next()[1]
        self._expect("(")
        connections = {}
        while self._peek() != ")":
            kind, value = self._next()
            if value == ",":
                continue
            if value != ".":
                raise ReadError("instance %s: connections by position" % name)
            pin = self._next()[1]
            self._expect("(")
            if self._peek() == ")":
                connections[pin] = []
            else:
                connections[pin] = self._expression()
            self._expect(")")
        self._next()
        self._expect(";")
        module.instances.append((cell, name, connections))

    # -- flattening ------------------------------------------------

    def _find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def _join(self, first, second):
        a = self._find(first)
        b = self._find(second)
        if a == b:
            return
        # constants stay the root of their set
        if b.startswith("1'b"):
            a, b = b, a
        if a.startswith("1'b") and b.startswith("1'b"):
            raise ReadError("constants %s and %s are joined" % (a, b))
        self.parent[b] = a

    def _bits(self, module, reference, prefix, port_map):
        name, select = reference
        if name.startswith("1'b"):
            return [name]
        if select is None:
            if name in module.ranges:
                msb, lsb = module.ranges[name]
                step = -1 if msb >= lsb else 1
                names = ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
            else:
                names = [name]
        elif isinstance(select, tuple):
            msb, lsb = select
            step = -1 if msb >= lsb else 1
            names = ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        else:
            names = ["%s[%d]" % (name, select)]
        return [port_map[n] if n in port_map else prefix + n for n in names]

    def _port_bits(self, module, port):
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (port, i) for i in range(msb, lsb + step, step)]
        return [port]

    def _flatten(self):
        top = self.modules[self.top]
        port_map = {}
        for port in top.ports:
            if port not in top.directions:
                raise ReadError("port %s has no direction" % port)
            for bit in self._port_bits(top, port):
                port_map[bit] = bit
                self.ports[bit] = top.directions[port]
        raw = []
        self._elaborate(top, "", port_map, raw, 0)
        for name, cell, pins in raw:
            self.instances[name] = (cell, {pin: self._find(net) for pin, net in pins.items()})
        self.ports = {bit: (direction, self._find(bit)) for bit, direction in self.ports.items()}

    def _elaborate(self, module, prefix, port_map, raw, depth):
        if depth > 64:
            raise ReadError("hierarchy deeper than 64 levels")
        for left, right in module.assigns:
            left_bits = [b for r in left for b in self._bits(module, r, prefix, port_map)]
            right_bits = [b for r in right for b in self._bits(module, r, prefix, port_map)]
            if len(right_bits) > len(left_bits) and all(b.startswith("1'b") for b in right_bits):
                right_bits = right_bits[-len(left_bits):]
            if len(left_bits) != len(right_bits):
                raise ReadError("module %s: assign of %d bits to %d" % (module.name, len(right_bits), len(left_bits)))
            for a, b in zip(left_bits, right_bits):
                self._join(a, b)
        for cell, name, connections in module.instances:
            full = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                child_map = {}
                for pin, expression in connections.items():
                    if pin not in child.directions:
                        raise ReadError("%s has no port %s" % (cell, pin))
                    formal = self._port_bits(child, pin)
                    actual = [b for r in expression for b in self._bits(module, r, prefix, port_map)]
                    if not actual:
                        continue
                    if len(formal) != len(actual):
                        raise ReadError("%s.%s: %d bits for %d" % (full, pin, len(actual), len(formal)))
                    for f, a in zip(formal, actual):
                        child_map[f] = a
                self._elaborate(child, full + "/", child_map, raw, depth + 1)
                continue
            if cell not in self.leaf_pins:
                raise ReadError("cell %s of %s is neither a module nor a library cell" % (cell, full))
            widths = self.leaf_pins[cell]
            pins = {}
            for pin, expression in connections.items():
                if pin not in widths:
                    raise ReadError("%s has no pin %s (instance %s)" % (cell, pin, full))
                actual = [b for r in expression for b in self._bits(module, r, prefix, port_map)]
                if not actual:
                    continue
                width = widths[pin]
                if width is None:
                    if len(actual) != 1:
                        raise ReadError("%s.%s: %d bits on a single pin" % (full, pin, len(actual)))
                    pins[pin] = actual[0]
                else:
                    if len(actual) != width:
                        raise ReadError("%s.%s: %d bits for %d" % (full, pin, len(actual), width))
                    for index, bit in enumerate(actual):
                        pins["%s[%d]" % (pin, width - 1 - index)] = bit
            raw.append((full, cell, pins))


def leaf_pins_from(liberty, lef=None):
    """Pin widths of every library cell: None for a single pin, else the bus width."""
    result = {}
    for name, cell in liberty.cells.items():
        result[name] = {pin: None for pin in cell["pins"]}
    if lef is not None:
        for name, macro in lef.macros.items():
            widths = {}
            for pin in macro["pins"]:
                match = re.match(r"^(.*)\[(\d+)\]$", pin)
                if match:
                    widths[match.group(1)] = max(widths.get(match.group(1)) or 0, int(match.group(2)) + 1)
                else:
                    widths.setdefault(pin, None)
            if name in result:
                for pin, width in widths.items():
                    if width is not None:
                        result[name][pin] = width
                    else:
                        result[name].setdefault(pin, None)
            else:
                result[name] = widths
    return result


def pin_direction(liberty, lef):
    """Direction of a cell's pin from its Liberty, else from its LEF macro, for Connectivity."""

    def direction_of(cell, pin):
        base = pin.split("[", 1)[0]
        entry = liberty.cells.get(cell, {}).get("pins", {})
        entry = entry.get(pin) or entry.get(base)
        if entry and entry["direction"]:
            return entry["direction"]
        macro = lef.macros.get(cell)
        for name in (pin, base):
            if macro and name in macro["pins"]:
                return macro["pins"][name][0].lower()
        return None

    return direction_of


class Connectivity:
    """Drivers and loads of each net of a flattened netlist."""

    def __init__(self, netlist, direction_of):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        self.several = set()
        for bit, (direction, net) in netlist.ports.items():
            if direction == "input":
                self._drive(net, ("PORT", bit))
            else:
                self.loads.setdefault(net, []).append(("PORT", bit))
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                direction = direction_of(cell, pin)
                if direction == "output":
                    self._drive(net, (name, pin))
                elif direction in ("input", "inout"):
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    raise ReadError("pin %s of %s has no direction" % (pin, cell))

    def _drive(self, net, driver):
        if net.startswith("1'b"):
            return
        if net in self.drivers:
            self.several.add(net)
        self.drivers[net] = driver

    def net(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin)


# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------

SPARE_PREFIX = "spare_c"
TIE_LOW = re.compile(r"^TIELO")


def cell_kind(cell):
    """The kit cell's name without its track and flavour suffix, e.g. SDFHx1."""
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


class Spares:
    """Spare cells by name. A spare is unused while every input is on a net that a TIELO cell drives."""

    def __init__(self, netlist, connectivity, liberty, lef):
        self.unused = {}
        self.used = {}
        self.tied = {}
        for name, (cell, pins) in netlist.instances.items():
            if not name.startswith(SPARE_PREFIX):
                continue
            if cell not in liberty.cells:
                raise ReadError("spare %s is a %s, which is in no Liberty given" % (name, cell))
            inputs = [pin for pin, entry in liberty.cells[cell]["pins"].items() if entry["direction"] == "input"]
            tied = []
            for pin in inputs:
                net = pins.get(pin)
                driver = connectivity.drivers.get(net) if net is not None else None
                if net is None:
                    tied.append((pin, None))
                elif net in connectivity.several or driver is None or driver[0] == "PORT":
                    continue
                elif TIE_LOW.match(netlist.instances[driver[0]][0]):
                    tied.append((pin, net))
            if len(tied) == len(inputs) and all(net is not None for _, net in tied):
                self.unused[name] = cell
            else:
                self.used[name] = cell
                self.tied[name] = tied
        self.liberty = liberty
        self.lef = lef

    def partly_connected(self):
        """Used spare flops and clock gates with an input still on a tie net or open."""
        found = []
        for name in sorted(self.used):
            cell = self.used[name]
            if self.liberty.kind(cell) in ("flop", "clock_gate") and self.tied[name]:
                found.append("%s %s" % (name, " ".join("%s %s" % (pin, "open" if net is None else "on " + net)
                                                       for pin, net in self.tied[name])))
        return found

    def by_kind(self, names):
        """Count and area in um2 of each kind among the spares named."""
        kinds = {}
        for name in names:
            cell = self.unused.get(name) or self.used[name]
            count, area = kinds.get(cell_kind(cell), (0, 0.0))
            # Some of the kit's Liberty cells give no area, so it comes from the LEF.
            width, height = self.lef.macros[cell]["size"]
            kinds[cell_kind(cell)] = (count + 1, area + width * height)
        return kinds

    def summary(self, names):
        kinds = self.by_kind(names)
        area = sum(value[1] for value in kinds.values())
        text = ", ".join("%d %s" % (kinds[kind][0], kind) for kind in sorted(kinds, key=lambda key: (-kinds[key][0], key)))
        return len(names), area, text
