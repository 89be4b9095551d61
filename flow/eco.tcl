# ==============================================================
# eco.tcl  last repairs on the routed design
# ==============================================================

read_db $::env(RESULTS)/5_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

set kit     $::env(FLOW_HOME)/platforms/asap7
set reports $::env(RESULTS)
set block   [ord::get_db_block]

# --------------------------------------------------------------
# Violations on extracted wires
# --------------------------------------------------------------
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $reports/5_eco_start.spef
foreach corner {slow fast} {
    read_spef -corner $corner $reports/5_eco_start.spef
}

source flow/shift_hold.tcl
proc violations {} {
    return [list \
        setup [sta::worst_slack -max] \
        hold  [shift_hold_slack] \
        slew  [shift_slew_misses] \
        cap   [sta::max_capacitance_violation_count]]
}
set before [violations]
puts "eco before: $before"

# --------------------------------------------------------------
# Repairs
# --------------------------------------------------------------
# Each net's pins, their cells and places are noted before the edit. A
# net whose pins changed, moved or were resized loses its wires, so that
# the router lays it anew from its new guides; the others keep theirs.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]
        }]]
    }
    return $pins
}

# ECO_MARGIN raises the slack that counts as met, to rehearse the stage
# on a layout that meets timing.
set margin [expr {[info exists ::env(ECO_MARGIN)] ? $::env(ECO_MARGIN) : 0.0}]
if {[dict get $before setup] < $margin || [dict get $before hold] < 0
        || [dict get $before slew] > 0 || [dict get $before cap] > 0} {
    set start [net_pins]

    global_route -start_incremental
    repair_shift_design
    repair_timing -setup -setup_margin [expr {$margin + 2}]
    repair_timing -hold -hold_margin 2
    repair_shift_hold 0
    detailed_placement

    set touched 0
    dict for {name pins} [net_pins] {
        if {[dict exists $start $name] && [dict get $start $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    puts "eco: wires of $touched nets taken out"
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $reports/5_eco_drc.rpt \
        -verbose 1

    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $reports/5_eco_end.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $reports/5_eco_end.spef
    }
}
set after [violations]
puts "eco after: $after"

# --------------------------------------------------------------
# Record
# --------------------------------------------------------------
set record [open $reports/5_eco_summary.txt w]
puts $record [format "%-28s %12s %12s" item before after]
foreach {key label} {setup "setup WNS (ps)" hold "hold WNS, scan free (ps)" slew "slew misses" cap "load misses"} {
    puts $record [format "%-28s %12.1f %12.1f" $label [dict get $before $key] [dict get $after $key]]
}
close $record
puts [exec cat $reports/5_eco_summary.txt]

write_db  $reports/5_eco.odb
write_def $reports/5_eco.def
