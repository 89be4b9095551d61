# ==============================================================
# corners.tcl  slow and fast timing views, barred cells, wires
# ==============================================================

set kit    $::env(FLOW_HOME)/platforms/asap7
set libdir $kit/lib/NLDM

# --------------------------------------------------------------
# Timing views
# --------------------------------------------------------------
# The SRAM has a typical view only, which both corners take; the
# constraints derate it. A session that writes a corner's views, or
# times mode shift at one corner, loads that corner alone (CORNERS); the
# typical corner serves the shift timing alone.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get {slow SS fast FF typical TT} $corner]
    foreach flavour {LVT SLVT} {
        read_liberty -corner $corner $libdir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            read_liberty -corner $corner $libdir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $libdir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    }
    read_liberty -corner $corner $libdir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $libdir/fakeram_256x64.lib
}

source flow/barred.tcl
