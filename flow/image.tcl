# ==============================================================
# image.tcl  layout picture of a stage from its DEF
# ==============================================================

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
read_def $::env(DEF)

# The grid's straps and pins would hide the cells, and display controls
# need the windowed viewer, so they are dropped from this session's copy.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach strap [$net getSWires] {
        odb::dbSWire_destroy $strap
    }
    foreach pin [$net getBTerms] {
        foreach shape [$pin getBPins] {
            odb::dbBPin_destroy $shape
        }
    }
}
save_image -width 900 $::env(IMAGE)
