# ==============================================================
# wrapper_timing.tcl  timing view in a wrapper of kit flops
# ==============================================================

set kit    $::env(FLOW_HOME)/platforms/asap7
set libdir $kit/lib/NLDM
set corner $::env(CORNER)
set tag    [dict get {slow SS fast FF} $corner]

# --------------------------------------------------------------
# Wrapper
# --------------------------------------------------------------
suppress_msg 1212
read_liberty $libdir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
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
$reader alias all_inputs objects ports *
$reader alias all_outputs objects ports *
$reader eval $text
interp delete $reader

# Pins of the macro that a port pattern names.
proc macro_pins {objects} {
    lassign $objects kind patterns
    if {$kind ne "ports"} { error "wrapper_timing: '$objects' names no ports" }
    set pins {}
    foreach pattern $patterns { lappend pins {*}[get_pins -quiet u_smp/$pattern] }
    return $pins
}

# --------------------------------------------------------------
# Clock and environment of the block
# --------------------------------------------------------------
# The view's arcs are written without the block's cell derates, so these
# are put on the macro alone; the flops take their times from the budgets.
foreach words $recorded {
    set args [lassign $words command]
    switch $command {
        create_clock {
            create_clock {*}[lrange $args 0 end-1] [get_ports {clk clk_flops}]
            set_propagated_clock [all_clocks]
        }
        set_clock_uncertainty {
            set_clock_uncertainty {*}[lrange $args 0 end-1] [all_clocks]
        }
        set_case_analysis {
            set_case_analysis [lindex $args 0] [get_ports [lindex $args end 1]]
        }
        set_driving_cell {
            set_driving_cell {*}[lrange $args 0 end-1] [get_ports clk]
        }
        set_timing_derate {
            if {"-cell_delay" in $args && [llength $args] == 3} {
                set_timing_derate {*}$args $macro
            }
        }
        set_load {
            foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
                set_load [lindex $args 0] [get_nets -of_objects $pin]
            }
        }
    }
}

# --------------------------------------------------------------
# Outside budgets on the wrapper's flops
# --------------------------------------------------------------
# The hand-off numbers hold the slow late and fast early arrival. Each is
# moved to this corner's arrival, and then becomes the clock-to-output of
# a launching flop or the setup or hold check of a capturing one.
set budgets {}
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
    foreach pin [macro_pins [lindex $args end]] {
        dict set budgets [get_full_name $pin] $side $value
    }
}

set stream {}
dict for {name sides} $budgets {
    set pin [get_pins $name]
    set flop ""
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_full_name $other] ne $name} { set flop [get_cells -of_objects $other] }
    }
    if {$flop eq ""} continue
    set clock_pin [get_pins -of_objects $flop -filter "name == CLK"]
    if {[get_property $pin direction] eq "input"} {
        set out [get_pins -of_objects $flop -filter "direction == output"]
        set_assigned_delay -cell -max -from $clock_pin -to $out [dict get $sides max]
        set_assigned_delay -cell -min -from $clock_pin -to $out [dict get $sides min]
    } else {
        set data [get_pins -of_objects $flop -filter "name == D"]
        set_assigned_check -setup -from $clock_pin -to $data [dict get $sides max]
        set_assigned_check -hold -from $clock_pin -to $data [expr {-[dict get $sides min]}]
    }
    lappend stream $pin
}
if {![llength $stream]} {
    error "wrapper_timing: no stream port of the view has a flop and a budget"
}

# --------------------------------------------------------------
# Slacks through each stream port
# --------------------------------------------------------------
set file [open $::env(OUT) w]
foreach pin $stream {
    set row [list [get_name $pin] [get_property $pin direction]]
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -through $pin -group_path_count 1]
        lappend row [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "-"}]
    }
    puts $file [join $row \t]
}
close $file
puts "wrapper_timing: written $::env(OUT)"
