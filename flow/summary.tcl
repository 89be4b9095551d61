# ==============================================================
# summary.tcl  stage summaries and clock arrivals
# ==============================================================

# SLVT is held to a quarter of the cells by the card's thermal budget.
set slvt_limit 25.0

proc write_summary {path {extra {}}} {
    set flavours {L 0 SL 0}
    set cells 0
    set area 0.0
    set spares 0
    set spare_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        if {[string match spare_c* [$inst getName]]} {
            incr spares
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / 1e6}]
        }
        if {[regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        }
    }
    set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]

    set summary [open $path w]
    puts $summary [format "%-28s %12s" item value]
    puts $summary [format "%-28s %12.1f" "setup WNS, slow (ps)" [sta::worst_slack -max]]
    puts $summary [format "%-28s %12.1f" "setup TNS, slow (ps)" [sta::total_negative_slack -max]]
    puts $summary [format "%-28s %12.1f" "hold WNS, all (ps)" [sta::worst_slack -min]]
    foreach {item value} $extra {
        puts $summary [format "%-28s %12s" $item $value]
    }
    puts $summary [format "%-28s %12d" "cells" $cells]
    puts $summary [format "%-28s %12.1f" "cell area (um2)" $area]
    puts $summary [format "%-28s %12d" "spare cells" $spares]
    puts $summary [format "%-28s %12.1f" "spare area (um2)" $spare_area]
    puts $summary [format "%-28s %12d" "SLVT cells" [dict get $flavours SL]]
    puts $summary [format "%-28s %12.1f" "SLVT share (%)" $slvt_share]
    close $summary
    puts [exec cat $path]

    if {$slvt_share > $::slvt_limit} {
        error "SLVT share [format %.1f $slvt_share]% of $cells cells is above $::slvt_limit%"
    }
}

# Clock arrival at a pin at the slow corner, midway between its early
# and late rising edges.
proc rise_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

# Lead of each SRAM clock over the registers' mean arrival, at SS.
proc write_sram_clocks {path} {
    set mean [mean_clock_arrival clk slow]
    set record [open $path w]
    puts $record [format "%-48s %10s %10s" SRAM "clock (ps)" "lead (ps)"]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set arrival [rise_arrival [get_pins [$inst getName]/clk]]
        puts $record [format "%-48s %10.1f %10.1f" [$inst getName] $arrival [expr {$mean - $arrival}]]
    }
    puts $record [format "%-48s %10.1f" "register mean" $mean]
    close $record
}
