# ==============================================================
# floorplan_lanes2.tcl  two-lane outline, SRAM places and pins
# ==============================================================

# --------------------------------------------------------------
# Frozen outline
# --------------------------------------------------------------
# Frozen at the derivative's first synthesis with its own port activity
# (41,093 cells). Cells stay a row step clear of the keep-out: with cells
# up to its edge, the gcell at its south-west corner stayed over capacity
# after the global route's extra rounds. The edge pairs stand inside the
# core, so every SRAM's tap halo is blocked for the spare clusters.
set frozen_die        {203.850 163.080}
set frozen_core_width 193.428
set sram_count        18
set keepout_clear     2.16
set sram_halo_blocked 1

# --------------------------------------------------------------
# SRAM places
# --------------------------------------------------------------
# Runs at the top level of flow/floorplan.tcl, with its outline, pair
# procedures and keep-out.
proc place_srams {} {
    uplevel #0 {
        # North row, A0 to A5 from the west edge
        set north_x        $core_x0
        set north_channels [place_pairs {A0 A1 A2 A3 A4 A5} $north_x $north_y]
        set north_end      [expr {$north_x + [row_width 3]}]
        if {$north_end > $keepout_x - 10.0} {
            error "north row ends at $north_end um, within 10 um of the keep-out from $keepout_x um"
        }

        # South row, set B centred
        set south_spare    [expr {$core_width - [row_width 4]}]
        set south_x        [expr {$core_x0 + [snap_down [expr {$south_spare / 2}] $site_step]}]
        set south_channels [place_pairs {B0 B1 B2 B3 B4 B5 B6 B7} $south_x $core_y0]

        # Edge pairs: T0 and A6 face each other on the west edge, A7 and T1
        # on the east edge, two row steps above the south row's halo. The
        # west pair's channel lies under the A0/A1 channel, and standing low
        # it leaves 27 um below the north row for the wires of both channels
        # to turn. In the middle of the band (16 um) that strip crowded the
        # global route.
        set above_south [expr {$core_y0 + [snap_up $ram_height $row_step]}]
        set west_gap    [expr {2 * $row_step}]
        set west_y      [expr {$above_south + $west_gap}]
        set east_x      [expr {$core_x0 + [snap_down [expr {$core_width - $ram_width}] $site_step]}]
        set east_y      $west_y
        if {$east_y + $ram_height > $keepout_y - 10.0} {
            error "east pair reaches [expr {$east_y + $ram_height}] um, within 10 um of the keep-out from $keepout_y um"
        }
        set west_channels [place_pairs {T0 A6} $core_x0 $west_y]
        set east_channels [place_pairs {A7 T1} [expr {$east_x - $ram_width - $channel}] $east_y]
        set channels [concat $north_channels $south_channels $west_channels $east_channels]

        # Samples enter west below the west pair, results leave east below
        # the east pair. The stream pins stand eight tracks apart: at four
        # they packed into the top 8 um of each region, and their wires
        # crowded the gap between the edge pair and the south row.
        # flow/pins_lanes2.txt holds the pins that these settings placed in
        # release 1.5, and the floorplan takes them from there.
        set stream_west    [list [expr {$core_y0 + 2}] [expr {$west_y - 2}]]
        set stream_east    [list [expr {$core_y0 + 2}] [expr {$east_y - 2}]]
        set stream_layers  {M4 M6}
        set stream_spacing 8

        set plan_record [list \
            "south row margin each side (um)" [format %.3f [expr {$south_x - $core_x0}]] \
            "band between rows (um)"          [format %.3f [expr {$north_y - $above_south}]] \
            "edge pairs, foot (um)"           [format %.3f $west_y] \
            "west pair to north row (um)"     [format %.3f [expr {$north_y - $west_y - $ram_height}]] \
            "east pair to keep-out (um)"      [format %.3f [expr {$keepout_y - $east_y - $ram_height}]]]
    }
}
