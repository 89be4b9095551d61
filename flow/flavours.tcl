# ==============================================================
# flavours.tcl  cell count, area and SLVT share
# ==============================================================

# SLVT is held to a quarter of the cells by the card's thermal budget.
set slvt_limit 25.0

set flavours {L 0 SL 0}
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]
if {$slvt_share > $slvt_limit} {
    error "SLVT share [format %.1f $slvt_share]% of $cells cells is above $slvt_limit%"
}
