# ==============================================================
# wrapper_timing.tcl  timing view behind the hand-off constraints
# ==============================================================

set kit    $::env(FLOW_HOME)/platforms/asap7
set libdir $kit/lib/NLDM
set corner $::env(CORNER)
set tag    [dict get {slow SS fast FF} $corner]

# --------------------------------------------------------------
# Wrapper
# --------------------------------------------------------------
# The kit's buffers stand for the driving cell of the constraints.
suppress_msg 1212
read_liberty $libdir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_liberty $::env(MODEL)
read_verilog $::env(WRAPPER)
link_design smp_wrapper
set macro [get_cells u_smp]

# --------------------------------------------------------------
# Hand-off constraints, read as data
# --------------------------------------------------------------
# The file is run in a safe interpreter whose commands only record their
# words; a command not listed here stops the run.
set file [open $::env(SDC)]
set text [read $file]
close $file

set arrival {}
foreach line [split $text \n] {
    if {[regexp {^#\s+(\S+)\s+(slow|fast)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*$} $line \
            -> clock at pin early late mean]} {
        dict set arrival $clock $at [dict create early $early late $late]
    }
}
if {![dict size $arrival]} {
    error "wrapper_timing: no clock arrivals in the header of $::env(SDC)"
}

set reader [interp create -safe]
set recorded {}
proc record {args} { lappend ::recorded $args; return "" }
proc objects {kind args} { return [list $kind [lindex $args end]] }
foreach command {create_clock set_propagated_clock set_operating_conditions set_clock_uncertainty
                 set_case_analysis set_driving_cell set_load set_timing_derate set_input_delay
                 set_output_delay set_max_delay set_false_path set_max_transition
                 set_max_capacitance set_max_fanout} {
    $reader alias $command record $command
}
foreach kind {ports clocks lib_cells} { $reader alias get_$kind objects $kind }
$reader alias all_inputs objects inputs *
$reader alias all_outputs objects outputs *
$reader eval $text
interp delete $reader

# Ports of the wrapper that a recorded object list names.
proc wrapper_ports {objects} {
    lassign $objects kind patterns
    switch $kind {
        ports   { return [get_ports $patterns] }
        inputs  { return [all_inputs] }
        outputs { return [all_outputs] }
    }
    error "wrapper_timing: '$objects' names no ports"
}

# --------------------------------------------------------------
# Clock and environment of the block
# --------------------------------------------------------------
# The hand-off file's own derates stand for those of the chip: its
# driving cells take the net pair (a port's drive delay counts as a net
# delay) and the macro takes the cell pair on its delay arcs. Its check
# arcs already hold the block's derates, so no -cell_check derate is set.
# MACRO_DERATE=none takes the pair off the macro alone.
set derate [expr {[info exists ::env(MACRO_DERATE)] ? $::env(MACRO_DERATE) : "cell"}]
if {$derate ni {cell none}} {
    error "wrapper_timing: MACRO_DERATE must be cell or none, not '$derate'"
}
set derates {}
foreach words $recorded {
    set args [lassign $words command]
    switch $command {
        create_clock {
            create_clock {*}[lrange $args 0 end-1] [wrapper_ports [lindex $args end]]
            set_propagated_clock [all_clocks]
        }
        set_clock_uncertainty {
            set_clock_uncertainty {*}[lrange $args 0 end-1] [all_clocks]
        }
        set_case_analysis {
            set_case_analysis [lindex $args 0] [wrapper_ports [lindex $args end]]
        }
        set_driving_cell {
            set_driving_cell {*}[lrange $args 0 end-1] [wrapper_ports [lindex $args end]]
        }
        set_load {
            set_load [lindex $args 0] [wrapper_ports [lindex $args end]]
        }
        set_timing_derate {
            # Lines that name SRAM cells have no object in the wrapper.
            if {[llength $args] == 3} {
                set_timing_derate {*}$args
                lappend derates [lsearch -inline -regexp $args {_delay$}][lsearch -inline -regexp $args {^-(early|late)$}]
            }
        }
    }
}
foreach kind {-cell_delay -net_delay} {
    foreach edge {-early -late} {
        if {"$kind$edge" ni $derates} {
            error "wrapper_timing: no $edge $kind derate in $::env(SDC)"
        }
    }
}
if {$derate eq "none"} {
    set_timing_derate -early 1.0 -cell_delay $macro
    set_timing_derate -late  1.0 -cell_delay $macro
}
puts "wrapper_timing: macro derate $derate"

# --------------------------------------------------------------
# Port budgets at this corner
# --------------------------------------------------------------
# The hand-off numbers hold the slow late and fast early arrival. Each is
# moved to this corner's arrival, so that setup at FF and hold at SS are
# timed against the same budgets as the block's constraints give.
foreach words $recorded {
    set args [lassign $words command]
    if {$command ni {set_input_delay set_output_delay}} continue
    set clock [lindex $args [lsearch -exact $args -clock]+1]
    set side [expr {"-min" in $args ? "min" : "max"}]
    set value [lindex $args [lsearch -exact $args -$side]+1]
    set edge [expr {$side eq "max" ? "late" : "early"}]
    set at [expr {$side eq "max" ? "slow" : "fast"}]
    set shift [expr {[dict get $arrival $clock $corner $edge] - [dict get $arrival $clock $at $edge]}]
    set value [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
    $command -clock $clock -$side $value [wrapper_ports [lindex $args end]]
}

# --------------------------------------------------------------
# Slacks at each stream port
# --------------------------------------------------------------
set stream [get_ports {s_axis_* m_axis_*}]
if {![llength $stream]} {
    error "wrapper_timing: the view has no stream port"
}
set file [open $::env(OUT) w]
foreach port $stream {
    set direction [get_property $port direction]
    set way [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list [get_full_name $port] $direction]
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side $way $port -group_path_count 1]
        lappend row [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "-"}]
    }
    puts $file [join $row \t]
}
close $file
puts "wrapper_timing: written $::env(OUT)"
