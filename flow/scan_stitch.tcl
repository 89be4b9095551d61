# ==============================================================
# scan_stitch.tcl  sixteen chains stitched by location
# ==============================================================

# The flops are cut into sixteen strips west to east of equal count (to
# within one flop). Each chain climbs the west half of its strip from the
# south edge and comes back down the east half, so that both ends lie near
# its pins. The scan flops have only QN, so every link inverts.

set block  [ord::get_db_block]
set chains 16

# --------------------------------------------------------------
# Scan flops and synchronizer first stages
# --------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A first stage samples rst_n through buffers and inverters alone.
set first_stages {}
set nets [list [[$block findBTerm rst_n] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF[HL]x} $master] && [[$load getMTerm] getName] eq "D"} {
            lappend first_stages [$inst getName]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
if {![llength $first_stages]} {
    error "no synchronizer stage found behind rst_n"
}

# --------------------------------------------------------------
# Chain order
# --------------------------------------------------------------
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half  [expr {[llength $strip] / 2}]
    set up    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down  [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set links [lmap flop [concat $up $down] { lindex $flop 0 }]

    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach scan_out through no other flop.
    if {[[lindex $links end] getName] in $first_stages} {
        set links [concat [lrange $links 0 end-2] [lindex $links end] [lindex $links end-1]]
    }
    lappend order $links
}

# --------------------------------------------------------------
# Stitching
# --------------------------------------------------------------
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(RESULTS)/scan_chains.txt w]
puts $report [format "%-6s %6s  %-40s %s" chain flops first last]

for {set chain 0} {$chain < $chains} {incr chain} {
    set links [lindex $order $chain]
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $links {
        [$inst findITerm SI] connect $source
        set output [$inst findITerm QN]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_link_[$inst getName]"]
            $output connect $source
        }
    }

    # The scan output is tied low in the RTL; its tie or buffer gives way
    # to a buffer from the chain's last flop.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach driver [$port_net getITerms] {
        if {[$driver isOutputSignal]} {
            $driver disconnect
        }
    }
    set port_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    $port_buffer setLocation {*}[[lindex $links end] getLocation]
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $source
    [$port_buffer findITerm Y] connect $port_net

    puts $report [format "%-6d %6d  %-40s %s" $chain [llength $links] [[lindex $links 0] getName] [[lindex $links end] getName]]
}
close $report

# --------------------------------------------------------------
# Leftover ties and buffers
# --------------------------------------------------------------
# Cells whose outputs now drive nothing were only the RTL's tie-off.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(TIE|BUF)} $master] || [$inst isFixed]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set used 1 }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
global_connect
puts "scan stitch: $total flops in $chains chains"
