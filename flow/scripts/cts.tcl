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
set clock_cells {}
set file [open $tech/cells_clock.txt]
foreach line [split [read $file] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
        dict set clock_cells $line 1
    }
}
close $file
set barred_for_tree {}
foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {[string match fakeram* $name] || [dict exists $clock_cells $name] || ![dict exists $allowed $name]} {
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
        set pin [$inst findITerm clk]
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
# Each macro gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer, so it sits at the depth of a leaf.
# Hung straight on a leaf net, the pixel banks, 80 to 140 um from the
# nearest leaf, were clocked up to 90 ps after the latest register.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach pin $macro_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net $leaves {
        set feed [[[[driver_of $net] getInst] findITerm A] getNet]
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
    puts [format "%s/clk by %s from %s, %.1f um from its driver" [[$pin getInst] getName] \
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

# Electrical, setup and hold repair at both corners
estimate_parasitics -placement
set slew_margin 15
set cap_margin 15
repair_design_all_nets $::env(SDC_FILE) -slew_margin $slew_margin -cap_margin $cap_margin
set setup_margin 40
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
set before_hold [llength [$block getInsts]]
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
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
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
    set pin [get_pins [get_full_name $macro]/clk]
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
