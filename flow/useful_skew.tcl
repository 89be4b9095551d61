# ==============================================================
# useful_skew.tcl  later clocks for early gated branches
# ==============================================================

# The tree's skew bound lets a gated branch arrive well before the
# registers that launch into it. Where such a branch captures the worst
# setup paths and its own registers launch with time to spare, a buffer
# ahead of its gate delays the whole branch. Hold repair follows.

set skew_cell   BUFx2_ASAP7_75t_L
set skew_slack  60.0
set skew_spare  40.0
set skew_gates  12

proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return $driver }
        if {![string match BUF* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
}

# registers under a clock net, through the branch's buffers
proc branch_registers {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend flops {*}[branch_registers [[$inst findITerm Y] getNet]]
        } elseif {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]} {
            lappend flops [$inst getName]
        }
    }
    return $flops
}

# Registers on port paths keep their branch's clock, because the port
# budgets count from the registers' mean arrival and the clock checks bound
# port registers' skew. Scan chain ends count too.
set port_registers {}
set port_inputs [get_ports {s_axis_* m_axis_tready scan_in* rst_n}]
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -trace_arcs all] \
                    [get_fanin -to [all_outputs] -startpoints_only -trace_arcs all]] {
    set inst [get_property $pin instance]
    if {$inst ne ""} { dict set port_registers [string map {\\ {}} [get_full_name $inst]] 1 }
}

# gated branches that capture the worst paths
set capture {}
foreach end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
                 -slack_max $skew_slack -sort_by_slack] {
    set flop [sta::sta_to_db_inst [get_property [get_property $end endpoint] instance]]
    if {$flop eq "NULL" || [$flop findITerm CLK] eq "NULL"} continue
    set gate [clock_gate_of $flop]
    if {$gate eq "" || [[[$gate findITerm GCLK] getNet] getName] eq ""} continue
    set name [$gate getName]
    if {![dict exists $capture $name]} {
        dict set capture $name [get_property $end slack]
    }
}

# each delayed where its registers launch with time to spare
set delayed 0
dict for {name slack} $capture {
    if {$delayed >= $skew_gates} break
    set gate [[ord::get_db_block] findInst $name]
    set flops [branch_registers [[$gate findITerm GCLK] getNet]]
    if {![llength $flops]} continue
    set on_ports 0
    foreach flop $flops {
        if {[dict exists $port_registers [string map {\\ {}} $flop]]} { incr on_ports }
    }
    if {$on_ports} {
        puts [format "useful skew: %s clocks %d port registers, kept" $name $on_ports]
        continue
    }
    set launch [find_timing_paths -path_delay max -from [get_pins [lmap flop $flops { string cat $flop /CLK }]] \
                    -group_path_count 1 -sort_by_slack]
    if {![llength $launch]} continue
    set spare [get_property [lindex $launch 0] slack]
    if {$spare - $slack < 2 * $skew_spare} {
        puts [format "useful skew: %s captures at %.1f ps and launches at %.1f ps, kept" $name $slack $spare]
        continue
    }
    lassign [$gate getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $skew_cell -load_pins [get_pins $name/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name skew_$delayed -net_name skew_net_$delayed
    puts [format "useful skew: %s captures at %.1f ps and launches at %.1f ps, delayed" $name $slack $spare]
    incr delayed
}
puts "useful skew: $delayed of [dict size $capture] gated branches delayed"
