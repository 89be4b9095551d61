# ==============================================================
# barred.tcl  cells barred from repair, and wire values
# ==============================================================

# --------------------------------------------------------------
# Cells barred from repair
# --------------------------------------------------------------
# Plain flops are barred too: every register is a scan flop after the
# swap, and repair must not bring back a cell without a scan input.
set_dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFF*
    DHLx*
    DLLx*
    ICG*
}

# --------------------------------------------------------------
# Wires
# --------------------------------------------------------------
source $kit/setRC.tcl
