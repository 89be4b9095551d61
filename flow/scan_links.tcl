# ==============================================================
# scan_links.tcl  length of the scan links of one stage
# ==============================================================

# Each link is measured as the Manhattan distance from the flop whose
# output feeds a scan input, through any buffers, to the flop that takes it.
read_db $::env(RESULTS)/$::env(STAGE).odb
set block [ord::get_db_block]

proc is_scan_flop {inst} {
    regexp {^SDF} [[$inst getMaster] getName]
}

set total 0.0
set count 0
set longest 0.0
set long 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set net [[$inst findITerm SI] getNet]
    set source ""
    while {$source eq ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {[is_scan_flop $driver]} {
            set source $driver
        } elseif {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet] }
            }
        } else {
            break
        }
    }
    if {$source eq ""} continue
    lassign [$inst getLocation] x1 y1
    lassign [$source getLocation] x2 y2
    set length [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([$block getDbUnitsPerMicron])}]
    set total [expr {$total + $length}]
    incr count
    if {$length > 20.0} { incr long }
    set longest [expr {max($longest, $length)}]
}
puts [format "scan links: %d, %.0f um in all, %.2f um mean, %d over 20 um, longest %.1f um" \
    $count $total [expr {$total / $count}] $long $longest]
