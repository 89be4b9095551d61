#!/usr/bin/env python3
# ==============================================================
# check_views.py  hand-off constraints and timing views checked
# ==============================================================
"""Check the hand-off SDC files and the Liberty views against flat timing.

Every failure prints a line that starts with FAIL, and the exit code is 1.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
STREAMS = ("s_axis_", "m_axis_")
HELPER = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|-reference_pin|/opt/|\.\./")
ARRIVAL = re.compile(r"^#\s+(\S+)\s+(slow|fast)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$")

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}", flush=True)


def run(command, env, log):
    """Run one timer session; a nonzero exit or a time-out is a failure."""
    try:
        with open(log, "w") as out:
            code = subprocess.run(command, env={**os.environ, **env}, stdout=out,
                                  stderr=subprocess.STDOUT, timeout=1800).returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    return code


def slacks(path):
    """{port: (direction, setup, hold)} from a port_slacks or wrapper table."""
    table = {}
    if not os.path.exists(path):
        return None
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        if len(words) != 4:
            fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            continue
        values = [None if word == "-" else float(word) for word in words[2:]]
        table[words[0]] = (words[1], *values)
    return table


def arrivals(sdc):
    found = {}
    for line in open(sdc):
        match = ARRIVAL.match(line)
        if match:
            found[match.group(2)] = {"early": float(match.group(4)), "late": float(match.group(5))}
    return found


def lint(sdc):
    if not os.path.exists(sdc):
        fail(f"{sdc}: missing")
        return False
    clean = True
    for number, line in enumerate(open(sdc), 1):
        if line.lstrip().startswith("#"):
            continue
        if HELPER.search(line):
            fail(f"{sdc}:{number}: needs a file or proc outside the views: {line.strip()}")
            clean = False
    if set(arrivals(sdc)) != set(CORNERS):
        fail(f"{sdc}: header lacks the clock arrival of both corners")
        clean = False
    return clean


def read_cleanly(log):
    """The hand-off SDC must read with no warning or error at all."""
    text = open(log).read()
    match = re.search(r"port_slacks: read_sdc begin\n(.*?)port_slacks: read_sdc end", text, re.S)
    if not match:
        return "the SDC was not read to its end"
    noise = [line for line in match.group(1).splitlines() if re.search(r"warning|error", line, re.I)]
    return noise[0] if noise else None


def offset(direction, side, corner, arrival):
    """Hand-off minus block slack where this file does not serve the corner."""
    if side == "setup" and corner == "fast":
        shift = arrival["slow"]["late"] - arrival["fast"]["late"]
        return -shift if direction == "input" else shift
    if side == "hold" and corner == "slow":
        shift = arrival["fast"]["early"] - arrival["slow"]["early"]
        return shift if direction == "input" else -shift
    return 0.0


def compare_sdc(mode, corner, handoff, block, arrival, tolerance):
    worst = {"served": 0.0, "crossed": 0.0}
    for port, (direction, *values) in sorted(block.items()):
        if port not in handoff:
            fail(f"{mode} {corner}: {port} has no hand-off figure")
            continue
        for side, ours, theirs in zip(("setup", "hold"), handoff[port][1:], values):
            if (ours is None) != (theirs is None):
                fail(f"{mode} {corner} {side} {port}: timed by one file only ({ours} against {theirs})")
                continue
            if ours is None:
                continue
            expected = offset(direction, side, corner, arrival)
            served = expected == 0.0
            gap = ours - theirs
            # A port without a budget (rst_n) keeps its slack at every corner.
            miss = min(abs(gap - expected), abs(gap))
            key = "served" if served else "crossed"
            worst[key] = max(worst[key], miss)
            if miss > tolerance:
                fail(f"{mode} {corner} {side} {port}: hand-off {ours:.3f}, block {theirs:.3f}, "
                     f"expected difference {expected:.3f}")
    return worst


def signoff_figures(folder, mode, corner):
    """Port figures of the sign-off's own table, where its worst paths show them."""
    path = os.path.join(folder, "timing", mode, CORNERS[corner], "sta.tsv")
    if not os.path.exists(path):
        fail(f"{path}: missing")
        return {}
    found = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] != "slack" or len(words) < 7:
            continue
        side = "setup" if words[1] == "max" else "hold"
        end, start = words[5], words[6]
        port = end if words[3] == "1" else start if "/" not in start else None
        if port is None:
            continue
        value = float(words[4]) * 1000.0
        key = (port, side)
        found[key] = min(found.get(key, value), value)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of smp.v, SPEF, Liberty and hand-off SDC")
    parser.add_argument("--block-sdc", default="constraints/smp_{mode}.sdc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--model-ss", help="Liberty view of the slow corner (default VIEWS/smp_ss.lib)")
    parser.add_argument("--model-ff", help="Liberty view of the fast corner (default VIEWS/smp_ff.lib)")
    parser.add_argument("--handoff", default="smp_{mode}_handoff.sdc")
    parser.add_argument("--signoff", help="sign-off folder whose port figures are listed beside the wrapper's")
    parser.add_argument("--sdc-tolerance", type=float, default=0.01)
    parser.add_argument("--view-bound", type=float, default=3.0,
                        help="largest optimism of the views over flat timing (ps)")
    parser.add_argument("--view-tolerance", type=float, default=10.0,
                        help="pessimism of the views over flat timing that is reported (ps)")
    parser.add_argument("--no-derate", action="store_true",
                        help="time the views without the macro derate of the integration notes, "
                             "which must fail; the hand-off SDC comparison is left out")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    views = args.views
    models = {"slow": args.model_ss or f"{views}/smp_ss.lib", "fast": args.model_ff or f"{views}/smp_ff.lib"}
    for path in [f"{views}/smp.v", *(f"{views}/smp_{corner}.spef" for corner in CORNERS), *models.values()]:
        if not os.path.exists(path):
            fail(f"{path}: missing")
    handoffs = {mode: os.path.join(views, args.handoff.format(mode=mode)) for mode in MODES}
    linted = {mode: lint(handoffs[mode]) for mode in MODES}
    if failures:
        print("check_views: FAIL")
        return 1

    # Timer sessions
    modes = ("func",) if args.no_derate else MODES
    jobs = []
    for mode in modes:
        for corner in CORNERS:
            common = {"CORNER": corner, "NETLIST": f"{views}/smp.v", "SPEF": f"{views}/smp_{corner}.spef"}
            stem = f"{args.out}/handoff_{mode}_{corner}"
            if not args.no_derate:
                jobs.append((["sta", "-no_splash", "-threads", "2", "-exit", "flow/port_slacks.tcl"],
                             {**common, "SDC": handoffs[mode], "OUT": f"{stem}.tsv"}, f"{stem}.log"))
            stem = f"{args.out}/block_{mode}_{corner}"
            jobs.append((["openroad", "-no_splash", "-threads", "2", "-exit", "flow/port_slacks.tcl"],
                         {**common, "BLOCK": "1", "SDC": args.block_sdc.format(mode=mode), "OUT": f"{stem}.tsv"},
                         f"{stem}.log"))
    for corner in CORNERS:
        stem = f"{args.out}/wrapper_{corner}"
        code = subprocess.run([sys.executable, "scripts/wrapper_netlist.py", models[corner], f"{stem}.v"]).returncode
        if code:
            fail(f"wrapper netlist of {models[corner]}: exit {code}")
            continue
        jobs.append((["sta", "-no_splash", "-threads", "2", "-exit", "flow/wrapper_timing.tcl"],
                     {"CORNER": corner, "MODEL": models[corner], "WRAPPER": f"{stem}.v",
                      "SDC": handoffs["func"], "OUT": f"{stem}.tsv",
                      "MACRO_DERATE": "none" if args.no_derate else "cell"}, f"{stem}.log"))
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        codes = list(pool.map(lambda job: run(*job), jobs))
    for (command, env, log), code in zip(jobs, codes):
        if code != 0:
            fail(f"{log}: {command[0]} {command[-1]} ended with {code}")

    # Hand-off against block constraints
    block_tables = {}
    if args.no_derate:
        print("\nHand-off SDC against block SDC: not run (--no-derate)")
        for corner in CORNERS:
            block = slacks(f"{args.out}/block_func_{corner}.tsv")
            if block:
                block_tables["func", corner] = block
    else:
        print(f"\nHand-off SDC against block SDC, port slacks in ps (tolerance {args.sdc_tolerance} ps)")
        print(f"{'mode':6} {'corner':6} {'ports':>5} {'served':>10} {'crossed':>10} "
              f"{'setup diff':>22} {'hold diff':>22}")
        for mode in MODES:
            arrival = arrivals(handoffs[mode])
            for corner in CORNERS:
                log = f"{args.out}/handoff_{mode}_{corner}.log"
                if os.path.exists(log):
                    noise = read_cleanly(log)
                    if noise:
                        fail(f"{handoffs[mode]} does not read cleanly at {corner}: {noise}")
                handoff = slacks(f"{args.out}/handoff_{mode}_{corner}.tsv")
                block = slacks(f"{args.out}/block_{mode}_{corner}.tsv")
                if not handoff or not block:
                    fail(f"{mode} {corner}: no port slacks")
                    continue
                block_tables[mode, corner] = block
                worst = compare_sdc(mode, corner, handoff, block, arrival, args.sdc_tolerance)
                spans = []
                for index in (1, 2):
                    gaps = [handoff[port][index] - values[index] for port, values in block.items()
                            if port in handoff and values[index] is not None and handoff[port][index] is not None]
                    spans.append(f"{min(gaps):+9.3f} to {max(gaps):+9.3f}" if gaps else "-")
                print(f"{mode:6} {corner:6} {len(block):5d} {worst['served']:10.3f} {worst['crossed']:10.3f} "
                      f"{spans[0]:>22} {spans[1]:>22}")

    # Timing views in the wrapper
    # A positive gap (wrapper slack above flat slack) is optimism of the
    # view and fails beyond the bound. Pessimism is only reported.
    derate = "without the macro derate" if args.no_derate else "with the macro derate"
    print(f"\nWrapper with the func views {derate} against flat block SDC, stream ports in ps "
          f"(optimism bound {args.view_bound} ps, pessimism reported beyond {args.view_tolerance} ps)")
    rows = []
    for corner in CORNERS:
        wrapper = slacks(f"{args.out}/wrapper_{corner}.tsv")
        block = block_tables.get(("func", corner))
        if not wrapper or not block:
            fail(f"wrapper {corner}: no slacks")
            continue
        ports = sorted(port for port in block if port.startswith(STREAMS))
        if not ports:
            fail(f"wrapper {corner}: flat timing has no stream port")
        figures = signoff_figures(args.signoff, "func", corner) if args.signoff else {}
        for port in ports:
            if port not in wrapper:
                fail(f"wrapper {corner}: {port} not timed")
                continue
            for index, side in ((1, "setup"), (2, "hold")):
                ours, flat = wrapper[port][index], block[port][index]
                if ours is None or flat is None:
                    fail(f"wrapper {corner} {side} {port}: untimed ({ours} against {flat})")
                    continue
                gap = ours - flat
                if gap > args.view_bound:
                    fail(f"wrapper {corner} {side} {port}: view {ours:.3f}, flat {flat:.3f}, "
                         f"optimistic by {gap:.3f} ps")
                elif -gap > args.view_tolerance:
                    print(f"NOTE wrapper {corner} {side} {port}: view {ours:.3f}, flat {flat:.3f}, "
                          f"pessimistic by {-gap:.3f} ps")
                rows.append((corner, side, port, block[port][0], ours, flat, figures.get((port, side))))
    with open(f"{args.out}/wrapper_figures.tsv", "w") as out:
        out.write("corner\tside\tport\tdirection\twrapper\tflat\tsignoff\n")
        for row in rows:
            out.write("\t".join("-" if value is None else f"{value:.3f}" if isinstance(value, float) else value
                                for value in row) + "\n")
    print(f"{'corner':6} {'side':5} {'direction':9} {'ports':>5} {'worst wrapper':>13} {'worst flat':>10} "
          f"{'worst sign-off':>14} {'wrapper - flat':>22} {'most optimistic port':>24}")
    for corner in CORNERS:
        for side in ("setup", "hold"):
            for direction in ("input", "output"):
                group = [row for row in rows if row[:2] == (corner, side) and row[3] == direction]
                if not group:
                    continue
                gaps = [row[4] - row[5] for row in group]
                signed = [row[6] for row in group if row[6] is not None]
                top = max(group, key=lambda row: row[4] - row[5])[2]
                print(f"{corner:6} {side:5} {direction:9} {len(group):5d} {min(row[4] for row in group):13.3f} "
                      f"{min(row[5] for row in group):10.3f} "
                      f"{(f'{min(signed):.3f} ({len(signed)})' if signed else '-'):>14} "
                      f"{min(gaps):+9.3f} to {max(gaps):+9.3f} {top:>24}")
    if rows:
        worst = max(rows, key=lambda row: row[4] - row[5])
        print(f"worst optimism {worst[4] - worst[5]:+.3f} ps ({worst[0]} {worst[1]} {worst[2]}), "
              f"bound {args.view_bound} ps")

    print("check_views: FAIL" if failures else "check_views: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
