# Abstract LEF for placement and routing at the SoC level

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

# Rectangles less a hole, as up to four pieces each
proc subtract {rects hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set pieces {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
            lappend pieces $rect
            continue
        }
        set low [expr {max($y0, $hy0)}]
        set high [expr {min($y1, $hy1)}]
        foreach piece [list [list $x0 $y0 $x1 $low] [list $x0 $high $x1 $y1] \
                           [list $x0 $low [expr {max($x0, $hx0)}] $high] [list [expr {min($x1, $hx1)}] $low $x1 $high]] {
            lassign $piece px0 py0 px1 py1
            if {$px1 > $px0 && $py1 > $py0} {
                lappend pieces $piece
            }
        }
    }
    return $pieces
}

# Keep-out from the floorplan's routing obstructions
set keepout_boxes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend keepout_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepout [lindex [dict get $keepout_boxes [lindex $block_keepout_layers 0]] 0]
foreach layer $block_keepout_layers {
    if {![dict exists $keepout_boxes $layer] || [dict get $keepout_boxes $layer] ne [list $keepout]} {
        error "expected one keep-out obstruction on each of $block_keepout_layers, the same on all, found $keepout_boxes"
    }
}
if {[lindex $keepout 0] != [$die xMin] || [lindex $keepout 1] != [$die yMin]} {
    error "keep-out $keepout is not at the south-west corner of the die"
}

# Obstructions by layer
# Up to the keep-out's top metal (M4 here) the block fills the outline except
# for the keep-out. Above it, up to V7, the block's signals cover the whole
# outline, the keep-out included. The cuts between the keep-out's metals
# follow them, and the cut above its top metal stays whole because the metal
# over that cut is the block's.
set signal_stack {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7}
set split [lsearch $signal_stack [lindex $block_keepout_layers end]]
set open_layers [lrange $signal_stack 0 $split]
set covered_layers [lrange $signal_stack $split+1 end]
set obstructions {}
foreach layer $open_layers {
    dict set obstructions $layer [subtract [list $die_box] $keepout]
}
foreach layer $covered_layers {
    dict set obstructions $layer [list $die_box]
}

proc span {layers kind} {
    set found [lsearch -all -inline -glob $layers $kind*]
    return "[lindex $found 0] to [lindex $found end]"
}

# Supply strap columns on M8 and V8
# The block puts nothing on M8 and V8 but the stacked vias under its M9
# straps, so only the column under each strap is obstructed, over the full
# height. M9 needs no obstruction because the straps are the supply pins.
set straps {}
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    error "$net pin on [[$box getTechLayer] getName], expected M9 only"
                }
                if {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
                    lappend straps [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
}
set straps [lsort -integer -index 0 $straps]
set columns {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            set shapes {}
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                lassign [$sbox getViaXY] via_x via_y
                foreach box [$via getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] [expr {$via_x + [$box xMin]}] [expr {$via_x + [$box xMax]}]]
                }
            } else {
                lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox xMax]]
            }
            foreach shape $shapes {
                lassign $shape layer x0 x1
                if {$layer ni {M8 V8}} {
                    continue
                }
                set centre [expr {($x0 + $x1) / 2}]
                set found -1
                for {set index 0} {$index < [llength $straps]} {incr index} {
                    lassign [lindex $straps $index] left right
                    if {$centre >= $left && $centre <= $right} {
                        set found $index
                    }
                }
                if {$found < 0} {
                    error "$net shape on $layer at x [microns $x0] to [microns $x1] um lies under no M9 strap"
                }
                set key "$layer $found"
                if {[dict exists $columns $key]} {
                    lassign [dict get $columns $key] low high
                    dict set columns $key [list [expr {min($low, $x0)}] [expr {max($high, $x1)}]]
                } else {
                    dict set columns $key [list $x0 $x1]
                }
            }
        }
    }
}
foreach layer {M8 V8} {
    set rects {}
    for {set index 0} {$index < [llength $straps]} {incr index} {
        if {[dict exists $columns "$layer $index"]} {
            lassign [dict get $columns "$layer $index"] x0 x1
            lappend rects [list $x0 [$die yMin] $x1 [$die yMax]]
        }
    }
    dict set obstructions $layer $rects
}

# Openings at the signal pins
# An obstruction over a pin on its own layer leaves the SoC's detailed router
# no access point, so each pin is cut out one track pitch around. Openings of
# neighbouring pins on one edge have the same depth and are merged into one.
set holes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set pitch [$layer getPitch]
            if {[$box xMin] > [$die xMin] && [$box yMin] > [$die yMin] && [$box xMax] < [$die xMax] && [$box yMax] < [$die yMax]} {
                error "pin [$bterm getName] does not touch the die edge"
            }
            dict lappend holes [$layer getName] [list [expr {max([$box xMin] - $pitch, [$die xMin])}] \
                [expr {max([$box yMin] - $pitch, [$die yMin])}] [expr {min([$box xMax] + $pitch, [$die xMax])}] \
                [expr {min([$box yMax] + $pitch, [$die yMax])}]]
        }
    }
}
dict for {layer boxes} $holes {
    set merged {}
    foreach hole [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
        lassign $hole x0 y0 x1 y1
        lassign [lindex $merged end] mx0 my0 mx1 my1
        if {$merged ne {} && $x0 == $mx0 && $x1 == $mx1 && $y0 <= $my1} {
            lset merged end [list $mx0 $my0 $mx1 [expr {max($my1, $y1)}]]
        } elseif {$merged ne {} && $y0 == $my0 && $y1 == $my1 && $x0 <= $mx1} {
            lset merged end [list $mx0 $my0 [expr {max($mx1, $x1)}] $my1]
        } else {
            lappend merged $hole
        }
    }
    set rects [dict get $obstructions $layer]
    foreach hole $merged {
        set rects [subtract $rects $hole]
    }
    dict set obstructions $layer $rects
}

# Pins from the stock writer, obstructions of our own
set stock $views/${block_design}_stock.lef
write_abstract_lef -bloat_occupied_layers $stock
set file [open $stock]
set text [read $file]
close $file
file delete $stock
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND $block_design\n" $text]
if {$start < 0 || $end < $start || [string first "\n  OBS\n" $text [expr {$start + 1}]] >= 0} {
    error "cannot find exactly one OBS section in the stock abstract"
}

set obs "\n  OBS\n"
foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {![dict exists $obstructions $name]} {
        continue
    }
    append obs "    LAYER $name ;\n"
    foreach rect [dict get $obstructions $name] {
        append obs "      RECT [join [lmap value $rect {microns $value}]] ;\n"
    }
}
append obs "  END"

set columns_m8 [llength [dict get $obstructions M8]]
set header [join [list \
    "# $block_design abstract" \
    "# Keep-out for the SoC's monitor: [join [lmap value $keepout {microns $value}]] um." \
    "# What the SoC may use over the block:" \
    "#   [span $open_layers M], [span $open_layers V]: the keep-out only" \
    "#   [span $covered_layers V], [span $covered_layers M]: nothing, since the block's signals cover the whole outline, the keep-out too" \
    "#   M8, V8: all but $columns_m8 full-height columns under the M9 supply straps" \
    "#   M9: all but the VDD and VSS straps, which are the supply pins" \
    "#   V9, Pad: all" \
    ""] "\n"]
set file [open $views/$block_design.lef w]
puts -nonewline $file "$header[string range $text 0 $start-1]$obs[string range $text $end end]"
close $file
puts "abstract: [dict size $obstructions] layers obstructed, [llength [concat {*}[dict values $obstructions]]] rectangles"
