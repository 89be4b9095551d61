#!/usr/bin/env python3
# ==============================================================
# eco_picture.py  ECO spares and wires on the die
# ==============================================================

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"^spare_c(\d+)_")
TIE = re.compile(r"^spare_c\d+_tie$")
SRAM_MASTER = "fakeram_256x64"
LEF_FILES = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]

# ---------------------------------------------------------------
# Picture
# ---------------------------------------------------------------

IMAGE_WIDTH     = 900               # px
MARGIN_UM       = 4.0
MARKER_UM       = 3.0               # used spare, square
WIRE_UM         = 0.45              # drawn width of every routed segment
VIA_UM          = 0.8
LEGEND_ROW_UM   = 7.0
LEGEND_SWATCH_UM = 4.0

# name, fill, frame, dither, frame width
STYLES = [
    ("die",      None,     0x000000, 1, 2),
    ("sram",     0xd8e4f0, 0x30507a, 0, 1),
    ("cluster",  0xb0b0b0, 0x707070, 0, 1),
    ("wire",     0x0060ff, 0x0060ff, 0, 1),
    ("used",     0xff0000, 0xa00000, 0, 1),
    ("text",     None,     0x000000, 1, 1),
]


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


# ---------------------------------------------------------------
# LEF sizes
# ---------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError("LEF file not found: %s" % path)
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError("%s: unparsed SIZE line in %s: %s" % (path, macro, line.strip()))
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if SRAM_MASTER not in sizes:
        raise InputError("no SIZE for %s in the LEF files" % SRAM_MASTER)
    return sizes


# ---------------------------------------------------------------
# DEF reader
# ---------------------------------------------------------------

class Design:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.components = {}        # name -> (master, x, y, orient), DEF units
        self.nets = {}              # name -> (pins, wires, vias)


def statements(lines):
    """Yields the token lists of one section's statements, each ending at ';'."""
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
        elif ";" in words:
            while ";" in words:
                end = words.index(";")
                yield words[:end + 1]
                words = words[end + 1:]
    if words:
        raise InputError("DEF ends inside a statement: %s" % " ".join(words[:8]))


def parse_point(words, at, last):
    if words[at] != "(":
        raise InputError("expected '(' in routing, found %s" % words[at])
    close = words.index(")", at)
    values = words[at + 1:close]
    if len(values) not in (2, 3):
        raise InputError("unparsed point: %s" % " ".join(words[at:close + 1]))
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), close + 1


def parse_routing(words, start):
    """Wire paths, vias and rectangles of one net's routing from words[start]."""
    wires, vias = [], []
    at = start
    path, layer, last = [], None, (0, 0)

    def finish():
        if len(path) > 1:
            wires.append((layer, list(path)))
        del path[:]

    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            finish()
            layer = words[at + 1]
            at += 2
        elif word in ("+", ";"):
            break
        elif word == "(":
            point, at = parse_point(words, at, last)
            path.append(point)
            last = point
        elif word == "RECT":
            if words[at + 1] != "(" or words[at + 6] != ")":
                raise InputError("unparsed RECT: %s" % " ".join(words[at:at + 7]))
            dx1, dy1, dx2, dy2 = (int(v) for v in words[at + 2:at + 6])
            vias.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            at += 7
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            at += 2
        elif word == "TAPER":
            at += 1
        elif word == "VIRTUAL":
            finish()
            at += 1
        else:
            vias.append((word, (last[0], last[1], last[0], last[1])))
            at += 1
    finish()
    return wires, vias, at


def read_def(path, net_pattern):
    if not os.path.isfile(path):
        raise InputError("DEF file not found: %s" % path)
    design = Design()
    section = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                design.dbu = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(w) for w in words if re.match(r"^-?\d+$", w)]
                if len(numbers) < 4 or len(numbers) % 2:
                    raise InputError("unparsed DIEAREA: %s" % line.strip())
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "COMPONENTS":
                read_components(lines, design)
                section = "COMPONENTS"
            elif head == "NETS":
                read_nets(lines, design, net_pattern)
                section = "NETS"
    if design.dbu is None or design.die is None:
        raise InputError("%s: no UNITS or DIEAREA line" % path)
    if not design.components:
        raise InputError("%s: no COMPONENTS section" % path)
    if section != "NETS":
        raise InputError("%s: no NETS section" % path)
    return design


def read_components(lines, design):
    for words in statements(until(lines, "COMPONENTS")):
        if words[0] != "-":
            raise InputError("unparsed component: %s" % " ".join(words))
        name, master = unescape(words[1]), words[2]
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                if words[at + 1] != "(" or words[at + 4] != ")":
                    raise InputError("unparsed placement of %s" % name)
                design.components[name] = (master, int(words[at + 2]), int(words[at + 3]), words[at + 5])
                break


def read_nets(lines, design, pattern):
    for words in statements(until(lines, "NETS")):
        if words[0] != "-":
            raise InputError("unparsed net: %s" % " ".join(words[:8]))
        name = unescape(words[1])
        if not fnmatch.fnmatchcase(name, pattern):
            continue
        pins = []
        at = 2
        while at < len(words) and words[at] == "(":
            pins.append((unescape(words[at + 1]), words[at + 2]))
            at += 4
        wires, vias = [], []
        while at < len(words):
            if words[at] == "+" and words[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                more_wires, more_vias, at = parse_routing(words, at + 1)
                wires.extend(more_wires)
                vias.extend(more_vias)
            else:
                at += 1
        design.nets[name] = (pins, wires, vias)


def until(lines, section):
    for line in lines:
        if line.split()[:2] == ["END", section]:
            return
        yield line
    raise InputError("no END %s line" % section)


# ---------------------------------------------------------------
# Used spares table
# ---------------------------------------------------------------

def read_used(path):
    if not os.path.isfile(path):
        raise InputError("used-spares table not found: %s" % path)
    used = []
    with open(path) as table:
        header = table.readline().split()
        if header != ["gate", "spare", "kind", "x", "y"]:
            raise InputError("%s: header is not 'gate spare kind x y'" % path)
        for number, line in enumerate(table, 2):
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise InputError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
            try:
                used.append((words[0], words[1], words[2], float(words[3]), float(words[4])))
            except ValueError:
                raise InputError("%s:%d: unparsed location: %s" % (path, number, line.strip()))
    if not used:
        raise InputError("%s: no spares listed" % path)
    return used


# ---------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------

def footprint(component, sizes, dbu):
    master, x, y, orient = component
    if master not in sizes:
        raise InputError("no LEF SIZE for %s" % master)
    width, height = (round(v * dbu) for v in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def cluster_boxes(design, sizes):
    clusters = {}
    for name, component in design.components.items():
        match = SPARE.match(name)
        if not match:
            continue
        box = footprint(component, sizes, design.dbu)
        old = clusters.get(match.group(1), box)
        clusters[match.group(1)] = (min(old[0], box[0]), min(old[1], box[1]),
                                    max(old[2], box[2]), max(old[3], box[3]))
    return clusters


def check_used(design, used, sizes):
    """Used spares as DEF boxes, after comparing the table with the DEF."""
    boxes = []
    for gate, spare, kind, x, y in used:
        if spare not in design.components:
            raise InputError("spare %s of gate %s is not placed in the DEF" % (spare, gate))
        component = design.components[spare]
        if abs(component[1] - x * design.dbu) > 1 or abs(component[2] - y * design.dbu) > 1:
            raise InputError("spare %s is at (%.3f, %.3f) in the DEF, not (%.3f, %.3f)" %
                             (spare, component[1] / design.dbu, component[2] / design.dbu, x, y))
        boxes.append(footprint(component, sizes, design.dbu))
    listed = {row[1] for row in used}
    on_nets = {pin[0] for name, (pins, _, _) in design.nets.items() if not TIE.match(name)
               for pin in pins if SPARE.match(pin[0]) and not TIE.match(pin[0])}
    missing = sorted(on_nets - listed)
    if missing:
        raise InputError("spares on the drawn nets but not in the table: %s" % " ".join(missing[:10]))
    return boxes


# ---------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------

def build_layout(design, sram_boxes, clusters, used_boxes, nets_label):
    layout = db.Layout()
    layout.dbu = 1.0 / design.dbu
    top = layout.create_cell("eco_picture")
    layers = {name: layout.layer(number, 0, name) for number, (name, *_) in enumerate(STYLES, 1)}
    shapes = {name: top.shapes(index) for name, index in layers.items()}
    um = design.dbu

    shapes["die"].insert(db.Box(*design.die))
    for box in sram_boxes:
        shapes["sram"].insert(db.Box(*box))
    for box in clusters.values():
        shapes["cluster"].insert(db.Box(*box))

    wire_width = round(WIRE_UM * um)
    via_half = round(VIA_UM * um / 2)
    segments = 0
    for _, wires, vias in design.nets.values():
        for _, points in wires:
            shapes["wire"].insert(db.Path([db.Point(x, y) for x, y in points], wire_width, wire_width // 2,
                                          wire_width // 2))
            segments += len(points) - 1
        for _, (x1, y1, x2, y2) in vias:
            cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
            shapes["wire"].insert(db.Box(cx - via_half, cy - via_half, cx + via_half, cy + via_half))

    # Cells are under 1 um wide, so each used spare gets a fixed-size
    # marker on its centre to stay visible at the picture's scale.
    marker_half = round(MARKER_UM * um / 2)
    for x1, y1, x2, y2 in used_boxes:
        cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
        shapes["used"].insert(db.Box(cx - marker_half, cy - marker_half, cx + marker_half, cy + marker_half))

    # legend below the die
    legend = [("used", "used spare"), ("wire", "routed %s" % nets_label),
              ("cluster", "spare cluster"), ("sram", SRAM_MASTER)]
    swatch = round(LEGEND_SWATCH_UM * um)
    row = round(LEGEND_ROW_UM * um)
    column = (design.die[2] - design.die[0]) // len(legend)
    y = design.die[1] - round(MARGIN_UM * um) - row
    for number, (name, text) in enumerate(legend):
        x = design.die[0] + number * column
        shapes[name].insert(db.Box(x, y, x + swatch, y + swatch))
        label = db.Text(text, db.Trans(db.Point(x + swatch + round(1.5 * um), y + swatch // 2)))
        label.halign = db.HAlign.HAlignLeft
        label.valign = db.VAlign.VAlignCenter
        shapes["text"].insert(label)
    return layout, top, segments, y


def render(layout, top, legend_bottom, die, dbu, out):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "2.5")
    view.set_config("text-font", "0")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.active_cellview().cell = top
    view.clear_layers()
    for number, (name, fill, frame, dither, width) in enumerate(STYLES, 1):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@%d" % (number, index + 1)
        node.name = name
        node.frame_color = frame
        if fill is None:
            node.fill_color = 0xffffff
            node.dither_pattern = 1
        else:
            node.fill_color = fill
            node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    box = db.DBox(die[0] / dbu - MARGIN_UM, legend_bottom / dbu - MARGIN_UM,
                  die[2] / dbu + MARGIN_UM, die[3] / dbu + MARGIN_UM)
    height = round(IMAGE_WIDTH * box.height() / box.width())
    view.save_image_with_options(out, IMAGE_WIDTH, height, 0, 1, 0, box, False)
    return height


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Picture of an ECO's spares and wires on the die.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--used", required=True, help="used-spares table (gate spare kind x y)")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--nets", default="eco1_*", help="nets to draw, a glob (default eco1_*)")
    parser.add_argument("--lef", action="append", help="LEF file for cell sizes (default: the platform's)")
    args = parser.parse_args()

    try:
        lefs = args.lef
        if not lefs:
            if not os.environ.get("FLOW_HOME"):
                raise InputError("FLOW_HOME is not set and no --lef is given")
            lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef", name) for name in LEF_FILES]
        sizes = read_sizes(lefs)
        used = read_used(args.used)
        design = read_def(args.def_file, args.nets)

        if not design.nets:
            raise InputError("no net matches %s in %s" % (args.nets, args.def_file))
        unrouted = sorted(name for name, (_, wires, vias) in design.nets.items() if not wires and not vias)
        if len(unrouted) == len(design.nets):
            raise InputError("none of the %d nets matching %s is routed" % (len(design.nets), args.nets))

        srams = [footprint(c, sizes, design.dbu) for c in design.components.values() if c[0] == SRAM_MASTER]
        clusters = cluster_boxes(design, sizes)
        if not clusters:
            raise InputError("no spare_cNN_* instances in %s" % args.def_file)
        used_boxes = check_used(design, used, sizes)

        layout, top, segments, legend_bottom = build_layout(design, srams, clusters, used_boxes, args.nets)
        height = render(layout, top, legend_bottom, design.die, design.dbu, args.out)
    except InputError as error:
        print("eco_picture: ERROR %s" % error, file=sys.stderr)
        return 1

    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        print("eco_picture: ERROR no image written to %s" % args.out, file=sys.stderr)
        return 1
    print("eco_picture: %d SRAMs, %d spare clusters, %d used spares, %d nets (%d segments), %s" %
          (len(srams), len(clusters), len(used_boxes), len(design.nets), segments,
           "all routed" if not unrouted else "%d unrouted: %s" % (len(unrouted), " ".join(unrouted[:5]))))
    print("eco_picture: wrote %s (%d x %d px)" % (args.out, IMAGE_WIDTH, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
