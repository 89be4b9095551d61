# ==============================================================
# congestion.tcl  global route probe of the placed design
# ==============================================================

read_db $::env(RESULTS)/3_place.odb
source flow/kit.tcl
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M2-M7

# The routes are not kept: the probe only tells whether the placement
# leaves room for them, and what the timing reads on routed wires.
global_route -allow_congestion -verbose -congestion_report_file $::env(RESULTS)/3_place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
