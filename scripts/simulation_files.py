# ==============================================================
# simulation_files.py  cell models and simulator runs for checks
# ==============================================================

import glob
import json
import os
import re
import subprocess
import tomllib

from netlist_files import PLATFORM, ReadError

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODEL_FOLDER = os.path.join(PLATFORM, "verilog", "stdcell")
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
FLOP_DELAY_NS = 0.1


def kit_models():
    """Ports of every RVT model in the kit, by module, with the files that hold them."""
    files = sorted(glob.glob(os.path.join(MODEL_FOLDER, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not files:
        raise ReadError("no cell models in %s" % MODEL_FOLDER)
    ports = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            names = [p.strip() for p in match.group(2).split(",")]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]+);", match.group(3), re.M):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            ports[match.group(1)] = [(name, directions[name]) for name in names]
    return ports, files


def cell_wrappers(cells, liberty, lef, path, suffix, flop_delay):
    """Writes a module for each cell that the kit's RVT models lack under its own name.

    With a suffix, every cell gets a wrapper of that name, and flops drive their outputs
    after flop_delay, so that zero-delay clock trees cannot race the data in a shift.
    """
    ports, files = kit_models()
    lines = ["`timescale 1ns/10ps", ""]
    for cell in sorted(cells):
        match = CELL_NAME.match(cell)
        if not match:
            continue
        model = "%s_ASAP7_75t_R" % match.group(1)
        if match.group(2) == "R" and not suffix:
            if model not in ports and not physical(cell, lef):
                raise ReadError("the kit has no model of %s" % cell)
            if model in ports:
                continue
        name = cell + suffix
        if model not in ports:
            if not physical(cell, lef):
                raise ReadError("the kit has no model of %s" % cell)
            lines += ["module %s;" % name, "endmodule", ""]
            continue
        flop = liberty.kind(cell) == "flop" if cell in liberty.cells else False
        declared = ", ".join(port for port, _ in ports[model])
        lines.append("module %s (%s);" % (name, declared))
        for port, direction in ports[model]:
            lines.append("  %s %s;" % (direction, port))
        outputs = [port for port, direction in ports[model] if direction == "output"]
        if flop and flop_delay:
            for port in outputs:
                lines.append("  wire %s_model;" % port)
            connections = ", ".join(".%s(%s)" % (port, port + "_model" if port in outputs else port)
                                    for port, _ in ports[model])
            lines.append("  %s model (%s);" % (model, connections))
            for port in outputs:
                lines.append("  assign #%g %s = %s_model;" % (flop_delay, port, port))
        else:
            connections = ", ".join(".%s(%s)" % (port, port) for port, _ in ports[model])
            lines.append("  %s model (%s);" % (model, connections))
        lines += ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return files


def physical(cell, lef):
    macro = lef.macros.get(cell) if lef else None
    return bool(macro) and macro["class"] in ("CORE WELLTAP", "CORE SPACER")


def renamed_netlist(source, target, cells, suffix):
    """Copies a netlist with each kit cell's type renamed to its wrapper."""
    pattern = re.compile(r"^(\s*)(\w+_ASAP7_75t_(?:L|R|SL))(\s)")
    renamed = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(2) in cells:
                line = match.group(1) + match.group(2) + suffix + match.group(3) + line[match.end():]
                renamed += 1
            out.write(line)
    return renamed


def sram_models(macros):
    """The project's model of each macro as named in its sign-off configuration, else the kit's."""
    named = {}
    configuration = os.path.join(ROOT, "signoff", "smp.toml")
    if os.path.exists(configuration):
        with open(configuration, "rb") as handle:
            data = tomllib.load(handle)
        for entry in data.get("macro", []):
            named[entry.get("name")] = [os.path.join(ROOT, p) for p in entry.get("model", [])]
    files = []
    for macro in sorted(macros):
        paths = named.get(macro) or [os.path.join(PLATFORM, "verilog", macro + ".v")]
        for path in paths:
            if not os.path.exists(path):
                raise ReadError("model %s of %s is missing" % (path, macro))
        files += paths
    return files


def design_defines(path):
    """The defines of a design description as NAME=VALUE words, in its order."""
    with open(path) as handle:
        defines = json.load(handle).get("defines") or {}
    if isinstance(defines, dict):
        return ["%s=%s" % item for item in defines.items()]
    return [str(define) for define in defines]


def simulate(file_list, top, seed, log, extra=None):
    """Runs the simulator through tools/checks.mk; gives its exit code."""
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(ROOT, "tools", "checks.mk"),
               "simulate", "SIM_FILES=%s" % file_list, "SIM_TOP=%s" % top,
               "SIM_SEED=%d" % seed, "SIM_LOG=%s" % log]
    command += extra or []
    return subprocess.call(command, cwd=ROOT, stderr=subprocess.DEVNULL)


def first_errors(log, count=3):
    """The first lines of a simulation log that report an error."""
    found = []
    if os.path.exists(log):
        with open(log, errors="replace") as handle:
            for line in handle:
                if re.search(r"\berror\b|\$error|\bfatal\b", line, re.I):
                    found.append(line.strip()[:200])
                    if len(found) == count:
                        break
    return found
