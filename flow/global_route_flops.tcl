# ==============================================================
# global_route_flops.tcl  flops back to drive 1 and LVT
# ==============================================================

# --------------------------------------------------------------
# Flop drives
# --------------------------------------------------------------
# Setup repair sizes flops up and swaps them to SLVT from the placement
# on, on the slacks of its own stage, and later stages take few of them
# back. On the global route's wires each flop of drive 2 to 4 goes back to
# drive 1 (or from drive 3 or 4 to drive 2) in its own threshold voltage,
# and then each SLVT flop to LVT. A flop keeps the change only if its
# output keeps 15 ps of setup and 5 ps of hold, its input keeps its slack
# (15 ps after a swap to LVT, whose setup time is longer), the design
# keeps its worst slacks, and no slew or load limit is newly missed.
# Spare flops stay as placed.
set flop_setup 15.0
set flop_hold  5.0
set setup_floor [expr {min([sta::worst_slack -max], $flop_setup)}]
set hold_floor  [expr {min([sta::worst_slack -min], $flop_hold)}]
set slew_floor  [sta::max_slew_violation_count]
set load_floor  [sta::max_capacitance_violation_count]

proc flop_fits {name input_floor} {
    set output [get_pins $name/QN]
    expr {[get_property $output slack_max] >= $::flop_setup
          && [get_property $output slack_min] >= $::flop_hold
          && [get_property [get_pins $name/D] slack_max] >= $input_floor
          && [sta::worst_slack -max] >= $::setup_floor
          && [sta::worst_slack -min] >= $::hold_floor
          && [sta::max_slew_violation_count] <= $::slew_floor
          && [sta::max_capacitance_violation_count] <= $::load_floor}
}

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    if {![regexp {^SDFHx([234])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
    lappend flops [list [get_property [get_pins $name/QN] slack_max] $name $drive $flavour]
}

global_route -start_incremental
set sized [dict create 1 0 2 0 kept 0]
foreach flop [lsort -real -decreasing -index 0 $flops] {
    lassign $flop slack name drive flavour
    set result kept
    if {$slack >= $flop_setup} {
        foreach smaller [expr {$drive > 2 ? {1 2} : {1}}] {
            replace_cell $name SDFHx${smaller}_ASAP7_75t_$flavour
            if {[flop_fits $name $setup_floor]} {
                set result $smaller
                break
            }
        }
    }
    if {$result eq "kept"} {
        replace_cell $name SDFHx${drive}_ASAP7_75t_$flavour
    }
    dict incr sized $result
}
puts [format "flop drives: %d flops of drive 2 to 4, %d to drive 1, %d to drive 2, %d kept" \
    [llength $flops] [dict get $sized 1] [dict get $sized 2] [dict get $sized kept]]

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    if {![regexp {^SDFHx(\d)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> drive]} continue
    lappend flops [list [get_property [get_pins $name/QN] slack_max] $name $drive]
}
set swapped 0
foreach flop [lsort -real -decreasing -index 0 $flops] {
    lassign $flop slack name drive
    if {$slack < $flop_setup} continue
    replace_cell $name SDFHx${drive}_ASAP7_75t_L
    if {[flop_fits $name $flop_setup]} {
        incr swapped
    } else {
        replace_cell $name SDFHx${drive}_ASAP7_75t_SL
    }
}
puts [format "flop drives: %d of %d SLVT flops to LVT" $swapped [llength $flops]]

# A smaller flop keeps its origin and fits within its old site, so the
# placement stays legal and only the guides of its nets change.
check_placement -verbose
file delete -force $reports/5_1_grt_congestion_flops.rpt
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_flops.rpt
overflow_stop $reports/5_1_grt_congestion_flops.rpt
estimate_parasitics -global_routing

set grt_summary_extra [list \
    "flops to drive 1" [dict get $sized 1] \
    "flops to drive 2" [dict get $sized 2] \
    "flops to LVT" $swapped \
    "shift hold WNS (ps)" [format %.1f [shift_hold_slack]]]
