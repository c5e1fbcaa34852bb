# Scan enable tree and hold repair in scan shift

set input_db $::env(INPUT_DB)
source $::env(FLOW_SCRIPTS)/load.tcl
set reports $::env(REPORT_DIR)

# Shift constraints
# The func SDC holds scan_en low, so the chains' Q to SI paths and the test
# clock leg of the APB registers are timed only here. These paths are idle in
# func, and the other shift paths have the func clocks' tree and far more
# setup room there, so the buffers added here leave func timing alone.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
read_sdc $::env(SHIFT_SDC_FILE)
report_checks -path_delay min -corner fast -format slack_only -digits 1
report_tns -min -digits 1

# scan_en fans out to every scan flop and clock gate, and func leaves it
# alone, so its port buffer and tree are built here.
set scan_enable [$block findBTerm $block_scan_enable]
set box [$scan_enable getBBox]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$scan_enable getNet] getName] -buffer_name ${block_scan_enable}_port_buffer \
    -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]

# test_mode and the chains' outputs are constant in func, so buffer_ports
# passed them by at placement. Each gets a buffer beside its pin: unbuffered,
# test_mode's six loads saw a 495 ps slew at SS (run route-l2b).
foreach name $block_test_ports {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 12 "port $name not found"
    }
    set box [$port getBBox]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$port getNet] getName] \
        -buffer_name [string map {[ _ ] {}} $name]_port_buffer \
        -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}
estimate_parasitics -placement
set slew_margin 15
set cap_margin 15
repair_design_all_nets $::env(SHIFT_SDC_FILE) -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup

set hold_margin 10
repair_hold shift -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
source $::env(FLOW_SCRIPTS)/check_supply.tcl

write_db $::env(OUTPUT_DB)

estimate_parasitics -placement
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/shift_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 > $reports/shift_hold_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $reports/shift_setup_slow.rpt
foreach corner {slow fast} {
    puts "shift $corner"
    report_checks -path_delay min -corner $corner -format slack_only -digits 1
}
report_checks -path_delay max -corner slow -format slack_only -digits 1
report_tns -min -digits 1

# Links between clock domains
# In shift both domains take the core clock, the APB side through the test
# clock mux, so each such link is timed across the two trees.
set file [open $reports/scan_chains_cts.rpt]
set links [regexp -all -inline -line {^chain \d+ position \d+ from \S+ \(\S+\) to (\S+) \(\S+\)$} [read $file]]
close $file
set file [open $reports/shift_cross_links.rpt w]
puts $file "# shift hold slack (ps) at the SI pin of each link between clock domains"
foreach {line to} $links {
    set slacks {}
    foreach corner {fast slow} {
        set paths [find_timing_paths -path_delay min -corner $corner -to [get_pins $to/SI]]
        if {[llength $paths] == 0} {
            utl::error FLW 52 "no shift hold path to $to/SI"
        }
        lappend slacks [format "%s %.1f" $corner [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
    puts $file "$to/SI [join $slacks { }]"
}
close $file
