# ==============================================================
# views.tcl  timing view of one corner
# ==============================================================

read_db $::env(RESULTS)/6_final.odb
source flow/corners.tcl
set corner [lindex $corners 0]
set views  $::env(RESULTS)/views

# --------------------------------------------------------------
# Constraints and parasitics
# --------------------------------------------------------------
# The constraints come without set_driving_cell, which the model would
# otherwise count into every arc from the clock port.
set ::clock_tree_built 1
read_sdc $views/smp_func_undriven.sdc
read_spef $::env(RESULTS)/6_final_$corner.spef

# --------------------------------------------------------------
# Views
# --------------------------------------------------------------
set tag [dict get {slow ss fast ff} $corner]
write_timing_model -library_name smp_$tag -cell_name smp $views/smp_$tag.lib
