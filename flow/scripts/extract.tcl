# OpenRCX extraction of a routed database into one SPEF

read_db $::env(INPUT_DB)
source $::env(TECH_DIR)/layer_rc.tcl
set_thread_count $::env(THREADS)

# The kit's rules hold one process corner, so one SPEF serves both timing
# corners. This session writes no database, because extraction drops the
# detailed router's patches.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
