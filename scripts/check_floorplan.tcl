# Floorplan and scan targets on a placed database

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
    puts "MISS: $text"
    incr ::misses
}

proc um {value} {
    expr {$value / double($::dbu)}
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
if {$aspect < 1.19 || $aspect > 1.21} {
    miss [format "die aspect %.3f, outside 1.19 to 1.21" $aspect]
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
    miss "die does not start at the origin"
}

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - 54.0) > 1.0} {
    miss [format "utilization %.2f%%, target 54%% within a point" $utilization]
}

# Keep-out at the south-west corner
# A hard placement blockage and routing obstructions on M1 to M4, and nothing
# above M4, so that signals can cross from M5 up.
set keepout [expr {round(30.0 * $dbu)}]
set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $keepout && [$box yMax] >= $keepout} {
        set covered 1
    }
}
if {!$covered} {
    miss "no hard placement blockage over the 30 x 30 um keep-out"
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $keepout && [$box yMax] >= $keepout} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4} {
    if {$layer ni $blocked} {
        miss "keep-out has no routing obstruction on $layer"
    }
}
foreach layer $blocked {
    if {$layer ni {M1 M2 M3 M4}} {
        miss "keep-out blocks $layer, where signals must be free to cross"
    }
}
set intruders {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMin] < $keepout && [$box yMin] < $keepout} {
        lappend intruders [$inst getName]
    }
}
if {[llength $intruders] > 0} {
    miss "[llength $intruders] instances lie in the keep-out, for example [lindex $intruders 0]"
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $keepout && [$box yMin] < $keepout} {
        miss "row [$row getName] runs into the keep-out"
    }
}

# Macros
proc instances_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            miss "macro [$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            miss "macro [$inst getName] leaves the core"
        }
        if {[$box xMin] % [$tech getManufacturingGrid] || [$box yMin] % [$tech getManufacturingGrid]} {
            miss "macro [$inst getName] is off the manufacturing grid"
        }
    }
}
foreach first $macros {
    foreach second $macros {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$first getName] < [$second getName] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            miss "macros [$first getName] and [$second getName] overlap"
        }
    }
}
if {[llength $macros] != 8} {
    miss "[llength $macros] macros, expected 8"
}

# Banks B0 to B4 by the number in their instance names
set banks [instances_of fakeram7_2048x39]
set names [lmap inst $banks {$inst getName}]
set prefix 0
while {[llength $names] > 1 && [llength [lsort -unique [lmap name $names {string range $name 0 $prefix}]]] == 1} {
    incr prefix
}
set keyed {}
foreach inst $banks {
    regexp {\d+} [string range [$inst getName] $prefix end] number
    lappend keyed [list $number $inst]
}
set banks [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
if {[llength $banks] != 5} {
    miss "[llength $banks] pixel banks, expected 5"
}
set previous_right $keepout
foreach inst $banks index {0 1 2 3 4} orient {R180 MX R180 MX R180} {
    if {$inst eq ""} {
        break
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
        miss "bank B$index ([$inst getName]) is [$inst getOrient], expected $orient"
    }
    if {abs([$box yMin] - [$core yMin]) > 0.1 * $dbu} {
        miss [format "bank B%d stands %.3f um above the south core edge" $index [um [expr {[$box yMin] - [$core yMin]}]]]
    }
    if {[$box xMin] < $previous_right} {
        miss "bank B$index is not east of the keep-out and of B[expr {$index - 1}]"
    }
    set previous_right [$box xMax]
}
set row_top [expr {[llength $banks] ? [[[lindex $banks 0] getBBox] yMax] : 0}]
set row_end $previous_right

# Channels between the pin edges: A from B0 to B1, B from B2 to B3
set channels {}
if {[llength $banks] == 5} {
    foreach {left right} {0 1 2 3} {
        lappend channels [list [[[lindex $banks $left] getBBox] xMax] [[[lindex $banks $right] getBBox] xMin]]
    }
}
set queues [instances_of fakeram7_256x32]
if {[llength $queues] != 2} {
    miss "[llength $queues] queue macros, expected 2"
}
foreach inst $queues {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set over 0
    foreach channel $channels {
        lassign $channel left right
        if {$centre > $left && $centre < $right} {
            set over 1
        }
    }
    if {!$over} {
        miss "queue macro [$inst getName] is not centred over a bank-port channel"
    }
    if {[$box yMin] < $row_top} {
        miss "queue macro [$inst getName] is not north of the bank row"
    }
}
foreach inst [instances_of fakeram_256x64] {
    set box [$inst getBBox]
    if {[$core xMax] - [$box xMax] > 5 * $dbu || [$box yMin] < $row_top} {
        miss "cluster table [$inst getName] is not at the east edge north of the bank row"
    }
}

# Pins by side
proc side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        miss "port $name has no pin"
        continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getRoutingLevel]
    if {$layer < 2 || $layer > 7} {
        miss "port $name is on routing level $layer, outside M2 to M7"
    }
    set where [side $bterm]
    switch -glob $name {
        rng_* {
            if {$where ne "west" || [$box yMin] < $keepout} {
                miss "range port $name is $where, not on the west edge above the keep-out"
            }
        }
        res_* {
            if {$where ne "east"} {
                miss "result port $name is $where, not on the east edge"
            }
        }
        apb_* - pclk - presetn - irq {
            if {$where ne "north"} {
                miss "APB port $name is $where, not on the north edge"
            }
        }
        clk - rst_n {
            set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - [$die dx] / 2)}]
            if {$where ne "north" || $offset > 0.1 * [$die dx]} {
                miss "port $name is not at the north centre"
            }
        }
        test_mode - scan_* {
            if {$where ne "south" || [$box xMin] < $row_end} {
                miss "test port $name is $where, not on the south edge east of the bank row"
            }
        }
        default {
            miss "port $name belongs to no pin group"
        }
    }
}

# Routing layers
# Signals end on M7. Supply wires run on the M1 and M2 rails and the M9 straps,
# and anything between is a via landing under 2 um.
set top [$block getMaxRoutingLayer]
if {$top != 7} {
    miss "signal routing ends on level $top, not M7"
}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
        miss "no $net net"
        continue
    }
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M1 M2 M9} && max([$box getDX], [$box getDY]) > 2 * $dbu} {
                miss "$net strap on $layer at [um [$box xMin]] [um [$box yMin]]"
            }
        }
    }
    set pin_layers {}
    foreach bterm [$supply getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict incr pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[dict keys $pin_layers] ne "M9"} {
        miss "$net pins by layer: $pin_layers, expected M9 only"
    }
}

# Scan chains
# Each scan_in[i] must lead through SI and QN from flop to flop to the AND gate
# that drives scan_out[i], every scan flop must lie on exactly one chain, and
# no chain may end on a synchronizer's first stage.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} {
        miss "flop [$inst getName] was not swapped to a scan flop"
    }
    if {[string match SDFH* $master]} {
        dict set flops [$inst getName] 0
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
            miss "scan flop [$inst getName] has SE off scan_en"
        }
    }
}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        miss "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        set name [$next getName]
        if {![dict exists $flops $name] || [dict get $flops $name]} {
            miss "chain $chain reaches $name twice or off the scan flops"
            break
        }
        dict set flops $name 1
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    lappend lengths $length
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
        miss "chain $chain ends on synchronizer first stage [$last getName]"
    }
    set tail [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set gated 0
    if {$net ne "NULL" && $tail ne "NULL"} {
        foreach iterm [$net getITerms] {
            set gate [$iterm getInst]
            if {[string match AND2* [[$gate getMaster] getName]] && [[$gate findITerm Y] getNet] eq $tail} {
                foreach input {A B} {
                    if {[[$gate findITerm $input] getNet] eq $scan_enable} {
                        set gated 1
                    }
                }
            }
        }
    }
    if {!$gated} {
        miss "chain $chain does not end in an AND with scan_en driving scan_out\[$chain\]"
    }
}
set loose [llength [lmap {name seen} $flops {expr {$seen ? [continue] : $name}}]]
if {$loose > 0} {
    miss "$loose scan flops lie on no chain"
}
if {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
    miss "chain lengths $lengths are not balanced"
}

puts [format "utilization %.2f%%, die %.3f x %.3f um (aspect %.3f), chains %s" \
    $utilization $die_width $die_height $aspect $lengths]
if {$misses > 0} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: pass"
