# B1 TIMING
# Worst setup and hold slack of a routed database (B1_TIMING_ODB) at one corner (B1_TIMING_CORNER)
# in func mode, extracted afresh, and the slack at every register input that a B1 net drives.
# Written to B1_TIMING_OUT, in ps. B1_TIMING_PINS names more pins, one a line, so that A0 is read
# at the pins of B1, which B1_TIMING_PINS_OUT lists.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set corner $::env(B1_TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(B1_TIMING_ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(B1_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]

proc ps {value} {
    return [format %.1f $value]
}
set out [open $::env(B1_TIMING_OUT) w]
puts $out "corner $corner database $::env(B1_TIMING_ODB)"
puts $out "setup wns [ps [expr {[sta::worst_slack_cmd max] * 1e12}]] tns [ps [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $out "hold wns [ps [expr {[sta::worst_slack_cmd min] * 1e12}]] tns [ps [expr {[sta::total_negative_slack_cmd min] * 1e12}]]"

# Register inputs on B1 nets, and the same pins in A0
set names {}
if {[info exists ::env(B1_TIMING_PINS)] && [file exists $::env(B1_TIMING_PINS)]} {
    set handle [open $::env(B1_TIMING_PINS)]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
}
# A B1 net that ends on a gate of A0 is followed through that gate to its registers.
proc register_inputs {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {$depth > 0 && ![string match spare_* [$inst getName]]} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend found {*}[register_inputs [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}
foreach net [[ord::get_db_block] getNets] {
    if {[string match b1_* [$net getName]]} {
        lappend names {*}[register_inputs $net 1]
    }
}
set names [lsort -unique $names]
if {[info exists ::env(B1_TIMING_PINS_OUT)]} {
    set handle [open $::env(B1_TIMING_PINS_OUT) w]
    puts $handle [join $names "\n"]
    close $handle
}
foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        puts $out "pin $name not found"
        continue
    }
    puts $out "pin $name setup [ps [get_property $pin slack_max]] hold [ps [get_property $pin slack_min]]"
}
close $out
puts "b1_timing: written to $::env(B1_TIMING_OUT)"
