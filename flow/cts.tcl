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
# clock before the tree is built and hung back on it 70 ps ahead of the
# registers at SS, which at FF, where the tree is faster, still covers
# most of the SRAMs' 50 ps input hold.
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
# its gate is the strongest one, in SLVT, and its wire is widened once
# the gate is back on the tree. The gates are kept from repair.
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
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
# The tree is built to 50 ps, 15 ps inside the constraints' limit, which
# leaves room for routing and for the SRAM clock wires.
set tree_slew 50.0
set_max_transition $tree_slew [get_clocks clk] -clock_path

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
set ram_lead      70.0
set ram_target    [expr {$register_mean - $ram_lead}]
set ram_tolerance 7.0

source flow/summary.tcl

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

# Each gate gets a driver of its own, placed on the way from the tap to
# the gate but at most 30 um from the tap, so that the long wire to the
# gate hangs on the driver and not on the tree's net, which keeps the
# tree's slew. The taps within reach are
# tried in the order of their predicted arrival at the SRAM, with the
# driver's, the wire's and the gate's delays as last measured, and each
# try is timed.
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set wire_rate 0.3
# Several drivers may share a tap. The 1.6 GHz grade (CTS_TAP_SLEW all)
# judges the slew at every driver already on the tap too, because the
# drivers added later slowed an earlier one's input to 60.2 ps at SS once
# routed.
set tap_slew [expr {[info exists ::env(CTS_TAP_SLEW)] ? $::env(CTS_TAP_SLEW) : "own"}]
if {$tap_slew ni {own all}} { error "cts: unknown CTS_TAP_SLEW $tap_slew" }
set tap_reach 30.0
# A branch may take 55 ps at the estimate, 10 ps inside the limit.
set ram_slew 55.0
set dbu [$block getDbUnitsPerMicron]
set record [open $reports/4_cts_sram_clocks.txt w]
puts $record [format "%-48s %-28s %9s %9s %9s" SRAM tap "tap (ps)" "SRAM (ps)" "away (um)"]
set index 0
foreach pair $ram_gates {
    lassign $pair gate ram
    set clock_pin [get_pins [$ram getName]/clk]
    lassign [$gate getLocation] gate_x gate_y

    set driver [odb::dbInst_create $block $driver_master "ram_clock_driver_$index"]
    set driver_net [odb::dbNet_create $block "ram_clock_$index"]
    $driver_net setSigType CLOCK
    [$driver findITerm Y] connect $driver_net
    [$gate findITerm CLK] connect $driver_net
    incr index

    set near {}
    for {set radius 150.0} {[llength $near] < 6} {set radius [expr {2 * $radius}]} {
        set near {}
        foreach tap $taps {
            lassign $tap net arrival x y
            set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
            if {$distance <= $radius} { lappend near [list $net $arrival $distance $x $y] }
        }
    }
    set own_delay 60.0
    set best {}
    for {set try 0} {$try < 12 && $try < [llength $near]} {incr try} {
        set tried [lmap item $best { lindex $item 1 }]
        set ranked [lsort -real -index 0 [lmap tap $near {
            lassign $tap net arrival distance x y
            if {$net in $tried} continue
            list [expr {abs($arrival + $wire_rate * $distance + $own_delay - $ram_target)}] $net $arrival $distance $x $y
        }]]
        lassign [lindex $ranked 0] -> net tap_arrival distance tap_x tap_y
        [$driver findITerm A] connect $net

        # A tap far from its gate may leave the gate's pin over the slew
        # limit with the driver 30 um out, while the driver at the midpoint
        # keeps both wires short; the tap net's slew is judged too.
        foreach share [list [expr {$distance > 0 ? min(0.5, $tap_reach / $distance) : 0.0}] 0.5] {
            set x [expr {round($tap_x + $share * ($gate_x - $tap_x))}]
            set y [expr {round($tap_y + $share * ($gate_y - $tap_y))}]
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
            estimate_parasitics -placement
            set arrival [rise_arrival $clock_pin]
            set slew [expr {max([get_property [get_pins [$gate getName]/CLK] slew_max], \
                                [get_property [get_pins [$driver getName]/A] slew_max])}]
            if {$tap_slew eq "all"} {
                foreach iterm [$net getITerms] {
                    set other [$iterm getInst]
                    if {![string match ram_clock_driver_* [$other getName]]} continue
                    set slew [expr {max($slew, [get_property [get_pins [$other getName]/A] slew_max])}]
                }
            }
            puts [format "SRAM clock try: %s on %s, tap %.1f ps, %.1f um away, driver at %.2f, SRAM %.1f ps, slew %.1f ps" \
                [$ram getName] [$net getName] $tap_arrival $distance $share $arrival $slew]
            if {$slew <= $ram_slew} break
        }
        set miss [expr {abs($arrival - $ram_target) + ($slew > $ram_slew ? 1000.0 : 0.0)}]
        lappend best [list $miss $net $tap_arrival $arrival $distance $x $y]
        set own_delay [expr {$arrival - $tap_arrival - $wire_rate * $distance}]
        if {$miss <= $ram_tolerance} break
        [$driver findITerm A] disconnect
    }
    lassign [lindex [lsort -real -index 0 $best] 0] -> net tap_arrival arrival distance x y
    if {[[$driver findITerm A] getNet] ne $net} {
        catch {[$driver findITerm A] disconnect}
        [$driver findITerm A] connect $net
        $driver setLocation $x $y
    }
    puts $record [format "%-48s %-28s %9.1f %9.1f %9.1f" [$ram getName] [$net getName] $tap_arrival $arrival $distance]
}
close $record

# The SRAM clock wires are drawn 0.12 um wide on M5 and 0.16 um on M7,
# the narrowest wide widths of the kit's width tables. A doubled width is
# not in the tables, and the router drew it at the minimum width. The
# rule is set after the taps are chosen, because set before the search
# it moved other taps and left two south SRAMs short of their lead.
create_ndr -name sram_clock -width {M5 0.12 M7 0.16}
foreach pair $ram_gates {
    assign_ndr -ndr sram_clock -net [[[[lindex $pair 0] findITerm GCLK] getNet] getName]
}

estimate_parasitics -placement
puts [exec cat $reports/4_cts_sram_clocks.txt]

# --------------------------------------------------------------
# Scan chains by clock net
# --------------------------------------------------------------
source flow/scan_order.tcl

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
# Setup is repaired to 10 ps here and finished on the global route's
# wires. A margin of 30 ps resized twice the cells and took 1,100 more
# SLVT cells for no better final slack.
repair_timing -setup -setup_margin 10
source flow/useful_skew.tcl
estimate_parasitics -placement
repair_timing -hold -hold_margin 5 -setup_margin 20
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

write_summary $reports/4_cts_summary.txt [list "register clock mean (ps)" [format %.1f [mean_clock_arrival clk slow]]]

write_db      $reports/4_cts.odb
write_def     $reports/4_cts.def
write_verilog $reports/4_cts.v
