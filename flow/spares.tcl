# ==============================================================
# spares.tcl  spare-cell clusters for metal-only changes
# ==============================================================

# Sourced by place.tcl after global placement and scan stitching, so the
# spares join no chain. Each cluster is a block of rows between two M3
# strap columns, fixed (FIRM) so that repair and legalization work around
# it. Every input is tied low through the cluster's own tie cell, flops
# and the clock gate included, so a spare switches nothing and costs no
# clock power. A metal change moves an input from the tie net to its new
# net, and a flop's CLK to a leaf net of the clock tree.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# --------------------------------------------------------------
# Mix of one cluster
# --------------------------------------------------------------
# Kind, count. Names are spare_cNN_KIND_I, and the ECO scripts find a
# spare of a kind by this pattern. The tie cell drives net spare_cNN_tie,
# whose name differs from every cell's, since netlist readers refuse a
# cell and a net of one name.
set spare_mix {
    INVx1   3   INVx2   1   BUFx2   2   BUFx4   1
    NAND2x1 2   NOR2x1  2   AND2x2  1   OR2x2   1
    NAND3xp33 1 NOR3xp33 1  NAND4xp25 4 NOR4xp25 4
    AO21x1  1   AOI21x1 1   OAI21x1 1   AO22x1  1   AOI22x1 1
    XOR2xp5 1   XNOR2xp5 1
    SDFHx1  2   ICGx2   1
}
set spare_vt    L
set tie_master  [$db findMaster TIELOx1_ASAP7_75t_$spare_vt]

# The 1.6 GHz grade (SPARE_PLAN grade) adds two clusters of four-input
# gates and buffers beside the loader's word registers, where ECO 1 used
# every four-input spare within 25 um and found no free buffer within 6 um
# of three drivers.
set spare_plan [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : "release"}]
if {$spare_plan ni {release grade}} { error "spares: unknown SPARE_PLAN $spare_plan" }
set word_mix {
    INVx1   2   BUFx2   4   BUFx4   2
    NAND4xp25 8 NOR4xp25 8
    AND2x2  1   OR2x2   1
}

# --------------------------------------------------------------
# Places that may hold a cluster
# --------------------------------------------------------------
set core     [$block getCoreArea]
set row_h    [[[lindex [$block getRows] 0] getSite] getHeight]
set site_w   [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient {}
set row_x0 ""
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set row_orient $y [$row getOrient]
    if {$row_x0 eq "" || $x < $row_x0} { set row_x0 $x }
}

# Strap columns of the core grid, on M3 or with release 1.5's grid on M5,
# from the special wires
set strap_layer [expr {[info exists ::env(GRID_PLAN)] && $::env(GRID_PLAN) eq "m5" ? "M5" : "M3"}]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
            if {[$box getDY] < 20 * $dbu} continue
            lappend straps [list [$box xMin] [$box xMax]]
        }
    }
}
# A column is a VDD and VSS pair, which stand 0.072 um apart.
set columns {}
foreach strap [lsort -unique -integer -index 0 $straps] {
    lassign $strap x0 x1
    if {[llength $columns] && $x0 - [lindex $columns end 1] < $dbu} {
        lset columns end 1 [expr {max($x1, [lindex $columns end 1])}]
    } else {
        lappend columns [list $x0 $x1]
    }
}
set straps $columns
if {[llength $straps] < 2} { error "spares: no $strap_layer strap columns found" }

# Obstacles: SRAMs with their halo, the keep-out and placed fixed cells
set halo [expr {round(2.0 * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fixed_cells {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend fixed_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# The crossbar band is the 30 um wide column that holds the most OA332
# gates, which are mostly the write crossbar's, widened by a strap pitch
# each side, from the 5th to the 95th percentile of their heights there.
# Its strap columns set the route margin.
set gates {}
foreach inst [$block getInsts] {
    if {![string match OA332* [[$inst getMaster] getName]]} continue
    lappend gates [$inst getLocation]
}
if {[llength $gates] < 100} { error "spares: only [llength $gates] crossbar gates found" }
set gates [lsort -integer -index 0 $gates]
set width [expr {round(30.0 * $dbu)}]
set best 0
set first 0
for {set last 0} {$last < [llength $gates]} {incr last} {
    while {[lindex $gates $last 0] - [lindex $gates $first 0] > $width} { incr first }
    if {$last - $first + 1 > $best} {
        set best [expr {$last - $first + 1}]
        set band_x0 [lindex $gates $first 0]
        set band_x1 [lindex $gates $last 0]
    }
}
set ys [lsort -integer [lmap gate $gates {
    expr {[lindex $gate 0] >= $band_x0 && [lindex $gate 0] <= $band_x1 ? [lindex $gate 1] : [continue]}
}]]
set pitch [expr {[lindex $straps 1 0] - [lindex $straps 0 0]}]
set band [list [expr {$band_x0 - $pitch}] [lindex $ys [expr {[llength $ys] / 20}]] \
               [expr {$band_x1 + $pitch}] [lindex $ys [expr {[llength $ys] * 19 / 20}]]]
puts [format "spares: crossbar band x %.1f to %.1f, y %.1f to %.1f um, %d of %d OA332 gates" \
    [expr {[lindex $band 0] / double($dbu)}] [expr {[lindex $band 2] / double($dbu)}] \
    [expr {[lindex $band 1] / double($dbu)}] [expr {[lindex $band 3] / double($dbu)}] $best [llength $gates]]

# --------------------------------------------------------------
# Cluster size
# --------------------------------------------------------------
# A cluster fills rows of the gap between two strap columns, 0.5 um clear
# of each, in the order of the mix.
proc mix_cells {mix} {
    global db spare_vt tie_master
    set cells {}
    foreach {kind count} $mix {
        set master [$db findMaster ${kind}_ASAP7_75t_$spare_vt]
        if {$master eq "NULL"} { error "spares: no cell ${kind}_ASAP7_75t_$spare_vt" }
        for {set i 0} {$i < $count} {incr i} { lappend cells [list $kind $i $master] }
    }
    lappend cells [list TIELOx1 0 $tie_master]
    return $cells
}

proc mix_height {cells} {
    global gap_w row_h
    set used 0
    set rows 1
    foreach cell $cells {
        set width [[lindex $cell 2] getWidth]
        if {$used + $width > $gap_w} {
            incr rows
            set used 0
        }
        incr used $width
    }
    return [expr {$rows * $row_h}]
}

set clear [expr {round(0.5 * $dbu)}]
set gap_w [expr {[lindex $straps 1 0] - [lindex $straps 0 1] - 2 * $clear}]
set cells      [mix_cells $spare_mix]
set word_cells [mix_cells $word_mix]
set cluster_h  [mix_height $cells]
set word_h     [mix_height $word_cells]
puts [format "spares: %d cells a cluster in %d rows of %.2f um" [llength $cells] \
    [expr {$cluster_h / $row_h}] [expr {$gap_w / double($dbu)}]]

# A cluster's place: the gap that holds the point, its foot on a row.
proc cluster_box {x y} {
    global straps clear cluster_h row_h core
    set left ""
    foreach strap $straps {
        if {[lindex $strap 1] <= $x} { set left $strap }
    }
    if {$left eq ""} { return "" }
    set index [lsearch -exact $straps $left]
    if {$index + 1 >= [llength $straps]} { return "" }
    set x0 [expr {[lindex $left 1] + $clear}]
    set x1 [expr {[lindex $straps [expr {$index + 1}] 0] - $clear}]
    set y0 [expr {[$core yMin] + int(($y - [$core yMin]) / $row_h) * $row_h}]
    list $x0 $y0 $x1 [expr {$y0 + $cluster_h}]
}

proc cluster_free {box} {
    global blocked fixed_cells band core taken
    if {$box eq ""} { return 0 }
    lassign $box x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} { return 0 }
    if {[overlaps $box $blocked] || [overlaps $box [list $band]] || [overlaps $box $taken]} { return 0 }
    return 1
}

# Tries the point, then rows and gaps around it, nearest first.
proc find_place {x y} {
    global row_h straps
    set pitch [expr {[lindex $straps 1 0] - [lindex $straps 0 0]}]
    for {set ring 0} {$ring < 12} {incr ring} {
        foreach dx {0 -1 1} {
            foreach dy {0 -1 1 -2 2} {
                set box [cluster_box [expr {$x + $dx * $ring * $pitch}] [expr {$y + $dy * $ring * 4 * $row_h}]]
                if {[cluster_free $box]} { return $box }
            }
        }
    }
    return ""
}

# --------------------------------------------------------------
# Cluster places
# --------------------------------------------------------------
# An even spread over the core, about 30 um apart, and two more beside the
# registers of each unit that sees the streams and their control.
set taken  {}
set places {}
set step_x [expr {round(30.0 * $dbu)}]
set step_y [expr {round(24.0 * $dbu)}]
for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
    for {set x [expr {[$core xMin] + $step_x / 2}]} {$x < [$core xMax]} {incr x $step_x} {
        set box [cluster_box $x $y]
        if {[cluster_free $box]} {
            lappend taken $box
            lappend places [list even $box]
        }
    }
}

set units {
    ingress   u_ingress.*
    loader    u_engine.u_loader.*
    config    u_config.*
    sequencer u_engine.u_sequencer.*
    metrics   u_metrics.*
    egress    u_egress.*
}
if {$spare_plan eq "grade"} {
    lappend units loader_words {u_engine.u_loader.word_*}
}
foreach {unit pattern} $units {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} { error "spares: no registers of $unit ($pattern)" }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    # A word cluster is shorter than the others, and its place is found
    # at its own height.
    set saved_h $cluster_h
    if {$unit eq "loader_words"} { set cluster_h $word_h }
    for {set copy 0} {$copy < 2} {incr copy} {
        set box [find_place $x $y]
        if {$box eq ""} { error "spares: no free place near the $unit registers" }
        lappend taken $box
        lappend places [list $unit $box]
    }
    set cluster_h $saved_h
}

# --------------------------------------------------------------
# Cells
# --------------------------------------------------------------
set spares {}
set cluster 0
set report [open $::env(RESULTS)/spares.txt w]
puts $report [format "%-8s %-10s %9s %9s %9s %9s" cluster near x0 y0 x1 y1]
foreach place $places {
    lassign $place near box
    lassign $box x0 y0 x1 y1
    set prefix [format "spare_c%02d" $cluster]
    puts $report [format "%-8s %-10s %9.3f %9.3f %9.3f %9.3f" $prefix $near \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    set near_fixed {}
    set reach [list $x0 $y0 $x1 [expr {$y1 + 4 * $row_h}]]
    foreach other $fixed_cells {
        if {[overlaps $other [list $reach]]} { lappend near_fixed $other }
    }
    set left [expr {$row_x0 + (($x0 - $row_x0 + $site_w - 1) / $site_w) * $site_w}]
    set x $left
    set y $y0
    foreach cell [expr {$near eq "loader_words" ? $word_cells : $cells}] {
        lassign $cell kind index master
        set width [$master getWidth]

        # next free sites of the row, past any tap cell
        while {1} {
            if {$x + $width > $x1} {
                set x $left
                incr y $row_h
            }
            set box [list $x $y [expr {$x + $width}] [expr {$y + $row_h}]]
            set hit ""
            foreach other $near_fixed {
                if {[overlaps $box [list $other]]} { set hit $other }
            }
            if {$hit eq ""} break
            set x [expr {$row_x0 + (([lindex $hit 2] - $row_x0 + $site_w - 1) / $site_w) * $site_w}]
        }
        if {![dict exists $row_orient $y]} { error "spares: no row at y $y" }

        set name "${prefix}_[string tolower $kind]_$index"
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$kind eq "TIELOx1"} {
                if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        lappend spares $inst
        incr x [$master getWidth]
    }
    incr cluster
}
close $report
global_connect

set area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "spares: %d clusters, %d cells, %.1f um2" $cluster [llength $spares] $area]

# Repair must not size, buffer or remove them. Flops and the clock gate
# stay free of dont_touch, which the tree builder refuses on a register.
foreach inst $spares {
    if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
}
for {set index 0} {$index < $cluster} {incr index} {
    set_dont_touch [get_nets [format "spare_c%02d_tie" $index]]
}
