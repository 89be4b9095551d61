# ==============================================================
# route.tcl  detailed route of the globally routed design
# ==============================================================

read_db $::env(RESULTS)/5_1_grt.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

set kit     $::env(FLOW_HOME)/platforms/asap7
set reports $::env(RESULTS)

# --------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7
proc route_detail {report} {
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $report \
        -droute_end_iter 64 \
        -verbose 1
}
route_detail $reports/5_route_drc.rpt

# A route that ends with markers goes on from its wires once more, and
# markers that are still left stop the flow.
proc route_markers {report} {
    if {![file exists $report] || [file size $report] == 0} { return 0 }
    return [regexp -all -line {^violation type:} [exec cat $report]]
}
set markers [route_markers $reports/5_route_drc.rpt]
if {$markers > 0} {
    puts "route: $markers markers after detailed_route"
    file rename -force $reports/5_route_drc.rpt $reports/5_route_drc_first.rpt
    route_detail $reports/5_route_drc.rpt
    set markers [route_markers $reports/5_route_drc.rpt]
    puts "route: $markers markers after a second detailed_route"
    if {$markers > 0} { error "detailed route left $markers markers" }
}
check_antennas -report_file $reports/5_route_antenna.rpt

write_db  $reports/5_route.odb
write_def $reports/5_route.def

# --------------------------------------------------------------
# Timing on extracted wires
# --------------------------------------------------------------
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $reports/5_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $reports/5_route.spef
}
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/5_route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/5_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_electrical.txt

source flow/summary.tcl
write_summary $reports/5_route_summary.txt
