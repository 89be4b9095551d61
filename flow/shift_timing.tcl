# ==============================================================
# shift_timing.tcl  routed layout in mode shift at one corner
# ==============================================================

# The final stage times mode func alone, whose constraints hold scan_en
# at 0, so the scan links and the scan_en tree are timed here, with the
# shift constraints, as sign-off times them: one corner a session (slow,
# fast or typical, CORNER), the constraints read before the parasitics.
set corner $::env(CORNER)
set tag    [dict get {slow SS fast FF typical TT} $corner]
set ::env(CORNERS) $corner

read_db $::env(RESULTS)/6_final.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The kit has one set of extraction rules, so the final stage writes one
# file for each of its corners with the same content; typical takes the
# slow corner's.
set spef [dict get {slow slow fast fast typical slow} $corner]
read_spef -corner $corner $::env(RESULTS)/6_final_$spef.spef

# A corner with no timed path gives no slack, which stops the stage
# instead of passing as a large number.
set record [open $::env(RESULTS)/6_final_shift_$corner.txt w]
foreach {check sense} {setup -max hold -min} {
    set slack [sta::worst_slack $sense]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        close $record
        error "shift_timing: no $check slack at $tag"
    }
    puts $record [format "%-28s %12.1f" "shift $check WNS, $tag (ps)" $slack]
}
close $record
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(RESULTS)/6_final_shift_setup_$corner.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(RESULTS)/6_final_shift_hold_$corner.txt
puts [exec cat $::env(RESULTS)/6_final_shift_$corner.txt]
