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
    parser.add_argument("--runs", required=True, help="plusargs of the ECO runs of the sign-off's bench, one a line")
    parser.add_argument("--drop", default="", help="plusargs of release runs that the sign-off's bench leaves out")
    parser.add_argument("--all-runs", help="plusargs of every ECO run of make eco-bench, one a line")
    parser.add_argument("--all-runs-out", help="file for every run of make eco-bench, release runs first")
    args = parser.parse_args()

    with open(args.base) as stream:
        design = json.load(stream)

    design["files"] = ["%s/%s" % (args.source, path) for path in design["files"]]
    design["model"] = "%s/%s" % (args.source, design["model"])
    bench = design["bench"]
    lines = lambda text: [line.strip() for line in text.splitlines() if line.strip()]
    dropped = lines(args.drop)
    missing = [run for run in dropped if run not in bench["plusargs"]]
    if missing:
        sys.stderr.write("eco_design: runs to leave out are not in %s: %s\n" % (args.base, ", ".join(missing)))
        return 1
    if args.all_runs_out:
        with open(args.all_runs_out, "w") as stream:
            for run in bench["plusargs"] + lines(args.all_runs or ""):
                stream.write("%s +cases=%s\n" % (run, args.cases))
    runs = [run for run in bench["plusargs"] if run not in dropped] + lines(args.runs)
    bench["plusargs"] = ["%s +cases=%s" % (run, args.cases) for run in runs]
    bench["data"] = [args.cases]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
