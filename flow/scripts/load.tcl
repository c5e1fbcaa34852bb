# Libraries, database, constraints and parasitics for one stage

set platform $::env(PLATFORM_DIR)
set tech $::env(TECH_DIR)
source $::env(BLOCK_DIR)/block.tcl
source $tech/site.tcl

set_thread_count $::env(THREADS)

# Liberty, slow and fast
# The macros have only a typical view, so it is loaded at both corners. A
# session may load one corner alone (CORNERS), as sign-off does.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach {corner suffix} {slow SS fast FF} {
    if {$corner ni $corners} {
        continue
    }
    foreach vt {LVT RVT SLVT} {
        foreach name [list AO_${vt}_${suffix}_nldm_211120.lib.gz INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                          OA_${vt}_${suffix}_nldm_211120.lib.gz SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
                          SEQ_${vt}_${suffix}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    foreach macro $block_macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# Database
if {[info exists input_db]} {
    read_db $input_db
} else {
    read_lef $::tech_lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $block_macros {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $::env(NETLIST)
    link_design $block_design
}
set block [ord::get_db_block]

# Cell lists
# Every library cell outside the technology set-up's lists is barred, so the
# resizer and the tree builder can only reach listed cells.
proc cell_list {name} {
    set cells {}
    set file [open $::tech/$name.txt]
    foreach line [split [read $file] "\n"] {
        if {$line ne "" && ![string match "#*" $line]} {
            dict set cells $line 1
        }
    }
    close $file
    return $cells
}

set allowed {}
foreach list {cells_logic cells_clock cells_hold cells_physical} {
    set allowed [dict merge $allowed [cell_list $list]]
}
set barred {}
set file [open $tech/cells_dont_use.txt]
foreach line [split [read $file] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
        lappend barred $line
    }
}
close $file
set usable_cells {}
foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {$name in $block_macros} {
        continue
    }
    set usable [dict exists $allowed $name]
    foreach pattern $barred {
        if {[string match $pattern $name]} {
            set usable 0
        }
    }
    if {!$usable} {
        set_dont_use $cell
    } else {
        lappend usable_cells $cell
    }
}

# Routing layers and parasitics
# Layers need tracks, so the floorplan sets them once it has made its own.
if {[info exists input_db]} {
    source $tech/routing.tcl
}
source $tech/layer_rc.tcl

# Constraints
# A name in the SDC that matches nothing stops the stage, because the
# constraint it carried would otherwise be lost without notice.
if {[info exists read_constraints] && $read_constraints} {
    set clock_tree_built 0
    utl::teeStringBegin
    read_sdc $::env(SDC_FILE)
    set sdc_messages [utl::teeStringEnd]
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $sdc_messages]
    if {$unmatched > 0} {
        utl::error FLW 1 "$unmatched SDC objects match nothing in $::env(SDC_FILE)"
    }
}

# Electrical repair with every net in view
# Case analysis hides the nets behind test_mode and scan_en from
# repair_design, yet sign-off judges their slew (six test_mode loads read
# 605 ps at SS on run rel1). The SDC's case analysis is lifted for the repair
# and set again after it.
proc repair_design_all_nets {sdc_file args} {
    set cases {}
    set file [open $sdc_file]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*set_case_analysis} $line]} {
            if {![regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]\s*$} $line -> value port]} {
                utl::error FLW 40 "cannot read case analysis line: $line"
            }
            lappend cases $value $port
        }
    }
    close $file
    foreach {value port} $cases {
        unset_case_analysis [get_ports $port]
    }
    repair_design {*}$args
    foreach {value port} $cases {
        set_case_analysis $value [get_ports $port]
    }
}

# Clock domain of a flop
# The clock pin is traced back through buffers, inverters and clock gates to
# a clock port. At the test clock mux the functional leg is followed, so a
# flop's domain is the clock that func gives it.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[$driver getName] eq $::block_test_clock_mux} {
            set net [[$driver findITerm $::block_func_clock_leg] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)x} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            utl::error FLW 50 "clock of [$inst getName] passes $master [$driver getName]"
        }
    }
    utl::error FLW 51 "clock of [$inst getName] reaches no clock port"
}

# Chain report
# One line a chain with its flops by clock domain, then each link whose two
# flops lie in different domains. chains is a dict of chain to flops in order.
proc write_chain_report {path chains} {
    set file [open $path w]
    puts $file "# chain flops, by clock domain, and links between clock domains"
    set crossings {}
    set total 0
    dict for {chain members} $chains {
        set counts {}
        set previous ""
        set position 0
        foreach inst $members {
            set domain [clock_domain $inst]
            dict incr counts $domain
            if {$previous ne "" && $domain ne [lindex $previous 1]} {
                lappend crossings [list $chain $position [[lindex $previous 0] getName] [lindex $previous 1] \
                    [$inst getName] $domain]
            }
            set previous [list $inst $domain]
            incr position
        }
        puts $file "chain $chain flops [llength $members] [join [lmap {domain count} $counts {list $domain $count}] { }]"
        incr total [llength $members]
    }
    puts $file "links between clock domains [llength $crossings]"
    foreach crossing $crossings {
        lassign $crossing chain position from from_domain to to_domain
        puts $file "chain $chain position $position from $from ($from_domain) to $to ($to_domain)"
    }
    close $file
    puts "scan chains: $total flops, [llength $crossings] links between clock domains"
    return $crossings
}

# Hold repair from the hold list
# repair_timing -hold takes its buffers from every usable cell, so all cells
# outside the hold list are barred while it runs. The cells it inserted are
# written to the stage's report, where check_cells finds them.
proc repair_hold {stage args} {
    set hold_cells [cell_list cells_hold]
    set barred_for_hold {}
    foreach cell $::usable_cells {
        if {![dict exists $hold_cells [get_name $cell]]} {
            set_dont_use $cell
            lappend barred_for_hold $cell
        }
    }

    set before {}
    foreach inst [$::block getInsts] {
        dict set before [$inst getName] 1
    }
    repair_timing -hold {*}$args
    foreach cell $barred_for_hold {
        unset_dont_use $cell
    }

    file mkdir $::env(REPORT_DIR)
    set file [open $::env(REPORT_DIR)/hold_cells_$stage.txt w]
    puts $file "# cells inserted by hold repair at stage $stage: instance master"
    set inserted 0
    foreach inst [$::block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            puts $file "[$inst getName] [[$inst getMaster] getName]"
            incr inserted
        }
    }
    close $file
    puts "hold repair at $stage: $inserted cells inserted"
    return $inserted
}
