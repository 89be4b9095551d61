# ==============================================================
# global_route.tcl  global route and repair on its wires
# ==============================================================

read_db $::env(RESULTS)/4_cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_max_transition 60 [get_clocks clk] -clock_path
set_wire_rc -clock -layer M5
source flow/shift_hold.tcl

set reports $::env(RESULTS)

# --------------------------------------------------------------
# Global route
# --------------------------------------------------------------
# Signals take M2 to M7; M1 is left to the cells' pins and M8 and M9 to
# the grid. Clocks start at M4, on the layers that their estimate used.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The router writes a congestion report only for edges that stay over the
# adjusted capacity, and ends the stage without an error then, so any
# report stops the flow.
proc overflow_stop {report} {
    if {[file exists $report] && [file size $report] > 0} {
        set count [regexp -all -line {^violation type:} [exec cat $report]]
        error "global route left $count gcell edges over the adjusted capacity ($report)"
    }
}
file delete -force $reports/5_1_grt_congestion.rpt $reports/5_1_grt_congestion_repaired.rpt
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $reports/5_1_grt_congestion.rpt
overflow_stop $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -format end -group_path_count 5 -digits 1 > $reports/5_1_grt_before_repair.txt

# --------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
repair_shift_hold 0
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repaired.rpt
overflow_stop $reports/5_1_grt_congestion_repaired.rpt
estimate_parasitics -global_routing

# A level may size its flops back on these wires (GRT_FLOPS).
set grt_summary_extra {}
if {[info exists ::env(GRT_FLOPS)]} {
    source flow/global_route_flops.tcl
}

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/5_1_grt_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/5_1_grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.txt

source flow/summary.tcl
write_summary $reports/5_1_grt_summary.txt $grt_summary_extra

write_db  $reports/5_1_grt.odb
write_def $reports/5_1_grt.def
