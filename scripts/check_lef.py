#!/usr/bin/env python3
# ==============================================================
# check_lef.py  macro abstract against the routed layout
# ==============================================================

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import Def, Lef, ParseError, Report, covered, overlaps  # noqa: E402

# ---------------------------------------------------------------
# Targets
# ---------------------------------------------------------------

KEEPOUT_UM       = 40.0                 # north-east corner of the die
KEEPOUT_METALS   = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
KEEPOUT_CUTS     = ["V1", "V2", "V3", "V4", "V5", "V6"]
SUPPLY_PIN_LAYER = "M9"

PIN_SIDES = [
    ("s_axis_*", "west"),
    ("m_axis_*", "east"),
    ("clk",      "south"),
    ("rst_n",    "south"),
    ("scan_*",   "south"),
]

TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")


# ---------------------------------------------------------------
# Abstract reader
# ---------------------------------------------------------------
# Strict on purpose: a statement it does not know stops the check, so
# that nothing in the abstract goes unread.

def polygon_rects(points):
    """Cuts a rectilinear polygon into rectangles, one per x slab."""
    count = len(points)
    edges = []
    for i in range(count):
        (x1, y1), (x2, y2) = points[i], points[(i + 1) % count]
        if x1 != x2 and y1 != y2:
            raise ParseError("polygon edge (%s %s) (%s %s) is not rectilinear" % (x1, y1, x2, y2))
        if y1 == y2 and x1 != x2:
            edges.append((min(x1, x2), max(x1, x2), y1))
    xs = sorted({p[0] for p in points})
    rects = []
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2.0
        ys = sorted(y for x1, x2, y in edges if x1 < middle < x2)
        if len(ys) % 2:
            raise ParseError("polygon is not closed")
        rects.extend((left, ys[i], right, ys[i + 1]) for i in range(0, len(ys), 2))
    return rects


class Abstract:
    def __init__(self, path):
        self.units = None
        self.macros = {}
        with open(path) as handle:
            text = handle.read()
        self.tokens = re.findall(r'"[^"]*"|\S+', re.sub(r"#[^\n]*", "", text))
        self.index = 0
        self._read()

    # -- tokens ----------------------------------------------------

    def _next(self):
        if self.index >= len(self.tokens):
            raise ParseError("file ends early")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def _statement(self):
        words = []
        while True:
            token = self._next()
            if token == ";":
                return words
            words.append(token)

    def _expect(self, *words):
        for word in words:
            token = self._next()
            if token != word:
                raise ParseError("expected %s, found %s" % (word, token))

    def _numbers(self, words, where):
        try:
            return [float(w) for w in words]
        except ValueError:
            raise ParseError("%s: not a number in %s" % (where, " ".join(words)))

    # -- library ---------------------------------------------------

    def _read(self):
        while self.index < len(self.tokens):
            key = self._next()
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self._statement()
            elif key == "UNITS":
                self._units()
            elif key == "MACRO":
                self._macro(self._next())
            elif key == "END":
                self._expect("LIBRARY")
                if self.index != len(self.tokens):
                    raise ParseError("text after END LIBRARY")
                return
            else:
                raise ParseError("unknown statement %s" % key)
        raise ParseError("no END LIBRARY")

    def _units(self):
        while True:
            key = self._next()
            if key == "END":
                self._expect("UNITS")
                return
            words = self._statement()
            if key == "DATABASE" and words[:1] == ["MICRONS"]:
                self.units = int(self._numbers(words[1:2], "UNITS")[0])

    def _macro(self, name):
        macro = {"class": None, "origin": (0.0, 0.0), "size": None, "pins": {}, "obs": {}}
        while True:
            key = self._next()
            if key == "END":
                self._expect(name)
                self.macros[name] = macro
                return
            if key == "CLASS":
                macro["class"] = " ".join(self._statement())
            elif key == "ORIGIN":
                macro["origin"] = tuple(self._numbers(self._statement(), "ORIGIN"))
            elif key == "SIZE":
                words = self._statement()
                if len(words) != 3 or words[1] != "BY":
                    raise ParseError("SIZE %s" % " ".join(words))
                macro["size"] = tuple(self._numbers([words[0], words[2]], "SIZE"))
            elif key in ("FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK"):
                self._statement()
            elif key == "PIN":
                pin_name = self._next()
                macro["pins"][pin_name] = self._pin(pin_name)
            elif key == "OBS":
                self._shapes(macro["obs"], "OBS")
            else:
                raise ParseError("macro %s: unknown statement %s" % (name, key))

    def _pin(self, name):
        pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
        while True:
            key = self._next()
            if key == "END":
                self._expect(name)
                return pin
            if key == "DIRECTION":
                pin["direction"] = " ".join(self._statement())
            elif key == "USE":
                pin["use"] = " ".join(self._statement())
            elif key == "PORT":
                self._shapes(pin["shapes"], "pin %s" % name)
            elif key in ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                         "GROUNDSENSITIVITY", "PROPERTY") or key.startswith("ANTENNA"):
                self._statement()
            else:
                raise ParseError("pin %s: unknown statement %s" % (name, key))

    def _shapes(self, shapes, where):
        layer = None
        while True:
            key = self._next()
            if key == "END":
                return
            words = self._statement()
            if key == "LAYER":
                layer = words[0]
                shapes.setdefault(layer, [])
            elif key == "CLASS":
                continue
            elif key in ("RECT", "POLYGON"):
                if layer is None:
                    raise ParseError("%s: %s before any LAYER" % (where, key))
                if words[:1] == ["MASK"]:
                    words = words[2:]
                values = self._numbers(words, where)
                if key == "RECT":
                    if len(values) != 4:
                        raise ParseError("%s: RECT %s" % (where, " ".join(words)))
                    x1, y1, x2, y2 = values
                    shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                else:
                    if len(values) < 8 or len(values) % 2:
                        raise ParseError("%s: POLYGON %s" % (where, " ".join(words)))
                    points = list(zip(values[0::2], values[1::2]))
                    shapes[layer].extend(polygon_rects(points))
            else:
                raise ParseError("%s: unknown statement %s" % (where, key))


# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------

class Layout(Def):
    """The routed DEF without its signal nets, which the abstract does not show."""

    def _net(self, words):
        pass


def side_of(rect, die):
    return [side for side, touches in (("west", rect[0] == die[0]), ("east", rect[2] == die[2]),
                                       ("south", rect[1] == die[1]), ("north", rect[3] == die[3]))
            if touches]


def expected_side(pin):
    for pattern, side in PIN_SIDES:
        if fnmatch.fnmatchcase(pin, pattern):
            return side
    return None


def bus_of(pin):
    match = re.match(r"^(.*)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def to_dbu(shapes, dbu, origin, corner):
    dx = corner[0] + origin[0] * dbu
    dy = corner[1] + origin[1] * dbu
    return {layer: [(int(round(r[0] * dbu + dx)), int(round(r[1] * dbu + dy)),
                     int(round(r[2] * dbu + dx)), int(round(r[3] * dbu + dy)))
                    for r in rects]
            for layer, rects in shapes.items()}


def strap_rect(width, start, end):
    half = width // 2
    if start[0] == end[0]:
        return (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
    if start[1] == end[1]:
        return (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
    raise ParseError("diagonal strap from %s to %s" % (start, end))


# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

def check_size(report, macro, layout):
    dbu = layout.dbu
    die = layout.die
    want = ((die[2] - die[0]) / float(dbu), (die[3] - die[1]) / float(dbu))
    size = macro["size"]
    passed = size is not None and all(abs(a - b) * dbu < 0.5 for a, b in zip(size, want)) \
        and macro["class"] is not None and macro["class"].split()[0] == "BLOCK"
    report.add("size", passed, "CLASS %s, SIZE %s, die %.3f x %.3f um" % (
        macro["class"], "%.3f x %.3f um" % size if size else "missing", want[0], want[1]))


def check_obstructions(report, obs, layout, keepout, implants):
    die = layout.die
    outside = [(die[0], die[1], keepout[0], die[3]), (keepout[0], die[1], die[2], keepout[1])]
    for layer in KEEPOUT_METALS:
        rects = obs.get(layer, [])
        inside = [r for r in rects if overlaps(r, keepout)]
        closed = all(covered(part, rects) for part in outside)
        text = "%d rects, %s in the keep-out, die outside it %s" % (
            len(rects), "%d" % len(inside) if inside else "none", "covered" if closed else "not covered")
        report.add("obstruction %s" % layer, not inside and closed, text)
    for group, layers in (("cuts", KEEPOUT_CUTS), ("implants", implants)):
        inside = sorted({layer for layer in layers for r in obs.get(layer, []) if overlaps(r, keepout)})
        report.add("obstruction %s" % group, not inside, "%s: %s" % (
            " ".join(layers) or "none", ("in the keep-out on " + " ".join(inside)) if inside else "clear of the keep-out"))


def check_keepout_pins(report, pins, keepout):
    inside = sorted({name for name, pin in pins.items() for layer in KEEPOUT_METALS
                     for r in pin["shapes"].get(layer, []) if overlaps(r, keepout)})
    report.add("keep-out pins", not inside, "%s on %s-%s" % (
        ("%d pins in it (%s)" % (len(inside), ", ".join(inside[:4]))) if inside else "none",
        KEEPOUT_METALS[0], KEEPOUT_METALS[-1]))


def check_signal_pins(report, pins, layout):
    groups = {}
    for name, pin in layout.pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        bus, bit = bus_of(name)
        groups.setdefault(bus, []).append((bit, name))
    if not groups:
        report.add("signal pins", False, "the DEF has none")
    for bus in sorted(groups):
        members = sorted(groups[bus], key=lambda item: (item[0] is None, item[0]))
        want = expected_side(bus)
        wrong = []
        layers = set()
        for bit, name in members:
            placed = layout.pin_shapes(name)
            pin = pins.get(name)
            if want is None:
                wrong.append("%s has no side" % name)
            elif not placed:
                wrong.append("%s not placed in the DEF" % name)
            elif pin is None:
                wrong.append("%s missing" % name)
            else:
                shapes = sorted((layer, r) for layer, rects in pin["shapes"].items() for r in rects)
                layers.update(layer for layer, _ in shapes)
                if shapes != sorted(placed):
                    wrong.append("%s not as placed (%s)" % (name, " ".join(
                        "%s %s" % (layer, r) for layer, r in shapes[:2]) or "no shapes"))
                elif any(want not in side_of(r, layout.die) for _, r in shapes):
                    wrong.append("%s off the %s edge" % (name, want))
                if (pin["use"], pin["direction"]) != (layout.pins[name]["use"], layout.pins[name]["direction"]):
                    wrong.append("%s is %s %s" % (name, pin["direction"], pin["use"]))
        bits = [bit for bit, _ in members if bit is not None]
        label = "%s[%d:%d]" % (bus, min(bits), max(bits)) if bits else bus
        text = "%d on the %s edge, %s, as placed" % (len(members), want, " ".join(sorted(layers)) or "-")
        if wrong:
            text = "; ".join(wrong[:3]) + ("; %d more" % (len(wrong) - 3) if len(wrong) > 3 else "")
        report.add(label, not wrong, text)


def check_pin_set(report, pins, layout):
    extra = sorted(set(pins) - set(layout.pins))
    missing = sorted(set(layout.pins) - set(pins))
    report.add("pin set", not extra and not missing, "%d pins in the abstract, %d in the DEF%s%s" % (
        len(pins), len(layout.pins),
        ("; not in the DEF: %s" % ", ".join(extra[:4])) if extra else "",
        ("; missing: %s" % ", ".join(missing[:4])) if missing else ""))


def check_supply_pins(report, pins, layout, straps):
    names = sorted(name for name, pin in layout.pins.items()
                   if pin["special"] or pin["use"] in ("POWER", "GROUND"))
    uses = {layout.pins[name]["use"] for name in names}
    if "POWER" not in uses or "GROUND" not in uses:
        report.add("supply pins", False, "the DEF has %s" % (" ".join(names) or "none"))
    for name in names:
        want = layout.pins[name]["use"]
        pin = pins.get(name)
        if pin is None:
            report.add("supply %s" % name, False, "missing")
            continue
        wrong = []
        if pin["use"] != want:
            wrong.append("USE %s, DEF %s" % (pin["use"], want))
        off = sorted(layer for layer in pin["shapes"] if layer != SUPPLY_PIN_LAYER)
        if off:
            wrong.append("shapes on %s" % " ".join(off))
        rects = pin["shapes"].get(SUPPLY_PIN_LAYER, [])
        placed = [r for layer, r in (layout.pin_shapes(name) or []) if layer == SUPPLY_PIN_LAYER]
        net_straps = straps.get(layout.pins[name]["net"], [])
        if not rects:
            wrong.append("no %s shapes" % SUPPLY_PIN_LAYER)
        elif not all(covered(r, placed) for r in rects):
            wrong.append("shapes off the DEF pin")
        if not net_straps:
            wrong.append("no %s straps in the DEF" % SUPPLY_PIN_LAYER)
        elif not all(covered(s, rects) for s in net_straps):
            wrong.append("%s straps not covered" % SUPPLY_PIN_LAYER)
        text = "USE %s, %d rects on %s, %d straps of the DEF covered" % (
            pin["use"], len(rects), SUPPLY_PIN_LAYER, len(net_straps))
        report.add("supply %s" % name, not wrong, "; ".join(wrong) if wrong else text)


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds the macro abstract to the routed layout.")
    parser.add_argument("lef_file", help="abstract of the macro")
    parser.add_argument("def_file", help="routed DEF (6_final.def)")
    parser.add_argument("--tech", default=TECH_LEF, help="technology LEF (default: the kit's)")
    args = parser.parse_args()

    print("check_lef: %s against %s" % (args.lef_file, args.def_file))
    report = Report(22)
    try:
        abstract = Abstract(args.lef_file)
        tech = Lef().read(args.tech)
        straps = {}

        def on_special(net):
            for layer, width, start, end in net["wires"]:
                if layer == SUPPLY_PIN_LAYER:
                    straps.setdefault(net["name"], []).append(strap_rect(width, start, end))

        layout = Layout(args.def_file, tech, on_special=on_special)
        for section in ("PINS", "SPECIALNETS"):
            if section not in layout.sections:
                raise ParseError("no %s section in the DEF" % section)
        if layout.die is None or layout.dbu is None:
            raise ParseError("no DIEAREA or UNITS in the DEF")
        if len(abstract.macros) != 1:
            raise ParseError("%d macros in the abstract, not one" % len(abstract.macros))
    except (ParseError, OSError) as error:
        print("  FAIL  %-22s %s" % ("read", error))
        print("FAIL check_lef: cannot read the inputs")
        return 1

    name, macro = next(iter(abstract.macros.items()))
    dbu = layout.dbu
    origin = macro["origin"]
    die = layout.die
    obs = to_dbu(macro["obs"], dbu, origin, die)
    pins = {pin: dict(entry, shapes=to_dbu(entry["shapes"], dbu, origin, die))
            for pin, entry in macro["pins"].items()}
    size = int(round(KEEPOUT_UM * dbu))
    keepout = (die[2] - size, die[3] - size, die[2], die[3])
    implants = [layer for layer, entry in tech.layers.items() if entry["type"] == "IMPLANT"]
    report.add("read", True, "macro %s, %d pins, obstructions on %s" % (name, len(pins), " ".join(obs) or "none"))

    check_size(report, macro, layout)
    check_obstructions(report, obs, layout, keepout, implants)
    check_keepout_pins(report, pins, keepout)
    check_pin_set(report, pins, layout)
    check_signal_pins(report, pins, layout)
    check_supply_pins(report, pins, layout, straps)

    missed = report.missed()
    if missed:
        print("FAIL check_lef: %d of %d items missed (%s)" % (len(missed), len(report.results), ", ".join(missed)))
        return 1
    print("PASS check_lef: %d items" % len(report.results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
