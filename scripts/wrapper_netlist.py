#!/usr/bin/env python3
# ==============================================================
# wrapper_netlist.py  the macro's timing view behind its own ports
# ==============================================================
"""Write a netlist whose ports connect straight to the pins of the macro."""

import argparse
import re
import sys


def macro_pins(liberty, cell):
    text = open(liberty).read()
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not start:
        sys.exit(f"wrapper_netlist: FAIL no cell {cell} in {liberty}")
    pins = []
    for match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)',
                             text[start.end():]):
        pins.append((match.group(1), match.group(2)))
    if not pins:
        sys.exit(f"wrapper_netlist: FAIL no pins of {cell} in {liberty}")
    return pins


def grouped(pins):
    """Bits of each port under its base name, in the view's order."""
    groups = {}
    for name, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, [direction, []])[1].append(bit)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("netlist")
    parser.add_argument("--cell", default="smp")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    groups = grouped(macro_pins(args.liberty, args.cell))
    if args.clock not in groups:
        sys.exit(f"wrapper_netlist: FAIL no clock pin {args.clock}")

    # Each port keeps the macro's own name, so that the hand-off
    # constraints name the wrapper's ports as they name the block's.
    declarations, connections = [], []
    for base, (direction, bits) in groups.items():
        width = "" if bits[0] is None else f"[{bits[0]}:{bits[-1]}] "
        declarations.append(f"  {direction} {width}{base};")
        connections.append(f"    .{base}({base})")

    with open(args.netlist, "w") as out:
        out.write(f"module {args.cell}_wrapper ({', '.join(groups)});\n")
        out.write("\n".join(declarations) + "\n\n")
        out.write(f"  {args.cell} u_{args.cell} (\n" + ",\n".join(connections) + "\n  );\n")
        out.write("endmodule\n")


if __name__ == "__main__":
    main()
