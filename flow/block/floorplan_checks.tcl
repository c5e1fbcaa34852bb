# Macro arrangement and pin sides, sourced by the floorplan check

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
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
        continue
    }
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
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
