# GLOBAL PLACEMENT CHECK
# Reads the globally placed database with the level's SDC in one mode (GPL_CHECK_MODE: flow,
# func or shift) and fails on an SDC name that matches nothing, an unconstrained endpoint, an
# illegal macro or a supply pin without its net.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set mode $::env(GPL_CHECK_MODE)
if {$mode ne "flow"} {
    set ::env(SIGNOFF_MODE) $mode
}
set failures {}

# CONSTRAINTS
# OpenSTA only warns on a name that matches nothing, so the messages are caught here.
puts "GPL CHECK: reading $::env(SDC_FILE) in $mode mode"
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_output [utl::teeStringEnd]
set sdc_warnings [regexp -all {\[(WARNING|ERROR) STA-} $sdc_output]
if {$sdc_warnings > 0} {
    lappend failures "$sdc_warnings warnings while reading the SDC"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# In shift mode OpenSTA stops the clock at every gate whose SE is held at 1, so the gated
# registers look unclocked there. The flow mode times the same shift paths with scan_en free,
# so endpoints and clocks are judged in flow and func modes only.
if {$mode eq "shift"} {
    set setup_clean [check_setup -verbose -multiple_clock -loops -generated_clocks]
} else {
    set setup_clean [check_setup -verbose]
}
if {!$setup_clean} {
    lappend failures "check_setup reports unconstrained or unclocked logic"
}

# MACROS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    # Pins are on the master's west edge: R0 faces west, MY faces east.
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
    set orient [$inst getOrient]
    if {($centre < $core_centre && $orient ne "MY") || ($centre >= $core_centre && $orient ne "R0")} {
        lappend failures "macro $name is $orient, its pins do not face the spine"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "GPL CHECK: [llength $macros] macros"

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 20} {
                puts "GPL CHECK: [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
            }
        }
    }
}
if {$unconnected > 0} {
    lappend failures "$unconnected supply pins without their net"
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
        lappend failures "supply net $net_name has no grid"
    }
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "GPL CHECK FAIL: $failure"
    }
    exit 1
}
puts "GPL CHECK PASS: $mode mode"
