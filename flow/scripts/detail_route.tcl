# Detailed routing on M2 to M7, the layers that the technology set-up gives

set input_db $::env(INPUT_DB)
source $::env(FLOW_SCRIPTS)/load.tcl
set reports $::env(REPORT_DIR)

if {![grt::have_routes]} {
    utl::error FLW 8 "the database holds no global routes"
}

# The M9 supply straps and the rails stay as the power grid stage
# drew them. The kit has no antenna rules, so no diode pass follows.
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

if {![design_is_routed]} {
    utl::error FLW 9 "nets are left unrouted"
}
write_db $::env(OUTPUT_DB)
report_design_area
