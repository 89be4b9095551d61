# ==============================================================
# kit.tcl  ASAP7 timing views, barred cells and wires
# ==============================================================

set kit    $::env(FLOW_HOME)/platforms/asap7
set libdir $kit/lib/NLDM

# --------------------------------------------------------------
# Timing views, slow corner
# --------------------------------------------------------------
foreach flavour {LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
        read_liberty $libdir/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
    }
    read_liberty $libdir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
}
# RVT is read for the port drivers that the constraints name, and never placed.
read_liberty $libdir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $libdir/fakeram_256x64.lib

source flow/barred.tcl
