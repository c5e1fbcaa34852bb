# Clock tree, hold and setup repair

set input_db $::env(INPUT_DB)
set read_constraints 1
source $::env(FLOW_SCRIPTS)/load.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports

# Clock-tree cells only
# The tree builder takes its buffers from -buf_list, but repair_clock_nets
# picks its own, so every other usable cell is barred until the clock nets
# are done. Clock nets then hold only cells from the clock-tree list.
set clock_cells [cell_list cells_clock]
set barred_for_tree {}
foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {$name in $block_macros || [dict exists $clock_cells $name] || ![dict exists $allowed $name]} {
        continue
    }
    set usable 1
    foreach pattern $barred {
        if {[string match $pattern $name]} {
            set usable 0
        }
    }
    if {$usable} {
        set_dont_use $cell
        lappend barred_for_tree $cell
    }
}

# Macro clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked SRAMs
# far ahead of their registers. They are taken off here and hung on the
# register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm $block_macro_clock_pin]
        lappend macro_pins $pin
        $pin disconnect
    }
}

# Test clock leg of the APB clock mux off the tree
# The builder took the mux's clk input for a sink and put 14 delay buffers in
# front of it, so in shift the APB registers were clocked 235 ps after the
# core's. The input is hung on the register tree once it is built.
if {$block_test_clock_mux ne ""} {
    set test_clock_pin [[$block findInst $block_test_clock_mux] findITerm $block_test_clock_leg]
    $test_clock_pin disconnect
}

# Tree
# The builder puts the ICGs and the test clock mux on a tree of their own,
# beside the register tree, and gives each gated net and the APB clock a
# tree below its gate. The clock wire is M5 (set_wire_rc -clock from the
# technology set-up).
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable

# Leaves of the free register tree
# A leaf is a net that clocks scan flops and whose drivers up to the clk port
# are buffers only, so leaves behind a clock gate are left out.
set clock_root [[$block findBTerm $block_core_clock] getNet]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc reaches_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $::clock_root} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    set clocks_flops 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set clocks_flops 1
            break
        }
    }
    if {$clocks_flops && $net ne $clock_root && [reaches_root $net]} {
        lappend leaves $net
    }
}
puts "free register tree: [llength $leaves] leaf nets"
if {[llength $leaves] == 0} {
    utl::error FLW 7 "no leaf of the register tree found for the macro clock pins"
}

# Macro clock buffers
# Each macro gets a buffer of its own beside its clock pin, fed from the
# tree two levels above the nearest leaf. Hung straight on a leaf net, the
# pixel banks, 80 to 140 um from the nearest leaf, were clocked up to 90 ps
# after the latest register. Fed one level above the leaf, as on rel3, they
# were still clocked 74 ps after the registers that launch into them at FF,
# which took about four hold buffers on each macro input.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach pin $macro_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net $leaves {
        set feed [[[[driver_of $net] getInst] findITerm A] getNet]
        set upper [driver_of $feed]
        if {$upper ne "NULL" && [driver_of [[[$upper getInst] findITerm A] getNet]] ne "NULL"} {
            set feed [[[$upper getInst] findITerm A] getNet]
        }
        lassign [[[driver_of $feed] getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $feed
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s by %s from %s, %.1f um from its driver" [[$pin getInst] getName] $block_macro_clock_pin \
        [$buffer getName] [$best getName] [expr {double($best_distance) / $dbu}]]
    incr index
}
global_connect

# Propagated clocks and port budgets
# The SDC is read again with the tree in place, so that the port delays
# count from the registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Test clock leg
# In shift the APB registers are clocked from clk through the mux, so the leg
# is fed from the free-tree net whose arrival, plus the mux and the APB tree
# below it, comes nearest the core registers' mean arrival at the slow corner.
if {$block_test_clock_mux ne ""} {
    set core_mean [mean_clock_arrival $block_core_clock slow]
    set apb_tree [expr {[mean_clock_arrival $block_func_clock slow] -
        [get_property [get_pins $block_test_clock_mux/$block_func_clock_leg] arrival_max_rise]}]
    set wanted [expr {$core_mean - $apb_tree}]
    set free_tree {}
    foreach net $leaves {
        while {![dict exists $free_tree $net]} {
            dict set free_tree $net 1
            if {$net eq $clock_root} {
                break
            }
            set net [[[[driver_of $net] getInst] findITerm A] getNet]
        }
    }
    set best ""
    foreach net [dict keys $free_tree] {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set arrival 0.0
        } else {
            set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
        }
        if {$best eq "" || abs($arrival - $wanted) < $best_error} {
            set best $net
            set best_error [expr {abs($arrival - $wanted)}]
        }
    }
    $test_clock_pin connect $best
    puts [format "test clock leg on %s: core mean %.1f ps, APB tree %.1f ps, off by %.1f ps" \
        [$best getName] $core_mean $apb_tree $best_error]
}
estimate_parasitics -placement

repair_clock_nets
foreach cell $barred_for_tree {
    unset_dont_use $cell
}
detailed_placement

# Chain order by clock leaf
# The scan stage orders each chain by location before the tree exists, so
# on rel3 a link's capturing flop was clocked 28 ps after its launching flop
# (median over the links that needed hold buffers), and 4,839 of the 6,602
# hold buffers sat on scan links, though the SI hold check is timed in func
# too. Each chain keeps its flops but is restitched leaf by leaf: the leaves
# in a nearest-neighbour tour, and the flops of a leaf one after another, so
# only the links between leaves see skew. A synchronizer's first stage keeps
# its second stage right behind it. Each run of one clock domain in the scan
# stage's order is toured on its own and the runs keep their order, so the
# links between domains stay where the scan stage put them and every stage
# from placement on times the same links as crossings.
proc flop_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest-neighbour tour over items that each have a location
proc tour {items locations start} {
    set order {}
    set here $start
    while {[llength $items] > 0} {
        set best 0
        for {set index 1} {$index < [llength $items]} {incr index} {
            if {[distance [dict get $locations [lindex $items $index]] $here] <
                [distance [dict get $locations [lindex $items $best]] $here]} {
                set best $index
            }
        }
        set item [lindex $items $best]
        lappend order $item
        set here [dict get $locations $item]
        set items [lreplace $items $best $best]
    }
    return $order
}

set chains {}
set file [open $::env(CHAIN_FILE)]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        utl::error FLW 42 "cannot read chain file line: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 41 "scan flop $name of chain $chain not found"
    }
    dict lappend chains $chain $inst
}
close $file

set old_links {}
set unit_locations {}
set file [open $::env(CTS_CHAIN_FILE) w]
puts $file "# generated by flow/scripts/cts.tcl: chain position instance (each link inverts)"
set restitched {}
dict for {chain members} $chains {
    set runs {}
    set run_heads {}
    set leaf_count 0
    set domain ""
    for {set index 0} {$index < [llength $members]} {incr index} {
        set inst [lindex $members $index]
        set unit [list $inst]
        if {[string match $block_synchronizer_first [$inst getName]]} {
            incr index
            lappend unit [lindex $members $index]
        }
        if {[clock_domain $inst] ne $domain} {
            set domain [clock_domain $inst]
            lappend runs {}
            lappend run_heads $unit
        }
        set leaf [[[$inst findITerm CLK] getNet] getName]
        set leaves [lindex $runs end]
        dict lappend leaves $leaf $unit
        lset runs end $leaves
        dict set unit_locations $unit [flop_location $inst]
    }
    set start [flop_location [lindex $members 0]]
    set order {}
    foreach leaves $runs head $run_heads {
        set leaf_locations {}
        dict for {leaf leaf_units} $leaves {
            set x 0
            set y 0
            foreach unit $leaf_units {
                lassign [dict get $unit_locations $unit] unit_x unit_y
                incr x $unit_x
                incr y $unit_y
            }
            dict set leaf_locations $leaf [list [expr {$x / [llength $leaf_units]}] [expr {$y / [llength $leaf_units]}]]
        }
        # A run after the first starts with the flop that starts it in the scan
        # stage's order, so the SI pin behind the boundary stays the same.
        if {[llength $order] == 0} {
            set leaf_sequence [tour [dict keys $leaves] $leaf_locations $start]
        } else {
            set head_leaf [[[[lindex $head 0] findITerm CLK] getNet] getName]
            set others [lsearch -all -inline -exact -not [dict keys $leaves] $head_leaf]
            set head_units [lsearch -all -inline -exact -not [dict get $leaves $head_leaf] $head]
            set start [dict get $unit_locations $head]
            set head_order [list $head {*}[tour $head_units $unit_locations $start]]
            set start [dict get $unit_locations [lindex $head_order end]]
            lappend order {*}[concat {*}$head_order]
            set leaf_sequence [tour $others $leaf_locations $start]
        }
        foreach leaf $leaf_sequence {
            set leaf_order [tour [dict get $leaves $leaf] $unit_locations $start]
            set start [dict get $unit_locations [lindex $leaf_order end]]
            lappend order {*}[concat {*}$leaf_order]
        }
        incr leaf_count [dict size $leaves]
    }
    dict set restitched $chain $order

    # The chain's head stays behind its scan input's port buffer.
    set previous [[[lindex $members 0] findITerm SI] getNet]
    set position 0
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        dict set old_links [[$scan_input getNet] getName] 1
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $file "$chain $position [$inst getName]"
        incr position
    }
    set tail [[$block findInst scan_out_gate_$chain] findITerm A]
    dict set old_links [[$tail getNet] getName] 1
    $tail disconnect
    $tail connect $previous
    puts "chain $chain: [llength $order] flops on $leaf_count clock leaves"
}
close $file
write_chain_report $reports/scan_chains_cts.rpt $restitched

# Buffers that the placement stage put on old links and that now drive
# nothing are removed, back to the flop or port that fed them.
set removed 0
foreach name [dict keys $old_links] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} {
            break
        }
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $upstream
    }
}
puts "scan chains restitched by clock leaf, $removed unloaded buffers removed"

# Electrical, setup and hold repair at both corners
estimate_parasitics -placement
set slew_margin 15
set cap_margin 15
repair_design_all_nets $::env(SDC_FILE) -slew_margin $slew_margin -cap_margin $cap_margin
set setup_margin 40
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
set hold_buffers [repair_hold cts -setup_margin $setup_margin -hold_margin $hold_margin]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
source $::env(FLOW_SCRIPTS)/check_supply.tcl

write_db $::env(OUTPUT_DB)

# Clock reports
# report_clock_skew fails here when given -clocks, so it covers every clock.
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -clocks [list $block_core_clock $block_func_clock] -scenes $corner -include_internal_latency -digits 1 \
        > $reports/clock_latency_$corner.rpt
    report_clock_skew -setup -scenes $corner -digits 1 > $reports/clock_skew_setup_$corner.rpt
    report_clock_skew -hold -scenes $corner -digits 1 > $reports/clock_skew_hold_$corner.rpt
}
set file [open $reports/macro_clock.rpt w]
set macro_filter [join [lmap master $block_macros {format "ref_name == %s" $master}] " || "]
foreach macro [get_cells -hierarchical -filter $macro_filter *] {
    set pin [get_pins [get_full_name $macro]/$block_macro_clock_pin]
    puts $file [format "%-40s early %6.1f late %6.1f" [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $file

# Timing reports
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/cts_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/cts_hold_fast.rpt
report_checks -path_delay max -corner slow -format slack_only -digits 1
report_checks -path_delay min -corner fast -format slack_only -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
puts "hold buffers added: $hold_buffers"

# Cells and flavours
set counts {}
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr total
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr counts $flavour
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set file [open $reports/cts_cells.rpt w]
puts $file "instances (without macros) $total"
dict for {flavour count} $counts {
    puts $file [format "%-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $file "hold buffers added $hold_buffers"
close $file
puts [format "SLVT share %.1f%% of %d instances" [expr {100.0 * $slvt / $total}] $total]
report_design_area
