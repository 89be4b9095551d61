# ==============================================================
# floorplan.tcl  outline, SRAM places, pins, taps and grid
# ==============================================================

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
source flow/kit.tcl

read_verilog $::env(NETLIST)
link_design smp
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc snap {value step} { return [expr {round($value / $step) * $step}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }

# --------------------------------------------------------------
# Areas
# --------------------------------------------------------------
# Every flop becomes its scan twin after the floorplan, so the cell area
# counts the twin's area.
set scan_twin {DFFHQN SDFH DFFLQN SDFL}
set cell_area 0.0
set scan_growth 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        lappend srams $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFFHQN|DFFLQN)(x\d+_ASAP7_75t_\w+)$} [$master getName] -> kind rest]} {
        set twin [[ord::get_db] findMaster "[dict get $scan_twin $kind]$rest"]
        set growth [expr {[um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
        set scan_growth [expr {$scan_growth + $growth}]
    }
}
set cell_area [expr {$cell_area + $scan_growth}]

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------
# The core holds cells and SRAMs at 63% and is 1.25 times as wide as
# tall, in whole rows (0.27 um) and sites (0.054 um). Its height puts the
# north SRAM row 0.12 um under the core's top on a 2.16 um step from its
# foot, where rows and the M4 tracks of the SRAM pins (0.048 um) meet.
set ram_width   16.72
set ram_height  42.0
set ram_rows    42.12
set row_step    2.16
set site_step   0.054
set utilization 0.63
set aspect      1.25
set margin_y    $row_step

set core_target [expr {($cell_area + $sram_area) / $utilization}]
set core_height [expr {$ram_rows + [snap_up [expr {sqrt($core_target / $aspect) - $ram_rows}] $row_step]}]
set core_width  [snap_up [expr {$core_target / $core_height}] $site_step]
set die_height  [expr {$core_height + 2 * $margin_y}]
set die_width   [expr {round($aspect * $die_height * 1000) / 1000.0}]

# The level's plan (FLOORPLAN_PLAN) holds its frozen outline, its SRAM
# places and its stream pin regions. A netlist whose area would move the
# die stops here, because the outline may change only for a written
# reason. The core keeps its frozen width, so that a netlist of a few more
# cells, such as the 1.6 GHz grade's, keeps the level's rows and pins and
# fills the core a little more.
source $::env(FLOORPLAN_PLAN)
if {abs($die_width - [lindex $frozen_die 0]) > 0.0005 || abs($die_height - [lindex $frozen_die 1]) > 0.0005} {
    error "die [format %.3f $die_width] x [format %.3f $die_height] um differs from the frozen outline $frozen_die"
}
set core_width $frozen_core_width
set margin_x   [snap [expr {($die_width - $core_width) / 2}] $site_step]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# --------------------------------------------------------------
# SRAM roles
# --------------------------------------------------------------
# Bank ports 0 to 7 hold set A and 8 to 15 set B; each lane has one
# twiddle RAM.
set role {}
foreach inst $srams {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {u_engine\.banks\[(\d+)\]\.u_bank\.} $name -> index]} {
        dict set role [expr {$index < 8 ? "A$index" : "B[expr {$index - 8}]"}] $inst
    } elseif {[regexp {u_engine\.lanes\[(\d+)\]\.u_twiddle\.} $name -> index]} {
        dict set role T$index $inst
    } else {
        error "SRAM $name has no known role"
    }
}
if {[dict size $role] != $sram_count} {
    error "found [dict size $role] SRAM roles of $sram_count"
}

# --------------------------------------------------------------
# SRAM places
# --------------------------------------------------------------
# A pair faces one pin channel: the left SRAM is mirrored so that its pins
# face east, the right one keeps them facing west. Pairs stand back to
# back at least 0.072 um apart, the wide-metal spacing that the SRAMs'
# full-size obstructions need on M4 and M5.
set channel    [expr {[snap_up [expr {$ram_width + 8.0}] $site_step] - $ram_width}]
set pair_width [expr {2 * $ram_width + $channel}]
set pair_pitch [snap_up [expr {$pair_width + 0.072}] $site_step]

proc place_ram {name x y orient} {
    upvar #0 role role
    place_macro -macro_name [[dict get $role $name] getName] -location [list $x $y] -orientation $orient
}

# Returns the pin channels of the pairs as {x0 x1 y}.
proc place_pairs {names x y} {
    upvar #0 ram_width ram_width channel channel pair_pitch pair_pitch
    set mouths {}
    foreach {left right} $names {
        place_ram $left $x $y MY
        place_ram $right [expr {$x + $ram_width + $channel}] $y R0
        lappend mouths [list [expr {$x + $ram_width}] [expr {$x + $ram_width + $channel}] $y]
        set x [expr {$x + $pair_pitch}]
    }
    return $mouths
}

proc row_width {pairs} {
    upvar #0 pair_pitch pair_pitch pair_width pair_width
    return [expr {($pairs - 1) * $pair_pitch + $pair_width}]
}

set keepout   40.0
set keepout_x [expr {$die_width - $keepout}]
set keepout_y [expr {$die_height - $keepout}]
set north_y   [expr {$core_y1 - $ram_rows}]

# The plan places every SRAM and sets the channel mouths (channels, and
# south_channels for the south row), the stream pin regions and layers,
# and its own record rows.
place_srams
foreach inst $srams { $inst setPlacementStatus FIRM }

# --------------------------------------------------------------
# Keep-out and pin channels
# --------------------------------------------------------------
# No cell, wire or strap on M1 to M7 in the keep-out. Cells stay
# keepout_clear further from it where the plan asks for that.
set cells_x [expr {$keepout_x - $keepout_clear}]
set cells_y [expr {$keepout_y - $keepout_clear}]
create_blockage -region [list $cells_x $cells_y $die_width $die_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] \
        [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Rows that reach into the keep-out or its clearance end short of them.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] <= $cells_y || [um [$box xMax]] <= $cells_x} continue
    set site [$row getSite]
    set origin [$row getOrigin]
    set sites [expr {int(floor((round($cells_x * $dbu) - [lindex $origin 0]) / double([$site getWidth])))}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# The channels carry the SRAM pins, so they hold no cells.
foreach mouth $channels {
    lassign $mouth x0 x1 y
    create_blockage -region [list $x0 $y $x1 [expr {$y + $ram_height}]]
}

# --------------------------------------------------------------
# Taps
# --------------------------------------------------------------
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 4.0 \
    -halo_width_y 2.16

# SRAMs that stand inside the core cut the rows 4 um either side of them
# with the tap halo. The spare clusters look for room only outside the
# SRAMs' 2 um halo and the blockages, so a plan with such SRAMs blocks
# each SRAM and its tap halo too (sram_halo_blocked).
if {$sram_halo_blocked} {
    foreach inst $srams {
        set box [$inst getBBox]
        create_blockage -region [list [expr {[um [$box xMin]] - 4.0}] [expr {[um [$box yMin]] - 2.16}] \
                                      [expr {[um [$box xMax]] + 4.0}] [expr {[um [$box yMax]] + 2.16}]]
    }
}

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------
# The pin placer orders the stream pins by the netlist, so a new netlist
# would move them. A level that drops into a released slot therefore takes
# every signal pin's layer, shape, place and status from its pin list
# (PIN_LIST), which scripts/gen_pin_list.py wrote from the release's
# floorplan. Shapes and places are in DEF units of 1000 per um.
proc read_pin_list {list_file} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    if {[$block getDbUnitsPerMicron] != 1000} {
        error "floorplan: $list_file is in units of 1000 per um, the database in [$block getDbUnitsPerMicron]"
    }
    set file [open $list_file]
    set placed {}
    while {[gets $file line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} continue
        if {[llength $words] != 10} { error "floorplan: $list_file: [llength $words] columns in \"$line\"" }
        lassign $words name layer x0 y0 x1 y1 x y orient status
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "floorplan: $list_file has pin $name, which the netlist lacks" }
        if {[dict exists $placed $name]} { error "floorplan: $list_file lists pin $name twice" }
        if {$orient ne "N" || $status ni {PLACED FIXED}} {
            error "floorplan: pin $name of $list_file is $orient $status, not N and PLACED or FIXED"
        }
        set metal [$tech findLayer $layer]
        if {$metal eq "NULL"} { error "floorplan: pin $name of $list_file is on $layer, which the kit lacks" }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $metal [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        # The database keeps a DEF pin that is FIXED as FIRM.
        $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
        dict set placed $name 1
    }
    close $file
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $placed [$bterm getName]]} { error "floorplan: $list_file lacks signal pin [$bterm getName]" }
    }
    puts "floorplan: [dict size $placed] signal pins placed from $list_file"
}

if {[info exists ::env(PIN_LIST)]} {
    read_pin_list $::env(PIN_LIST)
} else {
    # A level without a list has its pins placed here. Clock, reset and
    # scan pins stand at the south mouths of the pin channels, spread west
    # to east in chain order; clock and reset take the middle channel.
    set count    [llength $south_channels]
    set by_channel [lrepeat $count {}]
    for {set index 0} {$index < 16} {incr index} {
        set mouth [expr {$index * $count / 16}]
        lset by_channel $mouth [concat [lindex $by_channel $mouth] scan_in\[$index\] scan_out\[$index\]]
    }
    set middle [expr {$count / 2}]
    lset by_channel $middle [concat clk rst_n scan_en [lindex $by_channel $middle]]
    foreach mouth $south_channels names $by_channel {
        lassign $mouth x0 x1
        set step [expr {($x1 - $x0) / ([llength $names] + 1)}]
        set x [expr {$x0 + $step}]
        foreach name $names {
            place_pin -pin_name $name -layer M5 -location [list [snap $x 0.048] 0] -force_to_die_boundary
            set x [expr {$x + $step}]
        }
    }

    # The plan sets the stream pin regions, layers and spacing.
    set_io_pin_constraint -pin_names [get_ports {s_axis_*}] \
        -region left:[lindex $stream_west 0]-[lindex $stream_west 1]
    set_io_pin_constraint -pin_names [get_ports {m_axis_*}] \
        -region right:[lindex $stream_east 0]-[lindex $stream_east 1]
    place_pins -hor_layers $stream_layers -ver_layers {M5 M7} -min_distance $stream_spacing -min_distance_in_tracks
}

# --------------------------------------------------------------
# Power grid and scan flops
# --------------------------------------------------------------
source flow/pdn.tcl
source flow/scan_swap.tcl

# --------------------------------------------------------------
# Record
# --------------------------------------------------------------
set record [open $::env(RESULTS)/2_floorplan.txt w]
puts $record [format "%-32s %12s" "item" "value"]
foreach {label value} [concat [list \
    "cell area, synthesis (um2)"     [format %.1f [expr {$cell_area - $scan_growth}]] \
    "scan growth (um2)"              [format %.1f $scan_growth] \
    "cell area A_cells (um2)"        [format %.1f $cell_area] \
    "SRAM area (um2)"                [format %.1f $sram_area] \
    "core target (um2)"              [format %.1f $core_target] \
    "core width (um)"                [format %.3f $core_width] \
    "core height (um)"               [format %.3f $core_height] \
    "core area (um2)"                [format %.1f [expr {$core_width * $core_height}]] \
    "utilization (%)"                [format %.2f [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}]] \
    "margin x (um)"                  [format %.3f $margin_x] \
    "margin y (um)"                  [format %.3f $margin_y] \
    "die width (um)"                 [format %.3f $die_width] \
    "die height (um)"                [format %.3f $die_height] \
    "die ratio"                      [format %.5f [expr {$die_width / $die_height}]] \
    "pin channel (um)"               [format %.3f $channel] \
    "north row end to keep-out (um)" [format %.3f [expr {$keepout_x - $north_end}]]] \
    $plan_record] {
    puts $record [format "%-32s %12s" $label $value]
}
close $record
puts [exec cat $::env(RESULTS)/2_floorplan.txt]

write_db  $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
