# SCAN FLOP SWAP
# Every DFFHQN becomes its SDFH twin of the same drive, and SE joins scan_en. The chains are
# stitched by location after global placement (post_global_place.tcl). The flow's own
# scan_replace fails on ASAP7, so the swap is done here in odb, before any placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    utl::error FLW 9101 "scan swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable_net
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([LRS]+)$} $master_name -> drive flavor]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    if {$scan_master eq "NULL"} {
        utl::error FLW 9102 "scan swap: no SDFHx${drive}_ASAP7_75t_${flavor} for [$inst getName]"
    }
    # swapMaster wants equal pin lists, so the flop is rebuilt under its own name.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    incr swapped
}

# Any other register would stay outside the chains.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        utl::error FLW 9103 "scan swap: [$inst getName] is a $master_name, which has no scan twin here"
    }
}
utl::info FLW 9104 "scan swap: $swapped flops replaced by SDFH"
