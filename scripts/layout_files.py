# ==============================================================
# layout_files.py  strict DEF and LEF readers for the checks
# ==============================================================

import gzip
import re

TOKEN = re.compile(r'"[^"]*"|\S+')


class ParseError(Exception):
    pass


class Report:
    """PASS and FAIL lines of a check, one per item, kept for the verdict."""

    def __init__(self, width):
        self.width = width
        self.results = []

    def add(self, name, passed, text):
        self.results.append((name, passed))
        print("  %-4s  %-*s %s" % ("PASS" if passed else "FAIL", self.width, name, text))

    def missed(self):
        return [name for name, passed in self.results if not passed]


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def unescape(name):
    if "\\" not in name:
        return name
    return re.sub(r"\\(.)", r"\1", name)


# ---------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------

def transform(x, y, orient):
    table = {
        "N":  (x, y),   "S":  (-x, -y), "W":  (-y, x),  "E":  (y, -x),
        "FN": (-x, y),  "FS": (x, -y),  "FW": (y, x),   "FE": (-y, -x),
    }
    if orient not in table:
        raise ParseError("unknown orientation %s" % orient)
    return table[orient]


def orient_rect(rect, orient):
    x1, y1 = transform(rect[0], rect[1], orient)
    x2, y2 = transform(rect[2], rect[3], orient)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def covered(target, rects):
    """True when the union of rects covers the target rectangle."""
    xs = sorted({target[0], target[2]} | {r[i] for r in rects for i in (0, 2)
                                           if target[0] < r[i] < target[2]})
    ys = sorted({target[1], target[3]} | {r[i] for r in rects for i in (1, 3)
                                           if target[1] < r[i] < target[3]})
    for i in range(len(xs) - 1):
        cx = (xs[i] + xs[i + 1]) / 2.0
        for j in range(len(ys) - 1):
            cy = (ys[j] + ys[j + 1]) / 2.0
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                return False
    return True


# ---------------------------------------------------------------
# LEF
# ---------------------------------------------------------------

class Lef:
    def __init__(self):
        self.dbu = None
        self.layers = {}      # name -> {"type", "width", "order"}
        self.vias = {}        # name -> {layer: [rect in um]}
        self.macros = {}      # name -> {"class", "size", "pins": {name: (direction, use)}}

    def read(self, path):
        with open_text(path) as handle:
            lines = handle.read().split("\n")
        index = 0
        count = len(lines)
        while index < count:
            words = lines[index].split()
            index += 1
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "DATABASE" and len(words) > 2:
                self.dbu = int(float(words[2]))
            elif words[0] == "LAYER" and len(words) == 2:
                index = self._layer(lines, index, words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                index = self._via(lines, index, words[1])
            elif words[0] == "MACRO" and len(words) == 2:
                index = self._macro(lines, index, words[1])
        return self

    def _layer(self, lines, index, name):
        layer = {"type": None, "width": 0.0, "order": len(self.layers)}
        while True:
            words = lines[index].split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["TYPE"]:
                layer["type"] = words[1]
            elif words[:1] == ["WIDTH"]:
                layer["width"] = float(words[1])
        self.layers[name] = layer
        return index

    def _via(self, lines, index, name):
        shapes = {}
        layer = None
        while True:
            words = lines[index].split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.setdefault(layer, []).append(tuple(float(v) for v in words[1:5]))
        self.vias[name] = shapes
        return index

    def _macro(self, lines, index, name):
        macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
        pin = None
        depth = 0
        while True:
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[:2] == ["END", name] and depth == 0:
                break
            if words[0] == "PIN" and depth == 0:
                pin = words[1]
                macro["pins"][pin] = ["", "SIGNAL"]
                depth = 1
            elif words[0] in ("PORT", "OBS"):
                depth += 1
            elif words[0] == "END" and depth > 0:
                depth -= 1
            elif words[0] == "CLASS" and depth == 0:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE" and depth == 0:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "DIRECTION" and pin and depth == 1:
                macro["pins"][pin][0] = words[1]
            elif words[0] == "USE" and pin and depth == 1:
                macro["pins"][pin][1] = words[1]
        self.macros[name] = macro
        return index


# ---------------------------------------------------------------
# DEF
# ---------------------------------------------------------------

def statements(path):
    """Yields each DEF statement as a list of tokens, without the semicolon."""
    current = []
    with open_text(path) as handle:
        for line in handle:
            for token in TOKEN.findall(line):
                if token.startswith("#") and not current:
                    break
                if current == ["END"]:
                    # section ends carry no semicolon
                    yield ["END", token]
                    current = []
                elif token == ";":
                    yield current
                    current = []
                elif token.endswith(";") and not token.startswith('"') and not token.endswith("\\;"):
                    current.append(token[:-1])
                    yield current
                    current = []
                else:
                    current.append(token)
    if current:
        raise ParseError("file ends inside a statement: %s" % " ".join(current[:8]))


class Def:
    """Reads the parts of a DEF that the checks use, and refuses what it does not know."""

    SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "STYLES",
                        "PINPROPERTIES"}

    def __init__(self, path, lef, on_net=None, on_special=None, wiring=True):
        self.path = path
        self.wiring = wiring
        self.lef = lef
        self.on_net = on_net
        self.on_special = on_special
        self.dbu = None
        self.die = None
        self.rows = []
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.fills = []
        self.sections = set()
        self.counts = {}
        self._read()

    # -- top level -------------------------------------------------

    def _read(self):
        stream = statements(self.path)
        for words in stream:
            if not words:
                raise ParseError("empty statement")
            key = words[0]
            if key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
                       "HISTORY", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"):
                continue
            if key == "UNITS":
                self.dbu = int(words[3])
            elif key == "DIEAREA":
                points = self._points(words[1:])
                if len(points) != 2:
                    raise ParseError("DIEAREA is a polygon, not a rectangle")
                (x1, y1), (x2, y2) = points
                self.die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            elif key == "ROW":
                self._row(words)
            elif key == "END" and words[1:] == ["DESIGN"]:
                self.sections.add("END DESIGN")
                break
            elif key in self.SKIPPED_SECTIONS:
                self._section(stream, key, None)
            elif key == "VIAS":
                self._section(stream, key, self._via)
            elif key == "NONDEFAULTRULES":
                self._section(stream, key, self._rule)
            elif key == "COMPONENTS":
                self._section(stream, key, self._component)
            elif key == "PINS":
                self._section(stream, key, self._pin)
            elif key == "BLOCKAGES":
                self._section(stream, key, self._blockage)
            elif key == "FILLS":
                self._section(stream, key, self._fill)
            elif key == "SPECIALNETS":
                self._section(stream, key, self._special_net if self.wiring else None)
            elif key == "NETS":
                self._section(stream, key, self._net if self.wiring else None)
            else:
                raise ParseError("unknown statement %s" % " ".join(words[:6]))
        if "END DESIGN" not in self.sections:
            raise ParseError("no END DESIGN")

    def _section(self, stream, key, handler):
        self.sections.add(key)
        count = 0
        for words in stream:
            if words == ["END", key]:
                self.counts[key] = count
                return
            if not words or words[0] != "-":
                raise ParseError("%s: unexpected %s" % (key, " ".join(words[:6])))
            count += 1
            if handler:
                try:
                    handler(words)
                except (IndexError, ValueError) as error:
                    raise ParseError("%s: cannot read %s (%s)" % (key, " ".join(words[:8]), error))
        raise ParseError("no END %s" % key)

    # -- helpers ---------------------------------------------------

    @staticmethod
    def _points(words):
        points = []
        index = 0
        while index < len(words):
            if words[index] != "(":
                raise ParseError("expected a point at %s" % " ".join(words[index:index + 4]))
            end = words.index(")", index)
            values = words[index + 1:end]
            points.append((int(values[0]), int(values[1])))
            index = end + 1
        return points

    def _row(self, words):
        site = words[2]
        x, y = int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = int(words[11]), int(words[12])
        self.rows.append((site, x, y, count_x, count_y, step_x, step_y))

    def row_box(self, site_height):
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            width = max(count_x - 1, 0) * step_x
            height = max(count_y - 1, 0) * step_y
            boxes.append((x, y, x + width, y + height + site_height))
        return boxes

    # -- VIAS and NONDEFAULTRULES ----------------------------------

    def _via(self, words):
        name = words[1]
        shapes = {}
        index = 2
        params = {}
        while index < len(words):
            if words[index] != "+":
                raise ParseError("VIAS %s: unexpected %s" % (name, words[index]))
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                (x1, y1), (x2, y2) = self._points(words[index + 3:index + 11])
                shapes.setdefault(layer, []).append((x1, y1, x2, y2))
                index += 11
            elif key == "MASK":
                index += 3
            elif key == "POLYGON":
                layer = words[index + 2]
                end = index + 3
                while end < len(words) and words[end] != "+":
                    end += 1
                points = self._points(words[index + 3:end])
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                shapes.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
                index = end
            elif key in ("VIARULE", "PATTERN"):
                params[key] = words[index + 2]
                index += 3
            elif key == "LAYERS":
                params[key] = words[index + 2:index + 5]
                index += 5
            elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                params[key] = [int(v) for v in words[index + 2:index + 4]]
                index += 4
            elif key in ("ENCLOSURE", "OFFSET"):
                params[key] = [int(v) for v in words[index + 2:index + 6]]
                index += 6
            else:
                raise ParseError("VIAS %s: unknown %s" % (name, key))
        if "VIARULE" in params:
            bottom, cut, top = params["LAYERS"]
            cut_w, cut_h = params["CUTSIZE"]
            space_x, space_y = params.get("CUTSPACING", [0, 0])
            rows, cols = params.get("ROWCOL", [1, 1])
            enc = params.get("ENCLOSURE", [0, 0, 0, 0])
            origin = params.get("ORIGIN", [0, 0])
            offset = params.get("OFFSET", [0, 0, 0, 0])
            width = cols * cut_w + (cols - 1) * space_x
            height = rows * cut_h + (rows - 1) * space_y
            for layer, ex, ey, ox, oy in ((bottom, enc[0], enc[1], offset[0], offset[1]),
                                          (top, enc[2], enc[3], offset[2], offset[3]),
                                          (cut, 0, 0, 0, 0)):
                cx = origin[0] + ox
                cy = origin[1] + oy
                shapes.setdefault(layer, []).append(
                    (cx - width // 2 - ex, cy - height // 2 - ey, cx + width // 2 + ex, cy + height // 2 + ey))
        self.vias[name] = shapes

    def _rule(self, words):
        name = words[1]
        widths = {}
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "LAYER":
                layer = words[index + 2]
                index += 3
                while index < len(words) and words[index] != "+":
                    if words[index] == "WIDTH":
                        widths[layer] = int(words[index + 1])
                    index += 1
            else:
                index += 1
        self.rules[name] = widths

    def via_shapes(self, name):
        """Metal and cut rectangles of a via in DBU, around its origin."""
        if name in self.vias:
            return self.vias[name]
        if name in self.lef.vias:
            scale = self.dbu
            return {layer: [tuple(int(round(v * scale)) for v in rect) for rect in rects]
                    for layer, rects in self.lef.vias[name].items()}
        raise ParseError("via %s is defined in neither the DEF nor the LEF" % name)

    # -- COMPONENTS ------------------------------------------------

    def _component(self, words):
        name = unescape(words[1])
        master = words[2]
        entry = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
        index = 3
        while index < len(words):
            if words[index] != "+":
                raise ParseError("component %s: unexpected %s" % (name, words[index]))
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                entry["status"] = key
                entry["x"] = int(words[index + 3])
                entry["y"] = int(words[index + 4])
                entry["orient"] = words[index + 6]
                index += 7
            elif key == "UNPLACED":
                index += 2
            elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                index += 3
            elif key == "HALO":
                index += 7 if words[index + 2] == "SOFT" else 6
            elif key == "ROUTEHALO":
                index += 5
            elif key == "PROPERTY":
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise ParseError("component %s: unknown %s" % (name, key))
        self.components[name] = entry

    def component_box(self, name):
        entry = self.components[name]
        macro = self.lef.macros.get(entry["master"])
        if macro is None:
            raise ParseError("master %s of %s is in no LEF" % (entry["master"], name))
        width = int(round(macro["size"][0] * self.dbu))
        height = int(round(macro["size"][1] * self.dbu))
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)

    # -- PINS ------------------------------------------------------

    def _pin(self, words):
        name = unescape(words[1])
        pin = {"net": None, "special": False, "direction": None, "use": "SIGNAL", "ports": []}
        port = {"shapes": [], "place": None}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ParseError("pin %s: unexpected %s" % (name, words[index]))
            key = words[index + 1]
            if key == "NET":
                pin["net"] = unescape(words[index + 2])
                index += 3
            elif key == "SPECIAL":
                pin["special"] = True
                index += 2
            elif key == "DIRECTION":
                pin["direction"] = words[index + 2]
                index += 3
            elif key == "USE":
                pin["use"] = words[index + 2]
                index += 3
            elif key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                index += 3
            elif key.startswith("ANTENNA"):
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
            elif key == "PORT":
                if port["shapes"] or port["place"]:
                    pin["ports"].append(port)
                port = {"shapes": [], "place": None}
                index += 2
            elif key == "LAYER":
                layer = words[index + 2]
                index += 3
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                (x1, y1), (x2, y2) = self._points(words[index:index + 8])
                port["shapes"].append((layer, (x1, y1, x2, y2)))
                index += 8
            elif key == "POLYGON":
                layer = words[index + 2]
                end = index + 3
                while end < len(words) and words[end] != "+":
                    end += 1
                points = self._points(words[index + 3:end])
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                index = end
            elif key == "VIA":
                via = words[index + 2]
                x, y = int(words[index + 4]), int(words[index + 5])
                for layer, rects in self.via_shapes(via).items():
                    for rect in rects:
                        port["shapes"].append((layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)))
                index += 7
            elif key in ("PLACED", "FIXED", "COVER"):
                port["place"] = (key, int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            else:
                raise ParseError("pin %s: unknown %s" % (name, key))
        if port["shapes"] or port["place"]:
            pin["ports"].append(port)
        self.pins[name] = pin

    def pin_shapes(self, name):
        """Absolute shapes of a pin as (layer, rect); a port that is not placed gives None."""
        result = []
        for port in self.pins[name]["ports"]:
            if port["place"] is None:
                return None
            status, x, y, orient = port["place"]
            for layer, rect in port["shapes"]:
                r = orient_rect(rect, orient)
                result.append((layer, (r[0] + x, r[1] + y, r[2] + x, r[3] + y)))
        return result

    # -- BLOCKAGES and FILLS ---------------------------------------

    def _blockage(self, words):
        entry = {"kind": words[1], "layer": None, "soft": False, "partial": None, "rects": []}
        index = 2
        if words[1] == "LAYER":
            entry["layer"] = words[2]
            index = 3
        elif words[1] != "PLACEMENT":
            raise ParseError("blockage of unknown kind %s" % words[1])
        while index < len(words):
            token = words[index]
            if token == "+":
                key = words[index + 1]
                if key == "SOFT":
                    entry["soft"] = True
                    index += 2
                elif key == "PARTIAL":
                    entry["partial"] = float(words[index + 2])
                    index += 3
                elif key in ("PUSHDOWN", "SLOTS", "FILLS", "EXCEPTPGNET"):
                    index += 2
                elif key in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
                    index += 3
                else:
                    raise ParseError("blockage: unknown %s" % key)
            elif token == "RECT":
                (x1, y1), (x2, y2) = self._points(words[index + 1:index + 9])
                entry["rects"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 9
            elif token == "POLYGON":
                end = index + 1
                while end < len(words) and words[end] not in ("RECT", "POLYGON", "+"):
                    end += 1
                points = self._points(words[index + 1:end])
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                entry["rects"].append((min(xs), min(ys), max(xs), max(ys)))
                entry["polygon"] = True
                index = end
            else:
                raise ParseError("blockage: unexpected %s" % token)
        self.blockages.append(entry)

    def _fill(self, words):
        if words[1] == "LAYER":
            layer = words[2]
            index = 3
            while index < len(words):
                token = words[index]
                if token == "+":
                    index += 3 if words[index + 1] == "MASK" else 2
                elif token == "RECT":
                    (x1, y1), (x2, y2) = self._points(words[index + 1:index + 9])
                    self.fills.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                    index += 9
                elif token == "POLYGON":
                    end = index + 1
                    while end < len(words) and words[end] not in ("RECT", "POLYGON", "+"):
                        end += 1
                    points = self._points(words[index + 1:end])
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    self.fills.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    index = end
                else:
                    raise ParseError("fill: unexpected %s" % token)
        elif words[1] == "VIA":
            via = words[2]
            index = 3
            while index < len(words) and words[index] == "+":
                index += 3 if words[index + 1] == "MASK" else 2
            for x, y in self._points(words[index:]):
                for layer, rects in self.via_shapes(via).items():
                    for rect in rects:
                        self.fills.append((layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)))
        else:
            raise ParseError("fill of unknown kind %s" % words[1])

    # -- NETS and SPECIALNETS --------------------------------------

    @staticmethod
    def _connections(words, index):
        connections = []
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            inside = words[index + 1:end]
            if len(inside) < 2:
                raise ParseError("connection %s" % " ".join(inside))
            connections.append((unescape(inside[0]), unescape(inside[1])))
            index = end + 1
        return connections, index

    def _route_point(self, words, index):
        end = words.index(")", index)
        values = words[index + 1:end]
        if len(values) not in (2, 3):
            raise ParseError("route point %s" % " ".join(values))
        return values, end + 1

    def _net(self, words):
        name = unescape(words[1])
        connections, index = self._connections(words, 2)
        net = {"name": name, "connections": connections, "wires": [], "vias": [], "patches": [],
               "rule": None, "use": "SIGNAL", "routed": False}
        while index < len(words):
            if words[index] != "+":
                raise ParseError("net %s: unexpected %s" % (name, words[index]))
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                net["routed"] = True
                index = self._regular_wiring(words, index + 2, net)
            elif key == "USE":
                net["use"] = words[index + 2]
                index += 3
            elif key == "NONDEFAULTRULE":
                net["rule"] = words[index + 2]
                index += 3
            elif key in ("SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "XTALK", "FREQUENCY"):
                index += 3
            elif key == "FIXEDBUMP":
                index += 2
            elif key == "PROPERTY":
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise ParseError("net %s: unknown %s" % (name, key))
        if self.on_net:
            self.on_net(net)

    def _regular_wiring(self, words, index, net):
        layer = None
        last = None
        while index < len(words) and words[index] != "+":
            token = words[index]
            if token == "NEW":
                layer = None
                last = None
                index += 1
                continue
            if layer is None:
                layer = token
                index += 1
                continue
            if token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                values, index = self._route_point(words, index)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    net["wires"].append((layer, last, (x, y)))
                last = (x, y)
            elif token == "RECT":
                end = words.index(")", index + 2)
                values = [int(v) for v in words[index + 2:end]]
                if len(values) != 4 or last is None:
                    raise ParseError("net %s: patch %s" % (net["name"], " ".join(words[index:end + 1])))
                net["patches"].append((layer, (last[0] + values[0], last[1] + values[1],
                                               last[0] + values[2], last[1] + values[3])))
                index = end + 1
            elif token == "VIRTUAL":
                values, index = self._route_point(words, index + 1)
                last = (int(values[0]), int(values[1]))
            else:
                via = token
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = words[index]
                    index += 1
                else:
                    orient = "N"
                if last is None:
                    raise ParseError("net %s: via %s without a point" % (net["name"], via))
                net["vias"].append((via, last, orient))
                for metal in self._via_metals(via):
                    if metal != layer:
                        layer = metal
        return index

    def _via_metals(self, via):
        names = [l for l in self.via_shapes(via) if self.lef.layers.get(l, {}).get("type") == "ROUTING"]
        return sorted(names, key=lambda l: self.lef.layers[l]["order"])

    def _special_net(self, words):
        name = unescape(words[1])
        connections, index = self._connections(words, 2)
        net = {"name": name, "connections": connections, "wires": [], "vias": [], "rects": [], "use": None}
        while index < len(words):
            if words[index] != "+":
                raise ParseError("special net %s: unexpected %s" % (name, words[index]))
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index = self._special_wiring(words, index + (3 if key == "SHIELD" else 2), net)
            elif key == "RECT":
                layer = words[index + 2]
                (x1, y1), (x2, y2) = self._points(words[index + 3:index + 11])
                net["rects"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                index += 11
            elif key == "POLYGON":
                layer = words[index + 2]
                end = index + 3
                while end < len(words) and words[end] != "+":
                    end += 1
                points = self._points(words[index + 3:end])
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                net["rects"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                index = end
            elif key == "VIA":
                via = words[index + 2]
                index += 3
                orient = "N"
                if words[index] != "(":
                    orient = words[index]
                    index += 1
                end = index
                while end < len(words) and words[end] == "(":
                    end = words.index(")", end) + 1
                for x, y in self._points(words[index:end]):
                    net["vias"].append((via, (x, y), orient))
                index = end
            elif key == "USE":
                net["use"] = words[index + 2]
                index += 3
            elif key in ("VOLTAGE", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT"):
                index += 3
            elif key == "FIXEDBUMP":
                index += 2
            elif key == "PROPERTY":
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise ParseError("special net %s: unknown %s" % (name, key))
        if self.on_special:
            self.on_special(net)

    def _special_wiring(self, words, index, net):
        layer = None
        width = None
        last = None
        while index < len(words):
            token = words[index]
            if token == "NEW":
                layer = None
                last = None
                index += 1
                continue
            if layer is None:
                if token == "+":
                    break
                layer = token
                width = int(words[index + 1])
                index += 2
                continue
            if token == "+":
                key = words[index + 1]
                if key in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                break
            if token == "(":
                values, index = self._route_point(words, index)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    net["wires"].append((layer, width, last, (x, y)))
                last = (x, y)
            elif token == "DO":
                count_x, count_y = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = int(words[index + 5]), int(words[index + 6])
                via, origin, orient = net["vias"].pop()
                for i in range(count_x):
                    for j in range(count_y):
                        net["vias"].append((via, (origin[0] + i * step_x, origin[1] + j * step_y), orient))
                index += 7
            else:
                via = token
                index += 1
                orient = "N"
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = words[index]
                    index += 1
                if last is None:
                    raise ParseError("special net %s: via %s without a point" % (net["name"], via))
                net["vias"].append((via, last, orient))
        return index
