# Worst slack of one mode at one corner on extracted parasitics

# One corner is loaded, as in sign-off: with both loaded, the port budgets
# that the SDC derives from the clock arrivals mix the corners, and a port
# path read 6 ps more here than in sign-off (run route-l2b).
set input_db $::env(INPUT_DB)
source $::env(FLOW_SCRIPTS)/load.tcl
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
    utl::error FLW 41 "one corner per session, got '$corners'"
}
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORT_FILE).setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_FILE).hold.rpt
report_tns -max -digits 1
report_tns -min -digits 1

set file [open $::env(REPORT_FILE).tsv w]
puts $file [format "%s\t%s\t%.1f\t%.1f" $::env(MODE) $corner $setup $hold]
close $file
puts [format "%s %s: setup %.1f ps, hold %.1f ps" $::env(MODE) $corner $setup $hold]
