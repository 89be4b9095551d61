# ==============================================================
# smp_eco1.toml  sign-off configuration of ECO 1
# ==============================================================

include  = "signoff/smp.limits.toml"
name     = "smp_eco1"
design   = "build/smp_eco1/src/design.json"
patience = 3

# The patched RTL and the bench cases of the patched model are written by
# make eco-source; files.synth is the patched RTL synthesized again.
[files]
synth = "build/smp_eco1/1_synth.v"
def   = "build/smp_eco1/6_final.def"
gds   = "build/smp_eco1/6_final.gds"

# ----------------------------------------------------------------
# Start and what stays
# ----------------------------------------------------------------
# ECO 1 may change the signal layers, M1 to M7 and V1 to V6: its wires run
# on M2 to M7, and each V1 via that lands on a spare's pin adds its
# enclosure on M1. The check compares the layers listed here with the
# start, wires, vias and fill, which are those of the grid.
[frozen]
start  = "build/smp/6_final.def"
keep   = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "ECO 1 is a metal-only change: it rewires spare cells of release 1.2 on M1 to M7 and V1 to V6, and the grid above stays"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/smp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/smp_shift.sdc"]

# ----------------------------------------------------------------
# Memories
# ----------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ----------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, the chains are stitched after global placement, and ECO 1 links its three flops in by metal"

# ----------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the reset is asynchronous to clk and enters through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1"]
modes  = ["shift"]
reason = "in scan shift the reset is still asynchronous to clk and enters through the same two-flop synchronizer"

# ----------------------------------------------------------------
# Power
# ----------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload,cases=cases"
