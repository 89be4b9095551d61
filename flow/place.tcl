# ==============================================================
# place.tcl  timing-driven placement, scan chains and repair
# ==============================================================

read_db $::env(RESULTS)/2_floorplan.odb
source flow/kit.tcl
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M2-M7

# --------------------------------------------------------------
# Global placement
# --------------------------------------------------------------
# A grade may aim the swelling of crowded cells below the full routing
# capacity (PLACE_ROUTE_AIM) and keep a free site beside each OA332 gate of
# the crossbar (PLACE_PAD_CROSSBAR), against the overflow of the crossbar
# band at the strap columns (runs/route_margin.rst).
set place_args {}
if {[info exists ::env(PLACE_ROUTE_AIM)]} {
    lappend place_args -routability_target_rc_metric $::env(PLACE_ROUTE_AIM)
}
if {[info exists ::env(PLACE_PAD_CROSSBAR)]} {
    set_placement_padding -masters [get_lib_cells OA332*] -left 1 -right 1
}

# A level may have the placer first look at the routes at a higher density
# overflow than 0.3 (PLACE_ROUTE_LOOK), so that it swells the crowded cells
# while they can still move far.
set look_args {}
if {[info exists ::env(PLACE_ROUTE_LOOK)]} {
    set look_args [list -routability_check_overflow $::env(PLACE_ROUTE_LOOK)]
}
global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}$look_args {*}$place_args

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------
source flow/scan_stitch.tcl

# --------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------
source flow/spares.tcl

# --------------------------------------------------------------
# Ports and electrical repair
# --------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs

# A level may keep the stream ports' buffers and their short nets at the
# pins (PLACE_PORT_BUFFERS). Timing repair had replaced some input buffers
# with inverter pairs at the far end of port nets up to 100 um long, and
# the Liberty view then read those ports' hold up to 8.4 ps optimistic.
# Each buffer moves to the core edge beside its pin, and legalization
# takes it from there.
if {[info exists ::env(PLACE_PORT_BUFFERS)]} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set port_cells {}
    foreach bterm [$block getBTerms] {
        if {![string match {[sm]_axis_*} [$bterm getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set y   [expr {([$box yMin] + [$box yMax]) / 2}]
        set net [$bterm getNet]
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            set inst  [$iterm getInst]
            lappend port_cells $inst
            set width [[$inst getMaster] getWidth]
            set x [expr {[$box xMin] < [$core xMin] ? [$core xMin] : [$core xMax] - $width}]
            $inst setLocation $x $y
            $inst setDoNotTouch 1
        }
    }
}

# Repair leaves alone the nets of ports under case analysis, so scan_en
# is freed while repair builds its buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------
# Legalization and timing repair
# --------------------------------------------------------------
# The south port buffers cannot stand at their pins, which lie below the
# SRAM row, so timing is repaired once the cells are legal.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring

# The port cells are held where placement left them, beside their pins,
# because the clock tree's legalization had moved some of them 40 um.
if {[info exists ::env(PLACE_PORT_BUFFERS)]} {
    foreach inst $port_cells { $inst setPlacementStatus FIRM }
}
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------
estimate_parasitics -placement
set reports $::env(RESULTS)
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

source flow/summary.tcl
write_summary $reports/3_place_summary.txt

write_db      $::env(RESULTS)/3_place.odb
write_def     $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v
