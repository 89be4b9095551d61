#!/usr/bin/env python3
# ==============================================================
# check_port_buffers.py  stream port cells near their pins
# ==============================================================

import argparse
import os
import re
import sys

# Specification, section 10.8
LIMIT_UM = 34.0

STREAM_PORT = re.compile(r"^[sm]_axis_")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PLACEMENTS = ("PLACED", "FIXED", "COVER")


class DefError(Exception):
    pass


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orientation]


def integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise DefError("%s: %r is not an integer" % (where, token))


# --------------------------------------------------------------
# Sections and records
# --------------------------------------------------------------
def read_sections(path, names):
    """Returns {section: (declared count, [(line number, record text)])} and the DEF units."""
    sections = {}
    units = None
    current = None
    record = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if current is None:
                words = text.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = integer(words[3], "line %d" % number)
                elif words[0] in names and len(words) == 3 and words[2] == ";":
                    current = words[0]
                    if current in sections:
                        raise DefError("line %d: a second %s section" % (number, current))
                    sections[current] = (integer(words[1], "line %d" % number), [])
                continue
            if text == "END " + current:
                if record is not None:
                    raise DefError("line %d: the record of line %d in %s has no closing ';'"
                                   % (number, record[0], current))
                current = None
                continue
            if record is not None and text.startswith("- "):
                raise DefError("line %d: the record of line %d in %s has no closing ';'"
                               % (number, record[0], current))
            if record is None:
                if not text.startswith("- "):
                    raise DefError("line %d: cannot read %r in %s" % (number, text[:60], current))
                record = (number, [])
            # Routing lines are never read, so only the head of a net is kept.
            if current != "NETS" or not record[1] or "+" not in record[1][-1].replace("+ SYNTHESIZED", ""):
                record[1].append(text)
            if text.endswith(";"):
                sections[current][1].append((record[0], " ".join(record[1])))
                record = None
    if current is not None:
        raise DefError("section %s has no END" % current)
    missing = [name for name in names if name not in sections]
    if missing:
        raise DefError("no %s section" % ", ".join(missing))
    for name, (count, records) in sections.items():
        if count != len(records):
            raise DefError("%s declares %d records and holds %d" % (name, count, len(records)))
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS statement")
    return sections, units


# --------------------------------------------------------------
# Components
# --------------------------------------------------------------
COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ .*)?) ;$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_components(records):
    components = {}
    for number, text in records:
        match = COMPONENT.match(text)
        if not match:
            raise DefError("line %d: cannot read the component %r" % (number, text[:80]))
        name, master, rest = match.groups()
        placed = PLACEMENT.findall(rest)
        location = None
        if len(placed) == 1 and placed[0][3] in ORIENTATIONS:
            location = (int(placed[0][1]), int(placed[0][2]))
        elif placed or "UNPLACED" not in rest.split():
            raise DefError("line %d: cannot read the placement of %s" % (number, name))
        components[name] = (master, location)
    return components


# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------
def pin_groups(tokens):
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
        else:
            raise DefError("%r ahead of the first '+'" % token)
    return groups


def rectangle(words):
    # LAYER name [MASK n] [SPACING d | DESIGNRULEWIDTH d] ( x y ) ( x y )
    index = 1
    while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        index += 2
    corners = words[index:]
    if len(corners) != 8 or corners[0::4] != ["("] * 2 or corners[3::4] != [")"] * 2:
        raise DefError("cannot read the shape %s" % " ".join(words))
    return words[0], [integer(value, "shape") for value in (corners[1], corners[2], corners[5], corners[6])]


def read_pin(text):
    tokens = text.split()
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise DefError("cannot read the pin record")
    name = tokens[1]
    pin = {"name": name, "net": None, "direction": None, "shapes": []}
    ports = [[[], None]]
    for words in pin_groups(tokens[2:-1]):
        if not words:
            raise DefError("an empty '+' group")
        keyword, values = words[0], words[1:]
        if keyword == "NET" and len(values) == 1:
            pin["net"] = values[0]
        elif keyword == "DIRECTION" and len(values) == 1:
            pin["direction"] = values[0]
        elif keyword == "SPECIAL" and not values or keyword == "USE" and len(values) == 1:
            pass
        elif keyword == "PORT" and not values:
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
        elif keyword == "LAYER" and values:
            ports[-1][0].append(rectangle(values))
        elif keyword in PLACEMENTS and len(values) == 5 and values[0] == "(" and values[3] == ")" \
                and values[4] in ORIENTATIONS and ports[-1][1] is None:
            ports[-1][1] = (integer(values[1], "placement"), integer(values[2], "placement"), values[4])
        else:
            raise DefError("cannot read '+ %s'" % " ".join(words))
    for shapes, placement in ports:
        if not shapes or placement is None:
            raise DefError("a port without a shape or a placement")
        x, y, orientation = placement
        for layer, (x1, y1, x2, y2) in shapes:
            ax, ay = orient(x1, y1, orientation)
            bx, by = orient(x2, y2, orientation)
            pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
    if pin["net"] is None or pin["direction"] is None:
        raise DefError("no NET or no DIRECTION")
    return pin


# --------------------------------------------------------------
# Nets
# --------------------------------------------------------------
def connections(text, number):
    tokens = text.split()
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError("line %d: cannot read the net %r" % (number, text[:80]))
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        if tokens[index] == "MUSTJOIN":
            index += 1
        try:
            end = tokens.index(")", index)
        except ValueError:
            end = -1
        words = tokens[index + 1:end]
        if tokens[index] != "(" or end < 0 or len(words) not in (2, 4) or words[2:] not in ([], ["+", "SYNTHESIZED"]):
            raise DefError("line %d: cannot read the connections of %s" % (number, tokens[1]))
        pins.append((words[0], words[1]))
        index = end + 1
    if index == len(tokens):
        raise DefError("line %d: the net %s has no closing ';'" % (number, tokens[1]))
    return tokens[1], pins


# --------------------------------------------------------------
# Distances
# --------------------------------------------------------------
def distance(box, point):
    x1, y1, x2, y2 = box
    x, y = point
    return max(x1 - x, 0, x - x2) + max(y1 - y, 0, y - y2)


def measure(pin, nets, components, units):
    """Returns (cell, master, distance in um) of the nearest cell, or raises DefError."""
    name = pin["name"]
    if pin["net"] not in nets:
        raise DefError("its net %s is not in NETS" % pin["net"])
    members = nets[pin["net"]]
    if ("PIN", name) not in members:
        raise DefError("the net %s does not list the pin" % pin["net"])
    cells = [instance for instance, _ in members if instance not in ("PIN", "*")]
    if not cells:
        raise DefError("no cell on the net %s" % pin["net"])
    nearest = None
    for cell in cells:
        if cell not in components:
            raise DefError("the cell %s is not in COMPONENTS" % cell)
        master, location = components[cell]
        if location is None:
            raise DefError("the cell %s is not placed" % cell)
        span = min(distance(box, location) for _, box in pin["shapes"]) / units
        if nearest is None or span < nearest[2]:
            nearest = (cell, master, span)
    return nearest


def main():
    parser = argparse.ArgumentParser(description="Checks that the first cell on every stream port's net stands near the pin.")
    parser.add_argument("def_file", metavar="DEF", help="the final DEF (6_final.def)")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="largest pin-to-cell distance in um")
    parser.add_argument("--label", help="the level's name in the output (the DEF's folder by default)")
    parser.add_argument("--verbose", action="store_true", help="print one line per port")
    args = parser.parse_args()
    label = args.label or os.path.basename(os.path.dirname(os.path.abspath(args.def_file)))

    try:
        sections, units = read_sections(args.def_file, ("COMPONENTS", "PINS", "NETS"))
        pins = []
        unread = []
        for number, text in sections["PINS"][1]:
            name = text.split()[1]
            if STREAM_PORT.match(name):
                try:
                    pins.append(read_pin(text))
                except DefError as error:
                    unread.append("FAIL %s: line %d: %s" % (name, number, error))
        if not pins and not unread:
            raise DefError("no s_axis_* or m_axis_* pin")
        wanted = {pin["net"] for pin in pins}
        nets = {}
        for number, text in sections["NETS"][1]:
            net, members = connections(text, number)
            if net in wanted:
                nets[net] = members
        components = read_components(sections["COMPONENTS"][1])
    except (OSError, DefError) as error:
        print("FAIL check_port_buffers %s: %s" % (label, error))
        return 1

    # Ports
    results = []
    failures = list(unread)
    for pin in sorted(pins, key=lambda pin: pin["name"]):
        try:
            cell, master, span = measure(pin, nets, components, units)
        except DefError as error:
            failures.append("FAIL %s: %s" % (pin["name"], error))
            continue
        results.append((pin["name"], pin["direction"].lower(), cell, master, span))
        if span > args.limit:
            failures.append("FAIL %s: %s (%s) stands %.2f um from the pin, limit %g um"
                            % (pin["name"], cell, master, span, args.limit))

    if args.verbose:
        print("%-22s %-9s %-28s %-22s %9s" % ("port", "direction", "cell", "master", "um"))
        for name, direction, cell, master, span in results:
            print("%-22s %-9s %-28s %-22s %9.2f" % (name, direction, cell, master, span))
    for direction in sorted({result[1] for result in results}):
        name, _, cell, master, span = max((result for result in results if result[1] == direction),
                                          key=lambda result: result[4])
        count = sum(1 for result in results if result[1] == direction)
        print("worst %-6s %8.2f um  %-22s %s (%s), of %d" % (direction, span, name, cell, master, count))
    for line in failures:
        print(line)
    if failures:
        print("FAIL check_port_buffers %s: %d of %d stream ports of %s over %g um or unread"
              % (label, len(failures), len(pins) + len(unread), args.def_file, args.limit))
    else:
        print("PASS check_port_buffers %s: %d stream ports of %s, every first cell within %g um"
              % (label, len(pins), args.def_file, args.limit))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
