#!/usr/bin/env python3
# ==============================================================================
# spare_register_names.py    ECO netlist copy with RTL register names
# ==============================================================================

# An ECO builds new registers from spare flops, which keep their spare
# names. For the equivalence checker, which pairs registers by name, a copy
# of the netlist gives each such flop the name that synthesis of the
# patched RTL gave the register. Names carry no function, so the copy is
# equal to the netlist.

import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description="Rename spare flops of an ECO netlist to their RTL registers.")
    parser.add_argument("netlist", help="the ECO's netlist")
    parser.add_argument("table", help="spare instance and RTL register on each line")
    parser.add_argument("synthesized", help="netlist of the patched RTL, for the registers' names")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.synthesized) as stream:
        synthesized = stream.read()
    with open(args.netlist) as stream:
        text = stream.read()

    pairs = []
    with open(args.table) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                print("FAIL spare_register_names: cannot read line '%s' of %s" % (line.rstrip(), args.table))
                return 1
            pairs.append(fields)
    if not pairs:
        print("FAIL spare_register_names: %s lists no register" % args.table)
        return 1

    for spare, register in pairs:
        names = set(re.findall(r"\\(%s\$\S*)\s" % re.escape(register), synthesized))
        if len(names) != 1:
            print("FAIL spare_register_names: %d registers named %s in %s" % (len(names), register, args.synthesized))
            return 1
        pattern = re.compile(r"(?<=\s)%s(?=\s*\()" % re.escape(spare))
        replacement = escaped(names.pop()).rstrip() + " "
        text, count = pattern.subn(lambda match: replacement, text)
        if count != 1:
            print("FAIL spare_register_names: %d instances named %s in %s" % (count, spare, args.netlist))
            return 1
        print("spare_register_names: %s is %s" % (spare, register))

    with open(args.out, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
