# ==============================================================
# floorplan_smp.tcl  four-lane outline, SRAM places and pins
# ==============================================================

# --------------------------------------------------------------
# Frozen outline
# --------------------------------------------------------------
# Frozen with the RTL (431e921)
set frozen_die        {220.050 176.040}
set frozen_core_width 212.922
set sram_count        20
set keepout_clear     0.0
set sram_halo_blocked 0

# --------------------------------------------------------------
# SRAM places
# --------------------------------------------------------------
# Runs at the top level of flow/floorplan.tcl, with its outline, pair
# procedures and keep-out.
proc place_srams {} {
    uplevel #0 {
        # North row, set A from the west edge
        set north_channels [place_pairs {A0 A1 A2 A3 A4 A5 A6 A7} $core_x0 $north_y]
        set north_end      [expr {$core_x0 + [row_width 4]}]
        if {$north_end > $keepout_x} {
            error "north row ends at $north_end um, inside the keep-out from $keepout_x um"
        }

        # The south row holds set B and two twiddle RAMs as five pairs, flush
        # with the east edge. With under 10 um left over, T1 and T3 go to the
        # west and east edges and set B alone is centred; the stream pins then
        # stand beside the edge SRAMs and take M6 alone, which passes over them.
        set east_x      [expr {$core_x0 + floor(($core_width - $ram_width) / $site_step) * $site_step}]
        set above_south [expr {$core_y0 + [snap_up $ram_height $row_step]}]
        set below_north [expr {$core_y0 + floor(($north_y - $core_y0 - $ram_height) / $row_step) * $row_step}]
        set south_spare [expr {$core_width - [row_width 5]}]

        if {$south_spare >= 10.0} {
            set south_x        [expr {$core_x0 + floor($south_spare / $site_step) * $site_step}]
            set south_channels [place_pairs {T1 B0 B1 B2 B3 B4 B5 B6 B7 T3} $south_x $core_y0]
            place_ram T2 $east_x $above_south R0
            set east_low      [expr {$above_south + $ram_height}]
            set stream_layers {M4 M6}
        } else {
            set south_x        [expr {$core_x0 + floor(($core_width - [row_width 4]) / 2 / $site_step) * $site_step}]
            set south_channels [place_pairs {B0 B1 B2 B3 B4 B5 B6 B7} $south_x $core_y0]
            set t2_y [expr {$above_south + [snap_up $ram_height $row_step]}]
            place_ram T1 $core_x0 $above_south MY
            place_ram T3 $east_x $above_south R0
            place_ram T2 $east_x $t2_y R0
            set east_low      $core_y0
            set stream_layers {M6}
        }
        place_ram T0 $core_x0 $below_north MY
        set channels [concat $north_channels $south_channels]

        # Samples enter west below T0; results leave east below the keep-out,
        # above T2 where the south row holds T3. The stream pins stand four M6
        # tracks apart. At the default of two the sample pins packed into 9 um
        # of the west edge, and the horizontal wires they fed overflowed the
        # global route where the M5 straps' via stacks cross the middle of the
        # die. flow/pins_smp.txt holds the pins that these settings placed in
        # release 1.5, and the floorplan takes them from there.
        set stream_west    [list [expr {$core_y0 + 2}] [expr {$below_north - 2}]]
        set stream_east    [list [expr {$east_low + 2}] [expr {$keepout_y - 2}]]
        set stream_spacing 4

        set plan_record [list \
            "south row spare (um)" [format %.3f $south_spare]]
    }
}
