#!/usr/bin/env python3
# ==============================================================
# drop_ports.py  turn top outputs of a netlist into wires
# ==============================================================

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not header:
        raise ValueError("module %s not found" % top)

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError("%s has no port %s" % (top, ", ".join(missing)))
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Declarations inside the top only
    start = header.start()
    end = text.index("endmodule", start)
    body = text[start:end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body)
        if count != 1:
            raise ValueError("output %s is declared %d times in %s" % (port, count, top))
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Turn outputs of the top module into internal wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    try:
        text = drop_ports(text, args.top, args.port)
    except ValueError as error:
        sys.exit("drop_ports: %s" % error)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
