# ==============================================================
# synth.tcl  synthesis of smp with gatesyn
# ==============================================================
# Words: OUTPUT_NETLIST SDC RTL_FILE..

set netlist   [lindex $argv 0]
set sdc       [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set reports   [file dirname $netlist]
set libdir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(THREADS)

# --------------------------------------------------------------
# Libraries
# --------------------------------------------------------------
# LVT comes first and is the default flavour. SLVT twins are priced up, so
# that they are chosen only where LVT misses the clock. The RVT buffer is
# read only for the port drivers that the constraints name.
foreach flavour {LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
        read_liberty $libdir/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
    }
    read_liberty $libdir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
}
read_liberty $libdir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $libdir/fakeram_256x64.lib

# Flops without a scan twin (SDFH, SDFL) cannot be swapped after the
# floorplan, so they are barred along with the scan cells themselves.
set_dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQx4_*
    DFFASRHQNx1_*
    DHLx*
    DLLx*
    SDF*
    ICG*
}
set_layout_estimate -figures {leak_price 0.6}

# --------------------------------------------------------------
# Registers
# --------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------
# A derivative's defines (RTL_DEFINES, NAME=VALUE words), such as the
# two-lane derivative's SMP_LANES=2, reach the reader here.
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top smp {*}$defines {*}$rtl_files
link_design smp
read_sdc -read_dir /opt/signoff $sdc

# Clock gates are instantiated through the wrapper; keep the ones whose
# enable synthesis could prove constant too.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Power is priced at 1% of area for 1% of power, with the activity that the
# workload run gives the ports. Clock gating stays as the RTL instantiates
# it, so the gating rule of the specification still names every gate.
read_activity -scope smp_tb/dut $::env(ACTIVITY)
set_clock_gating -off
synthesize -power 1 -stages $reports/1_synth_stages
report_results
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist
