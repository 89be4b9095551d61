# ==============================================================
# handoff_sdc.tcl  port budgets resolved to the clk port
# ==============================================================

set mode  $::env(MODE)
set block $::env(SDC)
set views $::env(RESULTS)/views

# --------------------------------------------------------------
# Layout at one corner
# --------------------------------------------------------------
# One corner a session, as at sign-off, so that the helper picks the
# reference register that the sign-off picks.
set corner $::env(CORNER)
set tag    [dict get {slow SS fast FF} $corner]
source flow/corner_views.tcl

read_verilog $::env(RESULTS)/6_final.v
link_design smp
read_spef $::env(RESULTS)/6_final_$corner.spef

set ::clock_tree_built 1
read_sdc $block
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Reference register of each clock
# --------------------------------------------------------------
# OpenSTA adds the reference pin's late arrival to -max delays and its
# early arrival to -min delays, so both are kept, with the mean.
set record [open $views/smp_${mode}_$corner.clock w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "handoff_sdc: no reference register for $name, is the tree built?"
    }
    set pin [get_full_name [lindex $words $at+1]]
    sta::redirect_string_begin
    report_arrival -digits 6 [get_pins $pin]
    set text [sta::redirect_string_end]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "handoff_sdc: can't read the arrival at $pin from: $text"
    }
    puts $record [list $name $corner $pin $early $late [mean_clock_arrival $name]]
}
close $record

# --------------------------------------------------------------
# Hand-off constraints
# --------------------------------------------------------------
# The fast session comes last and writes the file from both records.
if {$corner ne "fast"} {
    exit
}

set arrival {}
foreach side {slow fast} {
    set file [open $views/smp_${mode}_$side.clock]
    foreach line [split [string trim [read $file]] \n] {
        lassign $line name at pin early late mean
        dict set arrival $name $at [dict create pin $pin early $early late $late mean $mean]
    }
    close $file
}

proc shifted {command names} {
    global arrival
    if {[regexp -- {-reference_pin|mean_clock_arrival|at_mean_arrival} $command]} {
        error "handoff_sdc: can't resolve '$command'"
    }
    set variable [lindex [regexp -inline {\{\*\}\$(\w+)} $command] 1]
    if {![dict exists $names $variable]} {
        return [list $command]
    }
    set clock [dict get $names $variable]
    set sign [expr {[string match set_output_delay* $command] ? -1 : 1}]
    set command [string map [list "{*}\$$variable" "-clock $clock"] $command]
    set lines [list $command]
    if {![regexp -- {-(max|min)\s} $command]} {
        set command [regsub {^(set_\w+_delay)(\s+)} $command {\1\2-max }]
        set lines [list $command [string map {-max -min} $command]]
    }
    set result {}
    foreach line $lines {
        regexp -- {-(max|min)\s+([-0-9.]+)} $line -> side budget
        set at [expr {$side eq "max" ? "slow" : "fast"}]
        set edge [expr {$side eq "max" ? "late" : "early"}]
        set value [expr {$budget + $sign * [dict get $arrival $clock $at $edge]}]
        lappend result [regsub -- "-$side\\s+$budget" $line [format "-$side %.3f" $value]]
    }
    return $result
}

# Exceptions must keep the comment that gives their reason.
set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay
                set_case_analysis set_clock_groups set_disable_timing}

set file [open $block]
set lines [split [read $file] \n]
close $file

set output {}
set names {}
set reason 0
set command ""
set banner 1
foreach line $lines {
    append command $line
    if {![info complete $command] || [string index $command end] eq "\\"} {
        append command \n
        continue
    }
    set text $command
    set command ""
    set word [lindex [split [string trim $text]] 0]
    if {$banner && [string match #* $word]} continue
    set banner 0
    if {$word eq ""} {
        set reason 0
        if {[lindex $output end] ne ""} { lappend output "" }
        continue
    }
    if {[string match #* $word]} {
        set reason 1
        lappend output $text
        continue
    }
    if {$word eq "source"} continue
    # The grade's period, which the block constraints take from the
    # environment, is written as a number.
    if {[regexp {^set\s+period\s+\[expr} $text]} {
        lappend output "set period $::period"
        continue
    }
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $text -> variable clock]} {
        dict set names $variable $clock
        continue
    }
    if {$word in $exceptions && !$reason} {
        error "handoff_sdc: $word in $block has no reason above it"
    }
    if {$word in {set_input_delay set_output_delay}} {
        lappend output {*}[shifted $text $names]
        continue
    }
    lappend output $text
    if {$word eq "create_clock" && [regexp -- {-name\s+(\S+)} $text -> clock]} {
        lappend output "# The tree is built, so the clock is timed through it."
        lappend output "set_propagated_clock \[get_clocks $clock\]"
        lappend output "# Early and late paths are timed apart, as at sign-off."
        lappend output "set_operating_conditions -analysis_type on_chip_variation"
    }
}
while {[lindex $output end] eq ""} {
    set output [lrange $output 0 end-1]
}

# --------------------------------------------------------------
# Header
# --------------------------------------------------------------
set title "smp_${mode}_handoff.sdc  $mode mode, budgets from the clk port"
set rule "# [string repeat = 62]"
set header [list $rule "# $title" $rule \
    "# Generated by flow/handoff_sdc.tcl from [file tail $block] and the routed" \
    "# layout. Rebuild it after every layout, and never edit it by hand." \
    "#" \
    "# The block constraints count every port budget from the clock arrival at" \
    "# a register near the mean of the tree. Here that arrival is added in:" \
    "# -max values carry the late arrival of the slow corner, -min values the" \
    "# early arrival of the fast corner (ps). Time setup at SS and hold at FF" \
    "# with this file. Setup at FF and hold at SS are off by the difference" \
    "# between the two corners' arrivals." \
    "#" \
    [format "#   %-6s %-6s %-52s %9s %9s %9s" clock corner "reference register" early late mean]]
dict for {clock corners} $arrival {
    dict for {at values} $corners {
        lappend header [format "#   %-6s %-6s %-52s %9.3f %9.3f %9.3f" $clock $at \
            [dict get $values pin] [dict get $values early] [dict get $values late] [dict get $values mean]]
    }
}
lappend header ""

set file [open $views/smp_${mode}_handoff.sdc w]
puts $file [join [concat $header $output] \n]
close $file
