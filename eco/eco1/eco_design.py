#!/usr/bin/env python3
# ==============================================================================
# eco_design.py    Design description of the patched ECO 1 copy
# ==============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Write design.json for the patched copy to stdout.")
    parser.add_argument("--base", required=True, help="design.json of the release")
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--cases", required=True, help="folder of the ECO case files")
    parser.add_argument("--runs", required=True, help="plusargs of the ECO runs, one a line")
    args = parser.parse_args()

    with open(args.base) as stream:
        design = json.load(stream)

    design["files"] = ["%s/%s" % (args.source, path) for path in design["files"]]
    design["model"] = "%s/%s" % (args.source, design["model"])
    bench = design["bench"]
    runs = bench["plusargs"] + [line.strip() for line in args.runs.splitlines() if line.strip()]
    bench["plusargs"] = ["%s +cases=%s" % (run, args.cases) for run in runs]
    bench["data"] = [args.cases]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
