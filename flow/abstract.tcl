# ==============================================================
# abstract.tcl  macro abstract with the keep-out left open
# ==============================================================

read_db $::env(RESULTS)/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

set digits [expr {int(ceil(log10($dbu)))}]
proc um {value origin} {
    upvar #0 dbu dbu digits digits
    set text [format %.${digits}f [expr {($value - $origin) / double($dbu)}]]
    if {[string first . $text] >= 0} {
        set text [string trimright [string trimright $text 0] .]
    }
    return $text
}
proc rect_text {x0 y0 x1 y1} {
    upvar #0 die_x0 ox die_y0 oy
    return "RECT [um $x0 $ox] [um $y0 $oy] [um $x1 $ox] [um $y1 $oy] ;"
}
proc inside {box x0 y0 x1 y1} {
    return [expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}]
}

# --------------------------------------------------------------
# Keep-out
# --------------------------------------------------------------
# The keep-out is the 40 um north-east corner of the die. The layout
# must hold it as obstructions from M1 up and as a placement blockage,
# or the abstract would promise a corner that the layout does not keep.
set keepout   40.0
set keepout_x [expr {$die_x1 - round($keepout * $dbu)}]
set keepout_y [expr {$die_y1 - round($keepout * $dbu)}]

set keepout_levels {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$obstruction getInstance] ne "NULL"} continue
    if {![inside $box $keepout_x $keepout_y $die_x1 $die_y1]} continue
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level > 0} { lappend keepout_levels $level }
}
set keepout_levels [lsort -integer -unique $keepout_levels]
if {$keepout_levels eq {} || [lindex $keepout_levels end] != [llength $keepout_levels]} {
    error "no unbroken stack of obstructions from the lowest metal covers the keep-out (levels: $keepout_levels)"
}
set keepout_top [lindex $keepout_levels end]

set held 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [inside [$blockage getBBox] $keepout_x $keepout_y $die_x1 $die_y1]} {
        set held 1
    }
}
if {!$held} {
    error "no hard placement blockage covers the keep-out"
}

# --------------------------------------------------------------
# Supply pins
# --------------------------------------------------------------
set supply_terms {}
set pin_levels {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    lappend supply_terms $bterm
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pin_levels [[$box getTechLayer] getRoutingLevel]
        }
    }
}
set pin_levels [lsort -integer -unique $pin_levels]
set uses [lsort -unique [lmap bterm $supply_terms {$bterm getSigType}]]
if {$uses ne {GROUND POWER} || [llength $pin_levels] != 1} {
    error "supply pins must be of power and ground on one metal (uses: $uses, levels: $pin_levels)"
}
set pin_level [lindex $pin_levels 0]

# Every strap on the pin metal must be part of a pin, because that metal
# gets no obstruction.
set grid_boxes {}
foreach bterm $supply_terms {
    set net [$bterm getNet]
    set pin_boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level == $pin_level} {
                set covered 0
                foreach pin_box $pin_boxes {
                    if {[inside $pin_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                        set covered 1
                        break
                    }
                }
                if {!$covered} {
                    error "[$net getName] has a strap on the pin metal outside its pins"
                }
            } elseif {$level > $keepout_top} {
                lappend grid_boxes $box
            }
        }
    }
}

# --------------------------------------------------------------
# Obstruction layers
# --------------------------------------------------------------
# The implants of the placed cells and the metals up to the keep-out's
# top are closed over the die less the corner. The grid metals above
# them are closed outside the corner and show only their straps inside
# it, which leaves the chip room to reach the corner from the supply pins.
set implants {}
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $masters [$master getName]]} continue
    dict set masters [$master getName] 1
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {[$layer getType] eq "IMPLANT"} { dict set implants [$layer getName] 1 }
    }
}

set open_corner [list \
    [rect_text $die_x0 $die_y0 $keepout_x $die_y1] \
    [rect_text $keepout_x $die_y0 $die_x1 $keepout_y]]

set obstructions {}
foreach layer [[ord::get_db_tech] getLayers] {
    set name  [$layer getName]
    set level [$layer getRoutingLevel]
    if {[dict exists $implants $name] || ($level > 0 && $level <= $keepout_top)} {
        dict set obstructions $name $open_corner
    } elseif {$level > $keepout_top && $level < $pin_level} {
        set rects {}
        foreach box $grid_boxes {
            if {[$box getTechLayer] ne $layer} continue
            set x0 [expr {max([$box xMin], $keepout_x)}]
            set y0 [expr {max([$box yMin], $keepout_y)}]
            set x1 [expr {min([$box xMax], $die_x1)}]
            set y1 [expr {min([$box yMax], $die_y1)}]
            if {$x0 < $x1 && $y0 < $y1} { lappend rects [rect_text $x0 $y0 $x1 $y1] }
        }
        dict set obstructions $name [concat $open_corner [lsort -unique $rects]]
    }
}

# --------------------------------------------------------------
# LEF
# --------------------------------------------------------------
set views $::env(RESULTS)/views
file mkdir $views
set path $views/[$block getName].lef
set lef [open $path.tmp w]

puts $lef "# Abstract of [$block getName], written by flow/abstract.tcl from 6_final.odb."
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  SIZE [um $die_x1 $die_x0] BY [um $die_y1 $die_y0] ;"

set terms {}
foreach bterm [$block getBTerms] {
    if {$bterm ni $supply_terms} { dict set terms [$bterm getName] $bterm }
}
set signal_terms [lmap name [lsort -dictionary [dict keys $terms]] {dict get $terms $name}]

foreach bterm [concat $signal_terms $supply_terms] {
    set name [$bterm getName]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE [$bterm getSigType] ;"
    if {[$bterm getBPins] eq {}} {
        error "pin $name is not placed"
    }
    foreach bpin [$bterm getBPins] {
        # Drop the edge stubs that lie wholly on a longer shape.
        set boxes [$bpin getBoxes]
        set kept {}
        foreach box $boxes {
            set spare 0
            foreach other $boxes {
                if {$other ne $box && [$other getTechLayer] eq [$box getTechLayer]
                    && [inside $other [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    && ([$other getDX] > [$box getDX] || [$other getDY] > [$box getDY])} {
                    set spare 1
                    break
                }
            }
            if {!$spare} { lappend kept $box }
        }
        if {$kept eq {}} {
            error "pin $name has no shapes"
        }
        puts $lef "    PORT"
        set last {}
        foreach box $kept {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $last} {
                puts $lef "      LAYER $layer ;"
                set last $layer
            }
            puts $lef "        [rect_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
        }
        puts $lef "    END"
    }
    puts $lef "  END $name"
}

puts $lef "  OBS"
dict for {name rects} $obstructions {
    puts $lef "    LAYER $name ;"
    foreach rect $rects { puts $lef "      $rect" }
}
puts $lef "  END"
puts $lef "END [$block getName]\n"
puts $lef "END LIBRARY"
close $lef
file rename -force $path.tmp $path

puts "abstract [file tail $path]: [llength $signal_terms] signal pins, [llength $supply_terms] supply pins on [[[ord::get_db_tech] findRoutingLayer $pin_level] getName],\
    keep-out ([um $keepout_x $die_x0] [um $keepout_y $die_y0]) to ([um $die_x1 $die_x0] [um $die_y1 $die_y0]) open on\
    [join [lmap level $keepout_levels {[[ord::get_db_tech] findRoutingLayer $level] getName}] {, }]"
