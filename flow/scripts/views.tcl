# Hand-off views of the routed block

set view $::env(VIEW)
if {$view ni {lef liberty netlist spef sdc}} {
    error "VIEW must be one of lef, liberty, netlist, spef or sdc, not '$view'"
}
set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set tech $::env(TECH_DIR)
source $::env(BLOCK_DIR)/block.tcl
file mkdir $views

# Estimated parasitics serve only trials on a database before routing.
set parasitics extracted
if {[info exists ::env(PARASITICS)]} {
    set parasitics $::env(PARASITICS)
}
if {$parasitics ni {extracted estimated}} {
    error "PARASITICS must be extracted or estimated, not '$parasitics'"
}

# Libraries and database
# A Liberty view is written in a session that holds only its own corner,
# because with both corners loaded write_timing_model gives the fast view the
# slow corner's clock-to-output delays.
if {$view eq "liberty"} {
    set corner $::env(CORNER)
    if {$corner ni {slow fast}} {
        error "CORNER must be slow or fast, not '$corner'"
    }
    set suffix [dict get {slow SS fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        foreach name [list AO_${vt}_${suffix}_nldm_211120.lib.gz INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                          OA_${vt}_${suffix}_nldm_211120.lib.gz SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
                          SEQ_${vt}_${suffix}_nldm_220123.lib] {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    foreach macro $block_macros {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_db $::env(INPUT_DB)
    set_thread_count $::env(THREADS)
    source $tech/routing.tcl
    source $tech/layer_rc.tcl
} else {
    set input_db $::env(INPUT_DB)
    source $::env(FLOW_SCRIPTS)/load.tcl
}

# Parasitics
# The kit's extraction rules hold one process corner, so both timing corners
# read the same extraction.
proc read_parasitics {corners} {
    if {$::parasitics eq "estimated"} {
        estimate_parasitics -placement
        return
    }
    foreach corner $corners {
        set spef $::views/${::block_design}_$corner.spef
        if {[llength $corners] == 1} {
            read_spef $spef
        } else {
            read_spef -corner $corner $spef
        }
    }
}

# Constraints
# Port delays are resolved against the built tree. A name that matches
# nothing would drop its constraint from the view without notice, so it stops
# the run.
proc read_constraints {sdc} {
    set ::clock_tree_built 1
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
    if {$unmatched > 0} {
        error "$unmatched SDC objects match nothing in $sdc"
    }
}

switch $view {
    lef {
        source $::env(FLOW_SCRIPTS)/abstract_lef.tcl
    }

    netlist {
        set physical {}
        set file [open $tech/cells_physical.txt]
        foreach line [split [read $file] "\n"] {
            if {$line ne "" && ![string match "#*" $line]} {
                lappend physical $line
            }
        }
        close $file
        write_verilog $views/${block_design}_physical.v
        write_verilog -remove_cells $physical $views/$block_design.v
    }

    spef {
        if {$parasitics eq "estimated"} {
            estimate_parasitics -placement -spef_file $views/$block_design.spef
        } else {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $platform/rcx_patterns.rules
            write_spef $views/${block_design}_slow.spef
            file copy -force $views/${block_design}_slow.spef $views/${block_design}_fast.spef
        }
    }

    sdc {
        set sdc $::env(SDC_FILE)
        read_parasitics {slow fast}
        read_constraints $sdc
        write_sdc -no_timestamp $views/${block_design}_[file rootname [file tail $sdc]].sdc
    }

    liberty {
        read_parasitics [list $corner]

        # Ports undriven
        # write_timing_model counts a port's driving cell into every arc from
        # that port, and a clock port's into every arc of the model, while the
        # top counts its own drivers against the model's pin capacitance.
        # OpenSTA can't take a driving cell off a port once set, so the SDC's
        # set_driving_cell is skipped in this session.
        rename set_driving_cell sdc_set_driving_cell
        proc set_driving_cell {args} {
            incr ::skipped_drives
        }
        set skipped_drives 0
        read_constraints $::env(SDC_FILE)
        rename set_driving_cell {}
        rename sdc_set_driving_cell set_driving_cell
        puts "set_driving_cell skipped $skipped_drives times"

        write_timing_model -library_name ${block_design}_$corner -cell_name $block_design $views/${block_design}_$corner.lib
    }
}
