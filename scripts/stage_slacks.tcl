# Worst setup and hold slack of every timing endpoint at one stage

set input_db $::env(INPUT_DB)
source $::env(FLOW_SCRIPTS)/load.tcl
set stage $::env(STAGE)
set sdc $::env(SDC_FILE)

# Endpoints
# The search drops pins held by case analysis (the scan enables in func), and
# the port budgets already search, so the list is taken before the SDC.
set endpoints [sta::endpoints]

# Parasitics and clocks by stage
# Once the tree is built, the port delays count from the registers' mean
# clock arrival, which moves by about 150 ps at SS when the wire comes in. So
# the SDC is read again after the estimate, as sign-off reads it after the
# SPEF. The first read gives the estimate its clock nets.
switch $stage {
    place {
        set ::clock_tree_built 0
        read_sdc $sdc
        estimate_parasitics -placement
    }
    cts {
        set ::clock_tree_built 1
        read_sdc $sdc
        estimate_parasitics -placement
        read_sdc $sdc
        estimate_parasitics -placement
    }
    grt {
        # The routes come back with the database. A guide file is no stand-in,
        # because OpenROAD estimates no parasitics from read guides (GRT-0008).
        if {![grt::have_routes]} {
            utl::error FLW 21 "no global routes in $input_db"
        }
        set ::clock_tree_built 1
        read_sdc $sdc
        estimate_parasitics -global_routing
        read_sdc $sdc
        estimate_parasitics -global_routing
    }
    signoff {
        # The sign-off SPEF names a divider of '|', but its names keep the
        # database's slashes, so it is read with the timer's own divider: with
        # '|' set, 1,000 and more nets of the rel1 SPEF matched nothing.
        foreach {corner spef} [list slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)] {
            utl::teeStringBegin
            read_spef -corner $corner $spef
            set spef_messages [utl::teeStringEnd]
            if {[regexp -all -line {^\[(WARNING|ERROR) STA-\d+\]} $spef_messages] > 0} {
                utl::error FLW 22 "$spef does not match $input_db"
            }
        }
        set ::clock_tree_built 1
        read_sdc $sdc
    }
    default {
        utl::error FLW 23 "unknown stage $stage"
    }
}

# Worst slack per endpoint
# An endpoint can end paths of several groups (clk, pclk, asynchronous), so
# the least slack over all of them is kept.
set columns {setup_slow hold_slow hold_fast}
set worst {}
foreach {column side corner} {setup_slow max slow hold_slow min slow hold_fast min fast} {
    set ends [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 100000000 \
        -endpoint_path_count 1]
    foreach end $ends {
        set name [get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst $name $column] || $slack < [dict get $worst $name $column]} {
            dict set worst $name $column $slack
        }
    }
    puts "$column: [llength $ends] path ends"
}

# Endpoints without a path
# Register, macro and port pins here would escape the margin check. The rest
# are logic inputs behind a constant and outputs that drive nothing.
proc has_check {pin} {
    if {[$pin is_top_level_port]} {
        return 1
    }
    set port [$pin liberty_port]
    if {$port eq "NULL"} {
        return 0
    }
    foreach arcs [[[$port cell] liberty_cell] timing_arc_sets] {
        if {[[$arcs to] name] eq [$port name] && [$arcs role] in {setup hold recovery removal}} {
            return 1
        }
    }
    return 0
}

set constant 0
set unconstrained {}
set dead_ends 0
foreach pin $endpoints {
    set name [get_full_name $pin]
    if {[dict exists $worst $name]} {
        continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr constant
    } elseif {[has_check $pin]} {
        lappend unconstrained $name
    } else {
        incr dead_ends
    }
}

set file [open $::env(SLACK_FILE) w]
puts $file "# stage $stage, $input_db, slack in ps"
puts $file [join [list endpoint {*}$columns] \t]
foreach name [lsort [dict keys $worst]] {
    set row [list $name]
    foreach column $columns {
        if {[dict exists $worst $name $column]} {
            lappend row [format %.2f [dict get $worst $name $column]]
        } else {
            lappend row -
        }
    }
    puts $file [join $row \t]
}
foreach name $unconstrained {
    puts $file "# unconstrained $name"
}
puts $file "# timed [dict size $worst] constant $constant dead_ends $dead_ends unconstrained [llength $unconstrained]"
close $file
puts "$stage: [dict size $worst] endpoints timed, $constant held constant, $dead_ends dead ends,\
    [llength $unconstrained] unconstrained"
