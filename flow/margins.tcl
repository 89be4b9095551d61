# ==============================================================
# margins.tcl  worst setup or hold paths of one corner
# ==============================================================

# One corner a session, as at sign-off, with the parasitics that sign-off
# extracted for that corner.
set kit $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef} {
    read_lef $kit/lef/$lef
}
foreach flavour {LVT RVT SLVT} {
    foreach library [glob $kit/lib/NLDM/asap7sc7p5t_*_${flavour}_$::env(CORNER)_nldm_2*.lib*] {
        read_liberty $library
    }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set check [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
report_checks -path_delay $check -group_path_count $::env(COUNT) -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $::env(REPORT)
