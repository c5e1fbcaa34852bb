# Power grid

set input_db $::env(INPUT_DB)
source $::env(FLOW_SCRIPTS)/load.tcl
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap positions
# Straps go in pairs (VDD west, VSS east). A rail is fed only where a strap of
# its own supply crosses a row segment, so each pair is placed from the row
# segments: one pair near each end of every segment, more where two are
# further apart than the span, and one across every macro for its M4 pins.
source $::env(BLOCK_DIR)/power_grid.tcl
set strap_width 1.6
set strap_spacing 2.0
set pair_half [expr {$strap_width + $strap_spacing / 2}]
set strap_offset [expr {($strap_width + $strap_spacing) / 2}]
set pair_pitch [expr {2 * $pair_half + $strap_spacing}]
set grid_step 0.054

set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set segments [lsort -unique $segments]

# Window of pair centres that feeds each segment end within the end distance
set windows {}
foreach segment $segments {
    lassign $segment left right
    if {$right - $left < 2 * $strap_offset} {
        utl::error FLW 31 "row segment $left to $right is narrower than a strap pair"
    }
    lappend windows [list [expr {$left + $strap_offset}] [expr {min($left + $strap_end_distance, $right) - $strap_offset}]]
    lappend windows [list [expr {max($right - $strap_end_distance, $left) + $strap_offset}] [expr {$right - $strap_offset}]]
}

proc pair_fits {centre centres pitch} {
    foreach other $centres {
        if {abs($centre - $other) < $pitch - 1e-6} {
            return 0
        }
    }
    return 1
}

# Free place for a pair in low to high, nearest to the preferred centre
proc free_place {preferred low high centres pitch step} {
    set best {}
    for {set centre [expr {$step * ceil($low / $step)}]} {$centre <= $high} {set centre [expr {$centre + $step}]} {
        if {[pair_fits $centre $centres $pitch] && ($best eq {} || abs($centre - $preferred) < abs($best - $preferred))} {
            set best $centre
        }
    }
    if {$best eq {}} {
        utl::error FLW 35 "no room for a strap pair between $low and $high um"
    }
    return $best
}

# Fewest pairs that meet every window, taken by the window's east end
# Where the pair serving a neighbouring segment leaves no room in a window,
# the new pair goes next to it, up to 1 um past the window.
set centres {}
foreach window [lsort -real -index 1 $windows] {
    lassign $window low high
    set low [expr {max($low, $core_left + $pair_half)}]
    set high [expr {min($high, $core_right - $pair_half)}]
    set met 0
    foreach centre $centres {
        if {$centre >= $low - 1e-6 && $centre <= $high + 1e-6} {
            set met 1
        }
    }
    if {$met} {
        continue
    }
    set centre [expr {$grid_step * floor($high / $grid_step)}]
    while {![pair_fits $centre $centres $pair_pitch] && $centre >= $low} {
        set centre [expr {$centre - $grid_step}]
    }
    if {$centre < $low} {
        set centre [expr {$grid_step * ceil(([lindex [lsort -real $centres] end] + $pair_pitch) / $grid_step)}]
    }
    if {$centre > $high + 1.0 || ![pair_fits $centre $centres $pair_pitch]} {
        utl::error FLW 35 "no room for a strap pair between $low and $high um"
    }
    lappend centres $centre
}

# Span along each segment
foreach segment $segments {
    lassign $segment left right
    set inside [lsort -real [lmap centre $centres {
        expr {$centre >= $left + $strap_offset && $centre <= $right - $strap_offset ? $centre : [continue]}
    }]]
    foreach west [lrange $inside 0 end-1] east [lrange $inside 1 end] {
        set parts [expr {int(ceil(($east - $west) / $strap_span))}]
        set width [expr {($east - $west) / $parts}]
        for {set part 1} {$part < $parts} {incr part} {
            set preferred [expr {$west + $width * $part}]
            lappend centres [free_place $preferred [expr {$preferred - $width / 2}] [expr {$preferred + $width / 2}] \
                $centres $pair_pitch $grid_step]
        }
    }
}

# A pair across every macro
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_left [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set macro_right [expr {[[$inst getBBox] xMax] / double($dbu)}]
    set crossed 0
    foreach centre $centres {
        if {$centre - $pair_half >= $macro_left && $centre + $pair_half <= $macro_right} {
            set crossed 1
        }
    }
    if {!$crossed} {
        lappend centres [free_place [expr {($macro_left + $macro_right) / 2}] [expr {$macro_left + $pair_half}] \
            [expr {$macro_right - $pair_half}] $centres $pair_pitch $grid_step]
    }
}
set centres [lsort -real -unique $centres]
foreach west [lrange $centres 0 end-1] east [lrange $centres 1 end] {
    if {$east - $west < $pair_pitch - 1e-6} {
        utl::error FLW 33 "strap pairs at $west and $east um overlap"
    }
}
puts "[llength $centres] M9 strap pairs at: [lmap x $centres {format %.2f $x}]"

# Worst end distance of each supply over all segments
set worst_end 0.0
set worst_gap 0.0
foreach segment $segments {
    lassign $segment left right
    set inside [lsort -real [lmap centre $centres {
        expr {$centre >= $left + $strap_offset && $centre <= $right - $strap_offset ? $centre : [continue]}
    }]]
    if {$inside eq {}} {
        utl::error FLW 34 "row segment $left to $right has no strap pair"
    }
    set worst_end [expr {max($worst_end, [lindex $inside 0] + $strap_offset - $left, $right - [lindex $inside end] + $strap_offset)}]
    foreach west [lrange $inside 0 end-1] east [lrange $inside 1 end] {
        set worst_gap [expr {max($worst_gap, $east - $west)}]
    }
}
puts [format "row segments %d, longest end %.2f um (rule %.1f), longest span %.2f um (rule %.1f)" \
    [llength $segments] $worst_end $strap_end_distance $worst_gap $strap_span]
if {$worst_end > $strap_end_distance + 1.0 || $worst_gap > $strap_span + 1e-6} {
    utl::error FLW 32 "the strap pairs miss the strap rule"
}

# Core grid
# Follow-pin rails on M1 and M2, M9 straps, and stacked vias from the rails
# straight up to M9. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach centre $centres {
    add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
        -pitch [expr {4 * $pair_half + 1}] -number_of_straps 1 \
        -offset [expr {$centre - $core_left - $pair_half}] -extend_to_boundary
}

# The default cut arrays break the via spacing rules on V6 and V8, so the
# stacks use a wider cut pitch. Each stack is two cuts wide: across the whole
# strap, its M3 to M7 pads on every second row walled off 1.6 um under each
# strap, and the detailed router was left with 4,700 shorts on M3.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# No M8 straps
# The drop lies in the M1 and M2 rails between stacks, and the M9 straps are
# the supply pins, so an M8 layer under them would carry current only where it
# adds stacks. Horizontal M8 straps run along the rails and could feed only
# the few rails under them, and they must leave a gap round every stack of the
# other supply, which the first grid did not (VDD shorted to VSS at 708 vias on
# run route-l2b). More M9 pairs feed every rail instead.

# Macro grids
# The macros' supply pins are horizontal M4 bars, reached by stacked vias from
# the M9 straps that cross them. Each stack is two cuts wide: as wide as the
# strap, its M7 pads were 1.5 um long across the M7 direction, and the deck
# allows 0.64 um (M7.W.2).
set macro_masters [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
define_pdn_grid -name macros -macro -cells $macro_masters \
    -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 2

# Straps are not trimmed back to their last via, so the M9 straps keep their
# full length from edge to edge.
file mkdir $::env(REPORT_DIR)
pdngen -skip_trim -failed_via_report $::env(REPORT_DIR)/pdn_failed_vias.rpt

source $::env(FLOW_SCRIPTS)/check_supply.tcl
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(OUTPUT_DB)
