#!/usr/bin/env python3
# ==============================================================
# check_floorplan.py  floorplan, pins, layers, scan chains and spares
# ==============================================================

import argparse
import fnmatch
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import Def, Lef, ParseError, Report, covered, overlaps  # noqa: E402
from gen_pin_list import COLUMNS, read_pin_list, signal_pins  # noqa: E402

# ---------------------------------------------------------------
# Targets
# ---------------------------------------------------------------

UTILIZATION_PCT       = 63.0
UTILIZATION_TOLERANCE = 1.0          # percentage points, at the floorplan
ASPECT_RATIO          = 1.25         # east-west over north-south
ASPECT_TOLERANCE      = 0.01         # relative
KEEPOUT_UM            = 40.0         # north-east corner of the die
KEEPOUT_LAYERS        = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SIGNAL_LAYERS         = ["M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYER      = "M9"
MACRO_ORIENTATIONS    = {"N": "R0", "FN": "MY"}
SCAN_CHAINS           = 16
PIN_EDGE_TOLERANCE_UM = 0.5

PIN_SIDES = [
    ("s_axis_*", "west"),
    ("m_axis_*", "east"),
    ("clk",      "south"),
    ("rst_n",    "south"),
    ("scan_*",   "south"),
]

FLOW_SETTINGS = [
    ("floorplan.tcl",   "utilization", 0.63),
    ("floorplan.tcl",   "aspect",      1.25),
    ("floorplan.tcl",   "keepout",     KEEPOUT_UM),
    ("scan_stitch.tcl", "chains",      SCAN_CHAINS),
]
ROUTING_LAYERS = "M2-M7"

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_FILES = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
]

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w+_ASAP7_75t_")
TIE_LOW = re.compile(r"^TIELO")
SPARE = re.compile(r"^spare_c(\d+)_[a-z0-9]+_\d+$")
SPARE_PREFIX = "spare_c"


def side_of(rect, die, dbu):
    distances = {
        "west":  rect[0] - die[0],
        "east":  die[2] - rect[2],
        "south": rect[1] - die[1],
        "north": die[3] - rect[3],
    }
    side = min(distances, key=distances.get)
    return side, distances[side] / dbu


def expected_side(pin):
    for pattern, side in PIN_SIDES:
        if fnmatch.fnmatchcase(pin, pattern):
            return side
    return None


# ---------------------------------------------------------------
# Collecting from the nets as they stream by
# ---------------------------------------------------------------

class NetCollector:
    def __init__(self, lef):
        self.lef = lef
        self.layout = None
        self.keepout = None
        self.connections = {}
        self.layer_wires = {}
        self.unrouted = []
        self.routed = 0
        self.signal_in_keepout = []
        self.supply_in_keepout = []
        self.supply_layers = set()

    def on_net(self, net):
        self.connections[net["name"]] = net["connections"]
        pins = len(net["connections"])
        if net["routed"]:
            self.routed += 1
        elif pins > 1:
            self.unrouted.append(net["name"])
        layout = self.layout
        half = {}
        for layer, start, end in net["wires"]:
            self.layer_wires[layer] = self.layer_wires.get(layer, 0) + 1
            if layer not in half:
                width = int(round(self.lef.layers.get(layer, {}).get("width", 0.0) * layout.dbu))
                rule = layout.rules.get(net["rule"], {}) if net["rule"] else {}
                half[layer] = max(width, rule.get(layer, 0)) // 2
            h = half[layer]
            rect = (min(start[0], end[0]) - h, min(start[1], end[1]) - h,
                    max(start[0], end[0]) + h, max(start[1], end[1]) + h)
            if layer in KEEPOUT_LAYERS and overlaps(rect, self.keepout):
                self.signal_in_keepout.append((net["name"], layer))
        for layer, rect in net["patches"]:
            self.layer_wires[layer] = self.layer_wires.get(layer, 0) + 1
            if layer in KEEPOUT_LAYERS and overlaps(rect, self.keepout):
                self.signal_in_keepout.append((net["name"], layer))
        for via, point, orient in net["vias"]:
            for layer, rect in self._via_rects(via, point):
                if layer in KEEPOUT_LAYERS and overlaps(rect, self.keepout):
                    self.signal_in_keepout.append((net["name"], layer))

    def on_special(self, net):
        self.connections.setdefault(net["name"], net["connections"])
        for layer, width, start, end in net["wires"]:
            self.supply_layers.add(layer)
            h = width // 2
            if start[0] == end[0]:
                rect = (start[0] - h, min(start[1], end[1]), start[0] + h, max(start[1], end[1]))
            elif start[1] == end[1]:
                rect = (min(start[0], end[0]), start[1] - h, max(start[0], end[0]), start[1] + h)
            else:
                rect = (min(start[0], end[0]) - h, min(start[1], end[1]) - h,
                        max(start[0], end[0]) + h, max(start[1], end[1]) + h)
            if layer in KEEPOUT_LAYERS and overlaps(rect, self.keepout):
                self.supply_in_keepout.append((net["name"], layer))
        for layer, rect in net["rects"]:
            self.supply_layers.add(layer)
            if layer in KEEPOUT_LAYERS and overlaps(rect, self.keepout):
                self.supply_in_keepout.append((net["name"], layer))
        for via, point, orient in net["vias"]:
            for layer, rect in self._via_rects(via, point):
                if layer in KEEPOUT_LAYERS and overlaps(rect, self.keepout):
                    self.supply_in_keepout.append((net["name"], layer))

    def _via_rects(self, via, point):
        for layer, rects in self.layout.via_shapes(via).items():
            for rect in rects:
                yield layer, (rect[0] + point[0], rect[1] + point[1], rect[2] + point[0], rect[3] + point[1])


class Layout(Def):
    """A Def that knows its die before NETS arrive, so the keep-out can be tested as nets stream."""

    def __init__(self, path, lef, collector):
        collector.layout = self
        self._collector = collector
        super().__init__(path, lef, on_net=self._net_seen, on_special=self._special_seen)

    def _ensure_keepout(self):
        if self._collector.keepout is None:
            if self.die is None or self.dbu is None:
                raise ParseError("nets come before DIEAREA or UNITS")
            size = int(round(KEEPOUT_UM * self.dbu))
            self._collector.keepout = (self.die[2] - size, self.die[3] - size, self.die[2], self.die[3])

    def _net_seen(self, net):
        self._ensure_keepout()
        self._collector.on_net(net)

    def _special_seen(self, net):
        self._ensure_keepout()
        self._collector.on_special(net)


# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

def utilization(layout, lef):
    site_height = None
    cells = 0.0
    macros = 0.0
    for name, entry in layout.components.items():
        macro = lef.macros.get(entry["master"])
        if macro is None:
            raise ParseError("master %s of %s is in no LEF" % (entry["master"], name))
        area = macro["size"][0] * macro["size"][1]
        kind = macro["class"]
        if kind.startswith("BLOCK"):
            macros += area
        elif kind == "CORE SPACER":
            continue
        elif kind.startswith("CORE"):
            cells += area
            site_height = macro["size"][1]
        else:
            raise ParseError("component %s of class %s is not counted" % (name, kind))
    if not layout.rows:
        raise ParseError("no ROW statements")
    if site_height is None:
        raise ParseError("no standard cells")
    height = int(round(site_height * layout.dbu))
    boxes = layout.row_box(height)
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / float(layout.dbu ** 2)
    return 100.0 * (cells + macros) / core_area, cells, macros, core_area


def check_utilization(report, layout, lef, stage, floorplan_path):
    percent, cells, macros, core = utilization(layout, lef)
    if stage == "floorplan":
        start = percent
    else:
        if not os.path.exists(floorplan_path):
            report.add("utilization", False, "floorplan DEF %s is missing" % floorplan_path)
            return
        start = utilization(Def(floorplan_path, lef, wiring=False), lef)[0]
    passed = abs(start - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE
    text = "%.1f%% at the floorplan (target %.1f +- %.1f)" % (start, UTILIZATION_PCT, UTILIZATION_TOLERANCE)
    if stage != "floorplan":
        text += ", %.1f%% here" % percent
    text += "; cells %.0f um2, macros %.0f um2, core %.0f um2" % (cells, macros, core)
    report.add("utilization", passed, text)


def check_outline(report, layout):
    die = layout.die
    width = (die[2] - die[0]) / float(layout.dbu)
    height = (die[3] - die[1]) / float(layout.dbu)
    ratio = width / height
    passed = abs(ratio / ASPECT_RATIO - 1.0) <= ASPECT_TOLERANCE
    report.add("outline", passed, "%.2f x %.2f um, east-west over north-south %.4f (target %.2f +- 1%%)"
               % (width, height, ratio, ASPECT_RATIO))


def check_keepout(report, layout, collector, stage):
    keepout = collector.keepout
    problems = []
    inside = [name for name, entry in layout.components.items()
              if entry["x"] is not None and overlaps(layout.component_box(name), keepout)]
    if inside:
        problems.append("%d cells in it (%s)" % (len(inside), ", ".join(sorted(inside)[:4])))
    hard = [r for b in layout.blockages if b["kind"] == "PLACEMENT" and not b["soft"]
            and b["partial"] is None for r in b["rects"]]
    if not covered(keepout, hard):
        problems.append("no hard placement blockage covers it")
    for layer in KEEPOUT_LAYERS:
        rects = [r for b in layout.blockages if b["kind"] == "LAYER" and b["layer"] == layer for r in b["rects"]]
        if not covered(keepout, rects):
            problems.append("no routing blockage on %s covers it" % layer)
    if collector.supply_in_keepout:
        layers = sorted({layer for _, layer in collector.supply_in_keepout})
        problems.append("%d supply shapes in it on %s" % (len(collector.supply_in_keepout), " ".join(layers)))
    if stage == "route" and collector.signal_in_keepout:
        nets = sorted({name for name, _ in collector.signal_in_keepout})
        problems.append("%d signal shapes in it (%s)" % (len(collector.signal_in_keepout), ", ".join(nets[:4])))
    fills = [layer for layer, rect in layout.fills if layer in KEEPOUT_LAYERS and overlaps(rect, keepout)]
    if fills:
        problems.append("%d fill shapes in it" % len(fills))
    scope = "cells, blockages, supply and signal wires" if stage == "route" else \
            "cells, blockages and supply wires (signal wires at routing)"
    box = tuple(v / float(layout.dbu) for v in keepout)
    report.add("keep-out", not problems,
               "(%.1f %.1f) to (%.1f %.1f) um, %s: %s" % (box + (scope, "; ".join(problems) or "clear")))


def check_pins(report, layout):
    wrong = []
    sides = {}
    signal = 0
    for name, pin in sorted(layout.pins.items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        signal += 1
        want = expected_side(name)
        shapes = layout.pin_shapes(name)
        if want is None:
            wrong.append("%s has no assigned side" % name)
            continue
        if not shapes:
            wrong.append("%s is not placed" % name)
            continue
        box = (min(r[0] for _, r in shapes), min(r[1] for _, r in shapes),
               max(r[2] for _, r in shapes), max(r[3] for _, r in shapes))
        side, distance = side_of(box, layout.die, layout.dbu)
        sides[side] = sides.get(side, 0) + 1
        if side != want:
            wrong.append("%s on the %s edge" % (name, side))
        elif distance > PIN_EDGE_TOLERANCE_UM:
            wrong.append("%s %.2f um inside the %s edge" % (name, distance, side))
    counts = ", ".join("%s %d" % (side, sides[side]) for side in ("west", "east", "south", "north") if side in sides)
    if signal == 0:
        wrong.append("no signal pins")
    report.add("pin sides", not wrong, "%d signal pins (%s)%s" % (
        signal, counts, ("; " + "; ".join(wrong[:6]) + ("; ..." if len(wrong) > 6 else "")) if wrong else ""))

    supply = {}
    found = []
    wrong = []
    for name, pin in sorted(layout.pins.items()):
        if not (pin["special"] or pin["use"] in ("POWER", "GROUND")):
            continue
        shapes = layout.pin_shapes(name)
        if not shapes:
            wrong.append("%s has no placed shapes" % name)
            continue
        layers = {}
        for layer, _ in shapes:
            layers[layer] = layers.get(layer, 0) + 1
        supply[pin["use"]] = supply.get(pin["use"], 0) + len(shapes)
        text = " and ".join("%d on %s" % (layers[layer], layer) for layer in sorted(layers))
        found.append("%s %s" % (name, text))
        if list(layers) != [SUPPLY_PIN_LAYER]:
            wrong.append("%s has shapes off %s" % (name, SUPPLY_PIN_LAYER))
    for use in ("POWER", "GROUND"):
        if not supply.get(use):
            wrong.append("no %s pin" % use.lower())
    report.add("supply pins", not wrong, "%s%s" % (", ".join(found) or "none",
                                                   ("; " + "; ".join(wrong)) if wrong else ""))


def check_pin_list(report, layout, path):
    try:
        placed = {row[0]: row for row in signal_pins(layout)}
        listed = {row[0]: row for row in read_pin_list(path)}
    except (ParseError, OSError) as error:
        report.add("pin list", False, "%s: %s" % (path, error))
        return
    wrong = []
    for name in sorted(set(listed) - set(placed)):
        wrong.append("%s is listed but not placed" % name)
    for name in sorted(set(placed) - set(listed)):
        wrong.append("%s is placed but not listed" % name)
    for name in sorted(set(placed) & set(listed)):
        fields = [column for column, here, there in zip(COLUMNS, placed[name], listed[name]) if here != there]
        if fields:
            wrong.append("%s differs in %s (placed %s, listed %s)" % (
                name, " ".join(fields), " ".join(str(value) for value in placed[name][1:]),
                " ".join(str(value) for value in listed[name][1:])))
    report.add("pin list", not wrong, "%d signal pins against %d in %s%s" % (
        len(placed), len(listed), os.path.relpath(path, ROOT) if path.startswith(ROOT) else path,
        (": " + "; ".join(wrong[:4]) + ("; %d more" % (len(wrong) - 4) if len(wrong) > 4 else "")) if wrong
        else ", each equal in layer, shape, place, orientation and status"))


def check_macros(report, layout, lef):
    found = 0
    wrong = []
    used = {}
    for name, entry in sorted(layout.components.items()):
        macro = lef.macros.get(entry["master"])
        if not macro["class"].startswith("BLOCK"):
            continue
        found += 1
        if entry["status"] not in ("PLACED", "FIXED"):
            wrong.append("%s is not placed" % name)
        elif entry["orient"] not in MACRO_ORIENTATIONS:
            wrong.append("%s is %s" % (name, entry["orient"]))
        else:
            label = MACRO_ORIENTATIONS[entry["orient"]]
            used[label] = used.get(label, 0) + 1
    if found == 0:
        wrong.append("no macros")
    report.add("macro orientation", not wrong, "%d macros (%s)%s" % (
        found, ", ".join("%s %d" % item for item in sorted(used.items())),
        ("; " + "; ".join(wrong[:6])) if wrong else ""))


def check_layers(report, collector, stage):
    if stage != "route":
        report.add("routing layers", True, "signal wires not yet routed; supply wires on %s"
                   % " ".join(sorted(collector.supply_layers)))
        return
    wrong = []
    counts = " ".join("%s %d" % (layer, collector.layer_wires[layer]) for layer in sorted(collector.layer_wires))
    for layer in sorted(collector.layer_wires):
        if layer not in SIGNAL_LAYERS:
            wrong.append("%d signal shapes on %s" % (collector.layer_wires[layer], layer))
    if collector.unrouted:
        wrong.append("%d nets unrouted (%s)" % (len(collector.unrouted), ", ".join(collector.unrouted[:4])))
    if not collector.layer_wires:
        wrong.append("no signal wires")
    report.add("routing layers", not wrong, "signal shapes %s%s" % (counts, ("; " + "; ".join(wrong)) if wrong else ""))


def check_placed(report, layout, stage):
    if stage == "floorplan":
        return
    unplaced = [name for name, entry in layout.components.items() if entry["x"] is None]
    report.add("placement", not unplaced, "%d components, %d not placed%s" % (
        len(layout.components), len(unplaced), (" (%s)" % ", ".join(sorted(unplaced)[:4])) if unplaced else ""))


# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------

def check_chains(report, layout, collector, lef, stage, spares):
    if stage == "floorplan":
        report.add("scan chains", True, "not stitched before global placement")
        return
    drivers = {}
    loads = {}
    multiple = set()
    for net, connections in collector.connections.items():
        for component, pin in connections:
            if component == "PIN":
                direction = layout.pins.get(pin, {}).get("direction")
                if direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            if component == "*":
                continue
            entry = layout.components.get(component)
            if entry is None:
                raise ParseError("net %s names unknown component %s" % (net, component))
            macro = lef.macros[entry["master"]]
            direction = macro["pins"].get(pin, [None])[0]
            if direction is None:
                raise ParseError("pin %s of %s is not in its LEF" % (pin, entry["master"]))
            if direction == "OUTPUT":
                if net in drivers:
                    multiple.add(net)
                drivers[net] = (component, pin)
            loads.setdefault((component, pin), net)

    def net_of(component, pin):
        return loads.get((component, pin))

    def pin_net(name):
        return layout.pins.get(name, {}).get("net")

    def back(net, limit=64):
        """Steps back through buffers and inverters; gives the driver and the inversions passed."""
        inversions = 0
        for _ in range(limit):
            if net in multiple:
                return ("MULTIPLE", net), inversions
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver, inversions
            master = layout.components[driver[0]]["master"]
            if BUFFER.match(master) or INVERTER.match(master):
                if INVERTER.match(master):
                    inversions += 1
                net = net_of(driver[0], "A")
                continue
            return driver, inversions
        return None, inversions

    scan_flops = {name for name, entry in layout.components.items()
                  if SCAN_FLOP.match(entry["master"]) and name not in spares.unused}
    spare_flops = sum(1 for name in spares.unused if SCAN_FLOP.match(layout.components[name]["master"]))
    plain_flops = sorted(name for name, entry in layout.components.items() if PLAIN_FLOP.match(entry["master"]))
    first_stage = set()
    reset_net = pin_net("rst_n")
    for name in scan_flops:
        driver, _ = back(net_of(name, "D"))
        if driver == ("PIN", "rst_n") or (driver is None and net_of(name, "D") == reset_net):
            first_stage.add(name)

    stitched = 0
    for name in scan_flops:
        driver, _ = back(net_of(name, "SI"))
        if driver and (driver[0] == "PIN" and driver[1].startswith("scan_in") or
                       driver[0] in scan_flops and driver[1] == "QN"):
            stitched += 1

    lengths = []
    problems = []
    on_chain = set()
    driven_outputs = 0
    for index in range(SCAN_CHAINS):
        port = "scan_out[%d]" % index
        net = pin_net(port)
        if net is None:
            problems.append("%s missing" % port)
            continue
        driver, _ = back(net)
        if driver and driver[0] == "MULTIPLE":
            problems.append("%s: net %s has several drivers" % (port, driver[1]))
            lengths.append(0)
            continue
        if driver is None or driver[0] not in scan_flops:
            problems.append("%s not driven by a scan flop" % port)
            lengths.append(0)
            continue
        driven_outputs += 1
        if driver[0] in first_stage:
            problems.append("chain %d ends on the reset synchronizer's first stage" % index)
        length = 0
        seen = set()
        current = driver
        while current and current[0] in scan_flops:
            if current[0] in seen:
                problems.append("chain %d loops at %s" % (index, current[0]))
                break
            seen.add(current[0])
            length += 1
            current, _ = back(net_of(current[0], "SI"))
        if current != ("PIN", "scan_in[%d]" % index) and not any(p.startswith("chain %d loops" % index)
                                                                  for p in problems):
            problems.append("chain %d starts at %s, not scan_in[%d]" % (index, current, index))
        overlap = seen & on_chain
        if overlap:
            problems.append("chain %d shares %d flops with another" % (index, len(overlap)))
        on_chain |= seen
        lengths.append(length)
    left_out = scan_flops - on_chain
    if left_out:
        problems.append("%d scan flops on no chain (%s)" % (len(left_out), ", ".join(sorted(left_out)[:3])))
    if plain_flops:
        problems.append("%d flops without scan (%s)" % (len(plain_flops), ", ".join(plain_flops[:3])))
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append("lengths differ by %d" % (max(lengths) - min(lengths)))
    text = "%d of %d scan_out driven by a flop, %d of %d SI pins stitched, lengths %s, %d unused spare flops left out" % (
        driven_outputs, SCAN_CHAINS, stitched, len(scan_flops),
        ("%d to %d" % (min(lengths), max(lengths))) if lengths else "none", spare_flops)
    report.add("scan chains", not problems, text + (("; " + "; ".join(problems[:6])) if problems else ""))


# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------

class SpareCells:
    """Spare cells of a layout. A spare is unused while every input is on a net that a TIELO cell drives."""

    def __init__(self, layout, collector, lef):
        self.net_of = {}
        drivers = {}
        for net, connections in collector.connections.items():
            for component, pin in connections:
                if component in ("PIN", "*"):
                    continue
                entry = layout.components.get(component)
                if entry is None:
                    raise ParseError("net %s names unknown component %s" % (net, component))
                self.net_of[(component, pin)] = net
                if lef.macros[entry["master"]]["pins"].get(pin, [None])[0] == "OUTPUT":
                    drivers.setdefault(net, []).append(component)
        self.tie_of = {net: sources[0] for net, sources in drivers.items()
                       if len(sources) == 1 and TIE_LOW.match(layout.components[sources[0]]["master"])}
        self.unused = {}
        self.used = {}
        self.pins = {}
        for name, entry in layout.components.items():
            if not name.startswith(SPARE_PREFIX):
                continue
            signal = [(pin, direction) for pin, (direction, use) in lef.macros[entry["master"]]["pins"].items()
                      if use not in ("POWER", "GROUND")]
            inputs = [(pin, self.net_of.get((name, pin))) for pin, direction in signal if direction == "INPUT"]
            outputs = [(pin, self.net_of[(name, pin)]) for pin, direction in signal
                       if direction == "OUTPUT" and (name, pin) in self.net_of]
            self.pins[name] = (inputs, outputs)
            if all(net in self.tie_of for _, net in inputs):
                self.unused[name] = entry["master"]
            else:
                self.used[name] = entry["master"]


def spare_mixes(folder):
    """Kinds and counts of each kind of cluster, as the layout script sets them
    (spare_mix, and word_mix of the 1.6 GHz grade), each with its tie cell."""
    path = os.path.join(folder, "spares.tcl")
    with open(path) as handle:
        found = re.findall(r"^set\s+(spare_mix|word_mix)\s+\{([^}]*)\}", handle.read(), re.M)
    mixes = {}
    for name, text in found:
        words = text.split()
        if not words or len(words) % 2:
            raise ParseError("%s sets no %s of kinds and counts" % (path, name))
        mix = {}
        for kind, count in zip(words[0::2], words[1::2]):
            mix[kind] = mix.get(kind, 0) + int(count)
        mix["TIELOx1"] = 1
        mixes[name] = mix
    if "spare_mix" not in mixes:
        raise ParseError("%s sets no spare_mix of kinds and counts" % path)
    return mixes


def cell_kind(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def check_spares(report, layout, lef, spares, stage, folder):
    if stage == "floorplan":
        report.add("spare cells", True, "placed after global placement")
        return
    problems = []
    mixes = spare_mixes(folder)
    mix = mixes["spare_mix"]
    clusters = {}
    for name in sorted(spares.pins):
        match = SPARE.match(name)
        if not match:
            problems.append("%s is no spare_cNN_KIND_I name" % name)
            continue
        clusters.setdefault(int(match.group(1)), []).append(name)

    # The DEF writes a FIRM instance as FIXED.
    loose = sorted(name for name in spares.pins if layout.components[name]["status"] != "FIXED")
    if loose:
        problems.append("not FIRM: %d (%s)" % (len(loose), ", ".join(
            "%s %s" % (name, layout.components[name]["status"]) for name in loose[:3])))

    # each cluster: its mix, one tie cell, unused spares on that cell's net alone
    wrong_mix = []
    wrong_ties = []
    off_tie = []
    driving = []
    for cluster, names in sorted(clusters.items()):
        kinds = {}
        for name in names:
            kind = cell_kind(layout.components[name]["master"])
            kinds[kind] = kinds.get(kind, 0) + 1
        if kinds not in mixes.values():
            wrong_mix.append("spare_c%02d" % cluster)
        ties = [name for name in names if TIE_LOW.match(layout.components[name]["master"])]
        tie_nets = [net for _, net in spares.pins[ties[0]][1]] if len(ties) == 1 else []
        if len(tie_nets) != 1:
            wrong_ties.append("spare_c%02d" % cluster)
            continue
        for name in names:
            if name not in spares.unused or name in ties:
                continue
            inputs, outputs = spares.pins[name]
            off_tie += ["%s/%s on %s" % (name, pin, net) for pin, net in inputs if net != tie_nets[0]]
            driving += ["%s/%s drives %s" % (name, pin, net) for pin, net in outputs]
    if wrong_mix:
        problems.append("mix other than spares.tcl's: %d clusters (%s)" % (len(wrong_mix), ", ".join(wrong_mix[:4])))
    if wrong_ties:
        problems.append("not one TIELO cell on a net: %d clusters (%s)" % (len(wrong_ties), ", ".join(wrong_ties[:4])))
    if off_tie:
        problems.append("unused spare inputs off their cluster's tie net: %d (%s)" % (len(off_tie), ", ".join(off_tie[:3])))
    if driving:
        problems.append("unused spare outputs connected: %d (%s)" % (len(driving), ", ".join(driving[:3])))

    # used flops and clock gates must have left every tie net
    partial = []
    for name in sorted(spares.used):
        if not re.match(r"^(SDF|ICG)", spares.used[name]):
            continue
        tied = ["%s %s" % (pin, "open" if net is None else "on " + net) for pin, net in spares.pins[name][0]
                if net is None or net in spares.tie_of]
        if tied:
            partial.append("%s %s" % (name, " ".join(tied)))
    if partial:
        problems.append("used spare flops or clock gates partly on a tie net or open: %d (%s)" % (len(partial), "; ".join(partial[:3])))
    if not spares.pins:
        problems.append("no spare cells")

    def area(names):
        return sum(lef.macros[layout.components[name]["master"]]["size"][0] *
                   lef.macros[layout.components[name]["master"]]["size"][1] for name in names)

    text = "%d clusters of %s cells, %d unused (%.1f um2), %d used (%.1f um2)" % (
        len(clusters), " or ".join(str(sum(each.values())) for each in mixes.values()),
        len(spares.unused), area(spares.unused), len(spares.used), area(spares.used))
    report.add("spare cells", not problems, text + (("; " + "; ".join(problems)) if problems else ""))
    for label, names in (("unused", spares.unused), ("used", spares.used)):
        kinds = {}
        for name in names:
            kind = cell_kind(names[name])
            kinds[kind] = kinds.get(kind, 0) + 1
        if kinds:
            print("  %-4s  %-*s %s %s" % ("", report.width, "", label, ", ".join(
                "%d %s" % (kinds[kind], kind) for kind in sorted(kinds, key=lambda key: (-kinds[key], key)))))


# ---------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------

def read_tcl_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+(\w+)\s+([-+.\w]+)\s*$", line)
            if match and match.group(1) not in values:
                values[match.group(1)] = match.group(2)
    return values


def check_settings(report, folder):
    wrong = []
    found = []
    for name, variable, want in FLOW_SETTINGS:
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            wrong.append("%s is missing" % path)
            continue
        values = read_tcl_settings(path)
        if variable not in values:
            wrong.append("%s sets no %s" % (name, variable))
            continue
        try:
            value = float(values[variable])
        except ValueError:
            wrong.append("%s sets %s to %s" % (name, variable, values[variable]))
            continue
        if abs(value - want) > 1e-9:
            wrong.append("%s sets %s to %s, not %g" % (name, variable, values[variable], want))
        else:
            found.append("%s %s" % (variable, values[variable]))
    layers = []
    for path in sorted(glob.glob(os.path.join(folder, "*.tcl"))):
        with open(path) as handle:
            for line in handle:
                match = re.search(r"^\s*set_routing_layers\b.*-signal\s+(\S+)", line)
                if match:
                    layers.append((os.path.basename(path), match.group(1)))
    if not layers:
        wrong.append("no set_routing_layers -signal in %s" % folder)
    for name, value in layers:
        if value != ROUTING_LAYERS:
            wrong.append("%s routes signals on %s, not %s" % (name, value, ROUTING_LAYERS))
    if layers and all(value == ROUTING_LAYERS for _, value in layers):
        found.append("signal layers %s" % ROUTING_LAYERS)
    report.add("flow settings", not wrong, "%s: %s" % (os.path.relpath(folder, ROOT), "; ".join(wrong) if wrong else ", ".join(found)))


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a layout to the floorplan and scan targets.")
    parser.add_argument("def_file", help="floorplan, placed or routed DEF")
    parser.add_argument("--stage", required=True, choices=["floorplan", "place", "route"])
    parser.add_argument("--floorplan", help="floorplan DEF for the utilization target "
                                            "(default: 2_floorplan.def beside the DEF)")
    parser.add_argument("--flow", default=os.path.join(ROOT, "flow"),
                        help="folder of the layout scripts whose settings are held to the targets")
    parser.add_argument("--pins", help="pin list that every signal pin must equal (flow/pins_*.txt)")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's technology, "
                                                       "cells and fakeram_256x64)")
    args = parser.parse_args()

    print("check_floorplan: %s, stage %s" % (args.def_file, args.stage))
    report = Report(18)
    try:
        lef = Lef()
        for path in args.lef or [os.path.join(PLATFORM, name) for name in LEF_FILES]:
            lef.read(path)
        collector = NetCollector(lef)
        layout = Layout(args.def_file, lef, collector)
        for section in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            if section not in layout.sections:
                raise ParseError("no %s section" % section)
        if layout.die is None or layout.dbu is None:
            raise ParseError("no DIEAREA or UNITS")
        floorplan = args.floorplan or os.path.join(os.path.dirname(args.def_file), "2_floorplan.def")
        check_utilization(report, layout, lef, args.stage, floorplan)
        check_outline(report, layout)
        check_keepout(report, layout, collector, args.stage)
        check_pins(report, layout)
        if args.pins:
            check_pin_list(report, layout, args.pins)
        check_macros(report, layout, lef)
        check_layers(report, collector, args.stage)
        check_placed(report, layout, args.stage)
        spares = SpareCells(layout, collector, lef)
        check_chains(report, layout, collector, lef, args.stage, spares)
        check_spares(report, layout, lef, spares, args.stage, args.flow)
        check_settings(report, args.flow)
    except (ParseError, OSError, KeyError) as error:
        print("FAIL check_floorplan: cannot read the layout: %s" % error)
        return 1

    missed = report.missed()
    if missed:
        print("FAIL check_floorplan: %d of %d checks missed (%s)" % (len(missed), len(report.results), ", ".join(missed)))
        return 1
    print("PASS check_floorplan: %d checks" % len(report.results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
