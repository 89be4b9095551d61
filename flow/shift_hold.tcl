# ==============================================================
# shift_hold.tcl  scan shift paths in repair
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

# Slew misses with scan_en free, which counts the scan_en tree as well.
proc shift_slew_misses {} {
    free_scan_en
    set count [sta::max_slew_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    return $count
}

proc repair_shift_design {} {
    free_scan_en
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}
