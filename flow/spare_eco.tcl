# ==============================================================
# spare_eco.tcl  metal-only change built from spare cells
# ==============================================================

# Reads a routed database and a patch (eco/NAME/patch.tcl), builds each
# patch gate from the nearest free spare of its kind, links new flops into
# the shortest scan chains and reroutes the touched nets. No cell is
# added, removed or moved.

read_db $::env(START)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

set kit     $::env(FLOW_HOME)/platforms/asap7
set reports $::env(RESULTS)
set prefix  $::env(ECO_NAME)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Registers by their RTL names
# --------------------------------------------------------------
# A spare is free while every input is on a net driven by a tie cell; a
# spare that an earlier change used keeps its name but is not free.
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
proc free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![tied $iterm]} { return 0 }
    }
    return 1
}

set registers {}
set spares {}
set taken 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {^spare_c\d+_} $name]} {
        if {[string match TIELO* $master]} continue
        if {[free $inst]} {
            dict set spares $name $inst
        } else {
            incr taken
        }
        continue
    }
    if {![regexp {^SDF} $master]} continue
    regsub {\$_.*$} [string map {\\ {}} $name] {} rtl_name
    dict set registers $rtl_name $inst
}
puts "eco: [dict size $registers] registers, [dict size $spares] free spares, $taken used before"

proc register {name} {
    if {![dict exists $::registers $name]} { error "eco: no register $name" }
    dict get $::registers $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# --------------------------------------------------------------
# Patch
# --------------------------------------------------------------
set gates   {}
set order   {}
set rewires {}
proc gate {name kind pins} {
    dict set ::gates $name [dict create kind $kind pins $pins]
    lappend ::order $name
}
proc flop {name data clock_like register} {
    dict set ::gates $name [dict create kind SDFHx1 pins [list D $data] clock_like $clock_like register $register]
    lappend ::order $name
}
proc rewire {register pin source} {
    lappend ::rewires [list $register $pin $source]
}
source $::env(PATCH)
puts "eco: [llength $order] gates and flops, [llength $rewires] pins rewired"

# Nets of sources, read before any change
proc source_net {source} {
    lassign $source kind name
    switch $kind {
        q    { set net [[[register $name] findITerm QN] getNet] }
        d    { set net [[[register $name] findITerm D] getNet] }
        gate { return "" }
        default { error "eco: unknown source $source" }
    }
    if {$net eq "NULL"} { error "eco: $source has no net" }
    return $net
}
set source_nets {}
foreach name $order {
    foreach {pin source} [dict get $gates $name pins] {
        if {[lindex $source 0] ne "gate"} { dict set source_nets $source [source_net $source] }
    }
}

# --------------------------------------------------------------
# Anchors
# --------------------------------------------------------------
# A gate is anchored at the mean of what it connects to: registers where
# they are, other gates where they are anchored. The anchors relax a few
# times, and each gate then takes the nearest free spare of its kind,
# whose place fixes its anchor for the gates that follow.
set neighbours {}
proc link {a b} {
    dict lappend ::neighbours $a $b
    dict lappend ::neighbours $b $a
}
foreach name $order {
    dict set neighbours $name {}
    foreach {pin source} [dict get $gates $name pins] {
        lassign $source kind other
        if {$kind eq "gate"} {
            link $name [list gate $other]
        } else {
            dict lappend neighbours $name [list place [centre [register $other]]]
        }
    }
}
foreach item $rewires {
    lassign $item reg pin source
    dict lappend neighbours [lindex $source 1] [list place [centre [register $reg]]]
}

# Consumers take their spares first, so that each gate then lands near the
# gate that it feeds. A placed neighbour weighs three times as much as an
# anchored one or a register.
set anchors {}
set fixed {}
foreach name $order { dict set anchors $name [centre [dict get $registers [lindex [dict keys $registers] 0]]] }
proc relax {} {
    for {set round 0} {$round < 40} {incr round} {
        foreach name $::order {
            if {[dict exists $::fixed $name]} continue
            set sx 0
            set sy 0
            set count 0
            foreach item [dict get $::neighbours $name] {
                lassign $item kind value
                set weight 1
                if {$kind eq "place"} {
                    lassign $value x y
                } else {
                    lassign [dict get $::anchors $value] x y
                    if {[dict exists $::fixed $value]} { set weight 3 }
                }
                incr sx [expr {$weight * $x}]
                incr sy [expr {$weight * $y}]
                incr count $weight
            }
            if {$count} { dict set ::anchors $name [list [expr {$sx / $count}] [expr {$sy / $count}]] }
        }
    }
}

# The nearest free spare of any of the kinds, or none
proc free_spare {kinds x y} {
    set best ""
    foreach kind $kinds {
        dict for {spare inst} $::spares {
            if {![string match "spare_c*_${kind}_*" $spare] || [dict exists $::used $spare]} continue
            lassign [centre $inst] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
    }
    return $best
}

set used {}
foreach name [lreverse $order] {
    relax
    set kind [string tolower [dict get $gates $name kind]]
    set best [free_spare [list $kind] {*}[dict get $anchors $name]]
    if {$best eq ""} { error "eco: no free spare of kind $kind for $name" }
    dict set used $best $name
    dict set gates $name spare $best
    dict set anchors $name [centre [dict get $spares $best]]
    dict set fixed $name 1
}

# --------------------------------------------------------------
# Buffers on long nets
# --------------------------------------------------------------
# The spares' small gates cannot drive a long wire, so a net whose
# farthest load lies more than 20 um from its driver is driven through the
# free spare buffer, of either kind, nearest to that driver.
set reach [expr {round(20.0 * $dbu)}]
proc spare_place {name} {
    centre [dict get $::spares [dict get $::gates $name spare]]
}

foreach name $order {
    if {[string match BUF* [dict get $gates $name kind]]} continue
    lassign [spare_place $name] dx dy
    set far 0
    foreach other $order {
        foreach {pin source} [dict get $gates $other pins] {
            if {$source ne [list gate $name]} continue
            lassign [spare_place $other] x y
            set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
        }
    }
    foreach item $rewires {
        if {[lindex $item 2] ne [list gate $name]} continue
        lassign [centre [register [lindex $item 0]]] x y
        set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$far <= $reach} continue

    # A buffer beyond 6 um or a third of the way helps no more than it costs.
    set buffer ${name}_buffer
    set spare [free_spare {bufx4 bufx2} $dx $dy]
    if {$spare eq ""} { error "eco: no free spare buffer for $name" }
    lassign [centre [dict get $spares $spare]] bx by
    if {abs($bx - $dx) + abs($by - $dy) > min($far / 3, 6 * $dbu)} {
        puts [format "eco: %s drives %.1f um, and the nearest free buffer is too far" $name [expr {$far / double($dbu)}]]
        continue
    }
    dict set used $spare $buffer
    foreach other $order {
        set pins {}
        foreach {pin source} [dict get $gates $other pins] {
            lappend pins $pin [expr {$source eq [list gate $name] ? [list gate $buffer] : $source}]
        }
        dict set gates $other pins $pins
    }
    set rewires [lmap item $rewires {
        expr {[lindex $item 2] eq [list gate $name] ? [lreplace $item 2 2 [list gate $buffer]] : $item}
    }]
    regsub {_ASAP7.*$} [[[dict get $spares $spare] getMaster] getName] {} kind
    dict set gates $buffer [dict create kind $kind pins [list A [list gate $name]] spare $spare]
    set order [linsert $order [expr {[lsearch -exact $order $name] + 1}] $buffer]
    puts [format "eco: %s drives %.1f um through %s" $name [expr {$far / double($dbu)}] $spare]
}

# --------------------------------------------------------------
# Connections
# --------------------------------------------------------------
set touched {}
proc touch {net} {
    if {$net ne "NULL" && $net ne ""} { dict set ::touched [$net getName] $net }
}
proc move {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# The base fixes spares and their tie nets with dont_touch against
# repair. A used spare is an ordinary cell again.
foreach name $order {
    set inst [dict get $spares [dict get $gates $name spare]]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} { $net setDoNotTouch 0 }
    }
}

# Outputs first, so that every gate source has its net
foreach name $order {
    set inst [dict get $spares [dict get $gates $name spare]]
    set net [odb::dbNet_create $block ${prefix}_$name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    dict set gates $name net $net
    touch $net
}
proc net_of {source} {
    if {[lindex $source 0] eq "gate"} {
        return [dict get $::gates [lindex $source 1] net]
    }
    dict get $::source_nets $source
}

foreach name $order {
    set inst [dict get $spares [dict get $gates $name spare]]
    foreach {pin source} [dict get $gates $name pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
        move $iterm [net_of $source]
    }
}
foreach item $rewires {
    lassign $item reg pin source
    move [[register $reg] findITerm $pin] [net_of $source]
}

# --------------------------------------------------------------
# Clocks of new flops
# --------------------------------------------------------------
# A flop takes the leaf net, among those of the clock gate (or root) that
# clocks its reference register, whose nearest register is nearest to it.
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return $net }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

foreach name $order {
    if {![dict exists $gates $name clock_like]} continue
    set inst [dict get $spares [dict get $gates $name spare]]
    set reference [register [dict get $gates $name clock_like]]
    set root [clock_root [[$reference findITerm CLK] getNet]]
    lassign [centre $inst] fx fy
    set best ""
    dict for {rtl_name reg} $registers {
        set net [[$reg findITerm CLK] getNet]
        if {$net eq "NULL" || [clock_root $net] ne $root} continue
        lassign [centre $reg] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    move [$inst findITerm CLK] $best
    puts [format "eco: %s clocked from %s, %.1f um from its nearest register" \
        $name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# --------------------------------------------------------------
# Scan links of new flops
# --------------------------------------------------------------
# Chains are read back from scan_out through buffers. Each new flop goes
# into a shortest chain, between the two neighbours that it lengthens
# least, and takes the scan enable of the flop after it.
proc scan_driver {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[regexp {^SDF} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
}
proc chains {} {
    set result {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set flops {}
        set flop [scan_driver [[$::block findBTerm "scan_out\[$chain\]"] getNet]]
        while {$flop ne ""} {
            set flops [linsert $flops 0 $flop]
            set flop [scan_driver [[$flop findITerm SI] getNet]]
        }
        lappend result $flops
    }
    return $result
}
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

foreach name $order {
    if {![dict exists $gates $name clock_like]} continue
    set inst [dict get $spares [dict get $gates $name spare]]
    set lengths [lmap flops [chains] { llength $flops }]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set best ""
    set chain 0
    foreach flops [chains] {
        if {[llength $flops] == $shortest} {
            for {set index 1} {$index < [llength $flops]} {incr index} {
                set before [lindex $flops [expr {$index - 1}]]
                set after  [lindex $flops $index]
                set cost [expr {[distance $before $inst] + [distance $inst $after] - [distance $before $after]}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $chain $before $after]
                    set best_cost $cost
                }
            }
        }
        incr chain
    }
    lassign $best chain before after
    set link [[$after findITerm SI] getNet]
    move [$inst findITerm SI] $link
    move [$after findITerm SI] [dict get $gates $name net]
    move [$inst findITerm SE] [[$after findITerm SE] getNet]
    puts [format "eco: %s joins chain %d between %s and %s, %.1f um longer" \
        $name $chain [$before getName] [$after getName] [expr {$best_cost / double($dbu)}]]
}
puts "eco: chain lengths [lmap flops [chains] { llength $flops }]"

# A used spare with an input still tied would hold its output constant.
foreach name $order {
    set inst [dict get $spares [dict get $gates $name spare]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [tied $iterm]} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] of $name is still tied"
        }
    }
}

# The tie nets keep dont_touch for repair in later stages and changes.
dict for {net_name net} $touched {
    if {[string match spare_c*_tie $net_name]} { $net setDoNotTouch 1 }
}

# --------------------------------------------------------------
# Reroute
# --------------------------------------------------------------
# Only the touched nets lose their wires; the router lays them again from
# new guides and may push neighbours aside on the metal layers.
global_route -start_incremental
set rerouted 0
dict for {net_name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/6_eco_drc.rpt \
    -verbose 1
check_antennas -report_file $reports/6_eco_antenna.rpt

# --------------------------------------------------------------
# Record
# --------------------------------------------------------------
set record [open $reports/spares_used.txt w]
puts $record [format "%-24s %-28s %-12s %9s %9s" gate spare kind x y]
foreach name $order {
    set spare [dict get $gates $name spare]
    lassign [[dict get $spares $spare] getLocation] x y
    puts $record [format "%-24s %-28s %-12s %9.3f %9.3f" $name $spare [dict get $gates $name kind] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $record
set record [open $reports/spare_registers.txt w]
foreach name $order {
    if {[dict exists $gates $name register]} {
        puts $record [format "%-28s %s" [dict get $gates $name spare] [dict get $gates $name register]]
    }
}
close $record
set record [open $reports/nets_rerouted.txt w]
foreach net_name [lsort [dict keys $touched]] { puts $record $net_name }
close $record
puts "eco: [llength $order] spares used, $rerouted nets rerouted"

write_db      $reports/6_final.odb
write_def     $reports/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $reports/6_final.v

# --------------------------------------------------------------
# Parasitics and reports
# --------------------------------------------------------------
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $reports/6_final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $reports/6_final_$corner.spef
}
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/6_final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
set eco_pins {}
foreach name $order {
    set inst [dict get $spares [dict get $gates $name spare]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend eco_pins [$inst getName]/[[$iterm getMTerm] getName] }
    }
}
report_checks -path_delay max -corner slow -through [get_pins $eco_pins] -group_path_count 10 \
    -fields {fanout cap slew} -digits 1 > $reports/6_eco_setup.txt
report_checks -path_delay min -corner fast -through [get_pins $eco_pins] -group_path_count 10 \
    -digits 1 > $reports/6_eco_hold.txt

source flow/shift_hold.tcl
set scan_hold [shift_hold_slack]

source flow/summary.tcl
write_summary $reports/6_final_summary.txt [list "hold WNS, scan free (ps)" [format %.1f $scan_hold] \
    "spares used" [llength $order] "nets rerouted" $rerouted]
write_sram_clocks $reports/6_final_sram_clocks.txt
