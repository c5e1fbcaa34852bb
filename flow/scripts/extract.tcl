# OpenRCX extraction of a routed database into one SPEF

# The common loader reads the Liberty files first, since the via resistances
# of the technology set-up, which the extractor takes from the database, are
# given in their units.
set input_db $::env(INPUT_DB)
source $::env(FLOW_SCRIPTS)/load.tcl

# The kit's rules hold one process corner, so one SPEF serves both timing
# corners. This session writes no database, because extraction drops the
# detailed router's patches.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
