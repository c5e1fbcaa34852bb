# Final database, DEF and netlist

read_db $::env(INPUT_DB)
write_db $::env(OUTPUT_DB)
write_def $::env(DEF_FILE)

# Taps and fillers carry no signal, and the simulators have no model for them
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(VERILOG_FILE)
