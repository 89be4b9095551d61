# ==============================================================
# shift_hold.tcl  hold of the scan shift paths
# ==============================================================

# Mode func holds scan_en at 0, which hides the scan links and the
# scan_en tree from hold repair. Both are timed with scan_en free and
# given the early arrival that mode shift gives it (0 ps from the mean
# clock arrival).
proc free_scan_en {} {
    unset_case_analysis [get_ports scan_en]
    if {![info exists ::scan_en_timed]} {
        set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
        set ::scan_en_timed 1
    }
}

proc repair_shift_hold {margin} {
    free_scan_en
    repair_timing -hold -hold_margin $margin
    set_case_analysis 0 [get_ports scan_en]
}

proc shift_hold_slack {} {
    free_scan_en
    set slack [sta::worst_slack -min]
    set_case_analysis 0 [get_ports scan_en]
    return $slack
}
