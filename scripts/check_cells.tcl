# SLVT share, cell lists, clock-net cells and hold-repair cells of a layout

foreach name {INPUT_DB TECH_DIR HOLD_RECORDS BLOCK_DIR} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup: INPUT_DB, TECH_DIR, HOLD_RECORDS and BLOCK_DIR must be set"
        exit 1
    }
}
source $::env(BLOCK_DIR)/block.tcl
if {![file exists $::env(INPUT_DB)]} {
    puts "FAIL setup: no database $::env(INPUT_DB)"
    exit 1
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL setup: $::env(INPUT_DB) holds no block"
    exit 1
}
set failures 0

proc report {passed item text} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
    if {!$passed} {
        incr ::failures
    }
}

proc read_list {name} {
    set path $::env(TECH_DIR)/$name.txt
    if {![file readable $path]} {
        puts "FAIL setup: no cell list $path"
        exit 1
    }
    set file [open $path]
    set entries {}
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend entries $line
        }
    }
    close $file
    if {[llength $entries] == 0} {
        puts "FAIL setup: cell list $path is empty"
        exit 1
    }
    return $entries
}

proc counted {number noun} {
    if {$number == 1} {
        regsub {s\M} $noun {} noun
    }
    regsub -all {\d(?=(\d{3})+$)} $number {&,} number
    return "$number $noun"
}

# Cell lists
set listed {}
foreach name {cells_logic cells_clock cells_hold cells_physical} {
    foreach cell [read_list $name] {
        dict set listed $cell 1
        dict set in_list $name $cell 1
    }
}
set physical [dict get $in_list cells_physical]
set clock_cells [dict get $in_list cells_clock]
set dont_use [read_list cells_dont_use]

# The technology set-up keeps clock gates and scan flops in its lists although
# their don't-use patterns bar them, because the clock-gate wrapper and the scan
# script place them by name. Physical-only cells are placed by the tap and fill
# stages, which the don't-use list does not govern (FILLERxp5 matches *xp*).
set placed_by_name {ICGx*_ASAP7_75t_* SDFHx*_ASAP7_75t_*}

# Instances by master
set masters {}
set macros 0
set other_blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        if {$name in $block_macros} {
            incr macros
        } else {
            dict lappend other_blocks $name [$inst getName]
        }
        continue
    }
    dict lappend masters $name [$inst getName]
}

# SLVT share
# Macros never count. The share is taken once over every standard cell and
# once without the physical-only cells (taps, fillers, decaps), and the larger
# of the two is judged.
set cells 0
set physical_cells 0
set slvt 0
set physical_slvt 0
dict for {name instances} $masters {
    set count [llength $instances]
    set is_slvt [string match *_ASAP7_75t_SL $name]
    incr cells $count
    if {$is_slvt} {
        incr slvt $count
    }
    if {[dict exists $physical $name]} {
        incr physical_cells $count
        if {$is_slvt} {
            incr physical_slvt $count
        }
    }
}
set cap $block_slvt_cap
set functional [expr {$cells - $physical_cells}]
if {$functional == 0} {
    report 0 slvt_share "no standard cells other than physical-only ones"
} else {
    set functional_share [expr {100.0 * ($slvt - $physical_slvt) / $functional}]
    set all_share [expr {100.0 * $slvt / $cells}]
    set judged [expr {max($functional_share, $all_share)}]
    report [expr {$judged <= $cap}] slvt_share [format "%.2f%% of %s, %.2f%% of %s, cap %.0f%% on the larger" \
        $functional_share [counted $functional "cells without physical-only cells"] \
        $all_share [counted $cells "with them"] $cap]
}

# Membership and don't-use
set unlisted {}
set barred {}
dict for {name instances} $masters {
    if {![dict exists $listed $name]} {
        lappend unlisted $name
        continue
    }
    if {[dict exists $physical $name]} {
        continue
    }
    set exempt 0
    foreach pattern $placed_by_name {
        if {[string match $pattern $name]} {
            set exempt 1
        }
    }
    foreach pattern $dont_use {
        if {!$exempt && [string match $pattern $name]} {
            lappend barred [list $name $pattern]
            break
        }
    }
}
set offenders 0
foreach name $unlisted {
    set instances [dict get $masters $name]
    incr offenders [llength $instances]
    puts "  unlisted $name: [counted [llength $instances] instances], for example [lindex $instances 0]"
}
dict for {name instances} $other_blocks {
    incr offenders [llength $instances]
    puts "  block $name is not one of the block's macros: [counted [llength $instances] instances], for example [lindex $instances 0]"
}
report [expr {$offenders == 0}] cell_lists [format "%s of %d masters and %d macros, %s outside the lists" \
    [counted [expr {$cells + $macros}] instances] [dict size $masters] $macros [counted $offenders instances]]
set offenders 0
foreach entry $barred {
    lassign $entry name pattern
    set instances [dict get $masters $name]
    incr offenders [llength $instances]
    puts "  don't-use $name (pattern $pattern): [counted [llength $instances] instances], for example [lindex $instances 0]"
}
report [expr {$offenders == 0}] dont_use "[counted $offenders instances] match one of [llength $dont_use] don't-use patterns"

# Clock networks
# Each net is traced from a clock port through buffers, inverters, the clock
# gates (CLK to GCLK) and the test clock mux to the sinks. Every cell passed
# through must be a clock-tree cell, dummy loads with a floating output too. A
# clock that enters any other pin is reported, because that net then carries
# the clock as data.
set clock_mux ""
if {$block_test_clock_mux ne ""} {
    set clock_mux [$block findInst $block_test_clock_mux]
    if {$clock_mux eq "NULL"} {
        report 0 clock_cells "test clock mux $block_test_clock_mux not found"
        exit 1
    }
}
set pending {}
foreach port $block_clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        report 0 clock_cells "clock port $port is missing or unconnected"
        exit 1
    }
    lappend pending [$bterm getNet]
}

set clock_nets {}
set tree_cells {}
set drivers 0
set sinks 0
set wrong_cells {}
set wrong_loads {}
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $clock_nets $net]} {
        continue
    }
    dict set clock_nets $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set output ""
        if {$inst eq $clock_mux} {
            set output Y
        } elseif {[regexp {^ICGx} $master] && $pin eq "CLK"} {
            set output GCLK
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set output Y
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in [list CLK $block_macro_clock_pin]} {
            incr sinks
            continue
        }
        if {$output eq ""} {
            lappend wrong_loads "[$inst getName]/$pin ($master) on [$net getName]"
            continue
        }
        if {[dict exists $tree_cells $inst]} {
            continue
        }
        dict set tree_cells $inst 1
        if {![dict exists $clock_cells $master]} {
            lappend wrong_cells "[$inst getName] ($master)"
        }
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
            incr drivers
            lappend pending $next
        }
    }
}
foreach entry $wrong_cells {
    puts "  clock-tree cell outside the clock list: $entry"
}
foreach entry $wrong_loads {
    puts "  clock reaches data pin $entry"
}
set passed [expr {$sinks > 0 && [llength $wrong_cells] == 0 && [llength $wrong_loads] == 0}]
report $passed clock_cells [format "%s, %s and %s, %s, %s outside the clock-tree list, %s on a clock" \
    [counted [dict size $clock_nets] "clock nets"] [counted $drivers drivers] \
    [counted [expr {[dict size $tree_cells] - $drivers}] "dummy loads"] [counted $sinks "clock pins"] \
    [counted [llength $wrong_cells] cells] [counted [llength $wrong_loads] "data pins"]]

# Hold repair cells
# Each stage that repairs hold writes the cells that it inserted. The clock
# tree, shift and global-route stages always repair hold, and the ECO only
# when its slack asks for it. A cell inserted from outside the hold list
# fails. Later setup repair may resize or remove a hold cell, which is counted.
set hold_list [dict get $in_list cells_hold]
set hold_records $::env(HOLD_RECORDS)
set inserted_total 0
set outside 0
set resized {}
set removed 0
set unloaded {}
set stage_counts {}
foreach stage {cts shift grt eco} {
    set path $hold_records/hold_cells_$stage.txt
    if {![file readable $path]} {
        if {$stage eq "eco"} {
            lappend stage_counts "eco none"
            continue
        }
        report 0 hold_cells "no record $path of the cells that hold repair inserted"
        continue
    }
    set file [open $path]
    set count 0
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string match "#*" $line]} {
            continue
        }
        # Names keep their escaped brackets, as findInst wants them, so the
        # line is split by regexp and not as a Tcl list.
        if {![regexp {^(\S+) (\S+)$} $line -> name master]} {
            report 0 hold_cells "cannot read line '$line' in $path"
            continue
        }
        incr count
        if {![dict exists $hold_list $master]} {
            incr outside
            puts "  hold repair at $stage inserted $name as $master, outside the hold list"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr removed
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            dict incr resized [[$inst getMaster] getName]
        }
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                incr loads [llength [$net getBTerms]]
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        incr loads
                    }
                }
            }
        }
        if {$loads == 0} {
            lappend unloaded $name
            puts "  hold cell $name from stage $stage drives nothing"
        }
    }
    close $file
    incr inserted_total $count
    lappend stage_counts "$stage $count"
}
set resized_count 0
dict for {master count} $resized {
    incr resized_count $count
    puts "  hold cells resized later to $master: $count"
}
report [expr {$inserted_total > 0 && $outside == 0}] hold_cells [format \
    "%s inserted by hold repair (%s), %d outside the hold list; in the layout %d as inserted, %d resized, %d removed" \
    [counted $inserted_total cells] [join $stage_counts ", "] $outside \
    [expr {$inserted_total - $resized_count - $removed}] $resized_count $removed]

# A hold cell whose output reaches no pin or port is area and leakage only.
report [expr {$inserted_total > 0 && [llength $unloaded] == 0}] hold_loads \
    "[counted [llength $unloaded] {hold cells}] in the layout without a load"

if {$failures > 0} {
    puts "check_cells: $failures failed"
    exit 1
}
puts "check_cells: pass"
