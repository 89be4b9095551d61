#!/usr/bin/env python3
# ==============================================================
# vcd_ports.py  keep one scope's own signals of a VCD
# ==============================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies a VCD with only the signals declared in one scope.")
    parser.add_argument("source")
    parser.add_argument("scope", help="dotted scope, e.g. smp_tb.dut")
    parser.add_argument("target")
    args = parser.parse_args()

    wanted = args.scope.split(".")
    kept = set()
    stack = []
    header = True
    changes = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if header:
                words = line.split()
                if words[:1] == ["$scope"]:
                    stack.append(words[2])
                    if wanted[:len(stack)] == stack:
                        target.write(line)
                elif words[:1] == ["$upscope"]:
                    if wanted[:len(stack)] == stack:
                        target.write(line)
                    stack.pop()
                elif words[:1] == ["$var"]:
                    if stack == wanted:
                        kept.add(words[3])
                        target.write(line)
                elif words[:1] == ["$enddefinitions"]:
                    header = False
                    target.write(line)
                elif not stack:
                    target.write(line)
                continue

            if line[0] in "#$":
                target.write(line)
                continue
            code = line.split()[1] if line[0] in "bBrR" else line[1:].strip()
            if code in kept:
                target.write(line)
                changes += 1

    if header or not kept:
        print("FAIL vcd_ports: no signals of %s in %s" % (args.scope, args.source))
        return 1
    print("vcd_ports: %d signals of %s, %d value changes" % (len(kept), args.scope, changes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
