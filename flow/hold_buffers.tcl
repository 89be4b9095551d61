# ==============================================================
# hold_buffers.tcl  hold repair buffers by path class
# ==============================================================

# Each chain of hold buffers is followed forward to the pins that it
# feeds and back to the cell or port that drives it. The class names the
# load pins (SI of a scan flop, D, logic, an SRAM pin, a port) and the
# driver, so that scan links (flop to SI) stand apart from functional paths.
read_db $::env(RESULTS)/6_final.odb
set block [ord::get_db_block]

proc is_hold {inst} {
    string match hold* [$inst getName]
}

proc kind_of {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return sram }
    if {[regexp {^SDF} [$master getName]]} { return flop }
    return logic
}

proc pin_of {inst output} {
    foreach iterm [$inst getITerms] {
        if {$output == [$iterm isOutputSignal] && ($output || [$iterm isInputSignal])} { return $iterm }
    }
    error "[$inst getName] has no such pin"
}

set counts {}
set areas {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue

    # loads
    set loads {}
    set nets [list [[pin_of $inst 1] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} { dict set loads port 1 }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_hold $load]} {
                lappend nets [[pin_of $load 1] getNet]
            } elseif {[kind_of $load] eq "flop"} {
                dict set loads "flop [[$iterm getMTerm] getName]" 1
            } else {
                dict set loads [kind_of $load] 1
            }
        }
    }

    # driver
    set net [[pin_of $inst 0] getNet]
    while {1} {
        if {[llength [$net getBTerms]]} { set driver port; break }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq ""} { error "[$net getName] has no driver" }
        if {![is_hold $source]} { set driver [kind_of $source]; break }
        set net [[pin_of $source 0] getNet]
    }

    set master [$inst getMaster]
    set class "[join [lsort [dict keys $loads]] {, }] from $driver"
    dict incr counts $class
    dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) \
                                 + [$master getWidth] * [$master getHeight] / 1e6}]
}

set total 0
set total_area 0.0
puts [format "%-36s %8s %12s" class buffers "area (um2)"]
foreach class [lsort [dict keys $counts]] {
    puts [format "%-36s %8d %12.1f" $class [dict get $counts $class] [dict get $areas $class]]
    incr total [dict get $counts $class]
    set total_area [expr {$total_area + [dict get $areas $class]}]
}
puts [format "%-36s %8d %12.1f" total $total $total_area]
