#!/usr/bin/env python3
# ==============================================================================
# check_flow_control.py    scripts/check_flow.py on made-up flow results
# ==============================================================================
# One folder of made-up results that pass, and copies with one shift figure
# negative or missing. Each copy must fail with the line that names it;
# the control fails otherwise, and when the passing folder does not pass.

import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_flow.py")

SUMMARY = """item                                value
setup WNS, slow (ps)                 12.0
setup TNS, slow (ps)                  0.0
hold WNS, all (ps)                    5.0
"""

LAYOUT = """NETS 1 ;
- n1 ( u1 Y ) ( u2 A ) + ROUTED M2 ( 0 0 ) ( 100 0 ) ;
END NETS
"""

SHIFT = {tag: {"setup": 9000.0, "hold": 4.0} for tag in ("SS", "FF", "TT")}


def write_folder(path, shift_lines):
    if os.path.exists(path):
        shutil.rmtree(path)
    os.makedirs(path)
    with open(os.path.join(path, "6_final_summary.txt"), "w") as handle:
        handle.write(SUMMARY)
    with open(os.path.join(path, "6_final.def"), "w") as handle:
        handle.write(LAYOUT)
    open(os.path.join(path, "5_route_drc.rpt"), "w").close()
    with open(os.path.join(path, "6_final_shift.txt"), "w") as handle:
        handle.write("".join(shift_lines))


def shift_lines(negative=None, missing=None):
    lines = []
    for tag, checks in SHIFT.items():
        for check, value in checks.items():
            if (check, tag) == missing:
                continue
            if (check, tag) == negative:
                value = -1.5
            lines.append("%-28s %12.1f\n" % ("shift %s WNS, %s (ps)" % (check, tag), value))
    return lines


def run(folder, pending):
    result = subprocess.run([sys.executable, CHECK, "--build", folder, "--pending", pending],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    base = os.path.join(ROOT, "build", "check_flow_control")
    pending = os.path.join(base, "pending")
    os.makedirs(base, exist_ok=True)
    with open(pending, "w") as handle:
        handle.write("# no rows\n")

    cases = [
        ("good", shift_lines(), 0, "PASS check_flow: 10 checks"),
        ("hold-TT", shift_lines(negative=("hold", "TT")), 1, "FAIL  shift hold   WNS -1.5 ps in mode shift at TT"),
        ("setup-SS", shift_lines(negative=("setup", "SS")), 1, "FAIL  shift setup  WNS -1.5 ps in mode shift at SS"),
        ("hold-FF-missing", shift_lines(missing=("hold", "FF")), 1, "no line 'shift hold WNS, FF (ps)'"),
    ]
    faults = 0
    for name, lines, code, pattern in cases:
        folder = os.path.join(base, name)
        write_folder(folder, lines)
        status, text = run(folder, pending)
        if status == code and pattern in text:
            print("control %-16s exit %d  %s" % (name, status, pattern))
        else:
            print("control FAIL %s: exit %d, want %d and '%s'; output:\n%s" % (name, status, code, pattern, text))
            faults += 1
    if faults:
        print("FAIL check-flow-control: %d of %d cases" % (faults, len(cases)))
        return 1
    print("PASS check-flow-control: %d cases" % len(cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
