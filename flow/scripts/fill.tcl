# Filler cells in every gap of every row

set input_db $::env(INPUT_DB)
source $::env(FLOW_SCRIPTS)/load.tcl

source $::env(FLOW_SCRIPTS)/fill_cells.tcl
filler_placement $fill_cells
check_placement -verbose
global_connect
source $::env(FLOW_SCRIPTS)/check_supply.tcl
write_db $::env(OUTPUT_DB)
