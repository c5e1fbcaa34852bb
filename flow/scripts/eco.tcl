# Timing ECO on the routed and filled database

set input_db $::env(INPUT_DB)
source $::env(FLOW_SCRIPTS)/load.tcl
set reports $::env(REPORT_DIR)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
}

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

# Repair
# Only endpoints under the sign-off limit are touched. New and resized cells
# are legalized between the fillers' old places, and only the nets whose pins
# changed are routed again.
set setup_margin 5
set hold_margin 5
if {$setup_before < $setup_margin || $hold_before < $hold_margin} {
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
    if {$setup_before < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
    }
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
        repair_timing -hold -setup_margin 0 -hold_margin $hold_margin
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
    puts "ECO: nothing to repair"
}
write_db $::env(OUTPUT_DB)
