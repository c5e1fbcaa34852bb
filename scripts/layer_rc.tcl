# Routed length per layer and OpenRCX extraction, for scripts/layer_rc.py

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(WORK_DIR)
file mkdir $work

set metals {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set cuts {V1 V2 V3 V4 V5 V6 V7 V8}

# Wire length and vias of each net
# A via is counted on the cut above its bottom metal, so M3 to M4 is V3.
set table [open $work/wires.tsv w]
puts $table [join [concat net type $metals $cuts] "\t"]
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {$type ne "CLOCK"} {
        set type SIGNAL
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed

    set length [dict create]
    set vias [dict create]
    $decoder begin $wire
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set last {}
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne {}} {
                    set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                    dict incr length [[$decoder getLayer] getName] $step
                }
                set last $point
            } \
            $odb::dbWireDecoder_TECH_VIA {
                set bottom [[[$decoder getTechVia] getBottomLayer] getName]
                dict incr vias "V[string range $bottom 1 end]"
            } \
            $odb::dbWireDecoder_VIA {
                set bottom [[[$decoder getVia] getBottomLayer] getName]
                dict incr vias "V[string range $bottom 1 end]"
            }
    }

    set row [list [$net getName] $type]
    foreach metal $metals {
        set value 0
        if {[dict exists $length $metal]} {
            set value [dict get $length $metal]
        }
        lappend row [format %.4f [expr {$value / double($dbu)}]]
    }
    foreach cut $cuts {
        set value 0
        if {[dict exists $vias $cut]} {
            set value [dict get $vias $cut]
        }
        lappend row $value
    }
    puts $table [join $row "\t"]
}
close $table
if {$routed == 0} {
    utl::error FLW 21 "$::env(INPUT_DB) has no routed signal wire, and extraction needs a detailed-routed database"
}
puts "layer_rc: $routed routed nets written to $work/wires.tsv"

# Extraction
# The database is never written back, because extract_parasitics changes the
# router's wires. OpenRCX takes via resistance from the cut layers stored in
# the database, which the flow set from the technology set-up, so only the
# wire part of R is tested.
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
if {[info exists ::env(RCX_RULES)]} {
    set rules $::env(RCX_RULES)
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $work/rcx.spef
puts "layer_rc: extracted with $rules into $work/rcx.spef"
