# ==============================================================
# port_slacks.tcl  worst setup and hold slack at each port
# ==============================================================

set tag [dict get {slow SS fast FF} $::env(CORNER)]

# --------------------------------------------------------------
# Views
# --------------------------------------------------------------
# The kit's output-port groups (1212) are a known fault of its views.
suppress_msg 1212

# The helper of the block constraints tells the SRAM from registers by
# its LEF, so a session in openroad reads the masters too.
source flow/corner_views.tcl

read_verilog $::env(NETLIST)
link_design smp
read_spef $::env(SPEF)

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------
# The block constraints rely on the flow for the built tree; a hand-off
# file must stand alone.
if {[info exists ::env(BLOCK)]} {
    set ::clock_tree_built 1
}
puts "port_slacks: read_sdc begin"
read_sdc $::env(SDC)
puts "port_slacks: read_sdc end"
if {[info exists ::env(BLOCK)]} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------
# Slacks
# --------------------------------------------------------------
set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend clock_ports [get_full_name $pin] }
}

set file [open $::env(OUT) w]
foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
    lassign $port name port
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    set way [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list $name $direction]
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side $way $port -group_path_count 1]
        lappend row [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "-"}]
    }
    puts $file [join $row \t]
}
close $file
puts "port_slacks: written $::env(OUT)"
