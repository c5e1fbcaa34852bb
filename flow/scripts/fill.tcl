# Filler cells in every gap of every row

set input_db $::env(INPUT_DB)
source $::env(FLOW_SCRIPTS)/load.tcl

# Fillers only, no decap: decap cells need no routing but were not part of the
# power plan, and the LVT fillers keep the flavour count unchanged.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
source $::env(FLOW_SCRIPTS)/check_supply.tcl
write_db $::env(OUTPUT_DB)
