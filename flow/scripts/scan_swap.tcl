# Scan flop swap
# Every DFFHQNx<n> becomes the SDFHx<n> of the same flavour. Both drive QN
# only, so the function is unchanged with SE low. SE is tied to scan_en here;
# SI is stitched after global placement. The reset synchronizers' flops
# (DFFASRHQN) stay off the chains, because no ASAP7 scan flop has an
# asynchronous clear and their release must not depend on shift data.

set db_lib [[ord::get_db] getLibs]
set scan_enable [[$block findBTerm $block_scan_enable] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        if {[[$inst getMaster] isSequential]} {
            dict incr kept $master_name
        }
        continue
    }

    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan swap: $swapped flops to SDFH, left off the chains: $kept"
