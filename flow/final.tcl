# ==============================================================
# final.tcl  fill, final files and parasitics
# ==============================================================

read_db $::env(RESULTS)/5_eco.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

set kit     $::env(FLOW_HOME)/platforms/asap7
set reports $::env(RESULTS)

# --------------------------------------------------------------
# Fill
# --------------------------------------------------------------
# Plain fillers only: decap cells carry M1 that can come too near the
# routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# --------------------------------------------------------------
# Final database, DEF and netlist
# --------------------------------------------------------------
write_db      $reports/6_final.odb
write_def     $reports/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $reports/6_final.v

# --------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------
# The kit has one set of extraction rules, so both corners get the same
# file; each is read for its own corner.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $reports/6_final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $reports/6_final_$corner.spef
}

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/6_final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_clock_skew -digits 1 > $reports/6_final_skew.txt

# The platform gives M8 and M9 no resistance, which the drop analysis
# needs; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow
}

source flow/summary.tcl
write_summary $reports/6_final_summary.txt
write_sram_clocks $reports/6_final_sram_clocks.txt
