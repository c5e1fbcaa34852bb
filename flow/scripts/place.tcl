# Repair, legalization and setup repair after global placement

set input_db $::env(INPUT_DB)
set read_constraints 1
source $::env(FLOW_SCRIPTS)/load.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports

# Tie cells
# Synthesis leaves one tie cell for each constant in a module, and one in each
# lane drove 266 multiplier inputs: its slew, 2.8 ns at SS once routed (run
# route-l2b), carried on through the multipliers to 576 pins. Each load gets
# a tie cell of its own beside it.
set tie_masters [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)x1_ASAP7_75t_} $master -> level]} {
        dict set tie_masters $master [expr {$level eq "HI" ? "H" : "L"}]
    }
}
dict for {master port} $tie_masters {
    repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$master/$port] 0]
}

# Port buffers and electrical repair
# Every port that switches gets a buffer of its own next to its pin. The
# timer skips scan_en, test_mode and scan_out here because func holds them
# constant, so the shift stage buffers them. Slew and capacitance are
# repaired to 15% inside their limits, so that nets stay inside them once
# routed and extracted (plan, section "Stage margins"), and the nets behind
# test_mode and scan_en get their trees here as well.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
estimate_parasitics -placement
set slew_margin 15
set cap_margin 15
repair_design_all_nets $::env(SDC_FILE) -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# Setup repair at both corners
# Ideal clocks still, so hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# Flavour recovery
# Paths with slack to spare go back to slower, low-leakage flavours, which
# keeps SLVT under its cap.
repair_timing -recover_power 100 -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
source $::env(FLOW_SCRIPTS)/check_supply.tcl

write_db $::env(OUTPUT_DB)

# Timing reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/hold_fast.rpt

# Block paths
foreach {name master} $block_report_macro_outputs {
    set outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master" *] -filter "direction == output"]
    report_checks -path_delay max -corner slow -from $outputs -group_path_count 5 -digits 1 > $reports/setup_$name.rpt
}
foreach {name pattern} $block_report_registers {
    set registers {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend registers $cell
        }
    }
    report_checks -path_delay max -corner slow -to $registers -group_path_count 5 -digits 1 > $reports/setup_$name.rpt
}
utl::teeStringBegin
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
set summary [utl::teeStringEnd]

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_check [sta::redirect_string_end]
set file [open $reports/check_setup.rpt w]
puts $file $setup_check
close $file

# Cells and flavours
set counts {}
set total 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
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
set file [open $reports/cells.rpt w]
puts $file "instances (without macros) $total"
dict for {flavour count} $counts {
    puts $file [format "%-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $file
puts [format "SLVT share %.1f%% of %d instances" [expr {100.0 * $slvt / $total}] $total]
report_design_area

if {[regexp {unconstrained} $setup_check]} {
    puts $setup_check
    utl::error FLW 5 "unconstrained endpoints, see $reports/check_setup.rpt"
}
