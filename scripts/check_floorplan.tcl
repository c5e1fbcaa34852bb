# Floorplan and scan targets on a placed database

read_db $::env(PLACED_DB)
source $::env(BLOCK_DIR)/block.tcl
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
if {abs($aspect - $block_aspect) > 0.01} {
    miss [format "die aspect %.3f, outside %.2f to %.2f" $aspect [expr {$block_aspect - 0.01}] [expr {$block_aspect + 0.01}]]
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
set target [expr {100 * $block_utilization}]
if {abs($utilization - $target) > 1.0} {
    miss [format "utilization %.2f%%, target %.0f%% within a point" $utilization $target]
}

# Keep-out at the south-west corner
# A hard placement blockage and routing obstructions on the keep-out's layers,
# and nothing above them, so that signals can cross higher up.
set keepout [expr {round($block_keepout * $dbu)}]
set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $keepout && [$box yMax] >= $keepout} {
        set covered 1
    }
}
if {!$covered} {
    miss "no hard placement blockage over the $block_keepout x $block_keepout um keep-out"
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $keepout && [$box yMax] >= $keepout} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach layer $block_keepout_layers {
    if {$layer ni $blocked} {
        miss "keep-out has no routing obstruction on $layer"
    }
}
foreach layer $blocked {
    if {$layer ni $block_keepout_layers} {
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

# Side of the die that holds a pin
proc side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

# Macro arrangement and pin sides of this block
source $::env(BLOCK_DIR)/floorplan_checks.tcl

# Pin layers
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
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getRoutingLevel]
    if {$layer < 2 || $layer > 7} {
        miss "port $name is on routing level $layer, outside M2 to M7"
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
# Each scan input i must lead through SI and QN from flop to flop to the AND
# gate that drives scan output i, every scan flop must lie on exactly one
# chain, and no chain may end on a synchronizer's first stage.
set scan_enable [[$block findBTerm $block_scan_enable] getNet]
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} {
        miss "flop [$inst getName] was not swapped to a scan flop"
    }
    if {[string match SDFH* $master]} {
        dict set flops [$inst getName] 0
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
            miss "scan flop [$inst getName] has SE off $block_scan_enable"
        }
    }
}
set lengths {}
for {set chain 0} {$chain < $block_scan_chains} {incr chain} {
    set port [$block findBTerm "$block_scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        miss "$block_scan_in\[$chain\] is missing or unconnected"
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
    if {$last ne "" && [string match $block_synchronizer_first [$last getName]]} {
        miss "chain $chain ends on synchronizer first stage [$last getName]"
    }
    set tail [[$block findBTerm "$block_scan_out\[$chain\]"] getNet]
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
        miss "chain $chain does not end in an AND with $block_scan_enable driving $block_scan_out\[$chain\]"
    }
}
set loose [llength [lmap {name seen} $flops {expr {$seen ? [continue] : $name}}]]
if {$loose > 0} {
    miss "$loose scan flops lie on no chain"
}
if {[llength $lengths] == $block_scan_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
    miss "chain lengths $lengths are not balanced"
}

puts [format "utilization %.2f%%, die %.3f x %.3f um (aspect %.3f), chains %s" \
    $utilization $die_width $die_height $aspect $lengths]
if {$misses > 0} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: pass"
