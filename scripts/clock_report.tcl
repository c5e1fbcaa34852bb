# Clock insertion delay and skew of one mode at one corner

foreach name {INPUT_DB TECH_DIR PLATFORM_DIR BLOCK_DIR CORNER MODE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "clock_report: $name is not set"
        exit 1
    }
}
set mode $::env(MODE)
source $::env(BLOCK_DIR)/block.tcl
set clocks_of_mode $block_mode_clocks
if {$::env(CORNER) ni {slow fast}} {
    puts stderr "clock_report: CORNER must be slow or fast, not $::env(CORNER)"
    exit 1
}
if {![dict exists $clocks_of_mode $mode]} {
    puts stderr "clock_report: MODE must be one of [dict keys $clocks_of_mode], not $mode"
    exit 1
}
set root [file dirname [file dirname [file normalize [info script]]]]
set sdc [file join $root constraints $mode.sdc]
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 2
}
foreach name {INPUT_DB SPEF} {
    if {[info exists ::env($name)] && $::env($name) ne "" && ![file exists $::env($name)]} {
        puts stderr "clock_report: no file $::env($name)"
        exit 1
    }
}

# Liberty notes of the kit, read for every cell at both corners
foreach id {1111 1140 1212} {
    suppress_message STA $id
}
set input_db $::env(INPUT_DB)
source [file join $root flow scripts load.tcl]
set corner $::env(CORNER)
set ::clock_tree_built 1
read_sdc $sdc

# Parasitics
# The SDC is read first: its loads would otherwise be timed wrongly until the
# SPEF is read again, and port delays do not move the clock arrivals.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef -corner $corner $::env(SPEF)
    set parasitics "read from [file tail $::env(SPEF)]"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes (no SPEF given)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement (no SPEF given)"
}

# Arrivals at register and macro clock pins
# An arrival is the mean of the early and late arrival of the register's
# active edge, as the port budgets take it. Clock gates have no active edge
# and drop out.
sta::worst_slack_cmd max
set macro_masters [::clock_arrival::macros]
set arrivals {}
set unclocked {}
set clocked_macros {}
foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        continue
    }
    set kind [expr {[[[$pin instance] cell] name] in $macro_masters ? "macro" : "register"}]
    set found [::clock_arrival::at_vertex $vertex $edge]
    set clocked 0
    dict for {clock corners} $found {
        if {[dict exists $corners $corner]} {
            dict lappend arrivals $clock,$kind [sta::time_sta_ui [dict get $corners $corner]]
            set clocked 1
            if {$kind eq "macro"} {
                dict set clocked_macros [sta::get_full_name $pin] 1
            }
        }
    }
    if {!$clocked} {
        dict lappend unclocked $kind [sta::get_full_name $pin]
    }
}

# Table
proc figures {values} {
    if {[llength $values] == 0} {
        return [list 0 - - - -]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
}

set problems {}
set lines {}
lappend lines "Clock arrival in mode $mode at the $corner corner, in ps"
lappend lines "Database $::env(INPUT_DB)"
lappend lines "Parasitics $parasitics"
lappend lines "Arrival is the mean of the early and late arrival of the active edge, derates included"
lappend lines ""
lappend lines [format "%-6s %9s %8s %8s %8s %8s %7s %8s %8s %8s" \
    clock registers min mean max skew macros min mean max]
foreach clock [dict get $clocks_of_mode $mode] {
    if {[get_clocks -quiet $clock] eq ""} {
        lappend problems "clock $clock is not defined by [file tail $sdc]"
        continue
    }
    set registers [figures [expr {[dict exists $arrivals $clock,register] ? [dict get $arrivals $clock,register] : {}}]]
    set macros [figures [expr {[dict exists $arrivals $clock,macro] ? [dict get $arrivals $clock,macro] : {}}]]
    if {[lindex $registers 0] == 0} {
        lappend problems "clock $clock reaches no register"
    }
    lappend lines [format "%-6s %9d %8s %8s %8s %8s %7d %8s %8s %8s" \
        $clock {*}$registers {*}[lrange $macros 0 3]]
}
set macro_count [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
if {[dict size $clocked_macros] < $macro_count} {
    lappend problems "[dict size $clocked_macros] of $macro_count macros have a clock at their clock pin"
}
lappend lines ""
dict for {kind pins} $unclocked {
    lappend lines "[llength $pins] $kind clock pins have no clock, for example [lindex $pins 0]"
}
foreach problem $problems {
    lappend lines "No figure: $problem"
}

set text [join $lines "\n"]
puts $text
file mkdir [file dirname $::env(REPORT)]
set file [open $::env(REPORT) w]
puts $file $text
close $file
if {[llength $problems] > 0} {
    exit 1
}
