# ==============================================================
# scan_order.tcl  chains reordered by clock net after the tree
# ==============================================================

# The chains are stitched by location before the tree exists, so most
# links join flops on different clock branches, whose skew then takes a
# hold buffer. Once the tree is built, each chain keeps its flops and its
# ends but visits them one clock net at a time: the flops on one net share
# an arrival, so their links need no hold repair.

set block  [ord::get_db_block]
set chains 16

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no output"
}

proc is_scan_flop {inst} {
    regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

# Walks back from a pin through buffers and inverters to the flop or port
# that drives it, and gives the cells passed on the way.
proc scan_source {net} {
    set passed {}
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" && [llength [$net getBTerms]]} { return [list port $net $passed] }
        if {$driver eq ""} { error "scan net [$net getName] has no driver" }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} { return [list flop $inst $passed] }
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            error "scan net [$net getName] is driven by [[$inst getMaster] getName]"
        }
        lappend passed $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# --------------------------------------------------------------
# Chains as stitched
# --------------------------------------------------------------
set first_stages {}
set nets [list [[$block findBTerm rst_n] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[is_scan_flop $inst] && [[$load getMTerm] getName] eq "D"} {
            lappend first_stages [$inst getName]
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}

set chain_flops {}
set chain_heads {}
set chain_tails {}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    lassign [scan_source [$port getNet]] kind inst passed
    if {$kind ne "flop"} { error "chain $chain ends on no flop" }

    # The tail is the input of the first cell on the way to the port
    # that serves the port alone. Repair can share a buffer between the
    # scan output and functional loads, and such a buffer must keep its
    # input; where no cell serves the port alone, the port gets one.
    set tail ""
    foreach cell $passed {
        set output [driver_of_inst $cell]
        set loads [expr {[llength [[$output getNet] getITerms]] - 1 + [llength [[$output getNet] getBTerms]]}]
        if {$loads != 1} break
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} { set tail $iterm }
        }
    }
    if {$tail eq ""} {
        set cell [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
        set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
        $port disconnect
        $port connect $port_net
        [$cell findITerm Y] connect $port_net
        set tail [$cell findITerm A]
        $tail connect [[$inst findITerm QN] getNet]
    }
    lappend chain_tails $tail

    set flops {}
    while {1} {
        set flops [linsert $flops 0 $inst]
        lassign [scan_source [[$inst findITerm SI] getNet]] kind source passed
        if {$kind eq "port"} break
        set inst $source
    }
    lappend chain_heads [[$inst findITerm SI] getNet]
    lappend chain_flops $flops
}

# --------------------------------------------------------------
# New order
# --------------------------------------------------------------
# Each chain visits its flops by groups on one clock net, and the groups
# in the order of a walk of the clock tree: the leaf nets of one gate or
# buffer come in a row, so that a link between groups crosses as little
# of the tree as possible. Siblings are taken from the latest arrival to
# the earliest, so that most links launch no earlier than they capture
# and need no hold buffer. A group is walked from the flop nearest the
# last one visited.
proc tree_path {net} {
    set path [list $net]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            error "clock net [$net getName] is driven by [[[$driver getInst] getMaster] getName], which has no clock input A or CLK"
        }
        set net [$input getNet]
        set path [linsert $path 0 $net]
    }
    return $path
}

# Each key holds a latest arrival and a net name for every level of the
# tree, so that two branches with the same arrival still stay apart.
proc compare_walks {first second} {
    foreach a [lindex $first 0] b [lindex $second 0] {
        if {$a eq ""} { return -1 }
        if {$b eq ""} { return 1 }
        lassign $a arrival_a name_a
        lassign $b arrival_b name_b
        if {$arrival_a != $arrival_b} { return [expr {$arrival_a > $arrival_b ? -1 : 1}] }
        set order [string compare $name_a $name_b]
        if {$order != 0} { return $order }
    }
    return [string compare [lindex $first 1] [lindex $second 1]]
}

set report [open $::env(RESULTS)/scan_chains.txt w]
puts $report [format "%-6s %6s %6s  %-40s %s" chain flops nets first last]
set joins 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $chain_flops $chain]
    set groups {}
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        dict lappend groups [$net getName] $inst
    }

    # latest arrival under each net of the tree, over this chain's groups
    set latest {}
    set paths {}
    dict for {name members} $groups {
        set arrival [rise_arrival [get_pins [[lindex $members 0] getName]/CLK]]
        set path [tree_path [[[lindex $members 0] findITerm CLK] getNet]]
        dict set paths $name $path
        foreach net $path {
            set key [$net getName]
            if {![dict exists $latest $key] || [dict get $latest $key] < $arrival} {
                dict set latest $key $arrival
            }
        }
    }
    set walks {}
    dict for {name members} $groups {
        set key [lmap net [dict get $paths $name] { list [dict get $latest [$net getName]] [$net getName] }]
        lappend walks [list $key $name $members]
    }
    set visits [lmap walk [lsort -command compare_walks $walks] { list 0 [lindex $walk 2] }]

    set order {}
    lassign [centre [lindex $flops 0]] at_x at_y
    foreach visit $visits {
        set left [lindex $visit 1]
        while {[llength $left]} {
            set best 0
            set best_distance 1e18
            set index 0
            foreach inst $left {
                lassign [centre $inst] x y
                set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set inst [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order $inst
            lassign [centre $inst] at_x at_y
        }
    }

    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach scan_out through no other flop.
    if {[[lindex $order end] getName] in $first_stages} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    # --------------------------------------------------------------
    # Stitching
    # --------------------------------------------------------------
    set source [lindex $chain_heads $chain]
    foreach inst $order {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $source
        set output [$inst findITerm QN]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_link_[$inst getName]"]
            $output connect $source
        }
    }
    set tail [lindex $chain_tails $chain]
    $tail disconnect
    $tail connect $source
    [$tail getInst] setLocation {*}[[lindex $order end] getLocation]
    [$tail getInst] setPlacementStatus PLACED

    set previous ""
    foreach inst $order {
        set net [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $net ne $previous} { incr joins }
        set previous $net
    }
    puts $report [format "%-6d %6d %6d  %-40s %s" $chain [llength $order] [dict size $groups] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# --------------------------------------------------------------
# Old link buffers
# --------------------------------------------------------------
# Buffers that repair put on the old links now drive nothing.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
        set output [driver_of_inst $inst]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set again 1
    }
}
puts "scan order: [llength [concat {*}$chain_flops]] flops in $chains chains, $joins links between clock nets, $removed old link buffers removed"
