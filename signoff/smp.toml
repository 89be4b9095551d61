# ==============================================================
# smp.toml  sign-off configuration of the smp macro
# ==============================================================

include = "signoff/smp.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/smp/1_synth.v"
def   = "build/smp/6_final.def"
gds   = "build/smp/6_final.gds"

# ----------------------------------------------------------------
# Drop-in
# ----------------------------------------------------------------
# make release-1.5-floorplans builds the start from release 1.5's commit.
[frozen]
start  = "build/release_1_5/build/smp/2_floorplan.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 2.0 drops into the slot of release 1.5, with its outline, pin shapes, pin order and the M8 and M9 straps, which carry the supply pins"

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
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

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
workload = "test=workload"
