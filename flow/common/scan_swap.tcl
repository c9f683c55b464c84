# Scan flop swap: DFFHQNx* becomes SDFHx* of the same drive and Vt
#
# The library's scan flop has only QN, like the plain flop, so the swap keeps
# the logic as it is. Each flop is rebuilt under its own name, because the two
# masters differ in pins. SE goes to scan_en now, SI is joined when the chains
# are stitched after placement. Flops with asynchronous set or reset (the reset
# synchronisers) have no scan twin and stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set name [$inst getName]
    set module [$inst getModule]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $scan_flop
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}

set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match {SDFH*} [$master getName]]
        && ![string match {ICG*} [$master getName]]} {
        lappend kept "[$inst getName] ([$master getName])"
    }
}
puts "scan swap: $swapped flops, [llength $kept] sequential cells kept without scan"
foreach line [lrange $kept 0 19] {
    puts "  kept $line"
}
