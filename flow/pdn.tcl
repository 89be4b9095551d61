# ==============================================================
# pdn.tcl  power grid from the rails to the M9 pins
# ==============================================================

# --------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
# Core grid
# --------------------------------------------------------------
# M8 and M9 are the chip's grid and cover the whole block, the keep-out
# included; the keep-out's obstructions stop everything below. Only the M9
# straps run out to the die's edge, so that they alone become pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# A level may keep release 1.5's grid below M7 (GRID_PLAN m5), in which
# every rail meets M5 straps through a stack whose M4 pad takes an M4
# track in every strap column.
set grid_plan [expr {[info exists ::env(GRID_PLAN)] ? $::env(GRID_PLAN) : "m3"}]
if {$grid_plan eq "m5"} {
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
} elseif {$grid_plan eq "m3"} {
    add_pdn_stripe -grid core -layer M3 -width 0.09  -spacing 0.072 -pitch 5.4  -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.7  -offset 0.783
} else {
    error "pdn: GRID_PLAN $grid_plan is neither m3 nor m5"
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 2.0 -extend_to_boundary

# With M3 straps the rails meet M3, so the only stacks through M4 stand
# where M3 crosses M6. Their M4 landing is kept to the minimum width (one
# cut of V3 and V4), which takes two M4 tracks where the full pad took
# four. The M6 pitch is ten gcells of the global route, with each pair
# centred on a gcell row, because a pair across a gcell boundary takes two
# rows' M6.
add_pdn_connect -grid core -layers {M1 M2}
if {$grid_plan eq "m5"} {
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
} else {
    add_pdn_connect -grid core -layers {M2 M3}
    add_pdn_connect -grid core -layers {M3 M6} -max_rows 2 -min_width_layers {M4}
}
# The generated V6 and V8 arrays stand closer than the deck's cut
# spacing, so their pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------
# The SRAM supply pins run on M4. With M3 straps they are joined by M5
# straps of the SRAM's own, which reach the core's M6; six pairs stay
# inside the SRAM's outline, which a seventh would overrun. With M5 straps
# the core's straps cross them.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
if {$grid_plan eq "m3"} {
    add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 -number_of_straps 6
    add_pdn_connect -grid sram -layers {M5 M6}
}

pdngen
