# Global routing, with setup and hold repair on its parasitics

set input_db $::env(INPUT_DB)
source $::env(FLOW_SCRIPTS)/load.tcl
set reports $::env(REPORT_DIR)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Layer capacity
# With a quarter of every layer kept back, as on the platform, the global
# router put 80% of the wire on M2 and M3, and the detailed router met 22,000
# violations there after its first pass and needed 30 minutes a pass. More is
# kept back on the lower layers, so the longer nets climb to M4 to M7.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
set_macro_extension 2

# Long nets on M6 and M7
# FastRoute assigns layers from the bottom up, so on rel3 M7 carried 0.2% of
# the wire though M6 and M7 have two thirds of the resistance of M4 and M5.
# With -resistance_aware it prices each layer's resistance for the critical
# nets, and nets of positive slack never count as critical. The setup margin
# of this stage is added to the uncertainty while the router picks them, so
# every net that repair would work on is a candidate (the SDC's 40 ps comes
# back when it is read again below).
set setup_margin 50
estimate_parasitics -placement
set_clock_uncertainty -setup [expr {40 + $setup_margin}] [all_clocks]
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose \
    -resistance_aware -critical_nets_percentage 20

# Repair on global-route parasitics
# The SDC is read again once the wire is in, because the port budgets count
# from the registers' mean clock arrival. Read before, they counted from
# 191 ps at SS instead of 339 ps.
# The setup margin covers the largest loss to sign-off on run rel1 among
# endpoints near the limit (46.6 ps), part of it the detailed router's vias,
# which this estimate does not see. Hold stays at 15 ps: endpoints under
# 25 ps lost at most 7.4 ps, and 20 ps would have put 4,448 endpoints into
# repair against 1,338 (plan, section "Stage margins").
set hold_margin 15
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Slew is repaired 30% inside the limit here, against 15% at the earlier
# stages. This estimate reads the far loads of high-fanout nets low: on rel7
# the 55 pins over 320 ps at sign-off read 239 to 257 ps here, 1.34 to 1.37
# times less.
set slew_margin 30
set cap_margin 15
repair_design_all_nets $::env(SDC_FILE) -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# Hold at the macros' inputs
# There, the losses were largest: 14 to 22 ps at every data, address and
# control pin of one pixel-bank macro, whose clock arrived later once
# extracted; 24 of the 35 endpoints left under 5 ps were macro pins. Those
# pins are repaired to 10 ps more hold margin, 25 ps, for this repair only.
# An uncertainty set on a pin replaces the clock's for the checks captured
# there rather than adding to it, so the macros' clock pins get the SDC's hold
# uncertainty plus 10 ps, and the SDC's setup uncertainty, which the repair's
# setup guard would otherwise miss.
set sdc_text [read [set file [open $::env(SDC_FILE)]]]
close $file
foreach side {setup hold} {
    if {![regexp -line "^set_clock_uncertainty -$side (\\d+) \\\[all_clocks\\\]\$" $sdc_text -> sdc_uncertainty($side)]} {
        utl::error FLW 12 "no $side uncertainty for all clocks in $::env(SDC_FILE)"
    }
}
set macro_hold_margin 10
set macro_clock_pins {}
set macro_input_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_clock_pins [get_pins [$inst getName]/$block_macro_clock_pin]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"
                && [$mterm getName] ne $block_macro_clock_pin && [$iterm getNet] ne "NULL"} {
                lappend macro_input_pins [get_pins [$inst getName]/[$mterm getName]]
            }
        }
    }
}
if {[llength $macro_clock_pins] == 0 || [llength $macro_input_pins] == 0} {
    utl::error FLW 11 "no macro clock or input pins found"
}
set_clock_uncertainty -setup $sdc_uncertainty(setup) $macro_clock_pins
set_clock_uncertainty -hold [expr {$sdc_uncertainty(hold) + $macro_hold_margin}] $macro_clock_pins
repair_hold grt -setup_margin $setup_margin -hold_margin $hold_margin
unset_clock_uncertainty -setup $macro_clock_pins
unset_clock_uncertainty -hold $macro_clock_pins
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
check_placement -verbose
global_connect
source $::env(FLOW_SCRIPTS)/check_supply.tcl

write_guides $::env(GUIDE_FILE)
write_db $::env(OUTPUT_DB)

# Wire by layer from the guides
# A guide box spans one gcell across its layer's direction, so its length is
# the long side less the short one. A net's main layer holds most of its
# wire, as in the layer RC check, which judges nets over 20 um.
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(GUIDE_FILE)]
set layer_wire {}
set main_layers {}
set net_wire {}
foreach line [split [read $file] "\n"] {
    if {[llength $line] == 5} {
        lassign $line x1 y1 x2 y2 layer
        set length [expr {double(abs(($x2 - $x1) - ($y2 - $y1))) / $dbu}]
        dict set net_wire $layer [expr {[dict exists $net_wire $layer] ? [dict get $net_wire $layer] + $length : $length}]
    } elseif {$line eq ")"} {
        set total 0.0
        set main ""
        dict for {layer length} $net_wire {
            set total [expr {$total + $length}]
            dict set layer_wire $layer [expr {[dict exists $layer_wire $layer] ? [dict get $layer_wire $layer] + $length : $length}]
            if {$main eq "" || $length > [dict get $net_wire $main]} {
                set main $layer
            }
        }
        if {$total > 20.0} {
            dict incr main_layers $main
        }
        set net_wire {}
    }
}
close $file
set table [format "%-6s %10s %12s" layer "wire (um)" "nets >20 um"]
foreach layer {M2 M3 M4 M5 M6 M7} {
    append table "\n" [format "%-6s %10.0f %12d" $layer \
        [expr {[dict exists $layer_wire $layer] ? [dict get $layer_wire $layer] : 0.0}] \
        [expr {[dict exists $main_layers $layer] ? [dict get $main_layers $layer] : 0}]]
}
set file [open $reports/grt_layers.rpt w]
puts $file $table
close $file
puts $table

# Timing reports
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/grt_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/grt_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -digits 1 > $reports/grt_hold_slow.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
foreach corner {slow fast} {
    puts "hold $corner"
    report_checks -path_delay min -corner $corner -format slack_only -digits 1
}
report_tns -min -digits 1

# Hold at the macros' inputs under the SDC's uncertainties
# The stage aims at the hold margin plus 10 ps there. The report gives each
# corner's worst input and how many inputs lie under that target.
set macro_hold_target [expr {$hold_margin + $macro_hold_margin}]
set file [open $reports/grt_macro_hold.rpt w]
puts $file "# hold slack at [llength $macro_input_pins] macro input pins after global-route repair, SDC uncertainties, target $macro_hold_target ps"
puts $file [format "%-6s %10s %8s  %s" corner "worst (ps)" "under" "worst pin"]
foreach corner {slow fast} {
    set ends [sta::find_timing_paths -path_delay min -corner $corner -to $macro_input_pins \
        -group_path_count [llength $macro_input_pins] -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] == 0} {
        utl::error FLW 13 "no hold paths to the macro inputs at $corner"
    }
    set worst ""
    set under 0
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$slack < $macro_hold_target} {
            incr under
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name [$end pin]]
        }
    }
    set line [format "%-6s %10.1f %8d  %s" $corner $worst $under $worst_pin]
    puts $file $line
    puts "macro input hold: $line"
}
close $file
report_design_area
