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
# One M9 pair over the west strip, each channel, the east strip and each bank,
# so every row segment and every bank meets a strap. Gaps over 40 um are then
# split evenly.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set bank_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        set box [$inst getBBox]
        lappend bank_edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
set bank_edges [lsort -real -index 0 $bank_edges]

set centres {}
set left $core_left
foreach edges $bank_edges {
    lassign $edges bank_left bank_right
    if {$bank_left - $left > 4.0} {
        lappend centres [expr {($left + $bank_left) / 2}]
    }
    lappend centres [expr {($bank_left + $bank_right) / 2}]
    set left $bank_right
}
lappend centres [expr {($left + $core_right) / 2}]

set strap_width 1.6
set strap_spacing 2.0
set pitch_limit 40.0
set straps {}
set previous [lindex $centres 0]
foreach centre $centres {
    set parts [expr {int(ceil(($centre - $previous) / $pitch_limit))}]
    for {set part 1} {$part < $parts} {incr part} {
        lappend straps [expr {$previous + ($centre - $previous) * $part / $parts}]
    }
    lappend straps $centre
    set previous $centre
}

# Queue halves and the table need a strap pair across them as well
set pair_width [expr {2 * $strap_width + $strap_spacing}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_left [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set macro_right [expr {[[$inst getBBox] xMax] / double($dbu)}]
    set crossed 0
    foreach x $straps {
        if {$x - $pair_width / 2 > $macro_left && $x + $pair_width / 2 < $macro_right} {
            set crossed 1
        }
    }
    if {!$crossed} {
        lappend straps [expr {($macro_left + $macro_right) / 2}]
    }
}
set straps [lsort -real -unique $straps]
puts "M9 straps at: [lmap x $straps {format %.1f $x}]"

# Core grid
# Follow-pin rails on M1 and M2, M9 straps, and stacked vias from the rails
# straight up to M9. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set pair_half [expr {$strap_width + $strap_spacing / 2}]
foreach x $straps {
    add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
        -pitch [expr {4 * $pair_half + 1}] -number_of_straps 1 \
        -offset [expr {$x - $core_left - $pair_half}] -extend_to_boundary
}

# The default cut arrays break the via spacing rules on V6 and V8, so the
# stacks use a wider cut pitch. Each stack is two cuts wide: across the whole
# strap, its M3 to M7 pads on every second row walled off 1.6 um under each
# strap, and the detailed router was left with 4,700 shorts on M3.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# No M8 straps
# Horizontal M8 straps lie across the rails, and every rail of the other supply
# under a strap has its stack to M9 pass through it: on the first routed
# block (run route-l2b) 708 stack vias of one supply sat inside the other's M8
# straps, sign-off found VDD shorted to VSS, and the deck found V8 cuts of the
# stacks merged with the straps' own arrays. Cutting those stacks would leave
# the rails under each strap with no way up, so the grid has no M8 straps.
# Every rail reaches an M9 strap at least every 40 um, and the M9 straps are the
# supply pins.

# Macro grids
# The macros' supply pins are horizontal M4 bars, reached by stacked vias from
# the M9 straps that cross them. Each stack is two cuts wide: as wide as the
# strap, its M7 pads were 1.5 um long across the M7 direction, and the deck
# allows 0.64 um (M7.W.2).
define_pdn_grid -name macros -macro -cells {fakeram7_2048x39 fakeram7_256x32 fakeram_256x64} \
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
