# ==============================================================
# corner_views.tcl  kit LEF and Liberty of one corner
# ==============================================================

# The caller sets tag to SS or FF. The LEFs are read only where the tool
# has read_lef, since sta takes the views alone.
set kit    $::env(FLOW_HOME)/platforms/asap7
set libdir $kit/lib/NLDM

if {[info commands read_lef] ne ""} {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $kit/lef/fakeram_256x64.lef
}

foreach flavour {LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
        read_liberty $libdir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
    }
    read_liberty $libdir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
}
read_liberty $libdir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_liberty $libdir/fakeram_256x64.lib
