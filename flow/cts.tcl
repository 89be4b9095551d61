# ==============================================================
# cts.tcl  clock tree, early SRAM clocks and timing repair
# ==============================================================

read_db $::env(RESULTS)/3_place.odb
source flow/corners.tcl
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set reports $::env(RESULTS)

# --------------------------------------------------------------
# SRAM clock gates off the tree
# --------------------------------------------------------------
# Each SRAM has a clock gate of its own. The gates are taken off the
# clock before the tree is built and hung back on it at a point about
# 50 ps ahead of the registers, which covers the SRAMs' 50 ps input hold
# and gives the read path the same time.
proc output_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$net getName] has no driver"
}

set clock_net [[$block findBTerm clk] getNet]
set ram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [[output_of [[$inst findITerm clk] getNet]] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName] is clocked by [[$gate getMaster] getName], not by a clock gate"
    }
    if {[[[$gate findITerm CLK] getNet] getName] ne [$clock_net getName]} {
        error "the clock gate of [$inst getName] is not on the clock's root net"
    }
    lappend ram_gates [list $gate $inst]
    [$gate findITerm CLK] disconnect
}

# The SRAM clock pin takes 25 fF at the far end of its pin channel, so
# its gate is the strongest one; the gates are kept from repair.
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach pair $ram_gates {
    [lindex $pair 0] swapMaster $strong_gate
}
detailed_placement

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------
# Clock wires are priced on M5, where the tree's trunks run; the
# platform's mean value is more than twice M5's resistance.
set_wire_rc -clock -layer M5
set_max_transition 60 [get_clocks clk] -clock_path

set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    {*}$cts_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------
# SRAM clock gates back on the tree
# --------------------------------------------------------------
set ::clock_tree_built 1
set register_mean [mean_clock_arrival clk slow]
set ram_lead      50.0
set ram_target    [expr {$register_mean - $ram_lead}]
set ram_tolerance 8.0

# Clock arrival at a pin at the slow corner, midway between its early
# and late rising edges.
proc rise_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

# Taps are the outputs of the tree's buffers, with the arrival there.
set taps {}
set nets [list $clock_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master]} continue
        set output {}
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} { set output $term }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        lappend nets [$output getNet]
        if {![string match BUF* $master]} continue
        set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
        lappend taps [list [$output getNet] [rise_arrival $pin] {*}[$inst getLocation]]
    }
}
puts "SRAM clocks: register mean [format %.1f $register_mean] ps, target [format %.1f $ram_target] ps, [llength $taps] taps"

# Each gate tries the taps within 60 um whose arrival, with the wire to
# the gate and the gate's own delay as last measured, comes nearest the
# target. Leaves near the gates come too late, and the upper levels are
# sparse, so the reach is wide; each try is timed.
set wire_rate 0.5
set dbu [$block getDbUnitsPerMicron]
set record [open $reports/4_cts_sram_clocks.txt w]
puts $record [format "%-48s %-28s %9s %9s %9s" SRAM tap "tap (ps)" "SRAM (ps)" "away (um)"]
foreach pair $ram_gates {
    lassign $pair gate ram
    set clock_pin [get_pins [$ram getName]/clk]
    lassign [$gate getLocation] gate_x gate_y
    set near {}
    for {set radius 60.0} {[llength $near] < 4} {set radius [expr {2 * $radius}]} {
        set near {}
        foreach tap $taps {
            lassign $tap net arrival x y
            set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
            if {$distance <= $radius} { lappend near [list $net $arrival $distance] }
        }
    }
    set own_delay 60.0
    set best {}
    for {set try 0} {$try < 8 && $try < [llength $near]} {incr try} {
        set tried [lmap item $best { lindex $item 1 }]
        set ranked [lsort -real -index 0 [lmap tap $near {
            lassign $tap net arrival distance
            if {$net in $tried} continue
            list [expr {abs($arrival + $wire_rate * $distance + $own_delay - $ram_target)}] $net $arrival $distance
        }]]
        lassign [lindex $ranked 0] -> net tap_arrival distance
        [$gate findITerm CLK] connect $net
        estimate_parasitics -placement
        set arrival [rise_arrival $clock_pin]
        lappend best [list [expr {abs($arrival - $ram_target)}] $net $tap_arrival $arrival $distance]
        set own_delay [expr {$arrival - $tap_arrival - $wire_rate * $distance}]
        if {abs($arrival - $ram_target) <= $ram_tolerance} break
        [$gate findITerm CLK] disconnect
    }
    lassign [lindex [lsort -real -index 0 $best] 0] -> net tap_arrival arrival distance
    if {[[$gate findITerm CLK] getNet] ne $net} {
        catch {[$gate findITerm CLK] disconnect}
        [$gate findITerm CLK] connect $net
    }
    puts $record [format "%-48s %-28s %9.1f %9.1f %9.1f" [$ram getName] [$net getName] $tap_arrival $arrival $distance]
}
close $record
estimate_parasitics -placement
puts [exec cat $reports/4_cts_sram_clocks.txt]

# --------------------------------------------------------------
# Legal places for the tree
# --------------------------------------------------------------
detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------
# Port budgets on the built tree
# --------------------------------------------------------------
# The constraints count port delays from the registers' mean clock
# arrival, which they find only once the tree is built.
read_sdc $::env(SDC)
estimate_parasitics -placement

# --------------------------------------------------------------
# Timing repair at both corners
# --------------------------------------------------------------
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
source flow/shift_hold.tcl
repair_shift_hold 0

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/4_cts_hold.txt
report_clock_skew -digits 1 > $reports/4_cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt

source flow/flavours.tcl
set summary [open $reports/4_cts_summary.txt w]
puts $summary [format "%-28s %12s" item value]
puts $summary [format "%-28s %12.1f" "setup WNS, slow (ps)" [sta::worst_slack -max]]
puts $summary [format "%-28s %12.1f" "setup TNS, slow (ps)" [sta::total_negative_slack -max]]
puts $summary [format "%-28s %12.1f" "hold WNS, all (ps)" [sta::worst_slack -min]]
puts $summary [format "%-28s %12.1f" "register clock mean (ps)" [mean_clock_arrival clk slow]]
puts $summary [format "%-28s %12d" "cells" $cells]
puts $summary [format "%-28s %12.1f" "cell area (um2)" $area]
puts $summary [format "%-28s %12.1f" "SLVT share (%)" $slvt_share]
close $summary
puts [exec cat $reports/4_cts_summary.txt]

write_db      $reports/4_cts.odb
write_def     $reports/4_cts.def
write_verilog $reports/4_cts.v
