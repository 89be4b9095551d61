#!/usr/bin/env python3
# ==============================================================
# wrapper_netlist.py  registers around the macro's timing view
# ==============================================================
"""Write a netlist with one kit flop at every stream port of the macro."""

import argparse
import re
import sys

STREAMS = ("s_axis_", "m_axis_")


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
    parser.add_argument("--flop", default="DFFHQNx1_ASAP7_75t_L")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    groups = grouped(macro_pins(args.liberty, args.cell))
    if args.clock not in groups:
        sys.exit(f"wrapper_netlist: FAIL no clock pin {args.clock}")

    # The flops take the clock from a port of their own, so that the
    # macro's clock pin alone loads the driving cell of the block's clock.
    flop_clock = f"{args.clock}_flops"
    ports, declarations, connections, flops = [flop_clock], [f"  input {flop_clock};"], [], []
    for base, (direction, bits) in groups.items():
        width = "" if bits[0] is None else f"[{bits[0]}:{bits[-1]}] "
        connections.append(f"    .{base}({base})")
        if not base.startswith(STREAMS):
            ports.append(base)
            declarations.append(f"  {direction} {width}{base};")
            continue
        outside = f"{base}_d" if direction == "input" else f"{base}_q"
        ports.append(outside)
        declarations.append(f"  {direction} {width}{outside};")
        declarations.append(f"  wire {width}{base};")
        for bit in bits:
            index = "" if bit is None else f"[{bit}]"
            label = base if bit is None else f"{base}_{bit}"
            if direction == "input":
                flops.append(f"  {args.flop} launch_{label} (.CLK({flop_clock}), "
                             f".D({outside}{index}), .QN({base}{index}));")
            else:
                flops.append(f"  {args.flop} capture_{label} (.CLK({flop_clock}), "
                             f".D({base}{index}), .QN({outside}{index}));")

    with open(args.netlist, "w") as out:
        out.write(f"module {args.cell}_wrapper ({', '.join(ports)});\n")
        out.write("\n".join(declarations) + "\n\n")
        out.write(f"  {args.cell} u_{args.cell} (\n" + ",\n".join(connections) + "\n  );\n\n")
        out.write("\n".join(flops) + "\nendmodule\n")


if __name__ == "__main__":
    main()
