# Timing ECO on the routed and filled database

set input_db $::env(INPUT_DB)
source $::env(FLOW_SCRIPTS)/load.tcl
set reports $::env(REPORT_DIR)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# replace_cell drops the parasitics read for the cell's nets, so the SPEF is
# read again after every round of swaps. A trial on rel5 without this read
# -876 ps of setup while no reported path failed.
proc read_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF_FILE)
    }
}
read_parasitics

proc slacks {} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    return [list [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
}

# Extracted timing before the ECO
lassign [slacks] setup_before hold_before
puts [format "extracted before ECO: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/eco_before_setup_slow.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco_before_hold.rpt

# Limits
# On route-l2b this session's extraction gave the same hold slack as sign-off
# at the macro pins (+0.1 ps both), but a port path read 6 ps more here than
# in sign-off, which sets the port budgets with one corner loaded. Swaps,
# which cost no routing, therefore aim at 12 ps; the routed repair, which
# costs a detailed route of the whole die, runs only for a miss.
set swap_hold_target 12
set setup_margin 0
set hold_margin 0

# Clock-tree cells, never swapped
set clock_cells [cell_list cells_clock]

# Swap candidates
# The cells on each path that find_timing_paths gives for args whose output
# pin has more than guard ps of the other check's slack (slack_min or
# slack_max). Clock-list cells and macros are never taken. For setup the
# registers are left out and the walk passes a clock-list cell, since
# repair uses the same buffers on data nets. For hold the walk ends there and
# the launching register is taken. The pins are gathered before any slack
# query, because a query updates the timing and leaves the paths found before
# it invalid.
proc swap_candidates {check guard_property guard args} {
    set outputs {}
    foreach path_end [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[dict exists $::clock_cells $master] || $master in $::block_macros} {
                if {$check eq "hold"} {
                    break
                }
                continue
            }
            if {$check eq "setup" && [regexp {^(SDF|DFF|ICG)} $master]} {
                continue
            }
            lappend outputs [get_full_name $pin]
        }
    }
    set candidates [dict create]
    foreach name [lsort -unique $outputs] {
        set pin [get_pins $name]
        if {[get_property $pin $guard_property] > $guard} {
            set inst [get_cells -of_objects $pin]
            dict set candidates [get_full_name $inst] [get_property $inst ref_name]
        }
    }
    return $candidates
}

# Setup by flavour swaps
# Global route reads the long M2 to M4 nets of high fanout with too little
# resistance, so repair there left slow cells on paths that lose 20 ps or
# more once extracted (rel5: an INVx1 in RVT at fanout 8 and 224 ps of slew
# on the worst path). Here the cells on the data part of each path under the
# target go to their next faster flavour, which has the same footprint and
# pins, while their own hold slack at both corners is over the guard and the
# SLVT share stays under its budget. Registers, clock-tree cells and macros
# are left alone.
set swap_setup_target 50
set setup_swap_hold_guard 20
set slvt_budget [expr {($block_slvt_cap - 0.5) / 100.0}]
set faster {R L L SL}
set physical_cells [cell_list cells_physical]
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $physical_cells [$master getName]]} {
        continue
    }
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}
set setup_swapped 0
for {set round 1} {$round <= 6 && [lindex [slacks] 0] < $swap_setup_target} {incr round} {
    set candidates [swap_candidates setup slack_min $setup_swap_hold_guard -path_delay max -corner slow \
                        -slack_max $swap_setup_target]
    set count 0
    dict for {name master} $candidates {
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
            continue
        }
        set target $stem[dict get $faster $flavour]
        if {![dict exists $allowed $target]} {
            continue
        }
        if {$flavour eq "L"} {
            if {$slvt_cells + 1 > $slvt_budget * $logic_cells} {
                continue
            }
            incr slvt_cells
        }
        replace_cell $name $target
        incr count
    }
    incr setup_swapped $count
    read_parasitics
    lassign [slacks] setup_now hold_now
    puts [format "ECO setup swap round %d: %d cells to a faster flavour, setup %.1f ps, hold %.1f ps, SLVT %.2f%%" \
              $round $count $setup_now $hold_now [expr {100.0 * $slvt_cells / $logic_cells}]]
    if {$count == 0} {
        break
    }
}

# Hold by flavour swaps
# A cell's slower flavour (SLVT to LVT, LVT to RVT) has the same footprint and
# pins, so the swap needs no new routing. Cells on the data part of each path
# under the target are swapped, the launching register too, where the
# cell's own setup slack is over 50 ps; clock-tree cells and macros never
# are. Times are in the libraries' unit, ps.
# This runs in rounds until the target is met or nothing is left to swap,
# and the routed repair below takes any miss that remains.
set slower {SL L L R}
set swapped 0
for {set round 1} {$round <= 6 && [lindex [slacks] 1] < $swap_hold_target} {incr round} {
    set candidates [swap_candidates hold slack_max 50 -path_delay min -slack_max $swap_hold_target]
    set count 0
    dict for {name master} $candidates {
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
            continue
        }
        set target $stem[dict get $slower $flavour]
        if {![dict exists $allowed $target]} {
            continue
        }
        replace_cell $name $target
        incr count
    }
    incr swapped $count
    read_parasitics
    lassign [slacks] setup_now hold_now
    puts [format "ECO swap round %d: %d cells to a slower flavour, setup %.1f ps, hold %.1f ps" \
              $round $count $setup_now $hold_now]
    if {$count == 0} {
        break
    }
}

# Slew and load on the extracted wires
# Only counted here, for the log: repair_design in this session has no
# estimate for the routed nets and falls back to wire load models, so it
# can't mend them. Sign-off's electrical check judges them.
puts "extracted after swaps: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load limit misses"

# Routed repair
# What the swaps left under the limit is repaired with new and resized cells,
# legalized between the fillers' old places; only the nets whose pins changed
# are routed again.
lassign [slacks] setup_mid hold_mid
if {$setup_mid < $setup_margin || $hold_mid < $hold_margin} {
    remove_fillers
    # Each cell's master and place, and each net's pins, before the repair
    proc cell_key {inst} {
        return [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    proc net_key {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        return [lsort $pins]
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [cell_key $inst]
    }
    set nets_before [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set nets_before [$net getName] [net_key $net]
        }
    }

    global_route -start_incremental
    # Once the die is routed again anyway, the repair aims at 5 ps.
    if {$setup_mid < 5} {
        repair_timing -setup -setup_margin 5 -skip_gate_cloning
    }
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 5} {
        repair_hold eco -setup_margin 0 -hold_margin 5
    }

    # Cells that the repair left alone are locked, so legalization moves only
    # the new and resized ones and their neighbours' wires stay valid.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [dict get $before $name] eq [cell_key $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Wires of every net that touches a new, resized or moved cell, and of
    # every net whose pins changed (a removed buffer changes no remaining
    # cell, only the nets around it)
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [cell_key $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_key $net]} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route \
        -output_drc $reports/eco_route_drc.rpt \
        -verbose 1
    source $::env(FLOW_SCRIPTS)/fill_cells.tcl
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    source $::env(FLOW_SCRIPTS)/check_supply.tcl
    if {![design_is_routed]} {
        utl::error FLW 10 "nets are left unrouted after the ECO"
    }
} else {
    puts "ECO: no routed repair needed ($setup_swapped setup and $swapped hold flavour swaps)"
}
write_db $::env(OUTPUT_DB)
