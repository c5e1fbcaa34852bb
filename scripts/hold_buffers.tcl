# Hold buffers of a database, counted by the endpoint they delay

# A hold buffer is any instance named hold<N> at any level of hierarchy. We
# follow each one forward to the timing endpoints it delays and take the
# class of the endpoint with the least hold slack, since a buffer at a
# shared driver (a Q that feeds both a macro and the next SI) is there for
# that one. A buffer that reaches no endpoint known here, or whose endpoints
# all have no hold check in the SDC given and differ in class, is counted as
# unclassified and named.
set input_db $::env(INPUT_DB)
source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF_FILE)
    }
} else {
    estimate_parasitics -placement
}

proc is_hold_buffer {inst} {
    return [regexp {(^|/)hold\d+$} [$inst getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_register {master} {
    return [expr {[$master findMTerm CLK] ne "NULL"}]
}

# Clock of a register
# Back from the clock pin through buffers and inverters to a clock gate, the
# test clock mux or a port.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            return none
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return gated
        }
        if {[string match AO22* [$master getName]]} {
            return pclk
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return none
        }
    }
    return none
}

# Launch with no logic
# Back from the buffer's input through buffers to a register output.
proc launched_by_register {inst} {
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[is_register $master]} {
            return 1
        }
        if {![string match BUF* [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc pin_class {iterm through_logic launched} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return "macro input"
    }
    if {![is_register $master]} {
        return ""
    }
    if {[string match ICG* [$master getName]]} {
        return [expr {$pin eq "SE" ? "scan enable" : "clock gate enable"}]
    }
    switch -- $pin {
        SI { return "scan link" }
        SE { return "scan enable" }
        RESETN -
        SETN { return "reset" }
        D {
            switch -- [clock_source $inst] {
                pclk { return "D, APB domain" }
                gated { return "D, gated capture" }
                clk {
                    if {$through_logic || !$launched} {
                        return "D, through logic"
                    }
                    return "D, no logic"
                }
            }
            return ""
        }
    }
    return ""
}

# Classes
# Buffers and inverters are passed through. Other logic is passed through
# for four levels, and the class then says so. Endpoints deeper than that
# are left out, since a path through five gates has hold slack to spare.
set counts [dict create]
set endpoints [dict create]
set worst [dict create]
set untimed [dict create]
set failures 0
set total 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr total
    set launched [launched_by_register $inst]
    set classes {}
    set best_slack ""
    set best_class ""
    set front [list [list [[output_of $inst] getNet] 0]]
    set visited 0
    while {[llength $front] > 0 && $visited < 2000} {
        set front [lassign $front item]
        lassign $item net through_logic
        incr visited
        if {[llength [$net getBTerms]] > 0} {
            lappend classes "output port"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [$load getMaster]
            set class [pin_class $iterm $through_logic $launched]
            if {$class ne ""} {
                lappend classes $class
                set name [$load getName]/[[$iterm getMTerm] getName]
                set pin [sta::find_pin $name]
                if {$pin eq "NULL"} {
                    set pin [sta::find_pin [string map {\\ {}} $name]]
                }
                if {$pin eq "NULL"} {
                    lappend classes "unknown pin $name"
                    continue
                }
                set slack [get_property $pin slack_min]
                if {$slack ne "INF" && ($best_slack eq "" || $slack < $best_slack)} {
                    set best_slack $slack
                    set best_class $class
                    set best_pin $name
                }
                continue
            }
            if {[$master isBlock] || [is_register $master]} {
                lappend classes "unknown [$master getName]/[[$iterm getMTerm] getName]"
                continue
            }
            set output [output_of $load]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                lappend classes "unknown [$master getName] without output"
                continue
            }
            set logic $through_logic
            if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
                incr logic
            }
            if {$logic > 4} {
                continue
            }
            lappend front [list [$output getNet] $logic]
        }
    }
    set classes [lsort -unique $classes]
    if {$best_class ne "" && [lsearch -glob $classes unknown*] < 0} {
        dict incr counts $best_class
        dict set endpoints $best_class $best_pin 1
        if {![dict exists $worst $best_class] || $best_slack < [dict get $worst $best_class]} {
            dict set worst $best_class $best_slack
        }
        continue
    }
    if {[llength $classes] != 1 || [string match unknown* [lindex $classes 0]]} {
        incr failures
        dict incr counts unclassified
        if {$failures <= 10} {
            puts "cannot classify [$inst getName]: [expr {[llength $classes] ? [join $classes {, }] : {no endpoint within four logic levels}}]"
        }
        continue
    }
    dict incr counts [lindex $classes 0]
    dict set untimed [lindex $classes 0] 1
}

# Table
# Endpoints are the distinct least-slack endpoints. A class with buffers
# but no hold check in this SDC (scan enable under func) shows none.
puts [format "%-20s %8s %10s %12s" class buffers endpoints "hold slack"]
dict for {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    set slack [expr {[dict exists $worst $class] ? [format %.1f [dict get $worst $class]] : "untimed"}]
    set ends [expr {[dict exists $endpoints $class] ? [dict size [dict get $endpoints $class]] : 0}]
    puts [format "%-20s %8d %10d %12s" $class $count $ends $slack]
}
puts [format "%-20s %8d" total $total]

if {$total == 0} {
    utl::error FLW 60 "no hold buffer (hold<N>) in $::env(INPUT_DB)"
}
if {$failures > 0} {
    puts "$failures of $total hold buffers could not be classified, listed above as unclassified"
}
