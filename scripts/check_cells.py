#!/usr/bin/env python3
# ==============================================================
# check_cells.py  threshold-voltage mix, spare cells and gated flop share
# ==============================================================

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import Lef, ParseError  # noqa: E402
from netlist_files import (PLATFORM, Connectivity, Liberty, Netlist, ReadError, Spares,  # noqa: E402
                           kit_liberty, leaf_pins_from)

# ---------------------------------------------------------------
# Targets
# ---------------------------------------------------------------

SLVT_LIMIT_PCT  = 25.0
GATED_MIN_PCT   = 92.0
BUFFER_DEPTH    = 64

LEF_FILES = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
]


def main():
    parser = argparse.ArgumentParser(description="Counts SLVT cells and clock-gated flops in a netlist.")
    parser.add_argument("netlist", help="gate-level Verilog")
    parser.add_argument("--top", default="smp")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: the kit's TT views)")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files (default: the kit's)")
    args = parser.parse_args()

    print("check_cells: %s" % args.netlist)
    try:
        liberty = Liberty()
        for path in args.liberty or kit_liberty("TT"):
            liberty.read(path)
        lef = Lef()
        for path in args.lef or [os.path.join(PLATFORM, name) for name in LEF_FILES]:
            lef.read(path)
        netlist = Netlist(args.netlist, leaf_pins_from(liberty, lef), args.top)

        def direction_of(cell, pin):
            base = pin.split("[", 1)[0]
            if cell in liberty.cells:
                entry = liberty.cells[cell]["pins"].get(pin) or liberty.cells[cell]["pins"].get(base)
                if entry and entry["direction"]:
                    return entry["direction"]
            macro = lef.macros.get(cell)
            if macro and pin in macro["pins"]:
                return macro["pins"][pin][0].lower()
            return None

        connectivity = Connectivity(netlist, direction_of)
        spares = Spares(netlist, connectivity, liberty, lef)
    except (ReadError, ParseError, OSError) as error:
        print("FAIL check_cells: cannot read the netlist: %s" % error)
        return 1

    missed = []

    # threshold-voltage mix
    flavours = Counter()
    physical = 0
    macros = 0
    for name, (cell, _) in netlist.instances.items():
        if cell in liberty.cells and liberty.cells[cell]["flavour"]:
            flavours[liberty.cells[cell]["flavour"]] += 1
        elif cell in lef.macros and lef.macros[cell]["class"].startswith("BLOCK"):
            macros += 1
        elif cell in lef.macros and lef.macros[cell]["class"] in ("CORE WELLTAP", "CORE SPACER"):
            physical += 1
        else:
            print("FAIL check_cells: cell %s of %s has no flavour in the Liberty given" % (cell, name))
            return 1
    total = sum(flavours.values())
    if total == 0:
        print("FAIL check_cells: no standard cells")
        return 1
    share = 100.0 * flavours["SLVT"] / total
    passed = share <= SLVT_LIMIT_PCT
    print("  %-4s  %-12s %d of %d standard cells are SLVT (%.1f%%, limit %.0f%%); LVT %d, RVT %d; "
          "%d macros and %d tap or fill cells not counted"
          % ("PASS" if passed else "FAIL", "SLVT share", flavours["SLVT"], total, share, SLVT_LIMIT_PCT,
             flavours["LVT"], flavours["RVT"], macros, physical))
    if not passed:
        missed.append("SLVT share")

    # spare cells
    count, area, kinds = spares.summary(spares.unused)
    print("  %-4s  %-12s %d unused, %.1f um2 (%s)" % ("", "spare cells", count, area, kinds or "none"))
    if spares.used:
        count, area, kinds = spares.summary(spares.used)
        print("                     %d used, %.1f um2 (%s), counted as ordinary cells" % (count, area, kinds))
    partial = spares.partly_connected()
    print("  %-4s  %-12s %d used spare flops and clock gates, %d with an input still on a tie net%s"
          % ("FAIL" if partial else "PASS", "spare flops",
             sum(1 for cell in spares.used.values() if liberty.kind(cell) in ("flop", "clock_gate")), len(partial),
             ("; " + "; ".join(partial[:4]) + ("; ..." if len(partial) > 4 else "")) if partial else ""))
    if partial:
        missed.append("spare flops")

    # clock-gated flops
    flops = []
    latches = 0
    for name, (cell, pins) in netlist.instances.items():
        if cell not in liberty.cells or name in spares.unused:
            continue
        kind = liberty.kind(cell)
        if kind == "flop":
            flops.append(name)
        elif kind == "latch":
            latches += 1
    gated = 0
    ungated = Counter()
    for name in flops:
        cell, pins = netlist.instances[name]
        clock_pins = [pin for pin, entry in liberty.cells[cell]["pins"].items() if entry["clock"]]
        if len(clock_pins) != 1:
            print("FAIL check_cells: %s has %d clock pins in its Liberty" % (cell, len(clock_pins)))
            return 1
        net = pins.get(clock_pins[0])
        source = "unconnected"
        for _ in range(BUFFER_DEPTH):
            if net is None:
                break
            if net in connectivity.several:
                source = "net %s with several drivers" % net
                break
            driver = connectivity.drivers.get(net)
            if driver is None:
                source = "undriven net %s" % net
                break
            if driver[0] == "PORT":
                source = "port %s" % driver[1]
                break
            driver_cell = netlist.instances[driver[0]][0]
            kind = liberty.kind(driver_cell) if driver_cell in liberty.cells else "macro"
            if kind == "clock_gate" and liberty.cells[driver_cell]["pins"][driver[1]]["gate_out"]:
                source = "gate"
                break
            if kind == "buffer":
                inputs = [p for p, e in liberty.cells[driver_cell]["pins"].items() if e["direction"] == "input"]
                net = netlist.instances[driver[0]][1].get(inputs[0])
                continue
            source = "%s %s" % (kind, driver_cell)
            break
        if source == "gate":
            gated += 1
        else:
            ungated[source] += 1
    if not flops:
        print("FAIL check_cells: no flops")
        return 1
    share = 100.0 * gated / len(flops)
    passed = share >= GATED_MIN_PCT
    print("  %-4s  %-12s %d of %d flops are clocked from a clock gate through buffers only (%.1f%%, target %.0f%%)"
          % ("PASS" if passed else "FAIL", "gated flops", gated, len(flops), share, GATED_MIN_PCT))
    for source, count in ungated.most_common(5):
        print("                     %6d ungated, clocked from %s" % (count, source))
    if latches:
        print("                     %6d latches not counted" % latches)
    unused_flops = sum(1 for cell in spares.unused.values() if liberty.kind(cell) == "flop")
    if unused_flops:
        print("                     %6d unused spare flops not counted" % unused_flops)
    if not passed:
        missed.append("gated flops")

    if missed:
        print("FAIL check_cells: %s missed" % " and ".join(missed))
        return 1
    print("PASS check_cells: 3 checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
