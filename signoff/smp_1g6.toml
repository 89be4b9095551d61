# ==============================================================
# smp_1g6.toml  sign-off configuration of the 1.6 GHz grade
# ==============================================================

include  = "signoff/smp_1g6.limits.toml"
name     = "smp_1g6"
design   = "build/smp_1g6/design.json"
patience = 3

# make grade-design writes the design file, which is the release's with
# the clock at 0.625 ns, so that the bench runs at the grade's clock.
[files]
synth = "build/smp_1g6/1_synth.v"
def   = "build/smp_1g6/6_final.def"
gds   = "build/smp_1g6/6_final.gds"

# ----------------------------------------------------------------
# Drop-in
# ----------------------------------------------------------------
# The grade is placed and routed again, so only what the instrument ASIC
# sees of the macro is held to the base.
[frozen]
start  = "build/smp/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "the 1.6 GHz grade drops into the slot of the base, with its outline, pin shapes, pin order and the M8 and M9 straps, which carry the supply pins"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/smp_func.sdc"]
vars = { PERIOD_PS = "625.0" }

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
