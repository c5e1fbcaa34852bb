# Outline, rows, macros, keep-out and pins

source $::env(FLOW_SCRIPTS)/load.tcl
set dbu [$block getDbUnitsPerMicron]

# Scan flops before sizing
# The swap to scan flops grows every register, so the outline is sized on the
# netlist as it will be placed.
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# Areas from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# Utilization counts cells, taps and macros over the core. The tap stage puts
# about eight taps and end caps on each row (end caps on every row segment
# beside the banks, taps every 50 um in the band), which is estimated here.
set utilization $block_utilization
set aspect $block_aspect
set margin 1.08
set tap_area [expr {0.108 * 0.27}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set core_width [expr {sqrt($core_area / $aspect)}]
    set taps [expr {8 * $aspect * $core_width / $::tech_row_height}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set die_width [expr {$::tech_site_width * 2 * ceil(($core_width + 2 * $margin) / ($::tech_site_width * 2))}]
set die_height [expr {$::tech_row_height * round($aspect * $die_width / $::tech_row_height)}]
puts [format "cells %.0f um2, macros %.0f um2, taps about %.0f um2, die %.3f x %.3f um" \
    $cell_area $macro_area [expr {$taps * $tap_area}] $die_width $die_height]

initialize_floorplan -site $::tech_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $tech/tracks.tcl
source $tech/routing.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Keep-out for the process and temperature monitor
# Hard placement blockage, and routing blockages on M1 to M4 only, so that
# signals can still cross it from M5 up.
set keepout $block_keepout
create_blockage -region [list 0 0 $keepout $keepout]
foreach layer $block_keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        0 0 [expr {round($keepout * $dbu)}] [expr {round($keepout * $dbu)}]
}

# Macros by master
proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

# Banks in index order
# The bank number is the part of the instance name where the five names differ,
# for example g_bank[3] gives 3.
set banks [macros_of fakeram7_2048x39]
if {[llength $banks] != 5} {
    utl::error FLW 2 "expected 5 pixel banks, found [llength $banks]"
}
set names [lmap inst $banks {$inst getName}]
set prefix 0
while {[llength [lsort -unique [lmap name $names {string range $name 0 $prefix}]]] == 1} {
    incr prefix
}
set keyed {}
foreach inst $banks {
    regexp {\d+} [string range [$inst getName] $prefix end] number
    lappend keyed [list $number $inst]
}
set banks [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]

# Bank row
# B0, B2 and B4 turn R180 and B1 and B3 MX, so every pin edge faces a channel
# and the read data sits at the north end, next to the loop. B1 and B2, and
# B3 and B4, stand back to back with no rows between them.
set halo 1.08
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set pair_gap [expr {2 * $halo}]
set row_start [expr {$keepout + $halo}]
set free [expr {$core_right - $row_start - 5 * $bank_width - 2 * $pair_gap}]
set channel [expr {$::tech_site_width * floor($free / 3 / $::tech_site_width)}]

set x $row_start
set bank_left {}
foreach index {0 1 2 3 4} orient {R180 MX R180 MX R180} step [list $channel $pair_gap $channel $pair_gap 0] {
    lappend bank_left $x
    place_macro -macro_name [[lindex $banks $index] getName] -location [list $x $core_bottom] -orientation $orient
    set x [expr {$x + $bank_width + $step}]
}
set channel_a [expr {[lindex $bank_left 0] + $bank_width + $channel / 2}]
set channel_b [expr {[lindex $bank_left 2] + $bank_width + $channel / 2}]

# Queue halves and cluster table in the band north of the row
# The queue halves stand over the channels with their pins towards each other,
# where the loop sits. The table stands at the east edge with its pins facing
# the output logic.
set band_bottom [expr {$core_bottom + $bank_height + $halo}]
set queues [macros_of fakeram7_256x32]
set queue_master [[lindex $queues 0] getMaster]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set queue_bottom [expr {$band_bottom + ($core_top - $band_bottom - $queue_height) / 2}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $queues] \
        centre [list $channel_a $channel_b] orient {MY R0} {
    place_macro -macro_name [$inst getName] -location [list [expr {$centre - $queue_width / 2}] $queue_bottom] \
        -orientation $orient
}

set table [lindex [macros_of fakeram_256x64] 0]
set table_width [expr {[[$table getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[$table getMaster] getHeight] / double($dbu)}]
place_macro -macro_name [$table getName] \
    -location [list [expr {$core_right - $table_width}] [expr {$band_bottom + ($core_top - $band_bottom - $table_height) / 2}]] \
    -orientation R0

foreach inst [concat $banks $queues [list $table]] {
    $inst setPlacementStatus FIRM
}

# Rows
# Rows under the macros and their halos and under the keep-out are cut, so no
# tap or cell can land there.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < round($keepout * $dbu) && [$box yMin] < round(($keepout + $halo) * $dbu)} {
        set sites [expr {([$box xMax] - round(($keepout + $halo) * $dbu)) / [[$row getSite] getWidth]}]
        set name [$row getName]
        set origin_y [$box yMin]
        set orient [$row getOrient]
        set site [$row getSite]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            set x0 [expr {[$box xMax] - $sites * [$site getWidth]}]
            odb::dbRow_create $block $name $site $x0 $origin_y $orient HORIZONTAL $sites [$site getWidth]
        }
    }
}

# Pins
# Range input on the west edge above the keep-out, results on the east edge,
# APB and interrupt on the north edge west of the clock, test ports on the
# south edge east of the bank row. Each bus keeps its bit order.
set bank_row_end [expr {[lindex $bank_left 4] + $bank_width}]
set apb_ports [concat pclk presetn apb_psel apb_penable apb_pwrite \
    [lsort -dictionary [lmap bit [get_ports apb_paddr*] {get_name $bit}]] \
    [lsort -dictionary [lmap bit [get_ports apb_pwdata*] {get_name $bit}]] \
    [lsort -dictionary [lmap bit [get_ports apb_prdata*] {get_name $bit}]] \
    apb_pready apb_pslverr irq]
set range_ports [concat rng_valid rng_ready rng_sof [lsort -dictionary [lmap bit [get_ports rng_data*] {get_name $bit}]]]
set result_ports [concat res_valid res_ready res_last [lsort -dictionary [lmap bit [get_ports res_data*] {get_name $bit}]]]
set test_ports [concat test_mode scan_en [lsort -dictionary [lmap bit [get_ports scan_in*] {get_name $bit}]] \
    [lsort -dictionary [lmap bit [get_ports scan_out*] {get_name $bit}]]]

set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $range_ports -region left:[expr {$keepout + 4}]-[expr {$die_height - 10}] -group -order
set_io_pin_constraint -pin_names $result_ports -region right:10-[expr {$die_height - 10}] -group -order
set_io_pin_constraint -pin_names $apb_ports -region top:10-[expr {$centre - 4}] -group -order
set_io_pin_constraint -pin_names $test_ports -region bottom:[expr {$bank_row_end + 2}]-[expr {$die_width - 2}] -group -order
# place_pin takes the pin's centre, so the clock and reset pins sit half their
# length below the edge to stay inside the die.
place_pin -pin_name clk -layer M5 -location [list [expr {$centre - 1}] [expr {$die_height - 0.15}]] -pin_size {0.024 0.3}
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 1}] [expr {$die_height - 0.15}]] -pin_size {0.024 0.3}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $::env(OUTPUT_DB)
